Integration notes
=================

``pnc`` is hardened flat in IHP SG13G2 as one block of 1,693.44 by
2,370.06 um with its own core ring and 13 SRAM macros. It is placed as a
hard macro. The wide buses leave on the north edge, the register port,
clocks, resets and test ports on the west edge, and the supply taps on the
south edge. The ports and registers are described in the interface
document (Interface of the phase-noise compensator).

The views are those of release 1.2. They come from the final database of
release 1.2's ECO and from that layout's whole sign-off (run 60, from a
fresh clone of the release commit, final DEF SHA-256 8d090f4898992e9c...).
Release 1.2 is release 1.1's layout with one functional change: after a
core reset, ``wd_ready`` stays low until 256 samples have been taken and
first rises two cycles after the cycle of sample 255's ``smp_valid``
(interface document, Window delay). The top's range processor may then
offer the first window delay at any time. A top built for release 1.1,
which waits 256 samples before its first delay, works unchanged.

The ECO added 13 cells and routed 36 nets again, and left every port,
pin shape, pin order, the outline, the supply taps, the place and size of
every release 1.1 cell and the clock tree as they were, but for the new
flag as one more clock sink. The abstract, the pin table and the timing
arcs of the views are therefore those of release 1.1. Only the
``wd_valid`` input path into the ``wd_ready`` register gained a gate.
Figures below that name run 51 are those of release 1.1's layout, which
run 53 rebuilt byte for byte and run 60 rebuilt and signed off again.
Release 1.2's own sign-off gives the same worst figures: setup +0.764 ns
in ``func`` and ``bist``, hold +0.120 ns in ``func``, +0.108 ns in
``bist`` and +0.081 ns in ``shift``, drop 8.0 mV on ``VDD`` and 9.6 mV on
``VSS``, and taps at 41.2% of their limit. Release 1.1 kept release 1.0's
RTL, outline, pins and supply taps, and laid the block out again with
these changes (runs record Layout of release 1.1):

* every data net is held to 0.5 ns of transition and every clock net to
  0.25 ns (specification, Transition limits),
* each macro clock feed has three buffers, with a repeater halfway along
  its trunk,
* hold is repaired on the routed database in the ``bist`` mode as well as
  in ``func`` and ``shift``, with 584 hold cells in all,
* no rail via stacks stand within 30 um of the inner edge of a macro
  column, and a keep-out lies outside each channel mouth.

``make handoff`` writes the views into ``build/handoff``. It refuses a
sign-off run whose recorded final DEF differs from the one the views are
written from, and it fails when any file of the table below is missing or
empty.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``pnc.gds``
     - layout with the kit's cells and macros merged
   * - ``pnc.lef``
     - abstract with the outline, the pins and every layer from Metal1 to
       TopMetal2 blocked over the whole outline
   * - ``pnc_logical.v``
     - logical netlist for simulation, timing and equivalence, without
       supply pins or physical-only cells
   * - ``pnc_physical.v``
     - physical netlist for LVS, every placed cell with its supply pins
   * - ``pnc_pins.csv``
     - every pin with its direction, edge, layer and centre
   * - ``pnc_slow.lib``, ``pnc_typical.lib``, ``pnc_fast.lib``
     - timing views of the ``func`` mode, one a corner
   * - ``pnc_bist_CORNER.lib``, ``pnc_shift_CORNER.lib``
     - timing views of the ``bist`` and ``shift`` modes at each corner
   * - ``pnc_rc_max.spef``, ``pnc_rc_nominal.spef``, ``pnc_rc_min.spef``
     - parasitics that sign-off timed at the slow, typical and fast corner
   * - ``constraints/pnc_MODE_CORNER.sdc``
     - constraints of the modes ``func``, ``bist`` and ``shift`` at each
       corner, in plain SDC
   * - ``power/grid_1p25x.txt``
     - static drop and current density at 1.25 times the workload's power
   * - ``power/workload_1x/``
     - sign-off's drop at every supply pin and current in every supply
       wire and via at the workload's power, with its summary of each rail

