Layout of release 3.1
=====================

Release 3.1 is release 3.0's design, with the twiddle tables that build
only their addressed words, laid out again from synthesis at 6.667 ns on
release 3.0's floorplan, outline, pins, grid and taps, with spare cells
in the base layers. Runs 88 to 92 brought it to the layout that was
signed off. Setup is at the slow corner with 5% derates and 0.200 ns of
uncertainty. Placed figures are read with ideal clocks after the
placement repair, the others with propagated clocks on the flow's
estimate (tree and global route) or its extraction (final stage).

Spare groups
------------

The spare stage runs after the first global placement and before the
chains are stitched. It finds the macro columns and their channels from
the macros' places, tiles the core in 8 by 11 tiles and puts a full group
in the open rows of each tile, two where the first placement had filled
a tile beyond 60%. It puts small groups about every 220 um along each
channel and north strip, one between each two neighbouring north
interfaces and one beside the weight macro. The groups hold their places
through the timing-driven placement and are then legalized with the other
cells (specification, Spare cells).

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement (run 89)
     - Release layout (run 92)
   * - full groups
     - 68
     - 68
   * - small groups
     - 22
     - 25
   * - spare cells
     - 1,648
     - 1,678
   * - spare area (um2)
     - 23,471
     - 23,917 (12 spare flops sized up by the repair)
   * - placed utilization
     - 52.9%
     - 52.8%
   * - farthest cell from a spare inverter, NAND, NOR, multiplexer, flop (um)
     - 218, 215, 213, 211, 208
     - 223, 220, 212, 213, 205

The three groups between the north interfaces came after run 89, when
the north strip's groups were found to stand over the interfaces' pins
rather than between them. The farthest cells are a reference CORDIC
register at 223 um from an inverter and a level 5 delay line register at
213 um from a multiplexer, within the specification's 240 um.

