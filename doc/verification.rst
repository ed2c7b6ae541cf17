Verification plan
=================

The block is verified against a bit-exact reference model of the data
path (``model/pnc_model.py``), written from the specification. The model
generates the stimulus and the expected output stream of each case into
``tests/cases/``, and the self-checking testbench (``tb/pnc_tb.sv``)
drives the ports from those files and compares every output sample. The
testbench is written from the specification and the interface document,
and runs the same in Verilator and in the four-state simulator. It takes
its clock period from ``+period_ns``, and the sign-off command gives every
run the period of its configuration's design description, on the RTL and
on the netlists alike: 6.667 ns at the 150 MHz grade and 7.407 ns at the
135 MHz grade. The testbench and the cases are the same at both grades.

The testbench and the cases are made for the transform length of the
design, 256 points (``LOG2_LEN`` = 8). A block then brings 192 new samples
and a frame takes 576 cycles. The testbench derives every block size,
window and latency bound from ``LOG2_LEN`` by the specification's
formulas, and its case limits follow the length as well.

Case files
----------

Each case is a folder ``tests/cases/NAME/`` of hexadecimal files for
``$readmemh``. Each file opens with a comment line that names its
generator, and its first word is the number of entries that follow it.

.. list-table::
   :header-rows: 1

   * - File
     - Entry
     - Meaning
   * - ``regs.mem``
     - 64 bits: address (63:32), data (31:0)
     - register writes made before the first sample, in order
   * - ``weights.mem``
     - 32 bits
     - the 256 weights, written before the first sample (count 0 for none)
   * - ``samples.mem``
     - 48 bits: ``ref_i``, ``ref_q``, ``beat_i``, ``beat_q`` from the top
     - one entry a sample, sent one every three cycles
   * - ``delays.mem``
     - 64 bits: sample index (63:32), delay (23:0)
     - the delay is transferred after the sample before that index and
       before the sample of that index
   * - ``breaks.mem``
     - 32 bits: sample index
     - the input pauses for 3,000 cycles before that sample, which then
       starts a new stream
   * - ``expect.mem``
     - 32 bits: I (31:16), Q (15:0)
     - the output stream, every stream in order
   * - ``expect_alt.mem``
     - as ``expect.mem``
     - where a case changes weights mid-stream, the stream with the new
       weights from the start (count 0 otherwise)
   * - ``trace.mem``
     - 64 bits: ``phi`` (63:48), ``phid`` (47:32), rotated sample (31:0)
     - the model's internal values a sample, for debugging only

A case holds at most 64 *N* samples and *N* blocks, which is 16,384
samples and 256 blocks at 256 points. The testbench sizes its arrays by
these limits and fails a case whose count word exceeds them. At 8,192
samples the ``weights`` case would hold only 42 blocks of 192 samples,
and its stream would end before the rewrite of the weights does.

The generator is ``model/make_cases.py``. ``make cases`` rebuilds every
case, and ``make ci-model`` checks that the committed files equal its
output byte for byte. The testbench and its cases go into the lock when
the 256-point part is released.

