Hand-off views of release 1.0
=============================

The release hand-off was reviewed with three faults. Its timing views were
written in the ``func`` mode alone, so the test ports had no arcs. Its
netlist held the 130,532 fill cells of the layout. Its comparison of the
plain constraints with the project's had been timed on run 23's layout,
not on the release layout.

The views were built again from run 35's final database and sign-off
(the release layout, DEF SHA-256 ``2a0422c9...``), copied into a folder
of their own, by::

    make FLOW_DIR=build/flow-handoff SIGNOFF_RUN=<release build>/signoff/pnc \
        HANDOFF_DIR=build/handoff-release THREADS=4 \
        -o build/flow-handoff/6_final.odb -o build/flow-handoff/6_final.gds handoff

The two ``-o`` options keep make from rebuilding the layout, since the
copy holds only the final database, its DEF and the GDS. The run took 101 s on four threads and found every
listed file present and not empty. A sign-off run of another layout was
still refused::

    build/signoff/pnc is not the sign-off of build/flow-handoff/6_final.def

The check now finds the signed DEF under the name that the sign-off
configuration gives it, so the views can be written from a copy of the
layout in another folder.

Views of the test modes
-----------------------

Each mode now has a view at each corner, written one corner a session on
sign-off's parasitics of that corner. Every view is read from the plain
SDC of its mode and corner less the driving cell, the output load, the
derates and the uncertainty (217 lines in ``func`` and ``bist``, 215 in
``shift``), and make fails if one of these lines is left in. The ``func``
views came out byte for byte as in the release hand-off, after their first
line, so the plain SDC gives the same views as the project's constraints
with the driving cell stubbed out. The nine plain SDC files are unchanged
too.

.. list-table::
   :header-rows: 1

   * - Views
     - Ports without arcs
     - ``clk`` minimum period, slow (ns)
   * - ``func``
     - ``test_mode``, ``scan_en``, ``scan_in``, ``bist_mode``,
       ``bist_done``, ``bist_fail``
     - 6.378
   * - ``bist``
     - ``test_mode``, ``scan_en``, ``scan_in``, ``bist_mode``
     - 6.378
   * - ``shift``
     - ``test_mode``, ``reg_clk``, ``reg_rst_n``
     - 6.378

All nine views were read back by the timer, each with 211 pins.

Netlists
--------

A cell is taken as physical-only when the kit's Liberty gives it no signal
pin: ``sg13g2_fill_1`` to ``_8`` and ``sg13g2_decap_4`` and ``_8``. The
antenna diode has an input pin there and stays. The log of the abstract
step::

    physical-only cells placed: sg13g2_fill_8 95638 sg13g2_fill_2 11794 sg13g2_fill_4 10392 sg13g2_fill_1 12708

.. list-table::
   :header-rows: 1

   * - Netlist
     - Instances
     - Size (bytes)
   * - ``pnc.v`` (release 1.0)
     - 184,894
     - 12,348,642
   * - ``pnc_logical.v``
     - 54,362
     - 7,848,542
   * - ``pnc_physical.v``, with supply pins
     - 184,894
     - 17,112,940

Apart from its first line, ``pnc_logical.v`` equals the release's
``pnc.v`` with the fill lines taken out.

Port slack under the plain constraints
--------------------------------------

Each mode and corner is now timed twice, with the project's constraints
and with the plain SDC written from them, and the worst slack at every
port is compared. At the slow corner on the release layout::

    func: port slack slow input setup: 121 ports, worst +1.200 ns, plain +1.302 ns, change +0.044 to +0.102 ns
    func: port slack slow output setup: 75 ports, worst +2.144 ns, plain +2.171 ns, change -0.084 to +0.027 ns

.. list-table::
   :header-rows: 1

   * - Ports, slow corner
     - Run 23's layout (ns)
     - Release layout, run 35 (ns)
   * - inputs on ``clk``
     - +0.10
     - +0.102
   * - inputs on ``reg_clk``
     - not given
     - +0.044
   * - outputs on ``clk`` except ``scan_out``
     - +0.03
     - +0.027
   * - ``scan_out``
     - not given
     - -0.084 to +0.027
   * - ``rp_ack``, ``rp_rdata``
     - not given
     - -0.027 to -0.015

The change is the same for setup and hold. On inputs it is 5% of the mean
clock arrival (2.039 ns on ``clk``, 0.873 ns on ``reg_clk``), the derate
that the project's constraints put on the reference register's clock
path. On outputs it depends on the register and can be negative. The
spread matches a credit for the part of the tree that the register shares
with the reference register, which was inferred from the figures and not
traced path by path. Run 23's statement covered the ``clk`` ports alone.
The worst port slack under the project's constraints is +0.480 ns for
setup (``bist_done``, ``bist`` mode, slow) and +0.081 ns for hold
(``scan_in[3]``, ``shift`` mode, fast), and +0.507 and +0.124 ns with the
plain files.

Not checked
-----------

The logical netlist was not proved equal to the RTL, and no LVS was run on
the physical netlist. No top read the new views.
