CORDIC sharing
==============

The plan for release 1.1 (Release 1.1 section of the architecture
document) shares both CORDICs over the three cycles of a sample and
takes the change only if the first synthesis saves at least 2,000 logic
cells and placed timing at the slow corner stays within 0.2 ns of
release 1.0's +0.65 ns. The change was built (commit a3ede57) and
synthesized, and it was not taken: it saves 1,979 cells. The RTL and the
specification went back to release 1.0's, and the rest of release 1.1 was
laid out on release 1.0's RTL.

What was built
--------------

Each CORDIC became three stages, each cycle running the iterations of one
release 1.0 stage, with pass selects registered a cycle ahead and the
result seven cycles after the start values, as the plan and review
R1.1-1 ask. An early sample (taken one or two cycles after the last) was
not started in either CORDIC, the integrator kept the previous phase step
for it, and the rotator repeated its previous result with the sample's
own stream-break mark carried in an ungated pipeline (reviews R1.1-2 and
R1.1-3). The locked testbench passed unchanged (12 runs, 3 cycles a
sample, latency 603 cycles).

Release 1.0 lets two samples of normal spacing enter the phase path one
or two cycles apart after a cadence error (samples taken at cycles 3, 7,
10 and 11 enter at 3, 9 and 11), and an early sample entering behind its
predecessor overwrites that predecessor's chirp state, taps and
interpolator entry. The shared stages cannot take either, so the change
also made every sample enter on the three-cycle grid, with up to two
samples waiting in the sample input. That wait costs about 340 cells, and
it has a limit: when early samples keep coming with no pause of six
cycles between them, a third sample waits, the oldest is pushed in off the
grid, and the phase is wrong from then on until reset. Release 1.0 has no
such limit, since every cadence error only restarts the stream.

Figures
-------

From ``make synth`` and ``make unit-cells`` on commit a3ede57 against
release 1.0 (runs record Cells by unit), and ``make place`` on release
1.0's outline.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Shared stages
   * - Logic cells, flat synthesis
     - 45,153
     - 43,174 (-1,979)
   * - Vectoring CORDIC, unit synthesis
     - 3,275 (312 flops)
     - 2,260 (129 flops)
   * - Rotator, unit synthesis
     - 4,793 (805 flops)
     - 3,853 (631 flops)
   * - Sample input, unit synthesis
     - 343 (140 flops)
     - 659 (242 flops)
   * - Worst logic levels into a CORDIC register
     - 30 (vectoring), 32 (rotator)
     - 40 (vectoring stage 1, from its pass select), 33 (rotator)
   * - Worst placed slack, slow corner
     - +0.65 ns
     - +0.52 ns (a delay-line read capture; worst CORDIC end +0.56 ns)

Placed timing met the plan's floor (-0.13 ns against -0.2 ns), and the
saving missed it by 21 cells. The two CORDICs alone save 1,955 cells,
below the review's expected 2,700 to 3,000, because the pass selects and
the feedback multiplexers take back much of what the shared iterations
free.

The reference model's early rule and a second bench of the same top
(spacings of 1, 2, 1 followed by 1, and 4 cycles, in mid-stream with a
pause of 3,000 cycles after each, and inside a stream's first block) were
written from the specification beside the change (commits 6ec31aa and
38b1975). The bench compared all 1,920 outputs and checked the dropped
blocks, ``CADENCE`` and the restarted streams. It passed on the
shared-stage RTL in both simulators, with coverage at 96.26% of lines and
92.58% of branches and 20 of 20 control mutants caught with both benches.
It failed on release 1.0's RTL (1,913 of 1,920 outputs differ, first at
the early sample itself), as it must, and on variants of the model that
drop the break mark or repeat the angle. The model, the bench and its
case were removed with the change, because release 1.0's RTL does not
follow that rule: an early sample there gets a value that the
specification leaves open, and only the stream restart is specified. A
scratch bench of the phase path found the limit above: early events 40
samples apart with no pause gave wrong phases after the third.

Not tried
---------

Folding the vectoring CORDIC's separate fold and first iteration into the
shared pair, and narrower wait entries for early samples, might have
reached the floor. Each would have been tuned to the floor after the
first synthesis had decided, and neither removes the limit on repeated
early samples.