Sample 256 starts a chirp in every stream (specification, Window delay),
so every stream case of release 1.1 was rebuilt when the hold-off came in
with release 1.2. The cases were rebuilt again at 256 points, with the
laser phase noise drawn at 50 MSa/s, the sample rate of the 150 MHz
grade.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``+test=workload``
     - full-scale noise-like inputs, weights loaded and deskew on, engine
       at full duty, every sample compared; prints
       ``FIGURE cycles_per_sample``, ``FIGURE latency_cycles`` and the
       stream window (Workload figures)
   * - ``+test=backpressure``
     - ``out_ready`` low in bursts below the overflow point with no block
       lost, then held low past it with the dropped block and
       ``OVERFLOW`` predicted exactly
   * - ``+test=carrier``
     - constant carrier steps near 90 and 179 degrees with fractional
       delays
   * - ``+test=delays``
     - window delays of 4.0 and 1,019.0, out of range on both sides
       (``CLAMP``), a delay arriving mid-stream, and ``wd_ready``. Two
       hold-off streams follow, each from a core reset. In ``holdoff/late`` the
       first delay is offered in the cycle of sample 256's
       ``smp_valid``, so samples 256 and 257 both start a chirp. In
       ``holdoff/cadence`` ``DELAY`` is read between the transfer of the
       first delay and sample 256, and must still be 4.0.
   * - ``+test=cadence``
     - a cadence break, ``CADENCE`` status, the completed blocks, and the
       restarted stream
   * - ``+test=weights``
     - all 256 weights written and read back while the engine runs, each
       block equal to the old or the new weights, and at least a quarter
       of the blocks after the change
   * - ``+test=regreset``
     - register port reset during a held-off weight write, an access in
       the first ``reg_clk`` cycle after it, both addresses read back;
       register port reset alone in mid-traffic
   * - ``+test=corereset``
     - core reset during a register read (``rp_ack`` and data), core reset
       alone in mid-traffic, a sample, a delay and a request in the first
       cycle after it. The delay waits out the hold-off while samples go
       on at the steady cadence and is transferred two cycles after sample
       255. Six more samples follow, ``DELAY`` must read 0x0C_8000, and
       the whole blocks of those samples must come out, with no output
       after them.
   * - ``+test=bist``
     - self-test with samples streaming and register accesses during it,
       ``bist_done``, ``bist_fail`` and ``BIST_RESULT``
   * - ``+test=registers``
     - reset values, read and write of every register, ``ID``
       (0x504E_4302) and ``LENGTH`` (``LOG2_LEN`` = 8, other bits 0) at
       reset and after a write of ones, reserved addresses from 0x00C,
       ``STATUS`` clearing, ``CARRIER`` and ``OBSERVE`` read
       back, and ``OBSERVE`` after one sample from reset, in which the
       bits of the history banks that were not written must not change.
       256 samples are sent before the lone delays, so that these are
       taken after the hold-off.
   * - ``+test=saturation``
     - full-scale beat samples with ``SCALE`` 0x1510 and weights of gain
       1.9, so that the butterflies, twiddle products and weighting
       saturate in both passes, compared bit for bit
   * - ``+test=holdoff``
     - the window delay hold-off after a core reset, in fourteen streams
       (Hold-off run)

Every stream run stops its input after its last block and compares
every kept sample of that block and of the first block after reset. The
sign-off command takes at most twelve runs, so the drain run
(``+test=drain``), which checks only that on the case ``drain``, gave its
place to the hold-off run. It stays in the sign-off configuration as an
extra bench of the same top, which counts for coverage and mutants but
not at a release, and which the gate-level check does not run.

Each run ends with ``BENCH PASS`` or ``BENCH FAIL`` and has a watchdog.
The twelve runs take about 4 to 5 s of simulation together in Verilator,
against the bench's budget of 40 s, and the longest (``weights``) about
1 s. The self-test run checks ``bist_done`` to the cycle that the
interface gives (Memory self-test), and its test-mode part checks that every disabled macro fails. The
sign-off command's gate-level check runs the twelve runs on the
synthesized and on the final netlist.

Workload figures
~~~~~~~~~~~~~~~~

The workload run measures the throughput from the first output sample
of the first and of the last block, and the latency of each block from
the input cycle of its last new sample to the output cycle of its first
sample, against the bound of the specification (Latency).

It also prints ``FIGURE stream_start_ns`` and ``FIGURE stream_end_ns``,
the window in which the engine is at full duty on the continuous stream,
for the power analysis. The window is derived from the input cycles of
the samples, because the testbench does not look inside the design. Let
*c*\ :sub:`0` be the input cycle of the last new sample of block 0 and
*c*\ :sub:`K-1` that of the last block. A forward pass starts at most 34
cycles after its block's last sample (30 through the phase path to the
ring and 4 to the forward start), and the inverse pass of the same block
ends *F* + 2*N* = 1,088 cycles after that forward start. The window is
therefore taken from *c*\ :sub:`0` + 34 to *c*\ :sub:`K-1` + 1,088, which
lies inside the span from the first forward pass to the end of the last
inverse pass wherever the forward start falls within its bound. Each
cycle is given as the time of the rising edge at which the design takes
that cycle's inputs. With the 12 blocks of ``workload`` the window is
7,390 cycles long.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
     - RTL, 6.667 ns
   * - ``cycles_per_sample``
     - 3.0 at most
     - 3.0000
   * - ``latency_cycles``
     - 1,155 at most
     - 1,148
   * - ``stream_start_ns``
     -
     - 56,559.495
   * - ``stream_end_ns``
     -
     - 105,828.625