The spare report (``runs/spare_report.txt``, written by
``flow/spare_report.py`` from run 95's final DEF) lists each group with
its place and cells, and each spare flop with its clock leaf, reset net
and chain slot, which is where a metal-only fix starts. Its map of the final
layout, 100 um a character, north up (``F`` a full group, ``s`` a small
group, ``#`` a macro)::

    ..................
    #s#s#ss#.s..#s#s#.
    #######F.F.F#####.
    #s#s##s#....#s#s#.
    #######F.F.F#####.
    ########....#####.
    #######F.F.F#####.
    #s#s##s#....#s#s#.
    #######F.F.F#####.
    ########.....F.F..
    #s#s##sF.F.F.F.F..
    ########.....F....
    #######F.F.F.F.F..
    ########..........
    .s.s..s..F.F.F.F..
    #######F.F...F....
    ########..........
    .F.F.F.F.F.F.F.F..
    ..................
    .F.F.F.F.F.F.F.F..
    .....F.F.F........
    .F.F.F.F.F.F.F.F..
    .............F.F..
    .F.F.F.F.F.Fs####.
    ............#####.

The 161 spare flops are on leaves of the ungated tree (``clknet_leaf_*``
of ``clock_centre``), on the core reset's buffer tree and spread over
all eight chains (12 to 27 a chain).

First placement with spares
---------------------------

Run 89 placed the design with the first 90 groups and ran CI's placed
steps on it. The endpoint check found no endpoint that no mode times,
and each of its bad cases failed as it should. The placed netlist, spares
in, was proved equal to the RTL with ``scan_en`` held low (the spare
flops are free registers that reach no output). The early sign-off run
passed its lock, exceptions, constrained and SDC checks with 49,687 timed
endpoints. The floorplan check passed with the spares (52.9%) and its
new bad case, the multiplexers of the north-west channel's groups
removed, failed with 1,146 cells beyond the bound.

Placement and global route
--------------------------

With the spares in, the timing-driven placement ran as in release 3.0,
with ``-skip_io``. The global route after the tree left one Metal2 edge
over at 104% in run 89 and four at 105% in run 90 (placed at +0.80 ns),
both at about (317, 619) to (346, 677) um in the south band. The cells there are the level 1 twiddle table's logic, which grew
from 727 to 820 cells in the flat netlist (runs record Twiddle tables
without the unread words), between its ``entry_q`` registers.

The placer's help says that ``-skip_io`` turns its timing and routability
aims off. The pins are fixed by the floorplan, so the option was dropped
and the routability mode added (run 91). Placed setup went to +0.98 ns and
the hot spot to 101%. The repair on the global routes then left one edge
a track over at the east column's corner, so after that repair every net
is routed again, which takes seconds, and the global route ended with no
overflow.

Run 91's layout failed sign-off's transition check on nine pins of one
net at 0.564 ns: a 1x inverter (``rebuffer414``) driving eight reset pins
that are tied high, at the end of a chain of 14 buffers behind a tie
cell. The placement's own repair, now switched on, had put 1,571 buffers
behind the tie cells, and the flow cannot time a net that a tie cell
drives, so no later repair saw it. Release 3.0 had none. The tie cells'
nets are now kept out of the placement's repair and left to the
electrical repair, as before. Run 92 has no buffer behind a tie cell but
the spare gates, passes the transition check at both grades, and keeps
+0.98 ns placed and no overflow (tightest area 98%).

Placement by unit
-----------------

Placed setup is +0.98 ns against the +0.3 ns aim. The worst endpoint of
each unit, from the placement's 200 worst endpoints (release 3.0 from run
85, release 3.1 from run 92):

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 3.0 (ns)
     - Release 3.1 (ns)
   * - level 5 butterfly
     - +0.71
     - +1.03
   * - weighting
     - +0.72
     - +0.98
   * - reference CORDIC
     - +0.73
     - +1.00
   * - level 1 twiddle product
     - +0.73
     - +1.02
   * - level 3 twiddle product
     - +0.74
     - +0.99
   * - rotator
     - +0.75
     - +0.99
   * - level 5 twiddle product
     - +0.76
     - +0.99
   * - interpolator
     - +0.77
     - +0.98
   * - level 7 butterfly
     - +0.77
     - +1.08

The placement's setup repair now works to the +0.3 ns aim
(``place_setup_margin``) where it stopped at zero, and the timing-driven
placement is in effect, so every unit gains about 0.25 ns.

Clock tree and hold
-------------------

The tree is built on release 3.0's settings for 8,286 register sinks,
161 of them spare flops on the ungated ``clk`` net. The builder's own
tree held 176.3 ps against its 100 ps limit (release 3.0: 165.7 ps).
Routed and extracted, the registers spread over 226 ps at the slow corner
and 171 ps at the typical one (release 3.0: 217 and 141 ps, project's
clock check on run 95's parasitics), so the aim of 150 ps is again not
met and the check's limit of 300 ps is. The macros' clock pins lead the
register mean by 0.754 to 0.996 ns at the slow corner, inside the 0.6 to
1.0 ns that the check holds. Release 3.0's cause, the builder's own skew
carried into the routed tree, was not traced again on this layout.

The hold repair gives every mode the same 0.1 ns margin, as in release
3.0. The ``func`` round touched 3,841 nets, ``bist`` needed none, and the
``shift`` round took the flow's shift hold from +0.033 to +0.135 ns.
Sign-off read +0.136 ns in ``func`` and ``bist`` and +0.118 ns in
``shift`` at the fast corner (run 95).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 3.0 (run 85)
     - Release 3.1 (run 92)
   * - logic cells and flops at synthesis
     - 47,689 and 8,125
     - 47,700 and 8,125
   * - placed setup (ns)
     - +0.71
     - +0.98
   * - cells at placement (spares)
     - 58,166
     - 60,593 (1,678)
   * - tree, setup and hold (ns)
     - +0.51, +0.10
     - +0.74, +0.10
   * - cells after the tree
     - 59,874
     - 62,323
   * - global route, setup and hold (ns)
     - +0.60, +0.01
     - +0.73, +0.05
   * - global route, extra rounds to no overflow
     - 5
     - 10
   * - routed DRC markers of the router
     - 0
     - 0
   * - hold repair, ``func``: nets touched
     - 4,117
     - 3,841
   * - hold repair, ``shift``: hold before and after (ns)
     - +0.023, +0.135
     - +0.033, +0.135
   * - final stage, setup and hold (ns)
     - +0.62, +0.14
     - +0.61, +0.13
   * - hold cells in the final layout
     - 1,442
     - 1,270
   * - cells in the final layout (spares)
     - 61,482
     - 63,952 (1,678)
   * - cell area in the final layout (um2)
     - 1,040,226
     - 1,066,760
   * - placed utilization
     - 52.1%
     - 52.8%

The placed gain of 0.27 ns does not reach the routed layout, whose setup
is set by the tree's skew (above). Not done here: no try of the tree, and
the nets round the macros were not counted again.
