Runs
====

Slack is at the slow corner (1.08 V, 125 C) with 5% derates, 3% setup
uncertainty and ideal clocks, on the placed database after repair. Hold at
placement is read with ideal clocks and is not a target until the clock
tree is built, and from run 8 on hold is after repair at the slow and fast
corners with a 0.1 ns margin. Runs 19 and 20 are timed on the flow's
extraction of the routed wires, and run 21 gives sign-off's figures, the
worst of every mode and corner. Overflow is counted in gcell edges after
global routing. Runs 15 to 24 list the last overflow that the router
printed, one edge, which its last round of rip-up cleared (runs record
Global route overflow), and from run 25 on the figure is what is left at
the end. DRC counts the router's own markers after detailed
routing, until sign-off's deck has been run. Cell area excludes the macros
and fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Design
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 1
     - temporary top, ports and macros of the block
     - placement
     - -4.50
     - -375.52
     - not read
     - not run
     - not run
     - 326,079
     - scan_enable_in_mission_mode.rst
   * - 2
     - temporary top, ports and macros of the block
     - placement
     - -1.66
     - -9.53
     - not read
     - not run
     - not run
     - not read
     - scan_enable_in_mission_mode.rst
   * - 3
     - temporary top with the finished units
     - placement
     - -1.29
     - -7.34
     - not read
     - not run
     - not run
     - not read
     - scan_data_checks.rst
   * - 4
     - temporary top with the finished units
     - placement
     - +0.56
     - 0.00
     - not read
     - not run
     - not run
     - not read
     - scan_data_checks.rst
   * - 5
     - full RTL, 49,022 cells, 1,517 by 2,155 um core
     - placement
     - +0.68
     - 0.00
     - not read
     - not run
     - not run
     - 954,434
     - first_full_placement.rst
   * - 6
     - full RTL, 49,022 cells, 1,668 by 2,363 um core
     - placement
     - +0.75
     - 0.00
     - not read
     - not run
     - not run
     - 954,409
     - first_full_placement.rst
   * - 7
     - full RTL at 1f2b5a9, 48,921 cells
     - placement
     - +0.61
     - 0.00
     - -0.48
     - not run
     - not run
     - 954,360
     - placement_timing.rst
   * - 8
     - full RTL, clock tree with macros as sinks
     - clock tree
     - +0.05
     - 0.00
     - +0.10
     - not run
     - not run
     - not read
     - macro_clock_advance.rst
   * - 9
     - full RTL, macro clock advance 0.8 ns
     - clock tree
     - +0.50
     - 0.00
     - +0.10
     - not run
     - not run
     - not read
     - macro_clock_advance.rst
   * - 10
     - full RTL, macro clock advance 1.3 ns
     - clock tree
     - +0.62
     - 0.00
     - +0.10
     - not run
     - not run
     - not read
     - macro_clock_advance.rst
   * - 11
     - full RTL, macro clock advance 1.8 ns
     - clock tree
     - -0.11
     - not read
     - -0.99
     - not run
     - not run
     - not read
     - macro_clock_advance.rst
   * - 12
     - full RTL, macro clock advance 1.3 ns
     - global route
     - +0.75
     - 0.00
     - -0.02
     - 0
     - not run
     - not read
     - global_route.rst
   * - 13
     - RTL at 188ab00, 128 points, 45,153 logic cells
     - placement
     - +0.64
     - 0.00
     - not read
     - not run
     - not run
     - 868,925
     - transform_length_128.rst
   * - 14
     - RTL at 188ab00, macro clock advance 1.3 ns
     - clock tree
     - +0.56
     - 0.00
     - +0.10
     - not run
     - not run
     - not read
     - transform_length_128.rst
   * - 15
     - RTL at 188ab00
     - global route
     - +0.54
     - 0.00
     - +0.01
     - 2
     - not run
     - not read
     - transform_length_128.rst
   * - 16
     - RTL at 188ab00, macro clock advance 1.0 ns
     - clock tree
     - +0.55
     - 0.00
     - +0.10
     - not run
     - not run
     - not read
     - transform_length_128.rst
   * - 17
     - RTL at 188ab00, macro clock advance 1.0 ns
     - global route
     - +0.72
     - 0.00
     - +0.04
     - 1
     - not run
     - not read
     - transform_length_128.rst
   * - 18
     - RTL at 188ab00, outline set for 52%
     - global route
     - +0.68
     - 0.00
     - +0.03
     - 1
     - not run
     - 895,933
     - outline_at_rtl_freeze.rst
   * - 19
     - RTL at 188ab00, routed in detail
     - final
     - +0.64
     - 0.00
     - +0.07
     - 1
     - 32, then 0
     - 895,943
     - first_detailed_route.rst
   * - 20
     - RTL at 188ab00, antenna diode and scan shift repair
     - final
     - +0.50
     - 0.00
     - +0.07
     - 1
     - 0
     - 900,329
     - first_detailed_route.rst
   * - 21
     - run 20's layout, first full sign-off
     - sign-off
     - +0.40
     - 0.00
     - +0.061
     - 1
     - 0
     - 900,329
     - first_signoff.rst
   * - 22
     - run 20's flow rebuilt
     - final
     - +0.50
     - 0.00
     - +0.07
     - 1
     - 0
     - not read
     - macro_clock_feed.rst
   * - 23
     - two-buffer macro clock feed, tree rooted at the centre
     - final
     - +0.65
     - 0.00
     - +0.07
     - 1
     - 0
     - not read
     - macro_clock_feed.rst
   * - 24
     - run 23's layout, whole sign-off
     - sign-off
     - +0.41
     - 0.00
     - +0.068
     - 1
     - 0
     - 894,702
     - signoff_run_24.rst
   * - 25
     - TopMetal1 straps clear of the macro halo edges, tree limit 90 ps
     - final
     - +0.70
     - 0.00
     - +0.05
     - 0
     - 0
     - not read
     - global_route_overflow.rst, clock_skew_trace.rst
   * - 26
     - run 25 with every clock net at twice the spacing
     - final
     - +0.61
     - 0.00
     - +0.06
     - 5
     - 0
     - not read
     - clock_skew_trace.rst
   * - 27
     - straps of run 25, tree limit 150 ps
     - global route
     - +0.70
     - 0.00
     - +0.04
     - 0
     - 0
     - not read
     - global_route_overflow.rst
   * - 28
     - run 27 with a keep-out outside each channel mouth
     - final
     - +0.72
     - 0.00
     - +0.14
     - 0
     - 0
     - not read
     - global_route_overflow.rst
   * - 29
     - run 28, macro clock feeds held to the fanout limit
     - final
     - +0.67
     - 0.00
     - +0.04
     - 0
     - 0
     - not read
     - global_route_overflow.rst
   * - 30
     - run 27 with the fanout limit, to the final stage
     - final
     - +0.54
     - 0.00
     - +0.07
     - 0
     - 0
     - not read
     - global_route_overflow.rst
   * - 31
     - run 23's grid and floorplan, route stage stops on overflow
     - final
     - +0.65
     - 0.00
     - +0.07
     - 0
     - 0
     - not read
     - global_route_overflow.rst
   * - 32
     - run 23 with at most 300 um between clock cells
     - global route, stopped on overflow
     - +0.45 after the tree
     - 0.00
     - +0.10 after the tree
     - 2
     - not routed
     - not read
     - clock_skew_trace.rst
   * - 33
     - first release candidate, run 23's layout from a fresh clone
     - sign-off, stopped after 24 minutes
     - not read
     -
     -
     - 0
     -
     -
     - release_1_0.rst
   * - 34
     - run 31 with hold repaired on the routed database up to the 0.1 ns margin
     - final
     - +0.645
     - 0.00
     - +0.139
     - 0
     - 0
     - not read
     - hold_margin.rst
   * - 35
     - release 1.0, commit d36cc7d, from a fresh clone: make signoff
     - sign-off
     - +0.407
     - 0.00
     - +0.071
     - 0
     - 0
     - 897,845
     - release_1_0.rst
   * - 36
     - run 35's build with the release bars
     - sign-off
     - +0.407
     - 0.00
     - +0.071
     - 0
     - 0
     - 897,845
     - release_1_0.rst
   * - 37
     - release 1.1 RTL with both CORDICs in three shared stages (commit a3ede57), release 1.0's outline
     - placement
     - +0.52
     - 0.00
     - not read
     - not run
     - not run
     - 830,979
     - cordic_sharing.rst
   * - 38
     - release 1.0 RTL with transition limits of 0.5 ns (data) and 0.25 ns (clock), repaired at every stage, and the bist mode added to the routed repair
     - final
     - +0.76
     - 0.00
     - +0.14
     - 0
     - 0
     - 926,957
     - release_1_1_layout.rst
   * - 39
     - run 38 with each channel an exclusive region of its pair's registers
     - clock tree, stopped
     - -1.77 after the tree
     -
     -
     - not run
     - not run
     -
     - release_1_1_layout.rst
   * - 40
     - run 38 with a repeater on each macro clock trunk and rail stacks left out beside the macro columns
     - global route, stopped on overflow
     - +0.67 after the tree
     - 0.00
     - +0.10 after the tree
     - 1
     - not routed
     -
     - release_1_1_layout.rst
   * - 41
     - run 40 with the router's tree repair after global routing
     - global route, stopped on overflow
     - +0.67 after the tree
     - 0.00
     - +0.10 after the tree
     - 1
     - not routed
     -
     - release_1_1_layout.rst
   * - 42
     - run 40 with a keep-out outside each channel mouth
     - final
     - +0.82
     - 0.00
     - +0.12
     - 0
     - 0
     - 929,844
     - release_1_1_layout.rst
   * - 43
     - run 42 with the router's tree repair after global routing
     - final
     - +0.82
     - 0.00
     - +0.13
     - 0
     - 0
     - 927,195
     - release_1_1_layout.rst
   * - 44
     - run 42 with the clock nets routed on Metal3 to Metal5
     - final
     - +0.83
     - 0.00
     - +0.13
     - 0
     - 0
     - 929,967
     - release_1_1_layout.rst
   * - 45
     - run 42 with every rail stack kept
     - final
     - +0.83
     - 0.00
     - +0.14
     - 0
     - 0
     - 929,670
     - release_1_1_layout.rst
   * - 46
     - run 42 with only rail stacks left out (run 42 had also taken macro strap vias at the column edge)
     - final
     - +0.81
     - 0.00
     - +0.13
     - 0
     - 0
     - 929,815
     - release_1_1_layout.rst
   * - 47
     - run 46 with the clock wire values of the extraction given to the tree builder
     - clock tree, stopped
     - +0.78 after the tree
     - 0.00
     - +0.10 after the tree
     -
     -
     -
     - release_1_1_layout.rst
   * - 48
     - run 46 with every estimate taken from the extraction rules
     - final
     - +0.20
     - 0.00
     - +0.13
     - 0
     - 0
     - 913,247
     - release_1_1_layout.rst
   * - 49
     - run 46 with each leaf clock buffer more than 40 ps from the mean sized one step on the extracted wires, twice
     - final
     - +0.60
     - 0.00
     - +0.02
     - 0
     - 0
     - 955,541
     - release_1_1_layout.rst
   * - 50
     - run 49 with one round, a 60 ps band and no buffer below sg13g2_buf_4
     - final
     - +0.80
     - 0.00
     - +0.04
     - 0
     - 0
     - 936,232
     - release_1_1_layout.rst
   * - 51
     - run 46's layout from the committed flow, make signoff in the project's tree
     - sign-off, record failed against release 1.0's figures
     - +0.764
     - 0.00
     - +0.081
     - 0
     - 0
     - 929,815
     - release_1_1.rst
   * - 52
     - release candidate, fresh clone of commit a47e215
     - sign-off passed, stopped in the own checks
     - +0.764
     - 0.00
     - +0.081
     - 0
     - 0
     - 929,815
     - release_1_1.rst
   * - 53
     - release 1.1, commit 067d90b, from a fresh clone: make signoff
     - sign-off
     - +0.764
     - 0.00
     - +0.081
     - 0
     - 0
     - 929,815
     - release_1_1.rst
   * - 54
     - run 53's build with the release bars
     - sign-off
     - +0.764
     - 0.00
     - +0.081
     - 0
     - 0
     - 929,815
     - release_1_1.rst
   * - 55
     - supply current of release 1.1 (run 53) beside release 1.0 (run 35),
       and run 53's layout with the rail stacks put back
     - drop analysis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - supply_current_trace.rst
   * - 56
     - release 1.2 ECO, first whole stage
     - frozen check
     - +0.815
     - 0.00
     - +0.122
     - 0
     - n/a
     - n/a
     - release_1_2.rst
   * - 57
     - release 1.2 ECO with release 1.1's cells locked through the repair
     - sign-off without the function group
     - +0.764
     - 0.00
     - +0.081
     - 0
     - 0
     - 929,987
     - release_1_2.rst
   * - 58
     - release 1.2 benches, coverage and mutants
     - sign-off function group
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_2.rst
   * - 59
     - release 1.2 ECO, make eco-signoff in the tree
     - sign-off, stopped in DRC; own checks
     - +0.764
     - 0.00
     - +0.081
     - 0
     - n/a
     - 929,987
     - release_1_2.rst
   * - 60
     - release 1.2, commit f41e614, from a fresh clone: make signoff of
       release 1.1 and of the ECO
     - sign-off of both
     - +0.764
     - 0.00
     - +0.081
     - 0
     - 0
     - 929,987
     - release_1_2.rst
   * - 61
     - run 60's build with the ECO's release bars
     - sign-off
     - +0.764
     - 0.00
     - +0.081
     - 0
     - 0
     - 929,987
     - release_1_2.rst
   * - 62
     - release 1.2's RTL with the hold-off folded in, release 1.1's floorplan and flow, clk at 6.667 ns
     - final
     - +0.38
     - 0.00
     - +0.12
     - 0
     - 0
     - 939,054
     - release_2_0_layout.rst
   * - 63
     - sign-off of run 62's layout
     - sign-off, stopped in the deck's extra rules
     - +0.370
     - 0.00
     - not read
     - 0
     - not read
     - 939,054
     - release_2_0_layout.rst
   * - 64
     - run 62 with the macro clock advance as ideal latency at placement
     - placement
     - +0.69
     - 0.00
     - not read
     - not run
     - not run
     - not read
     - release_2_0_layout.rst
   * - 65
     - run 64 with the delay pair's channel at 140 um, the column 60 um longer
     - placement, floorplan check failed on the west pins
     - +0.59
     - 0.00
     - not read
     - not run
     - not run
     - not read
     - release_2_0_layout.rst
   * - 66
     - run 64 with the delay pair's channel at 125 um and 5 um between the pairs
     - final
     - +0.22
     - 0.00
     - +0.13
     - 0
     - 0
     - not read
     - release_2_0_layout.rst
   * - 67
     - run 66 with the CORDICs' direction copies, the weighting's split sum and the butterflies' selects
     - final
     - +0.50
     - 0.00
     - +0.14
     - 0
     - 0
     - not read
     - release_2_0_layout.rst
   * - 68
     - run 62's layout, clock tree on extracted wire figures by layer (three tries)
     - final
     - +0.369
     - 0.00
     - +0.137
     - 0
     - 0
     - not read
     - clock_tree_150.rst
   * - 69
     - run 67 with the clock tree of run 68
     - final
     - +0.68
     - 0.00
     - +0.13
     - 0
     - 0
     - 946,520
     - release_2_0_layout.rst
   * - 70
     - run 69 with the tree built without timing
     - final, not kept
     - +0.53
     - 0.00
     - +0.12
     - 0
     - 0
     - 954,139
     - release_2_0_layout.rst
   * - 71
     - sign-off of run 69's layout in the project's tree
     - sign-off, failed only its record against release 1.1's figures
     - +0.642
     - 0.00
     - +0.033
     - 0
     - 0
     - 946,520
     - release_2_0_layout.rst
   * - 72
     - run 69 with the router's tree repair on the routed database
     - final, round undone, not kept
     - +0.68
     - 0.00
     - +0.13
     - 0
     - 0
     - not read
     - release_2_0_layout.rst
   * - 73
     - drop and current at the self-test's power, run 69's layout
     - drop analysis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - selftest_drop.rst
   * - 74
     - release 2.0: ``make signoff`` from a fresh clone of commit 7722752
     - sign-off passed, own checks passed, figures recorded
     - +0.642
     - 0.00
     - +0.033
     - 0
     - 0
     - 946,520
     - release_2_0.rst
   * - 75
     - release bars on run 74's build
     - sign-off passed at release
     - +0.642
     - 0.00
     - +0.033
     - 0
     - 0
     - 946,520
     - release_2_0.rst
   * - 76
     - release 1.1's layout rebuilt from a fresh clone of commit f41e614, for its stage figures
     - final, DEF equal to release 1.1's
     - +0.81
     - 0.00
     - +0.13
     - 0
     - 0
     - 929,815
     - release_2_0_layout.rst
   * - 77
     - release 3.0: RTL at 256 points, synthesis and placement on a trial outline (estimate 1,010,000 um2)
     - placement, 997,439 um2 of cells placed
     - +0.49
     - 0.00
     - not judged
     - not routed
     - not routed
     - 997,439
     - release_3_0_layout.rst
   * - 78
     - release 3.0 on the outline derived from run 77 (1,746.72 by 2,445.66 um)
     - placement, 52.1% in the floorplan check
     - +0.71
     - 0.00
     - not judged
     - not routed
     - not routed
     - 1,002,289
     - release_3_0_layout.rst
   * - 79
     - run 78 through the final stage, 2 um taps, shift hold repaired to 0.05 ns; sign-off without the bench's groups
     - final, every timing, logic and layout check passed but power and drop (128-point bench)
     - +0.555
     - 0.00
     - +0.067
     - 0
     - 0
     - 1,035,469
     - release_3_0_layout.rst
   * - 80
     - release 2.0 rebuilt from commit 7722752 (final DEF equal to run 74's), power and drop on the full-duty window
     - power and drop only
     - +0.642
     - 0.00
     - +0.033
     - 0
     - 0
     - 946,520
     - peak_load.rst
   * - 81
     - release 1.2 rebuilt from commit f41e614 with its ECO, power and drop on the full-duty window
     - power and drop only
     - +0.764
     - 0.00
     - +0.081
     - 0
     - 0
     - 929,987
     - peak_load.rst
   * - 82
     - run 79's layout, power and drop on the 256-point workload's window
     - power and drop only
     - +0.555
     - 0.00
     - +0.067
     - 0
     - 0
     - 1,035,469
     - peak_load.rst
   * - 83
     - 256-point bench, coverage and mutants on the RTL
     - bench passed, branch coverage 87.7% failed (unaddressed twiddle words)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not placed
     - release_3_0.rst
   * - 84
     - run 79's flow with scan shift repaired to 0.1 ns hold margin
     - final
     - +0.61
     - 0.00
     - +0.14 (flow)
     - 0
     - not run
     - not read
     - release_3_0_layout.rst
   * - 85
     - release 3.0 with 3 um taps and the coverage exclusion: ``make signoff`` in the working tree
     - sign-off passed but for the figure record (release 2.0's); the own checks, run beside it, passed
     - +0.572
     - 0.00
     - +0.109
     - 0
     - 0
     - 1,040,226
     - release_3_0.rst
   * - 86
     - release 3.0: ``make signoff`` with ``--record`` from a fresh clone of commit bff7098
     - sign-off passed, own checks passed, figures recorded
     - +0.572
     - 0.00
     - +0.109
     - 0
     - 0
     - 1,040,226
     - release_3_0.rst
   * - 87
     - release bars on run 86's build
     - sign-off passed at release
     - +0.572
     - 0.00
     - +0.109
     - 0
     - 0
     - 1,040,226
     - release_3_0.rst
   * - 88
     - release 3.1 RTL (twiddle tables without their unread words): synthesis flat and by unit, and ``make ci-function``
     - synthesis; bench, coverage and mutants passed on the RTL
     - -1.33 (synthesis)
     -
     -
     -
     -
     -
     - twiddle_tables.rst
   * - 89
     - first placement with spare cells (90 groups), CI's placed steps
     - global route: one edge over at 104%; endpoint, floorplan, equivalence and early checks passed
     - +0.81
     - 0.00
     -
     - 1
     -
     -
     - release_3_1_layout.rst
   * - 90
     - one small group more between each two north interfaces (93 groups)
     - global route: four edges over at 105% at the level 1 twiddle table
     - +0.80
     - 0.00
     -
     - 4
     -
     -
     - release_3_1_layout.rst
   * - 91
     - timing-driven placement without ``-skip_io``, with the routability mode; full reroute after the repair
     - sign-off at 150 MHz failed the transition check: nine pins at 0.564 ns behind a tie cell
     - +0.98
     - 0.00
     -
     - 0
     - 0
     -
     - release_3_1_layout.rst
   * - 92
     - tie cells' nets kept out of the placement's repair: the release layout, signed off at 150 MHz in the working tree
     - every check passed up to the deck, then the run was ended by the machine's memory limit while a second clone ran
     - +0.568
     - 0.00
     - +0.118
     - 0
     -
     - 1,066,760
     - release_3_1_layout.rst
   * - 93
     - run 92's layout at 135 MHz, with the kit's antenna rules
     - as run 92; antenna rules 0 markers in 28.3 minutes
     - +1.286
     - 0.00
     - +0.118
     - 0
     -
     - 1,066,760
     - release_3_1.rst
   * - 94
     - the 135 MHz configuration and the antenna rules on release 3.0's layout (commit bff7098's build)
     - design, bench and timing passed at 7.407 ns; antenna rules 0 markers
     - +1.290
     - 0.00
     - +0.109
     -
     -
     - 1,040,226
     - grades_on_release_3_0.rst
   * - 95
     - release 3.1: ``make signoff`` with ``--record`` from a fresh clone of commit a703457, both grades and the antenna rules
     - sign-off passed at 150 and 135 MHz, own checks passed, antenna rules 0 markers, figures recorded (81 min)
     - +0.568 (135 MHz: +1.286)
     - 0.00
     - +0.118
     - 0
     - 0
     - 1,066,760
     - release_3_1.rst
   * - 96
     - release bars of both grades on run 95's build, and ``make handoff``
     - sign-off passed at release at both grades; views built
     - +0.568 (135 MHz: +1.286)
     - 0.00
     - +0.118
     - 0
     - 0
     - 1,066,760
     - release_3_1.rst
   * - 97
     - release 3.0's final DEF with run 86's parasitics: clock arrivals along the tree at the typical and slow corners, split into cell and wire delay
     - arrivals within 1.2 ps of the clock check, skew 141 and 217 ps
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - clock_skew_release_3_1.rst
   * - 98
     - release 3.1's final DEF with run 95's parasitics, as run 97
     - arrivals within 1.1 ps of the clock check, skew 171 and 226 ps
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - clock_skew_release_3_1.rst
   * - 99
     - both releases' databases after the tree stage, register arrivals on the stage's own estimate at the slow and typical corners
     - skew 166 and 112 ps (release 3.0), 173 and 127 ps (release 3.1)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - clock_skew_release_3_1.rst
   * - 100
     - release 3.2's change on release 3.1's rebuilt layout: 15 spares joined to 28 nets, each touched net routed from nothing in a scratch session with every other net held
     - scratch route left 2 spacing violations at the read select after 24 rounds
     - n/a
     - n/a
     - n/a
     - n/a
     - 2
     - 1,066,760
     - release_3_2_eco.rst
   * - 101
     - as run 100, nets that only gain pins keep their wires; partial sign-off at 150 MHz
     - routed clean in 7 s; equivalence, RTL, frozen (28 nets), slack, clocks, routing and antenna passed, fanout 9 at the read select failed
     - +0.567
     - 0.00
     - +0.118
     - n/a
     - 0
     - 1,066,760
     - release_3_2_eco.rst
   * - 102
     - as run 101, the read select taken from the or-gate ahead of its inverter; partial sign-off at 150 MHz and the new paths at both grades and three corners
     - routed clean; equivalence, frozen, electrical, slack, routing and antenna passed; new paths +1.80 ns setup, +0.29 ns hold
     - +0.567
     - 0.00
     - +0.118
     - n/a
     - 0
     - 1,066,760
     - release_3_2_eco.rst
   * - 103
     - ``make signoff`` of release 3.2 in the working build: release 3.1's layout rebuilt and its hash checked, the change, both grades with the antenna rules beside them, then the own checks on the change's layout
     - every sign-off check passed at both grades but the record, which had no rows yet; antenna rules 0 markers (26.1 min); own checks passed once the self-test's power run took the patched bench's run name (55 min to the end of the sign-off runs)
     - +0.567 (135 MHz: +1.285)
     - 0.00
     - +0.118
     - 0
     - 0
     - 1,066,760
     - release_3_2.rst
   * - 104
     - release 3.2: ``make signoff`` with ``--record`` from a fresh clone of commit 9e1c220
     - sign-off passed at 150 and 135 MHz, antenna rules 0 markers; the own checks stopped at equivalence, given no RTL because the patched copy's file list was read before the copy existed (70 min); the own checks passed on this build once that was fixed
     - +0.567 (135 MHz: +1.285)
     - 0.00
     - +0.118
     - 0
     - 0
     - 1,066,760
     - release_3_2.rst
   * - 105
     - release 3.2: ``make signoff`` with ``--record`` from a fresh clone of commit b25422a, both grades and the antenna rules
     - sign-off passed at 150 and 135 MHz, own checks passed, antenna rules 0 markers, figures recorded (102 min, with CI and the release bars beside it)
     - +0.567 (135 MHz: +1.285)
     - 0.00
     - +0.118
     - 0
     - 0
     - 1,066,760
     - release_3_2.rst
   * - 106
     - release bars of both grades on run 105's build, and ``make handoff``
     - sign-off passed at release at both grades, record 19 of 19; views built (3.4 min)
     - +0.567 (135 MHz: +1.285)
     - 0.00
     - +0.118
     - 0
     - 0
     - 1,066,760
     - release_3_2.rst
   * - 107
     - release 3.2's sign-off runs of run 105 at both grades, split by class and unit (``flow/power_split.py``)
     - analysis only: 123.55 and 111.24 mW, 44% in the flops, 18.7 mW in the engine's register delay lines
     - +0.567 (135 MHz: +1.285)
     - 0.00
     - +0.118
     - 0
     - 0
     - 1,066,760
     - power_recovery.rst
   * - 108
     - release 4.0's RTL (delay lines, wrapper gates and port enables merged): bench, coverage and mutants on the locked testbench; lock test of the pending row ``pnc:goals:power_mw``
     - function: twelve runs pass, coverage 99.9/99.8%, mutants 28 of 30 and 20 of 20; lock passed with the row
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - power_recovery.rst
   * - 109
     - release 4.0 placed on release 3.1's outline (commit 59d55d5)
     - placement: utilization 53.5%, outside 52% within one point, so the outline is derived again
     - +0.89
     - 0.00
     - not read
     - not run
     - not run
     - 1,056,117
     - power_recovery.rst
   * - 110
     - release 4.0 on the derived outline, 1,761.60 x 2,464.56 um (commit d0874d8), in the working tree and in a fresh clone
     - global route: 2 tracks over on 2 edges in Metal2 (the level 1 twiddle multiplier, and beside history bank 3), the stage stops
     - +0.98 (placed), +0.64 after the tree
     - 0.00
     - +0.10
     - 2
     - not run
     - not read
     - power_recovery.rst
   * - 111
     - run 110's placement with a placement density of 0.60, and with 60% of Metal2 held back in the global route
     - density 0.60: 4 tracks over after the repair; Metal2 at 60%: no overflow, and detailed routing 0 violations
     - +0.66 (global route)
     - 0.00
     - -0.01 (before the routed repair)
     - 0
     - 0
     - not read
     - power_recovery.rst
   * - 112
     - release 4.0: ``make signoff`` with ``--record`` from a fresh clone of commit 39e75d7, both grades and the antenna rules
     - sign-off passed at 150 and 135 MHz (93.68 and 84.35 mW), antenna rules 0 markers, figures recorded; the own checks stopped at the self-test window on the retiming-gate assertion in the four-state simulator (88 min)
     - +0.235 (135 MHz: +0.953)
     - 0.00
     - +0.101
     - 0
     - 0
     - 1,097,529
     - power_recovery.rst
   * - 113
     - release 4.0: ``make signoff`` with ``--release`` from a fresh clone of commit 2e50aee (the assertion starts a cycle later), then ``make handoff``
     - the same netlist and final DEF as run 112; sign-off passed at release at both grades (record 19 of 19), every own check passed, antenna rules 0 markers (51 min)
     - +0.235 (135 MHz: +0.953)
     - 0.00
     - +0.101
     - 0
     - 0
     - 1,097,529
     - power_recovery.rst
   * - 114
     - release 4.1's mended RTL (commit 6a1ad36, and f0c5576 for the four-state runs): the twelve runs, coverage and mutants
     - 16 of 16 bench items; lines 99.6%, branches 99.7%; mutants 28 of 30 and 20 of 20
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - release_4_1.rst
   * - 115
     - the directed fault runs on release 4.0's RTL (57a4197) and on the mended RTL
     - all four runs fail on release 4.0 and pass on release 4.1, at both clocks where run at both
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - release_4_1.rst
   * - 116
     - commit 6a1ad36's RTL with release 4.0's crossing constraints, working tree
     - final (flow's extraction)
     - +0.25
     - 0.00
     - +0.14
     - 0
     - 0
     - not read
     - release_4_1.rst
   * - 117
     - the core reset's new crossings bounded
     - sizing recovery: 0.189 ns as routed, below its 0.2 ns bound, the stage stops
     - +0.19 (routed)
     - 0.00
     - +0.07
     - 0
     - 0
     - not read
     - release_4_1.rst
   * - 118
     - the recovery aims at 0.23 ns
     - recovery check: self-test hold 0.065 to 0.062 ns, the stage stops
     - +0.23 (routed)
     - 0.00
     - +0.07
     - 0
     - 0
     - not read
     - release_4_1.rst
   * - 119
     - the other modes' hold bounded at zero in the recovery (commit 59d96aa)
     - final; sign-off at 150 MHz: structure, crossings, electrical and slack pass
     - +0.23
     - 0.00
     - +0.15
     - 0
     - 0
     - not read
     - release_4_1.rst
   * - 120
     - ``make signoff`` with ``--record`` from a fresh clone of commit f0c5576
     - crossings and slack fail at both grades on scan_out[1], driven by a reg_clk register; every other check passes (54 min)
     - -2.49 (scan_out[1])
     - -2.49
     - -0.40
     - 0
     - 0
     - 1,134,328
     - release_4_1.rst
   * - 121
     - no scan chain ends in the reg_clk domain (commit 4c213ca), working tree
     - final; sign-off at 150 MHz: crossings and slack pass
     - +0.24
     - 0.00
     - +0.12
     - 0
     - 0
     - not read
     - release_4_1.rst
   * - 122
     - release 4.1: ``make signoff`` with ``--record`` from a fresh clone of commit 4c213ca
     - sign-off passed at 150 and 135 MHz (93.19 and 83.91 mW), antenna rules 0 markers, figures recorded; the own checks stopped at the equivalence bad case, and passed with it mended (commit 5b17bc5) (52 min)
     - +0.209 (135 MHz: +0.773)
     - 0.00
     - +0.099
     - 0
     - 0
     - 1,099,512
     - release_4_1.rst
   * - 123
     - release 4.1: ``make signoff`` with ``--release`` from a fresh clone of commit 15a8157
     - the same netlist and final DEF as run 122 (SHA-256 9d1559f0...); sign-off passed at release at both grades (record 19 of 19), every own check passed with each bad input failing, antenna rules 0 markers (33 min); make handoff built both grades' views (1.6 min)
     - +0.209 (135 MHz: +0.773)
     - 0.00
     - +0.099
     - 0
     - 0
     - 1,099,512
     - release_4_1.rst