Netlists
--------

Both netlists are written from the final database. The first line of each
says which it is, the commit of the script that wrote it and the SHA-256
of the layout's DEF. A cell is taken as physical-only when the kit's
Liberty gives it no signal pin, which holds for the fill cells
(``sg13g2_fill_1``, ``_2``, ``_4``, ``_8``) and the decap cells
(``sg13g2_decap_4``, ``_8``). The kit has no tap cell. The antenna diode
``sg13g2_antennanp`` has an input pin in the Liberty and loads its net, so
it would stay in both netlists, but the layouts of releases 1.1 and 1.2
have none.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Instances, macros included
     - Fill cells
     - Supply pins
   * - ``pnc_logical.v``
     - 57,263
     - none
     - none
   * - ``pnc_physical.v``
     - 185,468
     - 128,205
     - ``VDD`` and ``VSS`` as ports and on every cell

Outline and pins
----------------

The block's origin is its lower left corner. Signal pins are 0.2 um wide
and reach 0.72 um into the block.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Extent (um)
     - Pitch (um)
     - Contents, in order
   * - north
     - Metal2
     - 109
     - x 39.84 to 1,653.12
     - 14.88 or 15.36
     - from west to east ``out_i``/``out_q`` interleaved, ``out_valid``,
       ``out_ready``, ``wd_delay``, ``wd_valid``, ``wd_ready``,
       ``smp_ref_i``/``smp_ref_q`` interleaved, ``smp_valid``,
       ``smp_beat_i``/``smp_beat_q`` interleaved
   * - west
     - Metal3
     - 102
     - y 716.94 down to 81.48
     - 6.3 or 5.88
     - from north to south ``rp_req``, ``rp_write``, ``rp_addr``,
       ``rp_wdata``, ``rp_ack``, ``rp_rdata``, ``clk``, ``reg_clk``,
       ``rst_n``, ``reg_rst_n``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``, ``bist_mode``, ``bist_done``, ``bist_fail``
   * - south
     - TopMetal2
     - 10
     - x 115.32 to 1,565.32
     -
     - supply taps, below

Each bus starts with bit 0, at the west end of the north edge and at the
north end of the west edge. ``pnc_pins.csv`` gives every pin's centre. The
top must not route over the block on any layer.

Supplies
--------

Each rail leaves the ring on five TopMetal2 taps of 2 by 2 um at the south
edge (y 0 to 2 um). The currents below are those of sign-off's drop
analysis at the workload's power (58.4 mW, 48.7 mA a rail, run 51) times
1.25.

.. list-table::
   :header-rows: 1

   * - Rail
     - Tap centre x (um)
     - Current at 1.25 times (mA)
   * - ``VDD``
     - 115.32, 415.32, 815.32, 1,115.32, 1,415.32
     - 10.4, 12.0, 13.2, 12.3, 13.0
   * - ``VSS``
     - 265.32, 565.32, 965.32, 1,265.32, 1,565.32
     - 13.1, 12.7, 12.4, 11.6, 11.0

The taps use up to 41.2% of the TopMetal2 DC limit on ``VDD`` and 40.9%
on ``VSS``, against the specification's 70%, and every other supply wire
and via of the block stays below 33% (``power/grid_1p25x.txt``, run 51).

The block is analysed with its taps as ideal sources, so the drop of the
top's grid up to the taps adds to the block's own. The specification
allows 24 mV (2% of 1.2 V) in all at 1.25 times the workload's power. The
block's own worst drop at that power is 8.0 mV on ``VDD`` and 9.6 mV on
``VSS`` (run 51), so the top's grid may drop at most 16.0 mV on ``VDD``
and 14.4 mV on ``VSS`` at the block's taps while it delivers 60.8 mA a
rail.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Pin (west edge)
     - Period
     - Domain
   * - ``clk``
     - y 232.26 um
     - 7.407 ns (135 MHz), 40 ns (25 MHz) in scan shift
     - everything but the register port's handshake
   * - ``reg_clk``
     - y 225.96 um
     - 20 ns (50 MHz), asynchronous to ``clk``
     - register port handshake and holding registers, on ``clk`` while
       ``test_mode`` is high
   * - ``rst_n``
     - y 219.66 um
     - asynchronous
     - core reset, active low
   * - ``reg_rst_n``
     - y 213.36 um
     - asynchronous
     - register port reset, active low