Window delay monitor
~~~~~~~~~~~~~~~~~~~~

A monitor of the window delay port is active in every run. After a core
reset it expects ``wd_ready`` low until two cycles after the cycle in
which sample 255's ``smp_valid`` is high, and high in that cycle unless
``bist_mode`` is high. From then on ``wd_ready`` must be low from a
transfer until the next sample taken and high otherwise. A delay that a
case gives for a sample before 256 must be transferred before sample 256,
and any later one before its own sample.

Hold-off run
~~~~~~~~~~~~

Each stream of the hold-off run starts from a core reset, compares every
output with its case, reads ``STATUS``, ``SAMPLE_COUNT``,
``BLOCK_COUNT`` and ``DELAY`` at its end, and checks that ``wd_ready``
first rose exactly two cycles after sample 255's ``smp_valid``.

.. list-table::
   :header-rows: 1

   * - Streams
     - Case
     - What they check
   * - delay at reset
     - ``holdoff/early``
     - the first delay offered in the first cycle out of reset and
       transferred two cycles after sample 255, and a register port reset
       after 100 and after 300 samples (``REF_FREQ`` read back), neither
       of which starts the hold-off again
   * - no delay
     - ``holdoff/none``
     - sample 256 takes the default chirp at 4.0 again, with a carrier
       step of 179 degrees
   * - core reset in mid-traffic
     - ``holdoff/none``, then ``holdoff/early``
     - a core reset 300 samples into a stream starts the hold-off again,
       and a delay offered in the first cycle after it waits for the new
       sample 255
   * - nine offsets
     - ``holdoff/early`` (up to *c* + 2), ``holdoff/late`` (*c* + 3 and
       *c* + 4)
     - the first delay offered from four cycles before to four cycles
       after sample 255's ``smp_valid`` in cycle *c*, which covers
       samples 254 to 256 and the first rise of ``wd_ready``. It must be
       transferred in cycle *c* + 2, or in the cycle of its offer when
       that is later.
   * - cadence error
     - ``holdoff/cadence``
     - the first delay taken at *c* + 2, then a pause of 3,000 cycles
       before sample 256, which restarts the stream, with ``DELAY`` read
       during the pause. The second delay, at sample 400, is taken at
       once, because the hold-off does not start again.
   * - after a self-test
     - ``holdoff/early``
     - a self-test, then a core reset with ``bist_mode`` low, after which
       the hold-off runs from sample 0 again

Release 1.1's RTL, which has no hold-off, failed this run from the first
cycle in which it raised ``wd_ready``, and failed the ``delays``,
``corereset`` and ``registers`` runs in the same way.

Hold-off cases
~~~~~~~~~~~~~~

The four cases ``holdoff/NAME`` share one stimulus: a carrier step of
32,586 (179.0 degrees) with uniform step noise of ±200, ``REF_FREQ``
0xFC_0FFF, and targets at delays of 4.0 and of the two delays below.
``REF_FREQ`` is the bitwise complement of the other cases' 0x03_F000, so
every bit of it takes both values across the cases, and the fractions of
the two delays set every bit of *mu* between them.

.. list-table::
   :header-rows: 1

   * - Case
     - Samples
     - Delays (sample index: delay)
     - Break
     - Outputs
   * - ``holdoff/none``
     - 384
     - none
     - none
     - 384
   * - ``holdoff/early``
     - 384
     - 0: 0x32_2A55, 320: 0x4B_15AA
     - none
     - 384
   * - ``holdoff/late``
     - 384
     - 257: 0x32_2A55, 320: 0x4B_15AA
     - none
     - 384
   * - ``holdoff/cadence``
     - 640
     - 0: 0x32_2A55, 400: 0x4B_15AA
     - 256
     - 576

