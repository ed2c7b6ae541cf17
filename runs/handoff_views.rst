Hand-off views of release 1.1
=============================

The release 1.0 hand-off was reviewed with three faults. Its timing views
were written in the ``func`` mode alone, so the test ports had no arcs.
Its netlist held the 130,532 fill cells of the layout. Its comparison of
the plain constraints with the project's had been timed on run 23's
layout, not on the release layout.

The fixed hand-off was first tried on release 1.0's layout (run 35). The
views of release 1.1 were then built from run 51's final database and
sign-off, the layout of release run 53 (DEF SHA-256 ``2a78e516...``), by::

    make THREADS=4 handoff

The run took 1 min 50 s on four threads and found every listed file
present and not empty. The check that refuses a sign-off run of another
layout now finds the signed DEF under the name that the sign-off
configuration gives it, so the views can also be written from a copy of
a layout in another folder (``FLOW_DIR``). On the copy of release 1.0's
layout a sign-off run of another layout was still refused::

    build/signoff/pnc is not the sign-off of build/flow-handoff/6_final.def

Views of the test modes
-----------------------

Each mode now has a view at each corner, written one corner a session on
sign-off's parasitics of that corner. Every view is read from the plain
SDC of its mode and corner less the driving cell, the output load, the
derates and the uncertainty (217 lines in ``func`` and ``bist``, 215 in
``shift``), and make fails if one of these lines is left in. On release
1.0's layout the ``func`` views written this way came out byte for byte
as in its release hand-off, after their first line, and the nine plain
SDC files were unchanged, so the plain SDC gives the same views as the
project's constraints with the driving cell stubbed out.

.. list-table::
   :header-rows: 1

   * - Views
     - Ports without arcs
     - ``clk`` minimum period, slow (ns)
   * - ``func``
     - ``test_mode``, ``scan_en``, ``scan_in``, ``bist_mode``,
       ``bist_done``, ``bist_fail``, ``scan_out[2]``
     - 6.091
   * - ``bist``
     - ``test_mode``, ``scan_en``, ``scan_in``, ``bist_mode``
     - 6.091
   * - ``shift``
     - ``test_mode``, ``reg_clk``, ``reg_rst_n``
     - 6.091

``scan_out[2]`` has arcs in every view of release 1.0 but none in the
``func`` views of release 1.1. Chain 2 now ends at
``u_mbist.fail_seen[4]``, where sign-off's ``shift`` timing starts the
path to ``scan_out[2]``, and in ``func`` the self-test clock gate is held
off by ``bist_mode``, as for ``bist_done`` and ``bist_fail``.

All nine views were read back by the timer, one a session, each with 211
pins and without a warning. A slow ``func`` view written without the
register port's twelve exception commands was byte for byte the same as
the one with them.

Netlists
--------

A cell is taken as physical-only when the kit's Liberty gives it no signal
pin: ``sg13g2_fill_1`` to ``_8`` and ``sg13g2_decap_4`` and ``_8``. The
antenna diode has an input pin there and would stay, but release 1.1's
layout has none (release 1.0 had one on ``scan_en``). The log of the
abstract step::

    physical-only cells placed: sg13g2_fill_8 93524 sg13g2_fill_2 11640 sg13g2_fill_4 10280 sg13g2_fill_1 12756

.. list-table::
   :header-rows: 1

   * - Netlist
     - Instances
     - Size (bytes)
   * - final netlist of the project's checks
     - 185,450
     - 12,456,468
   * - ``pnc_logical.v``
     - 57,250
     - 8,037,038
   * - ``pnc_physical.v``, with supply pins
     - 185,450
     - 17,251,432

Apart from its first line, ``pnc_logical.v`` equals the final netlist
that the project's checks wrote from the same database, with its 128,200
fill lines taken out. The equivalence proof found that netlist
EQUIVALENT to the RTL, with the same 128,200 instances dropped.

Port slack under the plain constraints
--------------------------------------

Each mode and corner is timed twice, with the project's constraints and
with the plain SDC written from them, and the worst slack at every port
is compared. At the slow corner on run 51's layout::

    func: port slack slow input setup: 121 ports, worst +1.443 ns, plain +1.540 ns, change +0.052 to +0.097 ns
    func: port slack slow output setup: 74 ports, worst +2.051 ns, plain +2.078 ns, change -0.052 to +0.028 ns

.. list-table::
   :header-rows: 1

   * - Ports, slow corner
     - Release 1.0, run 35 (ns)
     - Release 1.1, run 51 (ns)
   * - inputs on ``clk``
     - +0.102
     - +0.097
   * - inputs on ``reg_clk``
     - +0.044
     - +0.046 to +0.052
   * - outputs on ``clk`` except ``scan_out``
     - +0.027
     - -0.009 to +0.028
   * - ``scan_out``
     - -0.084 to +0.027
     - -0.039 to +0.028
   * - ``rp_ack``, ``rp_rdata``
     - -0.027 to -0.015
     - -0.052 to -0.012

On inputs the change is about 5% of the mean clock arrival (1.934 ns on
``clk``, 0.969 ns on ``reg_clk``), the derate that the project's
constraints put on the reference register's clock path. It is the same
for setup and hold, except on the ports of ``reg_clk`` in release 1.1,
where setup moves by +0.052 ns and hold by +0.046 ns on the inputs, and
by -0.052 and -0.046 ns on ``rp_rdata``. That split was not traced. On
outputs the change depends on the register and can be negative. The
spread matches a credit for the part of the tree that the register shares
with the reference register, which was inferred from the figures and not
traced path by path. The -0.009 ns on ``clk`` outputs are ``rp_ack`` and
``rp_rdata`` in the ``shift`` mode, where they are timed on ``clk``. The
``func`` mode times 74 outputs, one fewer than in release 1.0, because
``scan_out[2]`` has no path in that mode.

The worst port slack under the project's constraints is +1.443 ns for
setup (``out_ready``, ``func`` and ``bist``, slow) and +0.080 ns for hold
(``scan_in[0]``, ``shift``, fast), and +1.540 and +0.121 ns with the
plain files. In release 1.0 (run 35) they were +0.480 ns (``bist_done``,
``bist``) and +0.081 ns (``scan_in[3]``, ``shift``).

Not checked
-----------

``pnc_logical.v`` itself was not run through the equivalence proof, and no
LVS was run on the physical netlist. No top read the new views. The
views were built from run 51's database in ``build/flow``, not from the
release run's own folder, which holds the same DEF. Run 51's sign-off
ended with SIGNOFF FAIL on the comparison with release 1.0's recorded
figures alone (cell area and setup slack), and ``make handoff`` checks
only that the sign-off run is of the same DEF, not its verdict.
