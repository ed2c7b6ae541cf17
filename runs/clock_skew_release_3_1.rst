Clock skew of release 3.1
=========================

In release 3.1 the register sinks of ``clk`` spread over 226 ps at the
slow corner and 171 ps at the typical one, against 217 and 141 ps in
release 3.0. Both figures are the project's clock check on the sign-off
parasitics of the release runs::

    run 86, release 3.0
    clock    corner    sinks min (ns) mean (ns) max (ns) skew (ps)  result
    clk      slow       8040    1.789     1.891    2.006       217  pass
    clk      typical    8040    1.139     1.210    1.280       141  pass

    run 95, release 3.1
    clk      slow       8201    1.786     1.899    2.012       226  pass
    clk      typical    8201    1.131     1.218    1.302       171  pass

Both trees come from the same clock stage with the same settings. Release
3.1 adds 161 spare flops on the ungated ``clk`` and places every cell
again, with the timing-driven placement now run without ``-skip_io``. The
flat twiddle tables changed no register (8,125 flops at synthesis in
both releases). The tree is frozen in the next release, so this record
explains the rise and changes nothing.

Runs
----

Runs 97 and 98 read the final DEF of release 3.0 and of release 3.1
into OpenROAD with the release run's extracted parasitics, one corner a
session and without derates, as the clock check does. They listed the
rising arrival at the input and output of every cell of the tree and at
every register clock pin, and agree with the clock check within 1.2 ps.
A script kept outside the repository read the chain of clock cells above
each sink and the routed length of each clock net from the same DEF, and
split each sink's insertion delay into cell delay and wire delay. Run 99
opened each release's database after the tree stage (``5_cts``) in the
router, with the stage's own parasitic estimate (the clock wire figures
by layer that ``flow/cts.tcl`` sets), and listed the register arrivals at
both corners. Its mean arrival at the slow corner (1.890 and 1.924 ns)
is within 6 ps of what the stage printed, and its slow skew (166 and
173 ps) is within 4 ps of the builder's own report of 165.7 and 176.3 ps
(``tools/logs/clock_skew_release_3_1.txt``). Each session of runs 97 and
98 took under 35 s and 0.75 GB on 4 threads, and each of run 99 under
4 s.

Cause
-----

Release 3.1's tree was already wider before routing, and routing widened
it more at the typical corner. On the stage's estimate the sinks spread
over 173 ps at slow and 127 ps at typical, against 166 and 112 ps in
release 3.0. Routing then added 53 and 44 ps, against 51 and 29 ps. The
rise of 9 ps at the slow corner is therefore mostly the builder's own,
and half of the 30 ps at the typical corner comes from routing.

Both routed ends of release 3.1 sit where the builder had left its own
extremes. The earliest sinks are on two leaves that the builder stretched
to take in the two flops of a spare group, 150 to 190 um (rectilinear)
from the nearest of six functional registers. ``clknet_leaf_104_clock_centre``
(311 um) drives the Farrow's ``sum_carry``, ``sum_save``, ``sum_mu`` and
``pp_mu`` registers and ``spare_x1595y1007``, and
``clknet_leaf_102_clock_centre`` (329 um) drives the weighting's
``bin_stage`` registers, the request synchronizer and
``spare_x0765y0567``. The estimate put these sinks 81 and 84 ps
before the mean at slow, and routing moved them about 30 ps earlier
again. Routing does this to long leaves in both releases, whose wire the
estimate prices at the data wire figure (specification, Clock tree).
The latest sinks are the gated registers of the output queue's entry 1
in the north-west corner, 86 ps after the mean on the estimate and
113 ps routed. Their branch leaves the root net at its far end and runs
over nets of 0.78 and 1.67 mm to the corner.

In release 3.0 the late end was the rotator's gated branch, which is
late by one more cell level. Cell delay at the typical corner is 0.61 of
its slow value, so that end moved in with the cells. Release 3.1's late
end carries about 40 ps more wire delay than the mean, and wire delay at
the typical corner is still 0.90 of its slow value, so it keeps most of
its lead. The split of each end's offset from the mean (runs 97 and 98,
with run 99's estimate beside it):

.. list-table::
   :header-rows: 1

   * - Release, corner
     - End
     - Sinks (place in um)
     - From the mean (ps)
     - Cells (ps)
     - Wires (ps)
     - On the estimate (ps)
   * - 3.0, slow
     - early
     - ``u_outro0.write_data_q`` (853, 2189)
     - -102
     - -107
     - +5
     - -48
   * - 3.0, slow
     - late
     - ``u_rotator.partial_ready`` (1321, 1361)
     - +116
     - +103
     - +13
     - +85
   * - 3.0, typical
     - early
     - ``u_outro0.write_data_q`` (853, 2189)
     - -71
     - -75
     - +4
     - -28
   * - 3.0, typical
     - late
     - ``u_rotator.partial_ready`` (1321, 1361)
     - +70
     - +58
     - +12
     - +53
   * - 3.1, slow
     - early
     - ``u_farrow.sum_carry`` on leaf 104 (1493, 1115)
     - -113
     - -131
     - +18
     - -83
   * - 3.1, slow
     - late
     - ``u_out.queue[1].value`` (390, 2351)
     - +113
     - +71
     - +42
     - +86
   * - 3.1, typical
     - early
     - ``u_weight.bin_stage`` and spares on leaf 102 (762, 567)
     - -86
     - -90
     - +4
     - -57
   * - 3.1, typical
     - late
     - ``u_out.queue[1].value`` (390, 2351)
     - +85
     - +47
     - +38
     - +68