The delays are 200 + 0x2A55/2^14 and 300 + 0x15AA/2^14 samples.

Power recovery checks
---------------------

Release 4.0 changes no function. The testbench is release 3.2's, with
its twelve runs, and the cases are unchanged. The testbench checks
``CLAMP_HIGH`` (``STATUS`` bit 5) and ``ID`` 0x504E_4303 in the
``registers``, ``delays``, ``regreset`` and ``corereset`` runs, and the
``registers`` run sweeps a high-clamp transfer from -4 to +6 cycles
around a clearing write of 0x22, which must leave ``CLAMP_HIGH`` reading
like ``CLAMP`` after every step and cross from clear to set.

The new logic carries RTL assertions that the twelve runs exercise, as
the register unit does for ``CLAMP_HIGH`` (an event leaves bit 5 set in
the next cycle).

.. list-table::
   :header-rows: 1

   * - Unit
     - Assertion
   * - engine delay lines of 32, 16 and 8 samples
     - exactly one row gate is open in every engine cycle, and the output
       equals the input of *L* engine cycles before (``===``, so that
       unknown samples of the first passes compare equal in the
       four-state simulator), both from *L* + 1 cycles after reset or
       after ``scan_en`` falls
   * - memory wrappers, each port
     - ``DOUT`` never changes while the port's capture gate is closed,
       which covers functional reads, self-test reads and write-through
   * - memory wrappers, self-test command
     - the retiming gate is open in the cycle after ``bist_mode`` is
       high, and the command never changes while the gate is closed
   * - interpolator
     - a new sample never takes the Horner loop's operands from a pass
       still going round it

A wrapper gate is open whenever ``test_mode`` is high, and the wrapper
assertions take that into account. The ``CLAMP_HIGH`` and delay line
assertions are off while ``scan_en`` is high, since shift loads every
register.

Each assertion was seen to fire on a broken copy of its unit: the
pointer wrapping one row late fires the one-hot check and one row early
the data check, in the workload and core reset runs; the port B enable
without its self-test term, the port A enable tied to ``bist_data``,
the single-port enable without its self-test term and the retiming
enable three flops late each fire in the ``bist`` run. The copies were
run once and are not kept as cases.

The sign-off command draws its mutants from the RTL as synthesis reads
it, without assertions, so an assertion kills no mutant there. Only a
mutant that changes an output is caught, by the twelve runs. A mutant
that only adds clock edges, such as a gate enable stuck at 1, changes
no output and is replaced when its proof finishes. The enables that the
locked testbench cannot tell apart from stuck at 1 are the capture
enables after ``test_mode`` falls, which no run does, and the retiming
enable with ``scan_en`` high and ``test_mode`` low, which is not a legal
mode. None was drawn on the release RTL.

Directed fault runs
-------------------

The testbench is locked, so the directed bench ``tb/pnc_fault_tb.sv``
covers four faults of release 4.0 that its runs cannot reach. It runs in
the four-state simulator through ``checks/fault_bench.py``, may look
inside the design where a port cannot show a fault, and is never run by
the sign-off command. Each run ends with ``BENCH PASS`` or ``BENCH FAIL``
and has a watchdog, and the simulator's exit on a failed assertion fails
it as well.

