Layout of release 3.0
=====================

Release 3.0 is the 256-point design, laid out from its RTL at 6.667 ns on
an outline derived for it. Runs 77 to 85 brought it to the layout that was
signed off. Setup is at the slow corner with 5% derates and 0.200 ns of
uncertainty. Placed figures are read with ideal clocks (the macro clock
pins carrying the tree's planned advance) after the placement repair, the
others with propagated clocks on the flow's estimate (tree and global
route) or its extraction (final stage).

Outline
-------

Run 77 synthesized the RTL at 256 points (47,689 logic cells and 8,125
flops) and placed it on a trial outline derived from an estimate of
1,010,000 um2 of cells (core 1,671.36 by 2,370.06 um). The placed design
held 997,439 um2 of cells after scan and repair, at +0.49 ns. At 52% and
1.4 to 1 with the 13 macros' 1,049,704 um2 and the ring margin, that gives
a core of 1,666.08 by 2,362.50 um and a die of 1,746.72 by 2,445.66 um
(4,271,883 um2), under the ceiling of 4,400,000 um2. The settings take
the measured area as their cell estimate. Run 78 placed the design on the
derived outline, and the floorplan check read 52.1%, within its one point.

The west column keeps its four pairs and its height, so the south band is
about 790 um tall against 716 um in release 2.0. The north pins keep their
order and spread over the wider edge. The taps keep their strap positions
and the outer ``VSS`` taps move with the wider core (665.32 and 1,665.32
instead of 565.32 and 1,565.32 um).

Placement by unit
-----------------

Placed setup on the derived outline was +0.71 ns against the +0.3 ns aim,
so no RTL was changed. The worst endpoint of each unit (run 78, beside
release 2.0's placement rebuilt from commit 7722752 in run 80):

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 2.0 (ns)
     - Release 3.0 (ns)
   * - level 5 butterfly
     - +0.88
     - +0.71
   * - weighting
     - +0.78
     - +0.72
   * - level 1 twiddle product
     - +0.82
     - +0.73
   * - reference CORDIC
     - +0.79
     - +0.73
   * - level 3 twiddle product
     - +0.78
     - +0.74
   * - rotator
     - +0.81
     - +0.75
   * - level 5 twiddle product
     - +0.69
     - +0.76
   * - Farrow interpolator
     - +0.60
     - +0.77
   * - level 7 butterfly (new)
     - none
     - +0.77

Level 1 now reads the 192-word table of 256 points, and its product loses
0.09 ns against release 2.0's level 1, which read 96 words. The new eighth
level is not among the worst. The spread of the worst units is 0.06 ns.

Nets round the delay pair
-------------------------

``flow/cell_groups.py --round`` counts the placed nets with a pin north
and a pin south of a macro, both within its width and 100 um beside it,
by the register, macro or port that drives them through buffers and
logic. Its count is not run 66's, which counted by hand, so both layouts
were counted with it:

.. list-table::
   :header-rows: 1

   * - Macro
     - Release 2.0 placement (run 80)
     - Release 3.0 placement (run 78)
   * - ``u_delay128``
     - 61 (control, reorder, self-test, ports)
     - 66 (control, reorder, self-test, ports)
   * - ``u_delay64``
     - 103 (54 of its own registers, 23 of level 0)
     - 100 (61 of its own registers, 25 of level 0)

The new level and the longer register delay lines lie in the south band,
and none of their nets passes round either macro, so nothing was fixed.
The nets round ``u_delay64`` are still those of its own capture and write
registers and of the level 0 butterfly, and none is on a worst path.

Clock tree and hold
-------------------

The tree is built on release 2.0's extracted wire figures for 8,125
register sinks (8,040 on ``clk``'s data registers in the clock check).
The builder's own tree held 165.7 ps against its 100 ps limit, with nine
levels, against 136 ps on release 2.0's layout. Routed and extracted, the
registers spread over 217 ps at the slow corner and 141 ps at the typical
one. The earliest sinks are again at the north end (the output reorder's
write registers and the sample input's port registers, about 100 ps
before the mean), and the latest a rotator cluster at the east of the
middle band. The cause is release 2.0's: the builder's own skew carries
into the routed tree, and the north-end leaves come early. The die is
75.6 um taller and the builder's own skew 30 ps larger, but the cause is
unchanged. The aim of 150 ps is not
met, and the check's limit of 300 ps is.

The hold repair on the routed database now gives ``shift`` the same 0.1 ns
margin as ``func`` and ``bist`` (run 84). It took 730 hold cells in the
shift round, and the flow's shift hold went from +0.093 ns at the old
0.05 ns margin (run 79) to +0.140 ns.

Stages
------

Release 2.0's stages are read from run 80, which rebuilt its layout from
commit 7722752 bit for bit. Hold is at the slow and fast corners with the
flow's 0.1 ns repair margin.

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 2.0 (run 80)
     - Release 3.0 (run 85)
   * - logic cells and flops at synthesis
     - 45,361 and 7,036
     - 47,689 and 8,125
   * - placed setup (ns)
     - +0.60
     - +0.71
   * - cells at placement
     - 55,298
     - 58,166
   * - tree, setup and hold (ns)
     - +0.74, +0.10
     - +0.51, +0.10
   * - cells after the tree
     - 56,681
     - 59,874
   * - global route, setup and hold (ns)
     - +0.59, +0.05
     - +0.60, +0.01
   * - global route, extra rounds to no overflow
     - 4
     - 5
   * - final stage, setup and hold (ns)
     - +0.68, +0.13
     - +0.62, +0.14
   * - hold cells in the final layout
     - 701
     - 1,442
   * - placed utilization
     - 53.3%
     - 52.1%

Not done here: no further try of the tree was made at 256 points, and the
count of nets round the macros was not repeated after routing.