Release 3.0's early end was made by routing, which moved the north-end
sinks 54 ps from where the estimate had them. In release 3.1 routing moves
sinks a little more than before (20.7 ps standard deviation against the
estimate, 17.2 ps in release 3.0), but the moves fall on the builder's own
extremes and widen them at both ends.

The tree and the spare flops
----------------------------

Release 3.1's tree is a different tree, not release 3.0's with spares
hung on it. Placement moved the registers by a median of 139 um, and the
arrivals of the same register in the two releases correlate only weakly
(0.33 at slow). The root net carries seven register branches and a macro
trunk over 2,269 um of wire, where release 3.0's carried four branches
and two trunks over 1,886 um, so the branches' inputs already spread
over 34 ps at slow against 20 ps. The builder adds a level where 1,470
gated sinks hang (path depth 8 to 10), but those sinks are not an end
(on average 29 ps after the mean at slow). The clock wire grew by 11%
and the number of sinks by 2%. Sinks per leaf stayed at 7.1.

The spare flops are not the ends themselves. Leaving them out of the
figures changes neither by more than 1 ps, because the functional
registers on their leaves arrive within 1 ps of them. They act through
the leaves that they stretch. Leaves with a spare flop average 180 um of
wire, against 90 um for the others, 11 leaves hold only spare flops, and
15 of the 19 leaves of 300 um or more hold spare flops (release 3.0 had
13 such leaves). Sinks on those long leaves arrive 56 ps before the mean
at slow, against 34 ps in release 3.0. The register sinks also need more
wire to connect. Their rectilinear spanning tree is 98.4 mm, against
92.8 mm in release 3.0 and 94.9 mm for release 3.1 without the spare
flops.

The macro clock pins are outside the register skew. Their advance at
slow is 0.754 to 0.996 ns, against 0.755 to 0.902 ns in release 3.0.
The largest is on the delay pair, whose trunk now taps ``clock_trunk``
above the root where release 3.0's tapped ``clock_centre`` below it. The
stage printed::

    macro clocks: macro_clock_root_0 from clock_trunk, expected at 0.999 ns, reached at 0.913 ns

Routed, the pair leads by 0.995 ns, 5 ps inside the check's 1.0 ns.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0
     - Release 3.1
     - Runs
   * - register sinks of ``clk`` in the clock check
     - 8,040
     - 8,201 (161 spare flops)
     - 86, 95
   * - routed skew, slow (sign-off's clock figure)
     - 217 ps (218 ps)
     - 226 ps (226 ps)
     - 86, 95
   * - routed skew, typical
     - 141 ps
     - 171 ps
     - 86, 95
   * - mean insertion delay, slow and typical
     - 1.891, 1.210 ns
     - 1.899, 1.218 ns
     - 86, 95
   * - builder's own skew, slow
     - 165.7 ps
     - 176.3 ps
     - 86, 95
   * - skew on the stage's estimate, slow and typical
     - 166, 112 ps
     - 173, 127 ps
     - 99
   * - added by routing, slow and typical
     - 51, 29 ps
     - 53, 44 ps
     - 86, 95, 99
   * - clock buffers and leaf buffers built
     - 1,421 and 1,154
     - 1,448 and 1,182
     - 86, 95
   * - path depth
     - 8 to 9
     - 8 to 10
     - 86, 95
   * - clock wire, builder's and routed
     - 194.6 and 207.6 mm
     - 217.4 and 231.3 mm
     - 86, 95, 97, 98
   * - root net, loads and wire
     - 6, 1,886 um
     - 8, 2,269 um
     - 97, 98
   * - register leaves, sinks per leaf, leaves of 300 um or more
     - 1,119, 7.18, 13
     - 1,149, 7.14, 19
     - 97, 98
   * - wire delay between sinks, standard deviation at slow
     - 18.5 ps
     - 25.7 ps
     - 97, 98
   * - macro clock advance, slow
     - 0.755 to 0.902 ns
     - 0.754 to 0.996 ns
     - 86, 95

Not checked
-----------

The split between the spare flops and the new placement is not measured.
That the spares stretched the two earliest leaves is seen in the layout,
but that the builder would have balanced the same registers better
without them is a hypothesis. Testing it needs the tree built again on
release 3.1's placement without the spare flops, which was not run. Why
the builder left the stretched leaves 81 to 84 ps early, and why it split
the root net seven ways, was not traced, because it reports only its
totals. Run 99's typical figures are the stage's estimated wires timed
with the typical cells, not a figure that the builder balanced on,
because the stage times only the slow and fast corners. Why the stage
moved the delay pair's tap to ``clock_trunk`` was not traced. The fast
corner was not traced.