.. list-table::
   :header-rows: 1

   * - Run
     - Clock
     - Stimulus and checks
   * - ``early``
     - 6.667 and 7.407 ns
     - the case ``early_samples``: early samples of spacing 1 and 2,
       alone and two in a row, with samples waiting 0, 1 and 2 cycles
       for the issue grid, and a stream restarted without a pause and
       followed by an early sample. Every output block must equal the
       model's, whole and in order, the blocks begun before a cadence
       error must come out, blocks of one stream come out 576 cycles
       apart, and the restart falls where the case says.
   * - ``reset_access``
     - 6.667 and 7.407 ns
     - writes and reads of ``REF_FREQ`` with ``rst_n`` low for 1 to 9
       cycles at 2 ns steps across the access, 4,320 accesses, once with
       a host that lowers ``rp_req`` as soon as it sees ``rp_ack`` and
       once with one that holds it a cycle longer. ``rp_ack`` changes only
       on ``reg_clk`` edges, is low from the third edge of the reset, and
       rises once an access. An access whose ``rp_ack`` rose before
       ``rst_n`` fell must read as cleared by the reset, one acknowledged
       after it as done after it, and no acknowledge may rise before the
       port takes the request again (interface, Resets).
   * - ``scan_shift``
     - 6.667 ns
     - ``test_mode`` high from power-up, both resets, then shift with
       random ``scan_in`` and ``scan_en`` toggled, and a self-test in test
       mode with ``scan_en`` toggled. No assertion of the design may fire.
   * - ``weight_reset``
     - 6.667 ns
     - every weight written, then weight writes with ``rst_n`` falling at
       0.1 ns steps from 1.5 ns before to 1.5 ns after the macro edge that
       takes the write, and across the rest of the access. ``A_MEN``,
       ``A_WEN``, ``A_ADDR`` and ``A_DIN`` of the weight macro must not
       change from 0.3 ns before to 1.07 ns after an edge with ``A_MEN``
       high, and every weight reads back as written.

