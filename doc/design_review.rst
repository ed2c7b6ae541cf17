Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. A second review of the plan added six
cases (R2-1 to R2-6). Each row gives the failing case, its severity, the
fix now in the specification or the reason for none, and the test or run
that covers it. Cycles are ``clk`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Output read at one sample in three: the kept samples of a block are
       written in bit-reversed order, so the last one is read at slot 780
       and every later block starts about 203 cycles late (1,358 against
       1,200). A cycle of ``out_ready`` low is never made up.
     - serious
     - The output reorder and ``pnc_out`` pass up to one sample a cycle as
       soon as it is written and the sink is ready.
     - ``+test=workload`` (``FIGURE latency_cycles`` over every block),
       ``+test=backpressure``
   * - 2
     - Engine idle or gated in the 64-cycle gap: inverse results wait out
       the gap (1,219 against 1,200), the last block never leaves, and
       after reset the first spectrum bin is written only 2 cycles before
       it is read.
     - serious
     - The engine is clocked in every cycle of a frame, empty slots run
       zero passes, stages follow a pass marker, and the clock is gated
       only after the last real pass has left.
     - the last block of every stream run (last block complete, first
       block after reset), and ``+test=drain``, now an extra bench
   * - 3
     - The west macro column does not fit: four face-to-face pairs take
       about 1,500 um against 1,360 um, and the column is 713 um wide.
     - serious
     - Band heights follow from the stacks. The west column is about
       1,500 um tall and the south band about 580 um.
     - floorplan script and the floorplan check in CI
   * - 4
     - Macro input hold at the slow corner is up to 1.07 ns, and a
       macro clock 0.4 ns early leaves every driven input 0.32 ns short.
     - moderate
     - Macro clocks are planned 0.8 ns early, and up to 1,600 hold cells
       are allowed for in the cell count and the channels.
     - hold at both corners after the clock tree and at sign-off
   * - 5
     - A register port reset during a held-off weight write, with a new
       request in the first ``reg_clk`` cycle after it, finishes the old
       write with the new address or data and acknowledges the new
       request without doing it.
     - serious
     - The core copies address and data when it takes a request, and a
       request tag that is never reset must return with the acknowledge.
     - ``+test=regreset``
   * - 6
     - Port A stays live while port B is under memory test, so streaming
       samples write into the macros and good macros fail. A weight
       access during the test had no outcome.
     - moderate
     - ``BIST_EN`` of both ports rises once and stays, functional ``MEN``
       is held low, samples are ignored, and a weight access is
       acknowledged without effect and reads 0.
     - ``+test=bist`` on the RTL and the final netlist
   * - 7
     - A core reset just after the acknowledge can tear the read data on
       its way back, and ``rp_ack`` stayed high for up to three ``reg_clk``
       cycles into a core reset.
     - moderate
     - A core reset clears the ``reg_clk`` handshake and ``rp_ack``, and
       the core's read data register has no reset. A held request is taken
       again after the reset.
     - ``+test=corereset``
   * - 8
     - Interpolating on differences from one tap wraps when the carrier
       step is near a quarter turn, and moves the phase by 22 degrees or
       more.
     - moderate
     - The interpolator takes the three consecutive differences and
       unwraps them before it interpolates (see also R2-2).
     - ``+test=carrier`` (steps near 90 and 179 degrees)
   * - 9
     - Rotation before the deskew leaves the residual
       ``phi(n-D) - phi(n-D-d)`` for a target *d* samples from the window
       delay, and the deskew cannot remove it. The order that would needs
       about 1,240 samples of history at 2 km against 1,024.
     - serious
     - None. The requirements fix the order, the depth and the range. The
       specification states the residual as an open question for the
       customer.
     - the model's residual report (``model/residual.py``)
   * - R2-1
     - With the sweep taken out of the phase, each target keeps its own
       beat frequency, so the window centre moves with the window delay
       (bin 75 at 300 samples, bin 150 at 600), and one set of weights
       cannot serve both chirps.
     - serious
     - The rotator also takes off the sweep of a target at the window
       delay, a phase ramp of ``REF_FREQ`` times the delay a sample, set
       at each chirp. The window centre is then always bin 0.
     - ``+test=delays`` (delay changes, bit-exact against the model)
   * - R2-2
     - With a carrier step near half a turn, noise decides whether a
       consecutive difference wraps, so the interpolated midpoint jumps
       by half a turn and beat samples are inverted at random.
     - serious
     - A carrier step estimate, held for each chirp, is taken off each
       difference before it is wrapped and added back after, in 18 bits.
     - ``+test=carrier`` (step near 179 degrees with noise)
   * - R2-3
     - A register port reset during a long weight access leaves the core
       acknowledging an old tag while the new request waits, so both
       sides hang, and a third request can complete on the old
       acknowledge.
     - serious
     - The core finishes an access whose request falls without
       acknowledging it, and the ``reg_clk`` side keeps its request low
       for two cycles after its reset.
     - ``+test=regreset``
   * - R2-4
     - After a cadence error the restart was undefined, and a late block
       could put its forward pass on top of a pending inverse pass.
     - moderate
     - Blocks already transformed are completed, the block being collected
       is dropped, and a new stream with zero overlap starts only once the
       engine is idle.
     - ``+test=cadence``
   * - R2-5
     - A core reset alone cleared ``rp_ack`` asynchronously, in the setup
       window of a host that is not in reset.
     - serious
     - The core reset reaches the ``reg_clk`` side through a synchronizer
       and clears ``rp_ack`` on a ``reg_clk`` edge.
     - ``+test=corereset``; the crossing check at sign-off
   * - R2-6
     - No mode timed the scan capture cycle, in which the two clock
       domains run on ``clk`` through separate trees.
     - moderate
     - The shift mode leaves ``scan_en`` free and has no hold exception
       between the domains, so capture paths are timed at 25 MHz with
       hold.
     - setup and hold of mode ``shift`` at sign-off

Checked and found sound: the 832-cycle inverse offset, the engine duty of
512 in 576, the 512-sample ring, the delay range against the history, the
macro read path with a capture register beside the pins, the port
budgets, the three-stage multipliers, the pin counts against the edges,
and the grid's drop and tap current.

A third review read the plan for release 1.1, which shares both CORDICs
over a sample's three cycles, and added five cases (R1.1-1 to R1.1-5).
The change was built and not taken, because its first synthesis saved
1,979 logic cells against the plan's floor of 2,000 (runs record CORDIC
sharing). The rows say what the built change did with each case.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1.1-1
     - A first pass of fold and two iterations does not fit a cycle (about
       45 levels against 33).
     - serious
     - Each cycle runs the iterations of one release 1.0 stage, seven
       cycles in all, with only the pass selects added.
     - First synthesis and placement of the change: 40 levels at the
       vectoring CORDIC's first stage, +0.56 ns at the worst CORDIC end
   * - R1.1-2
     - An early sample given the last sample's angle shifts the integrated
       phase by a whole nominal step.
     - serious
     - The early sample keeps the previous phase step.
     - The early-sample bench on the change; removed with it, since
       release 1.0 runs every sample through the CORDIC
   * - R1.1-3
     - A repeated rotator result carries the previous sample's break mark,
       so the ring never sees the break.
     - serious
     - The mark travels in the ungated valid pipeline and joins the
       repeated result.
     - The early-sample bench on the change (dropped blocks and restarted
       streams); not needed in release 1.0
   * - R1.1-4
     - The expected saving counted rotator logic that is not shared.
     - moderate
     - The plan expects 2,700 to 3,000 cells and keeps the 2,000-cell
       floor.
     - Cells by unit of the change: 1,955 saved by the CORDICs, 1,979 in
       all, below the floor
   * - R1.1-5
     - The locked cases cannot reach the new logic, and the model was to
       both change and stay.
     - moderate
     - The model gains the rule with its locked cases unchanged, and a
       second bench adds early spacings.
     - ``make cases`` and the second bench on the change; both removed
       with it

A fourth review read the plan for release 1.2, which holds window delays
off until the carrier loop has settled, and added seven cases (R1.2-1 to
R1.2-7). Release 1.2 made the change as an ECO on release 1.1's routed
database, so R1.2-3 and R1.2-4 concerned that ECO alone and were covered
by release 1.2's sign-off. The hold-off run is ``+test=holdoff``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1.2-1
     - ``wd_ready`` cannot rise in the cycle after sample 255's
       ``smp_valid``, because the sample is taken and counted a cycle
       later.
     - serious
     - ``wd_ready``'s next state takes the flag's next state, so it first
       rises two cycles after sample 255 is at the pins, and a delay
       transferred then applies from sample 256.
     - The hold-off run, with delays offered before, at and after the
       first rise, on the RTL and in sign-off's gate-level check
   * - R1.2-2
     - Every stream case changes, since sample 256 starts a chirp, not
       only those with an early first delay.
     - serious
     - Every stream case is rebuilt from the changed model, and the
       record lists each with its reason.
     - The twelve runs against the rebuilt cases, and ``make ci-model``,
       which checks that the model rebuilds them exactly
   * - R1.2-3
     - Repairing after routing and fill leaves new cells unplaced and
       unrouted, or moves frozen cells.
     - serious
     - The ECO places the new cells into the fill with every release 1.1
       cell locked, repairs with only new cells and nets free, then
       routes the changed nets, repairs antennas and fills again.
     - Release 1.2's sign-off run: placement, routing, antenna, frozen
       and LVS checks
   * - R1.2-4
     - The ECO's configuration cannot include the locked limits of
       another name.
     - serious
     - The ECO's configuration includes its own locked limits, which
       equal release 1.1's.
     - ``signoff lock`` and the lock check of release 1.2's sign-off run
   * - R1.2-5
     - The chirp term was put on the chirp state's clock-gate enable, and
       the timing remark named the output path.
     - moderate
     - Sample 256 sets the first-sample flag again, which is data for the
       chirp start. The lengthened path is the ``wd_valid`` input to the
       ``wd_ready`` register.
     - The no-delay case of the hold-off run, with a carrier step near
       half a turn
   * - R1.2-6
     - A new sink on a full clock leaf breaks the fanout limit of eight.
     - moderate
     - The flag's clock comes from a leaf with at most seven sinks (three
       in the ECO), and its reset and scan enable from branches with room.
     - Sign-off's fanout check
   * - R1.2-7
     - The count register was misnamed, and it wraps while the flag stays
       set.
     - minor
     - The documents name ``SAMPLE_COUNT`` and say that it is not the
       hold-off's status.
     - The interface document (Window delay, Resets, register map)

Release 2.0's plan, the 150 MHz speed grade, was reviewed in the same
way, and five cases were found (R2.0-1 to R2.0-5).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2.0-1
     - Every path loses 0.718 ns at 6.667 ns, so every endpoint under
       +1.02 ns in release 1.2's sign-off misses the +0.3 ns aim, but the
       budget named only the two worst products. The CORDIC stages and
       the sample-rate selects are among those endpoints, and the
       rotator's slots and the Farrow's schedule take the CORDIC result
       at a fixed cycle.
     - serious
     - Before any RTL change, the endpoints under +1.02 ns in release
       1.2's sign-off are listed by unit, and each unit's fix is chosen
       from that list: a stage boundary moved where the latency is free,
       a faster stage within its cycle, or a later result with the
       schedule moved.
     - runs record Timing budget of the 150 MHz grade, and placed slack
       at the slow corner against +0.3 ns: +0.60 ns (run 69)
   * - R2.0-2
     - A register port reset during a held-off weight access, with a new
       request raised at once, could leave the core acknowledging the old
       access while the port waits.
     - not a fault
     - None. The core marks the access withdrawn when its synchronized
       request falls during the wait, and the port takes a new request
       only from its third ``reg_clk`` cycle after the reset, so the
       request is low for at least two ``reg_clk`` cycles (six core
       cycles at 150 MHz).
     - ``+test=regreset`` at 6.667 ns, on the RTL and on both netlists
       (runs 71 and 74)
   * - R2.0-3
     - Extra register stages push placed utilization past 52% in the kept
       outline. A stage added to four complex products of three
       multipliers costs about 800 scan flops, 0.05 mm2.
     - moderate
     - Stage boundaries are moved before stages are added. Cell area may
       grow by at most about 3% over release 1.2's, which keeps placed
       utilization under about 54%, and the outline is derived again only
       if more is needed.
     - the floorplan check's utilization at placement (53.3%, run 69),
       and the release table's cell area (+1.8%)
   * - R2.0-4
     - The self-test loads the north end harder than the workload. March
       C- accesses all 13 macros in every cycle, about 63 mW of macro
       power at 150 MHz, much of it in the macros farthest from the taps,
       and drop and current were checked on the workload alone.
     - moderate
     - The workload stays the grid's peak load, and drop and current are
       also run at 1.25 times the self-test's activity. A miss there is
       traced, and its fix goes into the specification before the
       self-test changes.
     - a drop and current run on the self-test's activity, recorded
       beside the workload's (runs record Supply drop under the
       self-test): 11.5 and 13.2 mV and taps at 55.0% at 1.25 times
       (run 73, and again in run 74), no miss
   * - R2.0-5
     - The estimate for the ``wd_valid`` input path started from release
       1.1's slack, without the hold-off's term that release 1.2 added to
       the path.
     - minor
     - The estimate starts from release 1.2's own slack on the path
       (+1.855 ns at 135 MHz, about +1.1 ns at 150 MHz), and ``wd_valid``
       enters at the last gate before the ``wd_ready`` register.
     - the input path's slack at placement and at sign-off: +1.16 and
       +1.232 ns (runs 71 and 74)

Release 3.0's plan, the 256-point derivative at 150 MHz, was reviewed in
the same way, and five cases were found (R3.0-1 to R3.0-5).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3.0-1
     - The sign-off power analysis averaged the whole workload run, whose
       first 8,000 or so cycles write the weights with the engine idle, so
       the grid was checked against about 60 mW where the sustained load
       is about 100 to 120 mW. This applies to releases 1.2 and 2.0 as
       signed off.
     - serious
     - The workload run prints its full-duty stream window as figures,
       and the power analysis takes that window. Releases 1.2 and 2.0
       are measured again on it, and release 3.0's taps are sized on the
       measured peak, the larger of the window's and the self-test's.
     - runs record Power grid at the peak load: 99.1 and 110.6 mW on
       releases 1.2 and 2.0, whose worst taps then carry 70.2% and 78.4%
       of the limit (runs 80 and 81); release 3.0's 3 um taps on its own
       window in the release run (runs record Release 3.0)
   * - R3.0-2
     - The testbench and the case generator capped a case at 8,192
       samples, so at 256 points the weights run's rewrite of 256 weights
       ended after the last block and its check that a quarter of the
       blocks follow the change could not pass.
     - serious
     - The sample limit follows the length (64 *N*, 16,384 samples at 256
       points) in the testbench and the generator, and the check stays.
     - ``+test=weights`` at 6.667 ns on the RTL (37 of 85 blocks after
       the change, 21 needed) and on both netlists in the release run
   * - R3.0-3
     - ``ID`` read the same in the 128-point and 256-point parts, so a
       driver could load a 128-point weight set and leave bins 128 to 255
       at zero or stale values.
     - moderate
     - ``ID`` reads 0x504E_4302 in the 256-point part, and the read-only
       ``LENGTH`` register (0x00B) gives ``LOG2_LEN`` in bits 3:0. The
       interface document and the integration notes state both.
     - ``+test=registers``, which reads ``ID`` and ``LENGTH`` at reset and
       after a write of ones, on the RTL and both netlists
   * - R3.0-4
     - The plan raised the cell figure to 96,000, which would have moved
       sign-off's size bar from 93,000 to 144,000 cells, while the
       256-point netlist synthesizes to about 49,000.
     - moderate
     - The cell figure stays 62,000 in the specification's limits.
     - sign-off's size check: 49,054 cells synthesized against the bar
       of 93,000
   * - R3.0-5
     - The outline estimate added 7% to release 2.0's placed cells, where
       the two lengths differ by 9.8% and all three twiddle tables double.
     - minor
     - The outline is derived from the first 256-point placement at
       52% and 1.4 to 1, under the ceiling of 4,400,000 um2.
     - the specification (Floorplan): 997,439 um2 of cells placed (run
       77), die 1,746.72 by 2,445.66 um, and the floorplan check's 52.1%
       at placement on it (run 78), within one point

Release 3.1's plan, release 3.0 laid out again with spare cells and its
one GDS signed off at 150 and 135 MHz, was reviewed in the same way, for
faults in the flow, in the sign-off, at mode changes and in a later
metal-only fix, and six cases were found (R3.1-1 to R3.1-6).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3.1-1
     - With the groups kept out of the macro channels and the north
       strip, a capture register at the west end of a west-column channel
       would be 500 to 800 um from the nearest spare, and a 1x spare
       driving that much wire breaks the 0.5 ns transition limit. The
       grid's spacing had been taken as a diagonal, where wire runs
       rectilinear.
     - serious
     - Small groups stand about every 220 um along each macro channel and
       north strip, beside the weight macro and between neighbouring north
       interfaces. The specification derives a rectilinear bound of
       240 um from any cell to a spare inverter, NAND, NOR, multiplexer
       and flop, and the floorplan check fails beyond it.
     - the floorplan check on every placement (farthest cell 223 um, run
       92) and its bad input with the multiplexers of one channel's groups
       removed (``spares_channel_without_mux``), in CI
   * - R3.1-2
     - Spare flops with a tied clock would stand as unclocked registers,
       with unconstrained data and scan pins, and fail CI's endpoint check
       at placement.
     - serious
     - Spare flops are clocked from the ungated ``clk`` net, reset by the
       core reset, take their own output as data and hold their state in
       every mode.
     - CI's endpoint check, the early sign-off run and the placed
       netlist's equivalence, read on the first placement with spares
       (run 89, runs record Layout of release 3.1), and sign-off's
       constrained and gate-level checks at both grades
   * - R3.1-3
     - A used spare flop could not be clocked, reset or scanned by a
       metal-only fix, because those nets are buffered to a fanout of
       eight and a fix can add no buffer, and a spare kept off the chains
       would need an exemption from the scan check.
     - serious
     - Spare flops are stitched into the eight chains when they are made
       and hold their clock, reset and scan-enable loads from the start,
       so a fix rewires only data and output.
     - the scan check (eight chains of 1,035 to 1,036 flops with 161
       spares among them), the scan shift simulation on the final
       netlist, sign-off's fanout check, and the spare report's clock
       leaf, reset net and chain slot of every spare flop
   * - R3.1-4
     - No antenna diode among the spares, so an antenna on a long new wire
       of a metal-only fix could only be mended by a layer change.
     - minor
     - Every group holds antenna diodes (two in a full group, one in a
       small one).
     - the spare report's cells by group; sign-off's antenna check and
       the kit's antenna rules on a later fix
   * - R3.1-5
     - Signing off twice would more than double ``make signoff``.
     - minor
     - Both configurations and the kit's antenna rules run side by side,
       7 + 7 + 1 threads, and the wall time is printed and recorded.
     - the release run's record (runs record Release 3.1)
   * - R3.1-6
     - The twiddle change edits the model's folder, which the plan had
       called unchanged.
     - minor
     - The plan names the table generator as changed, and the model's
       folder is not locked.
     - the model's CI step, which fails when the committed tables or
       either configuration's exclusion differ from the generator's
       output (runs record Twiddle tables without the unread words)

Release 3.2's plan, which adds the clamp's direction to ``STATUS`` as a
metal-only change on release 3.1's spare cells, was reviewed in the same
way against release 3.1's RTL, specification, interface, spare report and
run records. The logic change was found correct, because
``pending_delay[23]`` is loaded on the edge that raises ``clamp_event``,
and 1,019.0 has bit 23 set where 4.0 has it clear. Five cases were found
in how the change is verified and signed off (R3.2-1 to R3.2-5), none of
them serious. The review did not check how far the register unit stands
from the window unit, and so whether one spare 4x buffer drives the new
wire between them within the transition limit.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3.2-1
     - Routing the new nets on release 3.1's database cannot hold every
       other wire, because the router moves neighbours and clock trunks
       even when their wires are marked fixed. Release 1.2's ECO changed
       28 nets, and sign-off counted 36 rerouted (runs record Release
       1.2). One moved neighbour then breaks a goal set at the patch's
       net count, and that count also left out the group tie nets that
       lose their stubs to freed spare inputs and the used flop's old
       loop from output to input.
     - moderate
     - The new nets are routed in a scratch session from release 3.1's
       final DEF with every other net made special wiring, and their
       wiring is spliced into the patched DEF. The goal counts signal,
       tie and loop nets together.
     - the frozen check's ``nets_rerouted`` against the ECO's goal, at
       both grades: 28 nets against 28, only Metal1 to Metal5 and Via1 to
       Via4 changed (run 105)
   * - R3.2-2
     - The testbench computes the expected ``STATUS`` reads from five
       bits, so on the patched RTL the ``delays`` run, which transfers
       0xFF_F000 (1,023.75), reads 0x22 where it expects 0x02, and the
       ``registers`` run reads 0x23 and 0x20 where it expects 0x03 and
       0x00.
     - moderate
     - The testbench's copy in the patch widens the status check to six
       bits, with a high-clamp flag set beside the clamp flag by a delay
       above 1,019.0, and changes the literal reads of the
       ``registers`` run. No case file changes.
     - the testbench's twelve runs on the patched RTL in CI, and on the
       ECO's final netlist at both grades (gate-level check, 24 of 24 in
       run 105)
   * - R3.2-3
     - A run of its own for the new checks would be the thirteenth,
       where sign-off takes twelve, so the design check fails. As an
       extra bench it would not run on the netlists and its mutants
       would not count at a release.
     - moderate
     - The new checks join the ``registers`` run, and the reads after
       each reset join the reset runs.
     - the design check and the mutants on the patched RTL: twelve runs,
       28 of 30 and 17 of 20 mutants (run 105, and CI)
   * - R3.2-4
     - An access takes about 10 ``reg_clk`` cycles at the ports, so the
       testbench cannot place a clearing write of bit 5 in the same
       ``clk`` cycle as a high clamp event, and either priority gives a
       plausible read.
     - moderate
     - The ``registers`` run sweeps the high-clamp transfer cycle by
       cycle around a clearing write of bit 5, and an assertion in the
       patched register unit checks that an event leaves the bit set in
       the next cycle.
     - the swept sequence with the assertion, on the patched RTL (the
       ``registers`` run in run 105 and CI), and the bad input in which
       the clearing write wins, which fails both (``make
       eco-bench-cases``, in CI)
   * - R3.2-5
     - ``runs/signoff.csv`` held release 1.2's rows under
       ``pnc_eco`` (7.407 ns, latency 603, 58.46 mW, 929,987 um2), and
       release 3.2's configuration takes that name, so its record check
       would compare it with release 1.2.
     - minor
     - Release 1.2's rows leave the file (commit f41e614 keeps them),
       and the first full sign-off of the ECO's layout at each grade
       records its own.
     - the record check of the release run, at both grades (run 106,
       against the rows that run 105 recorded)

Release 4.0's plan, which recovers at least 10% of release 3.2's power at
both grades on a new layout of the same function, was reviewed against
release 3.2's engine, twiddle, delay-line, wrapper and self-test RTL, the
run records, the kit's Liberty and the sign-off command's notes. The
figures of the plan were confirmed from the Liberty, and the trivial
twiddle bypass was found bit-exact: with the unity word (0x4000, 0xC000,
0x4000), (16384 *I* + 8192) >> 14 gives back *I*, and the same for *Q*.
Four cases were found (R4.0-1 to R4.0-4). One of them was shown not to
be a fault.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R4.0-1
     - The measures' own cells do not fit the outline rule or the die-area
       ceiling. Release 3.1 placed at 52.8%, so about 7,900 um2 of added
       cells leave 53%, and multiplexer-tree reads of the 32- and
       16-sample lines, row gates, output flops and bypass multiplexers
       add about 26,200 um2, over the 4,360,000 um2 ceiling once the
       outline is derived again.
     - serious
     - Each measure's area comes from synthesis and the Liberty before
       the layout, and the measures are ordered by saving against area
       (specification, Power). A line of *L* samples holds *L* - 1 rows
       and its output register, with a one-hot AND-OR read sharing the
       write decode. The ceiling is 4,400,000 um2, and the floorplan
       scripts place macros, pins, straps, taps and spares by query on a
       derived outline.
     - the area table in the specification; the floorplan check (53.5%
       on release 3.1's outline in run 109, 52.7% on the derived one in
       run 110) and ``die_area_um2`` against its goal at sign-off
       (4,341,600 um2)
   * - R4.0-2
     - The locked pending row ``*`` has no colon, so it was thought to be
       read as a key of the project's own, and a row such as
       ``pnc:goals:power_mw`` would be refused by the lock.
     - shown not to be a fault
     - none
     - ``signoff lock`` in CI. With a pending row ``pnc:goals:power_mw``
       the lock passed (0 pending rows not on the locked list), and the
       row was removed again (run 108)
   * - R4.0-3
     - Sign-off counts an extra bench for coverage and mutants, but not
       at a release, and release 3.2 caught 28 of 30 mutants against a
       bar of 26, so three new survivors in pointers, decodes, gate
       enables or bypass selects would fail the release bars while the
       locked testbench cannot change.
     - moderate
     - The new logic carries RTL assertions that the twelve runs exercise
       (a row read equals the row written *L* cycles before, a capture
       gate is open on every change of ``DOUT``, self-test reads
       included), each seen to fire on a broken copy. The sign-off
       command draws its mutants without assertions, so they kill none
       there: only the twelve runs do (Verification plan, Power recovery
       checks).
     - the mutant check on the locked testbench: 28 of 30 and 20 of 20,
       with no mutant of the new logic surviving (run 108, and the
       release bars)
   * - R4.0-4
     - An enable multiplexer on a small register group saves nothing,
       since the scan flop draws the same on each clock edge whether its
       data change or not, and at a capture register it would put logic
       ahead of the register.
     - minor
     - Each wrapper's self-test retiming registers share one clock gate
       opened by ``bist_mode`` registered once, and each port's capture
       registers one gate opened by its read. No enable multiplexer is
       used.
     - the power table by class and unit before and after (runs record
       Power recovery), and the read captures' timing at sign-off
