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
1 s. The self-test run checks ``bist_done`` to the cycle (5,138 cycles
after ``rst_n`` rises, 5,136 in test mode),
and its test-mode part checks that every disabled macro fails. The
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

Release 3.2 checks
------------------

Release 3.2 adds ``CLAMP_HIGH`` (``STATUS`` bit 5) and reads ``ID``
0x504E_4303. Its RTL and testbench changes are patches in ``eco/``, which
``make eco-src`` applies to a copy of release 3.1's sources in the build
folder, so ``tb/pnc_tb.sv`` and the cases stay those of release 3.1. The
release 3.2 configurations (``signoff/pnc_eco.toml`` and
``signoff/pnc_eco_135.toml``) run the patched testbench on the patched
RTL, and the drain run as their extra bench. The testbench keeps its
twelve runs, and no case file changes, because the testbench computes
the expected ``STATUS`` reads itself.

The status check compares six bits. The testbench sets a high-clamp flag
wherever it sets its clamp flag, for a transferred delay above 1,019.0,
and a core reset clears both flags. The runs below gain checks, and the
other runs only compare bit 5 at the end of each stream.

.. list-table::
   :header-rows: 1

   * - Run
     - Added checks
   * - ``+test=delays``
     - ``STATUS`` reads 0x22 at the end of ``delays``, which transfers
       1,023.75 and 2.0
   * - ``+test=registers``
     - ``ID`` 0x504E_4303. ``STATUS`` reads 0x23 after the lone delay of
       1,023.75 and the late sample, 0x22 after a write of 1, and 0x20
       after the write of 2 that clears ``CLAMP``. Writes of 0x20 to the
       ten addresses one bit away from 0x004 and a read of ``STATUS``
       with 0x20 on ``rp_wdata`` leave bit 5 set, and a write of 0x20 to
       ``STATUS`` then clears it. A delay of 1.0 sets ``CLAMP`` alone, a
       delay of 1,019.0 sets neither bit, and a write of 0x20 after a
       second delay of 1,023.75 leaves ``CADENCE`` and ``CLAMP`` set.
       The sweep below follows, and then a core reset with bit 5 set.
   * - ``+test=regreset``
     - after the port reset in mid-traffic, a delay of 1,023.75, then a
       port reset and a ``STATUS`` read in the first ``reg_clk`` cycle
       after it, which must give 0x22
   * - ``+test=corereset``
     - after the first samples out of reset, a delay of 1,023.75, then a
       core reset and a ``STATUS`` read in the first cycle after it,
       which must give 0

Clearing write against a high clamp
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An event wins over a clearing write in the same cycle, but the ports do
not show in which ``clk`` cycle a write acts. The ``registers`` run
therefore moves a high-clamp transfer across a write of 0x22 to
``STATUS``, which clears ``CLAMP`` and ``CLAMP_HIGH``, one cycle a step.
The transfer is placed at a shift of -4 to +6 cycles from the first
``clk`` edge after the ``reg_clk`` edge on which the port raises its
request to the core, 50 ns after the falling ``reg_clk`` edge before the
access. A start at which that edge lies within 0.5 ns of a ``clk`` edge
is moved on by one ``reg_clk`` cycle. The write then meets the event at
the same shift in every step.

``CLAMP`` is set by the same event and cleared by the same write, and its
priority is release 3.1's, so ``CLAMP_HIGH`` must read like ``CLAMP``
after every step. The steps must also end with both bits clear up to
some shift and set from it on, with both outcomes present, which shows
that the sweep crossed the write. On the patched RTL both bits are clear
up to shift 0 and set from shift 1, the step in which the event and the
write meet, in Verilator and in the four-state simulator at 6.667 and
7.407 ns.

The patched register unit also asserts that a high clamp event leaves
bit 5 set in the next cycle (``clamp_high_event |=> status_high_q``,
disabled during core reset). The sign-off command simulates its mutants
without assertions, so there the comparison with ``CLAMP`` catches a
wrong priority.

The bad input ``tests/cases/clamp_high/clear_wins.sed`` edits the patched
register unit so that the clearing write wins. ``make eco-bench-cases``
runs the ``registers`` run in the four-state simulator on the patched
copy, which must pass, and on a copy with each edit in that folder,
which must fail (``eco/bench_run.py``). An edit that changes nothing, or
a run that ends without ``BENCH PASS`` or ``BENCH FAIL``, fails the
target. ``clear_wins`` fails through both checks, in about 3 s::

    ERROR: .../rtl/pnc_regs.v:203: CLAMP_HIGH: an event did not set STATUS bit 5
    ERROR [registers] cycle 21775: sweep shift 1: STATUS is 0x00000003, CLAMP_HIGH differs from CLAMP

Release 3.1's RTL under the patched testbench fails six runs in
Verilator: ``registers`` (``ID``, bit 5 and every sweep step from shift
1), ``delays`` (0x02 against 0x22), and ``regreset``, ``corereset``,
``bist`` and ``holdoff`` on ``ID``.

Results of release 3.2
~~~~~~~~~~~~~~~~~~~~~~

The sign-off command's design, bench, coverage and mutant checks of
``signoff/pnc_eco.toml`` pass on the patched RTL and testbench. Mutants
are drawn only in the units that the change touches (``pnc``,
``pnc_phase_path``, ``pnc_window`` and ``pnc_regs``), because every other
unit is release 3.1's. The bench check took 206 s with its build.

.. list-table::
   :header-rows: 1

   * - Check
     - Bar
     - Result
   * - twelve runs
     - ``BENCH PASS`` in each
     - all pass, 4.1 s of simulation in Verilator (``weights`` 0.96 s,
       ``holdoff`` 0.68 s, ``registers`` 0.28 s)
   * - lines
     - 90%
     - 99.9% (1,285 of 1,286)
   * - branches
     - 90%
     - 99.8% (648 of 649)
   * - mutants, all
     - 26 of 30
     - 28 of 30
   * - mutants, control logic
     - 14 of 20
     - 17 of 20

The default draw holds no mutant of the new logic. The five survivors
are all in release 3.1's logic.

.. list-table::
   :header-rows: 1

   * - Change
     - Why no run catches it
   * - ``scan_en`` stuck at 0 at the request clock gate of the register
       unit
     - ``scan_en`` is low in every run. Scan is checked by the scan shift
       simulation of the layout's netlist.
   * - ``held_chirp`` stuck at 0 (twice) and ``fresh_chirp`` stuck at 0
       in the load of ``held_chirp``
     - as release 1.2's ``held_chirp`` survivors (Surviving mutants)
   * - ``~weight_access`` stuck at 1 in ``register_access``
     - A weight access then also counts as a register access in its
       first cycle. Its address (0x100 to 0x1FF) matches no register, so
       nothing is written, and the read data loaded then is loaded again
       with the weight before the acknowledge. No output changes, but the
       proof did not finish within its minute.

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
     - ``held_chirp`` marks a chirp start only for a sample whose CORDIC
       start was held back, which happens only off the three-cycle
       cadence. Such a sample is a cadence error, whose output the
       specification leaves open, and a case can express only a pause of
       3,000 cycles, after which the sample is started at once. The
       ``registers`` run sends off-cadence samples but compares no
       output.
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
