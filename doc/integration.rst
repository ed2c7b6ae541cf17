Integration notes
=================

``pnc`` is hardened flat in IHP SG13G2 as one block of 1,761.60 by
2,464.56 um with its own core ring and 13 SRAM macros. It is placed as a
hard macro. The wide buses leave on the north edge, the register port,
clocks, resets and test ports on the west edge, and the supply taps on the
south edge. The ports and registers are described in the interface
document (Interface of the phase-noise compensator).

The views are those of release 4.1, signed off at two speed grades on
one layout: 150 MHz (``clk`` at 6.667 ns, 50 MSa/s) and 135 MHz (``clk``
at 7.407 ns, 45 MSa/s, the requirements' own grade). They are written from
release 4.1's final database (final DEF SHA-256 ``9d1559f0...``), built
and signed off from a fresh clone with ``make signoff`` (runs 122 and
123). Sign-off's worst setup slack in the ``func`` and ``bist`` modes at
the slow corner is +0.209 ns at 150 MHz and +0.773 ns at 135 MHz, and
+13.92 ns in ``shift`` at both. The worst hold slack is +0.099 ns in
``func`` and ``bist`` and +0.128 ns in ``shift``, at the fast corner and
the same at both grades.

A top that runs the block at one grade takes that grade's constraints
and grid figures. Everything else, the GDS, abstract, netlists,
parasitics and timing views, is the layout's and serves both. Release
4.0 is commit 2e50aee, release 3.2 commit b25422a, release 3.1 commit a703457, release 3.0 commit
bff7098, release 2.0, the 128-point part, commit 7722752, and release
1.2, the 128-point part at 135 MHz, commit f41e614; ``make signoff``
rebuilds and signs off each from its commit.

``make handoff`` writes the views into ``build/handoff``. It refuses
either grade's sign-off run if its recorded final DEF differs from the one
the views are written from, or if its constraint files differ from the
committed ones, and it fails when any file of the table below is missing
or empty.

Release 4.1
-----------

Release 4.1 mends four faults of release 4.0's RTL and keeps its ports,
registers, ``ID``, outline, pins and supply taps, so a driver runs
unchanged, and a top built for release 4.0 needs the new netlists,
parasitics, timing views and constraints.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 4.0
     - Release 4.1
   * - samples one or two cycles early
     - the complete block before them could come out wrong
     - every block that is output is exact (interface, Sample input)
   * - core reset during a register access
     - an acknowledge on its way could complete the request after the
       reset, whose effect the reset had cleared
     - the request is taken again after the reset (interface, Resets)
   * - weight macro pins at a core reset
     - cleared at once, inside the macro's window
     - change only after a clock edge, so every weight keeps its value
   * - crossing constraints
     - twelve commands
     - fourteen, with the core reset into the port's reset synchronizer
   * - power, full-duty window, typical corner
     - 93.68 mW at 150 MHz, 84.35 mW at 135 MHz
     - 93.19 mW at 150 MHz, 83.91 mW at 135 MHz
   * - drop and busiest tap at 1.25 times that power, 150 MHz
     - 11.2 mV ``VDD``, 12.3 mV ``VSS``, 46.4%
     - 10.6 mV ``VDD``, 13.3 mV ``VSS``, 46.0%
   * - scan chains
     - 1,041 to 1,042 flops
     - 1,053 to 1,056 flops

Release 4.0
-----------

Releases 3.2 and 4.0 have the same function and the same ``ID``
(0x504E_4303), with ``CLAMP_HIGH`` in ``STATUS`` bit 5. A driver
written for release 3.2 runs unchanged. Release 4.0 draws 24% less power
over the workload's full-duty window, on a new layout with a larger
outline, so a top built for release 3.2 needs the new abstract, pin
table, netlists, parasitics, timing views and constraints.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 3.2
     - Release 4.0
   * - ``ID``, registers and ports
     - 0x504E_4303
     - the same
   * - outline
     - 1,746.72 by 2,445.66 um
     - 1,761.60 by 2,464.56 um
   * - pins
     - north pins spread over the north edge, west pins over the south
       band
     - the same sides and order, spread again over the new edges
       (``pnc_pins.csv``)
   * - supply taps on TopMetal2, south edge
     - ``VDD`` at 115.32, 415.32, 815.32, 1,115.32, 1,415.32 um
     - ``VDD`` at 115.32, 415.32, 815.32, 1,115.32, 1,515.32 um; ``VSS``
       unchanged at 265.32, 665.32, 965.32, 1,265.32, 1,665.32 um
   * - power, full-duty window, typical corner
     - 123.55 mW at 150 MHz, 111.24 mW at 135 MHz
     - 93.68 mW at 150 MHz, 84.35 mW at 135 MHz
   * - drop at 1.25 times that power
     - 13.5 mV ``VDD``, 16.5 mV ``VSS`` at 150 MHz
     - 11.2 mV ``VDD``, 12.3 mV ``VSS`` at 150 MHz
   * - busiest tap at 1.25 times that power
     - 61.8% of the TopMetal2 limit
     - 46.4%
   * - setup, 150 MHz, slow corner
     - +0.567 ns
     - +0.235 ns

The power falls because the engine's longer register delay lines write
one row a cycle behind clock gates, the memory wrappers clock their
capture and self-test registers only when the macro output or the
command can change, and every macro port's ``WEN`` and ``REN`` now
follow its access (specification, Power). The memories are read and
written in the same cycles as before.

Release 3.1 against release 3.0
-------------------------------

In release 3.1 the ports, their protocols, the outline, the pins and the
supply taps were release 3.0's, so a top built for release 3.0 needed only the new
netlists, parasitics and timing views, and may take the 135 MHz grade's
constraints.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 3.0
     - Release 3.1
   * - speed grades signed off
     - 150 MHz
     - 150 MHz and 135 MHz on the one layout
   * - spare cells
     - none
     - 68 full and 25 small groups, 1,678 cells (below)
   * - scan chains
     - 1,015 to 1,016 flops
     - 1,035 to 1,036 flops, the 161 spare flops among them
   * - power at the peak load (full-duty window)
     - 120.8 mW
     - 123.5 mW at 150 MHz, 111.2 mW at 135 MHz
   * - netlists, parasitics, timing arcs
     - release 3.0's layout
     - new layout
   * - constraints
     - 150 MHz
     - ``constraints/`` at 150 MHz, ``constraints_135/`` at 135 MHz

Spare cells
-----------

Spare groups stand in free rows over the whole standard-cell area, so
that a logic fix after the base layers are made can be wired in metal
alone. A full group holds two inverters, two NAND2, two NOR2, an AND2, an
OR2, an XOR2, an XNOR2, a MUX2, an ``a21oi``, an ``o21ai``, a NAND3, a
``buf_4``, two scan flops, two antenna diodes and a tie-high and a tie-low
cell. A small group, in the macro channels, the north strip and beside
the weight macro, holds two inverters, a NAND2, a NOR2, a MUX2, a
``buf_4``, a scan flop, a diode and the two ties. Every cell lies within
240 um of wire of a spare inverter, NAND, NOR, multiplexer and flop.

Every spare's name starts with ``spare_x``\ *X*\ ``y``\ *Y*, its group's
place in microns. Spare gates have their inputs on the group's tie-low
cell and their outputs open, and are marked dont_touch. Spare flops are
clocked from leaves of the ungated ``clk`` tree, reset by the core reset,
hold their own output and sit in the scan chains, so a fix rewires only
their data input and output. The netlists carry the spares like any
other cell, and the equivalence and scan checks pass with them in place.
``flow/spare_report.py`` lists each group and each spare flop's clock
leaf, reset net and chain slot from the final DEF.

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
       corner, in plain SDC, at 150 MHz
   * - ``constraints_135/pnc_MODE_CORNER.sdc``
     - the same at 135 MHz
   * - ``power/grid_1p25x.txt``, ``power_135/grid_1p25x.txt``
     - static drop and current density at 1.25 times the workload's power
       at 150 and 135 MHz
   * - ``power/workload_1x/``, ``power_135/workload_1x/``
     - sign-off's drop at every supply pin and current in every supply
       wire and via at each grade's workload power, with its summary of
       each rail

Netlists
--------

Both netlists are written from the final database. The first line of each
says which it is, the commit of the script that wrote it and the SHA-256
of the layout's DEF. ``pnc_logical.v`` holds every instance, the macros
included, without fill cells or supply pins. ``pnc_physical.v`` holds
every placed cell, with ``VDD`` and ``VSS`` as ports and on every cell.

A cell is taken as physical-only when the kit's Liberty gives it no
signal pin, which holds for the fill cells (``sg13g2_fill_1``, ``_2``,
``_4``, ``_8``) and the decap cells (``sg13g2_decap_4``, ``_8``). The kit
has no tap cell. The antenna diode ``sg13g2_antennanp`` has an input pin
in the Liberty and loads its net, so any diode that the router adds stays
in both netlists.

Outline and pins
----------------

The block's origin is its lower left corner. ``pnc_pins.csv`` and the
abstract give every pin's shape and centre.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Contents, in order
   * - north
     - Metal2
     - 109
     - from west to east ``out_i``/``out_q`` interleaved, ``out_valid``,
       ``out_ready``, ``wd_delay``, ``wd_valid``, ``wd_ready``,
       ``smp_ref_i``/``smp_ref_q`` interleaved, ``smp_valid``,
       ``smp_beat_i``/``smp_beat_q`` interleaved
   * - west
     - Metal3
     - 102
     - from north to south ``rp_req``, ``rp_write``, ``rp_addr``,
       ``rp_wdata``, ``rp_ack``, ``rp_rdata``, ``clk``, ``reg_clk``,
       ``rst_n``, ``reg_rst_n``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``, ``bist_mode``, ``bist_done``, ``bist_fail``
   * - south
     - TopMetal2
     - 10
     - supply taps, below

Each bus starts with bit 0, at the west end of the north edge and at the
north end of the west edge. The top must not route over the block on any
layer.

Supplies
--------

Each rail leaves the ring on five TopMetal2 taps of 3 by 2 um at the south
edge (y 0 to 2 um).

.. list-table::
   :header-rows: 1

   * - Rail
     - Tap centre x (um)
   * - ``VDD``
     - 115.32, 415.32, 815.32, 1,115.32, 1,515.32
   * - ``VSS``
     - 265.32, 665.32, 965.32, 1,265.32, 1,665.32

The specification allows the taps up to 70% of the TopMetal2 DC limit at
1.25 times the peak load, the workload's full-duty stream window at the
grade's clock. ``power/grid_1p25x.txt`` and ``power_135/grid_1p25x.txt``
give the worst use of each layer and via of each rail at that power.
The grid was sized for the 150 MHz peak, the larger one.

.. list-table::
   :header-rows: 1

   * - Figure (run 122)
     - 150 MHz
     - 135 MHz
   * - power over the full-duty window
     - 93.2 mW
     - 83.9 mW
   * - worst tap at 1.25 times, ``VDD`` and ``VSS``
     - 45.8% and 46.0% (22.1 mA)
     - 41.3% and 41.4% (19.9 mA)
   * - block's own drop at 1.25 times, ``VDD`` and ``VSS``
     - 10.6 and 13.3 mV
     - 9.5 and 11.9 mV
   * - drop left to the top's grid, ``VDD`` and ``VSS``
     - 13.4 and 10.7 mV
     - 14.5 and 12.1 mV

Every other supply wire and via of the block stays at or below 29.8% at
150 MHz (the ``VSS`` Metal1 rails). The block is analysed with its taps
as ideal sources, so the drop of the top's grid up to the taps adds to the
block's own, within 24 mV (2% of 1.2 V) in all at 1.25 times the peak
load. Drop and current are also analysed at 1.25 times the activity of
the memory self-test at 150 MHz, which accesses all 13 macros in every
cycle and takes 56.8 mW: the block's own drop is then 8.5 mV on ``VDD``
and 9.0 mV on ``VSS``, and a tap carries up to 29.6% of its limit (run
122, typical corner).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - Domain
   * - ``clk``
     - 6.667 ns (150 MHz) or 7.407 ns (135 MHz), 40 ns (25 MHz) in scan
       shift at both grades
     - everything but the register port's handshake
   * - ``reg_clk``
     - 20 ns (50 MHz), asynchronous to ``clk``
     - register port handshake and holding registers, on ``clk`` while
       ``test_mode`` is high
   * - ``rst_n``
     - asynchronous
     - core reset, active low
   * - ``reg_rst_n``
     - asynchronous
     - register port reset, active low

The block is signed off with ``clk`` at 6.667 ns and at 7.407 ns in the
``func`` and ``bist`` modes, so the top's clock must give it a period of
at least 6.667 ns. One sample is taken every three cycles, 50 MSa/s at
150 MHz and 45 MSa/s at 135 MHz.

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
     - 1.896
     - 0.875
   * - typical
     - 1.216
     - 0.557
   * - fast
     - 0.822
     - 0.380

These are the values in the hand-off's constraints of the ``func`` mode,
measured on release 3.1's layout with run 95's parasitics, and the same at
both grades; release 4.1's are in its hand-off constraints, which were
not read back into this table, and ``clk`` arrives within 1.2 ps of them in the ``bist`` and
``shift`` modes. On release 4.1's layout the project's clock check read
a mean arrival of 2.148 and 1.393 ns for ``clk`` at the slow and typical
corners, with the registers spread over 220 and 171 ps (run 122). The
macros' clock pins are fed from the same tree, ahead of the registers by
the advance that the specification derives (Timing budget), 0.69 to
0.89 ns at the slow corner (run 122), and need nothing from the top.

Port timing
-----------

Every port is sampled or driven by a register next to its pin. The budgets
below are the time that the top may spend outside the block, counted from
the mean register clock arrival of the port's clock. Every minimum is 0.
The budgets of the data ports are the same in ns at both grades, because
the neighbours' delays do not shrink with the block's clock, and those of
the resets and test ports are 40% of the period.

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
     - 2.667 (2.963 at 135 MHz)
     - 2.667 (2.963 at 135 MHz)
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
the mean arrival, and each output delay is the budget minus it. The
project's constraints count the budgets from one register near the mean
instead, with that register's clock path derated as well. On an input
this costs about 5% of the mean arrival. On an output the change depends
on the port's register and can be negative, which fits a credit for the
part of the tree that this register shares with the reference register.
``make handoff`` times every port path under both in each mode and
corner. On release 3.1's layout with run 95's parasitics, the plain files
change the port slack as below, with each range taken over the three
modes and over setup and hold, the same at both grades. Every port path
keeps positive slack under both. At 150 MHz the worst under the project's
constraints is +0.729 ns for input setup (``out_ready``, ``func`` and
``bist``, slow corner), +1.359 ns for output setup (slow corner) and
+0.115 ns for hold (``shift`` mode, fast corner, input), and +0.824,
+1.388 and +0.156 ns on the same paths with the plain files. At 135 MHz
the setup figures are +1.447 and +2.077 ns, and hold is the same.
Release 3.0's were +1.100, +1.572 and +0.108 ns at 150 MHz. ``out_ready``
now reaches the output registers' enables through a chain of six 8x
buffers that the placement's repair built, which costs it about 0.37 ns
against release 3.0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - inputs
     - +0.044 to +0.095
     - +0.028 to +0.061
     - +0.019 to +0.041
   * - outputs
     - -0.051 to +0.029
     - -0.028 to +0.018
     - -0.019 to +0.011

The constraints also hold what the top stands in for during sign-off:

* clock uncertainty of 3% of the period for setup (0.200 ns on ``clk``
  at 150 MHz, 0.222 ns at 135 MHz) and 0.05 ns for hold,
* derates of 5%, early and late, on cells and wires,
* ``sg13g2_buf_4`` driving every input, clocks included,
* 20 fF on every output.

The timing views hold none of these. At the top, its own uncertainty and
derates apply to the paths through the block's pins, and its own drivers
and loads take the place of the buffer and the 20 fF.

The constraints also limit the transition of every data net to 0.5 ns
and of every clock net to 0.25 ns (specification, Transition limits), the
nets of the block's pins included, so the top must drive each input
within 0.5 ns and ``clk`` and ``reg_clk`` within 0.25 ns. The clock limit
stands in the constraints, and the top must keep it.

Timing views
------------

Each view is written in a session that reads its corner alone, on the
final database with the parasitics of the same corner. Its constraints are
the plain SDC of its mode and corner without the board's driving cell,
the output load, the derates and the uncertainty. A driving cell in these
constraints would be counted into every arc of the view. The ``func``
views are ``pnc_slow.lib``, ``pnc_typical.lib`` and ``pnc_fast.lib``, and
each other mode has ``pnc_MODE_slow.lib``, ``pnc_MODE_typical.lib`` and
``pnc_MODE_fast.lib``. Every arc is new in release 3.1, timed on its own
layout. One set of views serves both grades: a view holds the layout's
arcs at its corner and mode, and none of them depends on the period at
which the top runs ``clk``. The period, the budgets and the uncertainty
stand only in each grade's constraints. The ``func`` slow-corner view
written from the 135 MHz constraints on release 3.0's layout was the same
file as the 150 MHz one but for its name (runs record Both grades on
release 3.0's layout).

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - Macros
     - Parasitics
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - ``pnc_rc_max.spef``
   * - typical
     - 1.2 V, 25 C
     - 1.2 V, 25 C
     - ``pnc_rc_nominal.spef``
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - ``pnc_rc_min.spef``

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
       ``bist_done``, ``bist_fail``
   * - ``bist``
     - ``test_mode``, ``scan_en``, ``scan_in``, ``bist_mode``
   * - ``shift``
     - ``test_mode``, ``reg_clk``, ``reg_rst_n``

In the ``shift`` views every other port is checked against ``clk`` or
delayed from it, the register port included. ``test_mode`` is static in
every mode and has no arcs in any view. A scan chain that ends at a
self-test register, whose clock the ``func`` mode stops as it does for
``bist_done`` and ``bist_fail``, leaves its ``scan_out`` without arcs in
the ``func`` views.

Path exceptions with ``-through`` or ``-to`` are left out of the views.
The block's only ones are the fourteen commands for the seven crossings of
the register port, each bounded to one core period (6.667 ns, or
7.407 ns at 135 MHz) with
``-ignore_clock_latency`` and with its hold check cut. Every one of them
runs between two registers inside the block, so no arc of a view depends
on it.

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
     - ``u_regport.u_core_seen_sync.meta``
     - ``rst_n`` checked against ``clk``, ``rp_ack`` delayed from
       ``reg_clk``
   * - core reset into the port
     - ``u_core_reset_sync.stable``
     - ``RESET_B`` of ``u_regport.u_core_reset_sync.meta`` and ``stable``
     - ``rst_n`` checked against ``clk``

Sign-off times each crossing inside the block, so the top can close at
the block's own budgets with the views as they are.

Parasitics
----------

The three SPEF files are sign-off's extraction of the final layout, made
with OpenROAD's extractor and the kit's
``IHP_rcx_patterns.rules``, with via resistances of 22 ohm a contact,
20 ohm a cut on Via1 to Via4, 4 ohm on TopVia1 and 2.2 ohm on TopVia2.
Coupling capacitance under 0.1 fF is grounded. The three files hold the
same extraction with the capacitance unit scaled by 1.12 for maximum RC,
1 for nominal and 0.88 for minimum RC. Resistance is not scaled.

Test
----

``test_mode`` and ``bist_mode`` are held static. With ``test_mode`` high
and ``scan_en`` high, eight chains shift on ``clk`` at up to 25 MHz. Chain
*n* runs from ``scan_in[n]`` to ``scan_out[n]``, and the chains are
balanced within 5% (specification, Test), 1,053 to 1,056 flops each with
the spare flops among them, which hold their reset value in every mode. The ``shift`` mode times shift
and capture at that rate, and the project's scan shift simulation runs
through every chain of the final netlist.

The memory self-test starts when the core leaves reset with
``bist_mode`` high. ``bist_done`` rises after the number of ``clk`` cycles
from the release of ``rst_n`` that the interface gives (Memory
self-test), about 34.3 us at 150 MHz and 38.1 us at 135 MHz, and stays
high until the next core reset. ``bist_fail`` is then high if any macro failed, and the
register ``BIST_RESULT`` gives one bit a macro. Sign-off simulates the
self-test on the final netlist. With ``test_mode`` high the macros are
disabled, so a self-test then fails every macro.

Metal fill and density
----------------------

The layout carries filler cells in every free site but no metal fill on
any layer, and sign-off's deck did not check density. Metal fill over the
block and the density check of every layer are left to the top, with the
block's GDS in place. The kit's KLayout antenna rules found no marker
on release 4.1's GDS (run 122); the stricter antenna deck for hardened sub-blocks was
not run.