Each reset is asserted asynchronously and released through a two-flop
synchronizer on its own clock. A core reset also clears the register
port's handshake. While ``test_mode`` is high both synchronizers are
bypassed and ``rst_n`` resets every register. Every crossing between the
two clocks lies inside the block.

Each clock's tree is built inside the block. The mean clock arrival at the
block's registers, counted from the clock pin, is the latency that the
port budgets start from.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` (ns)
     - ``reg_clk`` (ns)
   * - slow
     - 1.934
     - 0.969
   * - typical
     - 1.228
     - 0.609
   * - fast
     - 0.821
     - 0.409

These are the values in the hand-off's constraints, measured on the
release layout with run 51's parasitics. They are within 3.2 ps of
sign-off's own figures, and ``clk`` arrives within 1 ps of them in the
``bist`` and ``shift`` modes. The macros' clock pins are fed from the
same tree through three buffers each, 0.79 to 0.97 ns ahead of the
registers at the slow corner (run 51), and need nothing from the top.

Port timing
-----------

Every port is sampled or driven by a register next to its pin. The budgets
below are the time that the top may spend outside the block, counted from
the mean register clock arrival of the port's clock. Every minimum is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input (ns)
     - Output (ns)
   * - ``smp_*``
     - ``clk``
     - 2.96
     -
   * - ``wd_delay``, ``wd_valid``, ``wd_ready``
     - ``clk``
     - 3.70
     - 3.70
   * - ``out_ready``, ``out_i``, ``out_q``, ``out_valid``
     - ``clk``
     - 3.33
     - 3.33
   * - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``bist_mode``,
       ``scan_out``, ``bist_done``, ``bist_fail``
     - ``clk``
     - 2.96
     - 2.96
   * - ``rp_req``, ``rp_write``, ``rp_addr``, ``rp_wdata``, ``rp_ack``,
       ``rp_rdata``
     - ``reg_clk``
     - 9.0
     - 9.0
   * - ``reg_rst_n``
     - ``reg_clk``
     - 8.0
     -

In the ``shift`` mode every port is timed on ``clk`` with 16 ns in and
out. The budgets hold at the top when the top's registers on each
interface are clocked at the block's mean arrival, that is when the top's
tree reaches the block's clock pin that much earlier than its own
registers. Any other offset moves the budget by the same amount.

The constraints in ``constraints/`` are the project's own, as the timer
reads them on the routed layout with propagated clocks, and written out as
plain SDC for each mode and corner. Their port delays count from the
clock's edge at the block's pin, so each input delay is the budget plus
the mean arrival of the table above, and each output delay is the budget
minus it. The project's constraints count the budgets from one register
near the mean instead, with that register's clock path derated as well.
On an input this costs about 5% of the mean arrival. On an output the
change depends on the port's register and can be negative, which fits a
credit for the part of the tree that this register shares with the
reference register. ``make handoff`` times every port path under both in
each mode and corner. On the release layout with run 51's parasitics, the
plain files change the port slack as below, with each range taken over
the three modes and over setup and hold. The change is the same for setup
and hold except on the ports of ``reg_clk``, where at the slow corner it
is +0.052 ns for setup and +0.046 ns for hold on the inputs, and down to
-0.052 and -0.046 ns on ``rp_rdata``. In the ``shift`` mode ``rp_ack``
and ``rp_rdata`` are timed on ``clk``, and they give the -0.009 ns of the
``clk`` outputs. Every port path keeps positive slack under both. The
worst under the project's constraints is +1.443 ns for setup
(``out_ready``, ``func`` and ``bist`` modes, slow corner) and +0.080 ns
for hold (``scan_in[0]``, ``shift`` mode, fast corner), and +1.540 and
+0.121 ns on the same paths with the plain files.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - inputs
     - ``clk``
     - +0.097
     - +0.061
     - +0.041
   * - inputs
     - ``reg_clk``
     - +0.046 to +0.052
     - +0.030 to +0.031
     - +0.020 to +0.021
   * - outputs except ``scan_out``
     - ``clk``
     - -0.009 to +0.028
     - +0.017
     - +0.001 to +0.011
   * - ``scan_out``
     - ``clk``
     - -0.039 to +0.028
     - -0.026 to +0.017
     - -0.024 to +0.011
   * - ``rp_ack``, ``rp_rdata``
     - ``reg_clk``
     - -0.052 to -0.012
     - -0.031 to -0.009
     - -0.020 to -0.006

The plain files are thus up to 0.097 ns more lenient than sign-off on
inputs and up to 0.052 ns stricter on some outputs (``rp_rdata`` at the
slow corner in the ``func`` and ``bist`` modes).

The constraints also hold what the top stands in for during sign-off:

* clock uncertainty of 3% of the period for setup and 0.05 ns for hold,
* derates of 5%, early and late, on cells and wires,
* ``sg13g2_buf_4`` driving every input, clocks included,
* 20 fF on every output.

The timing views hold none of these. At the top, its own uncertainty and
derates apply to the paths through the block's pins, and its own drivers
and loads take the place of the buffer and the 20 fF.

The constraints also limit the transition of every data net to 0.5 ns
and of every clock net to 0.25 ns (specification, Transition limits), the
nets of the block's pins included, so the top must drive each input
within 0.5 ns and ``clk`` and ``reg_clk`` within 0.25 ns. The timing
views give every pin a maximum transition of 0.48 to 0.50 ns, the clock
pins too, so the clock limit stands in the constraints alone.

Timing views
------------

Each view is written in a session that reads its corner alone, on the
final database with the parasitics of the same corner. Its constraints are
the plain SDC of its mode and corner without the board's driving cell,
the output load, the derates and the uncertainty. A driving cell in these
constraints would be counted into every arc of the view. The ``func``
views are ``pnc_slow.lib``, ``pnc_typical.lib`` and ``pnc_fast.lib``, and
each other mode has ``pnc_MODE_slow.lib``, ``pnc_MODE_typical.lib`` and
``pnc_MODE_fast.lib``.

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - Macros
     - Parasitics
     - ``clk`` minimum period (ns)
     - ``reg_clk`` minimum period (ns)
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - ``pnc_rc_max.spef``
     - 6.091
     - 2.531
   * - typical
     - 1.2 V, 25 C
     - 1.2 V, 25 C
     - ``pnc_rc_nominal.spef``
     - 3.770
     - 1.563
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - ``pnc_rc_min.spef``
     - 2.438
     - 0.998

The minimum periods are those of the ``func`` and ``bist`` views (run
51's layout). The ``shift`` views have ``clk`` alone, with the same
minimum period to within 1 ps.

A view holds the setup and hold checks of each input, the delay of each
output from its clock, the clock tree delays and the minimum period of
each clock, without uncertainty or derates. A port that is constant or
unused in a mode has no arcs in that mode's views.

.. list-table::
   :header-rows: 1

   * - Mode
     - Ports without arcs
   * - ``func``
     - ``test_mode``, ``scan_en``, ``scan_in``, ``bist_mode``,
       ``bist_done``, ``bist_fail``, ``scan_out[2]``
   * - ``bist``
     - ``test_mode``, ``scan_en``, ``scan_in``, ``bist_mode``
   * - ``shift``
     - ``test_mode``, ``reg_clk``, ``reg_rst_n``

In the ``shift`` views every other port is checked against ``clk`` or
delayed from it, the register port included. ``test_mode`` is static in
every mode and has no arcs in any view. In release 1.1 scan chain 2 ends
at a self-test register (``u_mbist.fail_seen[4]``), whose clock the
``func`` mode stops as it does for ``bist_done`` and ``bist_fail``, so
``scan_out[2]`` has no arcs in the ``func`` views.

Path exceptions with ``-through`` or ``-to`` are left out of the views.
The block's only ones are the twelve commands for the six crossings of
the register port, each bounded to 7.407 ns with
``-ignore_clock_latency`` and with its hold check cut. Every one of them
runs between two registers inside the block, so no arc of a view depends
on it. A slow view written without them was identical to the one with
them (run 51's layout).

.. list-table::
   :header-rows: 1

   * - Crossing
     - From
     - To
     - What the views show instead
   * - request
     - ``u_regport.pending``
     - ``u_regs.u_request_sync.meta``
     - ``rp_req`` checked against ``reg_clk``
   * - address, data and tag
     - ``u_regport.tag``, ``hold_write``, ``hold_addr``, ``hold_wdata``
     - ``u_regs.copy_tag``, ``copy_write``, ``copy_addr``, ``copy_wdata``
     - ``rp_write``, ``rp_addr``, ``rp_wdata`` checked against ``reg_clk``
   * - acknowledge
     - ``u_regs.request_ack``
     - ``u_regport.u_ack_sync.meta``
     - ``rp_ack`` delayed from ``reg_clk``
   * - returned tag
     - ``u_regs.copy_tag``
     - ``u_regport.pending``, ``ack_out``, ``rdata_out``
     - ``rp_ack`` and ``rp_rdata`` delayed from ``reg_clk``
   * - read data
     - ``u_regs.read_data``
     - ``u_regport.rdata_out``
     - ``rp_rdata`` delayed from ``reg_clk``
   * - core reset state
     - ``u_core_reset_sync.stable``
     - ``u_regport.u_core_ready_sync.meta``
     - ``rst_n`` checked against ``clk``, ``rp_ack`` delayed from
       ``reg_clk``

Sign-off timed each crossing inside the block (run 51), so the top can
close at the block's own budgets with the views as they are.

Parasitics
----------

The three SPEF files are sign-off's extraction of the final layout (run
51), made with OpenROAD's extractor and the kit's
``IHP_rcx_patterns.rules``, with via resistances of 22 ohm a contact,
20 ohm a cut on Via1 to Via4, 4 ohm on TopVia1 and 2.2 ohm on TopVia2.
Coupling capacitance under 0.1 fF is grounded. The three files hold the
same extraction with the capacitance unit scaled by 1.12 for maximum RC,
1 for nominal and 0.88 for minimum RC. Resistance is not scaled.

Test
----

``test_mode`` and ``bist_mode`` are held static. With ``test_mode`` high
and ``scan_en`` high, eight chains shift on ``clk`` at up to 25 MHz. The
``shift`` mode times shift and capture at that rate (run 51, setup
+17.28 ns and hold +0.081 ns), and the project's scan shift simulation
of the final netlist passed through every chain (run 51's layout).

.. list-table::
   :header-rows: 1

   * - Chain
     - Input
     - Output
     - Flops
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 867
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 868
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 867
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 868
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - 867
   * - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - 867
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - 868
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 867

The memory self-test starts when the core leaves reset with
``bist_mode`` high. ``bist_done`` rises 5,138 ``clk`` cycles after the
release of ``rst_n`` (38.1 us at 135 MHz) and stays high until the next
core reset. ``bist_fail`` is then high if any macro failed, and the
register ``BIST_RESULT`` gives one bit a macro. Sign-off's simulation of
the final netlist passed the self-test (run 51). With ``test_mode`` high
the macros are disabled, so a self-test then fails every macro.

Metal fill and density
----------------------

The layout carries filler cells in every free site but no metal fill on
any layer, and sign-off's deck did not check density. Metal fill over the
block and the density check of every layer are left to the top, with the
block's GDS in place. The kit's stricter antenna deck was not run on the
GDS either.