On release 4.0's RTL the ``early`` run failed on 2,009 outputs in 11
blocks (144 of 192 wrong in the restarted stream's block 0),
``reset_access`` on 720 acknowledges that rose after ``rst_n`` fell and
before the port could take the request again, ``scan_shift`` on the
self-test command assertion and then the delay lines', and
``weight_reset`` on pins changing 0.27 ns before an edge and up to
1.03 ns after it. Each bad input in ``tests/cases/fault_bench`` puts one
fault back into a copy of the RTL, and ``make check-fault-bench-cases``
requires its run to fail on it.

The directed runs have limits. ``reset_access`` and ``weight_reset`` run
with the core idle, ``early`` runs with ``DESKEW_EN`` clear and one window
delay, and no waiting sample starts a chirp. The check that blocks come
576 cycles apart, and the ``STATUS``, ``SAMPLE_COUNT`` and
``BLOCK_COUNT`` checks of the ``early`` run, were never seen to fail. The
design has no scan chains before the layout, so ``scan_in`` reaches
nothing in ``scan_shift``, which shows only that the assertions hold with
every gate open. The weight macro's model has no timing checks, so only
the bench's pin monitor shows a change inside the window, and an offset
never falls exactly on an edge. The bad inputs run at 6.667 ns only.

Own checks
----------

These scripts cover what the sign-off command does not measure. Each is
run by ``make checks`` (or its own target) and is seen to fail on the bad
inputs in ``tests/cases/`` by its ``-cases`` target.

.. list-table::
   :header-rows: 1

   * - Target
     - Check
   * - ``check-scan``
     - scan shift through every chain of the latest layout's netlist, in
       the four-state simulator with the kit's cell models
       (``checks/scan_shift.sv``)
   * - ``check-equivalence``
     - the final netlist, written from the final database, proved equal to
       the RTL by the equivalence checker with ``scan_en`` held at 0,
       ``scan_out`` taken off both designs, and both designs starting from
       a reset of both domains (``rst_n`` and ``reg_rst_n`` low for two
       cycles). An undecided proof or a time-out fails. Its bad case must
       end with the difference found, and an undecided end fails it too.
   * - ``check-reset``
     - a short four-state simulation of the RTL, clocked at 6.667 ns, in
       which no control output is unknown after both resets
       (``tb/pnc_reset_tb.sv``)
   * - ``check-fault-bench``
     - the directed fault runs above, on the RTL
   * - ``check-power``
     - static drop per rail and current density of every supply wire and
       via at 1.25 times the workload's power, from the sign-off run's
       drop analysis, against 2% and 70% of the LEF's DC limits
   * - ``check-clock``
     - skew against 300 ps and insertion delay by clock, and the macro
       clock advance against 0.6 to 1.0 ns, at the slow corner
   * - ``ci-floorplan``
     - utilization, the die's height over its width, halos, pin sides and
       order, macro orientation, scan chain count and balance, and routing
       layers of the placed layout

Results
-------

The figures below are those of the sign-off command on release 3.0's RTL
at 256 points (run 85, and again in the release run 86), and release
3.1's RTL gave the same (run 88). The bench check
took 302 s with its build, and the twelve runs about 5 s of simulation.
Every run also passes on the synthesized and the final netlist, from
three random starts and from all ones (sign-off's gate-level check).

.. list-table::
   :header-rows: 1

   * - Check
     - Bar
     - Result
   * - twelve runs
     - ``BENCH PASS`` in each
     - all pass, 3 cycles a sample, latency 1,148 cycles
   * - lines
     - 90%
     - 99.9% (1,280 of 1,281)
   * - branches
     - 90%
     - 99.8% (646 of 647)
   * - mutants, all
     - 26 of 30
     - 28 of 30
   * - mutants, control logic
     - 14 of 20
     - 20 of 20

Release 4.1's RTL reaches 99.6% of lines and 99.7% of branches with the
same mutant figures (run 122). Its new lines are the sample input's
queue, the register port's reset synchronizers and the weight wrapper's
registers.

The twiddle tables hold only the words that the multiplier addresses
(exponent *n* times *k* for *n* below a quarter of the block and *k* up to
3), and every other exponent falls to a don't-care default, which can
never be read. Coverage leaves out those three defaults. The table
generator writes the exclusion (``model/gen_twiddle_rom.py
--coverage-exclusions 8``), and ``make ci-model`` fails if either
configuration's copy differs. Release 3.0's tables still held 87 unread
words, which its exclusion listed; release 3.1 reaches the same figures
with the defaults alone left out (run 88). The one point left is the
reference CORDIC's ``default`` arm of its angle table. The twelve runs reach the same coverage and mutant figures
without the drain run. Mutants are drawn over the whole design.

Surviving mutants
~~~~~~~~~~~~~~~~~

Two mutants of this draw survive. Five more survived release 1.2's draw,
which was made in ``pnc_window`` and ``pnc_phase_path`` alone, and no
test can reach them either.

.. list-table::
   :header-rows: 1

   * - Draw
     - Change
     - Why no run catches it
   * - releases 2.0 and 3.0
     - ``u_sample_in.sample_count[30]`` stuck at 0 in its increment
     - A run would reach it only after 2^30 samples.
   * - releases 2.0 and 3.0
     - ``real_part[30]`` stuck at 1 in the limit function's
       ``value[17:15] == 3'b111`` in the twiddle multiplier of
       ``gen_level[5]``
     - The saturation of the last twiddle stage is a case that the
       arithmetic cannot reach.
   * - release 1.2 (three)
     - ``held_chirp`` stuck at 0
     - ``held_chirp`` marked a chirp start only for a sample that waited
       for the issue grid. The register is gone, and a waiting sample now
       carries its chirp flag in the sample input's queue. The directed
       ``early`` run compares the output of waiting samples with the
       model, but none of its waiting samples starts a chirp.
   * - release 1.2 (two)
     - ``clamp_event`` or ``product_phase`` without reset
     - Both registers run on the free clock and are reloaded from cleared
       signals within two cycles of ``rst_n`` falling, and every core
       reset lasts at least six cycles.

Not simulated
~~~~~~~~~~~~~

* ``SAMPLE_COUNT`` wrapping after 2^32 samples, with the flag staying
  set, which would take about 1.3 x 10^10 cycles.
* A settled flag kept through a self-test. ``bist_mode`` is static, and
  entering and leaving the self-test both need a core reset, which
  starts the hold-off again. The hold-off run covers the self-test
  followed by a core reset, and the ``bist`` run checks that no sample is
  counted during it.
* The held carrier step of the default chirp. At 4.0 the fraction is 0,
  so the interpolator returns a tap unchanged and the output does not
  depend on *Ch*. Sample 256's default chirp shows only in the sweep, in
  ``holdoff/none``, ``carrier90`` and ``carrier179``. The held step is
  seen in the chirps of the fractional delays that start at sample 256.
