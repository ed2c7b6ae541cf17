Global route overflow
=====================

The run table listed one gcell edge of overflow at global routing for
every run from 15 on. That figure was the last overflow line that the
router prints, which comes before its last round of rip-up and reroute.
Run 23's log ends that round with no overflow line and a congestion table
of zeros, and the router writes its congestion report only while overflow
is left::

    [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
    [INFO GRT-0102] Start extra iteration 8/50
    [INFO GRT-0111] Final number of vias: 337285
    Total          2552643        375262           14.70%             0 /  0 /  0

The report in run 23's folder was older than its log, left by an earlier
run. Detailed routing in run 23 therefore started from no overflow, but
only after eight extra rounds, with one edge over for the last four.

Why the edge was short
----------------------

The earlier report placed the edge at (763.2, 770.4) to (770.4, 777.6) um,
just east of the halo of ``u_delay64`` at its south-east corner, with 12
tracks for 13 routes in the vertical direction. A TopMetal1 strap is
centred at x 765.32 um there, and at every rail it has a via stack of
four cuts down to Metal1, which takes Metal2 and Metal4 tracks in every
row. That gcell kept 12 of the 17 vertical tracks that the others beside
the column have. The routes that leave the delay pair's channel mouth and
run south along the column's east edge meet the strap there. The halo and
the mouth blockage hold cells, not wires, and the Metal5 straps run east
to west over the macros only, so neither takes vertical tracks at that
edge.

What was tried
--------------

Each run below was taken to the final stage with the flow's extraction,
unless said otherwise. The rounds are the extra rip-up rounds that global
routing needed to reach no overflow.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Rounds
     - Setup (ns)
     - Hold (ns)
     - Skew, slow (ps)
     - Hold cells
   * - 23
     - as signed off
     - 8
     - +0.65
     - +0.07
     - 195
     - 262
   * - 27
     - TopMetal1 straps set 23.3 um or more from every macro halo edge
     - 9
     - +0.70 at global route
     - +0.04 at global route
     - 195
     - not routed
   * - 28
     - run 27, and a keep-out 30 um past the halo outside each channel
       mouth, reaching 30 um above and below it
     - 5
     - +0.716
     - +0.141 after repair
     - not read
     - 638
   * - 29
     - run 28, and no macro clock feed on a tree net at its fanout limit
     - 5
     - +0.668
     - +0.042
     - 211
     - 349
   * - 30
     - run 27 with that limit, taken to the final stage
     - 9
     - +0.537
     - +0.073
     - 195
     - 262
   * - 31
     - run 23's grid and floorplan with the new route stage
     - 8
     - +0.65
     - +0.07
     - 195
     - 262

With the straps moved, the edge beside ``u_delay64`` was gone, and the
last edge over moved to (756.0, 1274.4) um, beside the spectrum pair's
mouth at the corner of ``u_spec1``, with 17 tracks for 18 routes (a
report written after every round). That edge is the mouth's own funnel.
The keep-out outside the mouths took the rounds from 8 to 5 and the edges
short of tracks after the first routes from 6 to 2. It also moved the
placement, so that one macro clock feed took the root buffer's net to 11
loads against the kit's limit of 8, which the repair on the routed layout
reported and could not mend. The flow now keeps a feed off any tree net
that already drives eight loads (run 29). Run 29 then met setup better
than run 23 but held only +0.042 ns of hold with 87 more hold cells, and
its weight memory's clock came 0.607 ns ahead of the registers, just
inside the clock check's 0.6 ns. Run 30 kept run 23's tree and hold but
lost 0.11 ns of setup on the same worst path, whose wire from the delay
channel to the level 0 butterfly runs round ``u_delay64``.

Outcome
-------

The layout stays as run 23 built it (run 31 rebuilt it byte for byte):
every change that shortened the rip-up moved the placement and cost setup
or hold at the final stage, and timing was not to get worse. The route
stage now stops whenever the global route ends with overflow, since the
router itself accepts it. Run 26's tree, with every clock net at twice
the spacing, ended global routing with 5 edges over and the stage stopped
on it::

    Error: route.tcl, 19 global route: overflow is left, see .../6_1_congestion.rpt

Static drop was not read on runs 25 to 30, since none reached sign-off.
The strap offset and the keep-out stay possible for a later floorplan
change that is judged at sign-off.
