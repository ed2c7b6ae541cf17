Verification plan
=================

The block is verified against a bit-exact reference model of the data
path (``model/pnc_model.py``), written from the specification. The model
generates the stimulus and the expected output stream of each case into
``tests/cases/``, and the self-checking testbench (``tb/pnc_tb.sv``)
drives the ports from those files and compares every output sample. The
testbench is written from the specification and the interface document,
and runs the same in Verilator and in the four-state simulator.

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

The generator is ``model/make_cases.py``. ``make cases`` rebuilds every
case, and the committed files must equal its output.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``+test=workload``
     - full-scale noise-like inputs, weights loaded and deskew on, engine
       at full duty, every sample compared; prints
       ``FIGURE cycles_per_sample`` and ``FIGURE latency_cycles``
   * - ``+test=backpressure``
     - ``out_ready`` low in bursts below the overflow point with no block
       lost, then held low past it with the dropped block and
       ``OVERFLOW`` predicted exactly
   * - ``+test=drain``
     - the input stops after a block and every kept sample of the last
       block comes out; the first block after reset
   * - ``+test=carrier``
     - constant carrier steps near 90 and 179 degrees with fractional
       delays
   * - ``+test=delays``
     - window delays of 4.0 and 1,019.0, out of range on both sides
       (``CLAMP``), a delay arriving mid-stream, ``wd_ready``
   * - ``+test=cadence``
     - a cadence break, ``CADENCE`` status, the completed blocks, and the
       restarted stream
   * - ``+test=weights``
     - weights written and read back while the engine runs, each block
       equal to the old or the new weights
   * - ``+test=regreset``
     - register port reset during a held-off weight write, an access in
       the first ``reg_clk`` cycle after it, both addresses read back;
       register port reset alone in mid-traffic
   * - ``+test=corereset``
     - core reset during a register read (``rp_ack`` and data), core reset
       alone in mid-traffic, a sample, a delay and a request in the first
       cycle after it
   * - ``+test=bist``
     - self-test with samples streaming and register accesses during it,
       ``bist_done``, ``bist_fail`` and ``BIST_RESULT``
   * - ``+test=registers``
     - reset values, read and write of every register, reserved
       addresses, ``STATUS`` clearing, ``CARRIER`` and ``OBSERVE`` read
       back, and ``OBSERVE`` after one sample from reset, in which the
       bits of the history banks that were not written must not change
   * - ``+test=saturation``
     - full-scale beat samples with ``SCALE`` 0x1510 and weights of gain
       1.9, so that the butterflies, twiddle products and weighting
       saturate in both passes, compared bit for bit

Each run ends with ``BENCH PASS`` or ``BENCH FAIL``, has a watchdog, and
the runs together take less than 40 seconds in Verilator. The self-test
run checks ``bist_done`` to the cycle (5,138 cycles after ``rst_n`` rises,
5,136 in test mode), and its test-mode part checks that every disabled
macro fails.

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
     - a short four-state simulation of the RTL in which no control
       output is unknown after both resets (``tb/pnc_reset_tb.sv``)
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

Release 1.2
-----------

Release 1.2 holds window delays off after a core reset until 256 samples
have been taken, and starts a chirp at sample 256 in every stream
(specification, Window delay). Release 1.1's RTL, model, testbench and
cases stay as they are. The changes to them are patches in ``eco/``, and
``make eco-src`` applies them to a copy under the build folder whose
``design.json`` names the copy's files. The changed model keeps its
self-test, which gains a delay held off to sample 256 on a carrier step
near half a turn. ``make eco-cases-patch`` rebuilds every case from it,
and ``make ci-eco-model`` checks that it rebuilds the patched cases
exactly.

The ECO's sign-off configuration runs the twelve runs of the patched
testbench and, as an extra bench of the same top, the hold-off run
``+test=holdoff``. At a release an extra bench counts for neither
coverage nor mutants, so the twelve runs must reach both bars on their
own.

Patched testbench
~~~~~~~~~~~~~~~~~

The window delay monitor, which is active in every run, expects
``wd_ready`` low from the core reset until two cycles after the cycle in
which sample 255's ``smp_valid`` is high, and high in that cycle unless
``bist_mode`` is high. From then on it applies release 1.1's rule. A
delay that a case gives for a sample before 256 must be transferred
before sample 256, and any later one before its own sample.

.. list-table::
   :header-rows: 1

   * - Run
     - Change in release 1.2
   * - ``+test=corereset``
     - The delay offered with sample 0 in the first cycle out of reset
       waits out the hold-off while samples go on at the steady cadence,
       and is transferred two cycles after sample 255. Six more samples
       follow, ``DELAY`` must read 0x0C_8000, and the whole blocks of
       those samples must come out, with no output after them.
   * - ``+test=registers``
     - 256 samples are sent before the lone delays, so that these are
       taken after the hold-off, and every ``SAMPLE_COUNT`` reading is 252
       higher.
   * - ``+test=delays``
     - After the case ``delays``, two hold-off streams follow, each from
       a core reset. In ``holdoff/late`` the first delay is offered in the
       cycle of sample 256's ``smp_valid``, so samples 256 and 257 both
       start a chirp. In ``holdoff/cadence`` ``DELAY`` is read between
       the transfer of the first delay and sample 256, and must still be
       4.0.
   * - ``+test=holdoff``
     - extra bench, fourteen streams (below)

The other runs are those of release 1.1, against the rebuilt cases.

Each stream of the hold-off run compares every output with its case,
reads ``STATUS``, ``SAMPLE_COUNT``, ``BLOCK_COUNT`` and ``DELAY`` at its
end, and checks that ``wd_ready`` first rose exactly two cycles after
sample 255's ``smp_valid``.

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

Release 1.1's RTL fails the hold-off run. Built with every patch except
the RTL's, the run fails from the first cycle in which release 1.1 raises
``wd_ready``::

    ERROR [holdoff] cycle 28: wd_ready is high during the hold-off, after 0 samples since the core reset
    ERROR [holdoff] cycle 181: wd_ready is high during the hold-off, after 1 samples since the core reset
    ...
    15951 errors
    BENCH FAIL

The ``delays``, ``corereset`` and ``registers`` runs fail on it in the
same way. ``make check-holdoff-gates`` runs the hold-off run on the ECO's
final netlist, and ``make check-holdoff-gates-case`` on release 1.1's
final netlist, where it must fail.

Rebuilt cases
~~~~~~~~~~~~~

Sample 256 starts a chirp in every stream, so every stream case differs
from release 1.1's.

.. list-table::
   :header-rows: 1

   * - Case
     - What changed
   * - ``workload``
     - 600.3125 offered before sample 0 applies from sample 256, so
       samples 0 to 255 use the reset delay of 4.0 and the sweep starts
       again at 256. Every rotated sample from sample 1 on and all 2,304
       outputs change, ``phi`` does not.
   * - ``backpressure``
     - as ``workload``. All 3,072 outputs change, and the predicted drops
       are the same.
   * - ``drain``
     - as ``workload``, with 150.25. All 768 outputs change.
   * - ``carrier90``
     - The first delay still comes at sample 384, but sample 256 starts
       the default chirp again. Rotated samples 256 to 383 and outputs 192
       to 479 change (287 of 288 differ).
   * - ``carrier179``
     - as ``carrier90``
   * - ``delays``
     - 4.0 offered before sample 0 applies from sample 256 and starts a
       chirp there. Rotated samples 256 to 399 change, until 1,019.0
       starts the next chirp at sample 400, and outputs 192 to 479 change.
   * - ``cadence``
     - as ``workload``, with 400.5. The break at sample 1,104 restarts
       the stream but not the hold-off, and all 2,208 outputs of both
       streams change.
   * - ``weights``
     - as ``workload``. All 8,160 outputs change, in ``expect.mem`` and
       in ``expect_alt.mem``.
   * - ``saturation``
     - as ``workload``, with 150.25. All 768 outputs change, and the case
       still reaches full scale.
   * - ``registers``
     - unchanged (no samples)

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

Results
~~~~~~~

These are the figures of the sign-off command on the patched copy. The
twelve runs take about 3 s together in its bench build, the longest
(``weights``) 0.6 s and ``delays`` 0.35 s, and the hold-off run about
0.6 s.

.. list-table::
   :header-rows: 1

   * - Check
     - Bar
     - Twelve runs
     - With the hold-off run
   * - lines
     - 90%
     - 96.2% (1,162 of 1,208)
     - 96.2%
   * - branches
     - 90%
     - 92.2% (546 of 592)
     - 92.2%
   * - mutants, all
     - 26 of 30
     - 27 of 30
     - 27 of 30
   * - mutants, control logic
     - 14 of 20
     - 18 of 20
     - 18 of 20

Mutants are drawn in ``pnc_window`` and ``pnc_phase_path`` alone, since
every other module is release 1.1's. The ``delays`` run catches the
mutants that only the hold-off streams can show: a bit of the fraction or
of ``REF_FREQ`` stuck at the value that the other cases always give it, a
lost bit of the sweep step's partial product, a sweep step that is not
ready for a chirp three cycles after the previous one, and
``current_delay`` loaded before the sample that takes the delay.

Five mutants survive.

.. list-table::
   :header-rows: 1

   * - Mutants
     - Change
     - Why no run catches it
   * - 13, 96, 97
     - ``held_chirp`` stuck at 0
     - ``held_chirp`` marks a chirp start only for a sample whose CORDIC
       issue was held back, which happens only off the three-cycle
       cadence. Such a sample is a cadence error, and a case can express
       only a pause of 3,000 cycles, after which the sample is issued at
       once. The ``registers`` run sends off-cadence samples but compares
       no output.
   * - 21, 26
     - ``clamp_event`` or ``product_phase`` without reset
     - Both registers run on the free clock and are reloaded from cleared
       signals within two cycles of ``rst_n`` falling, and every core
       reset of the testbench lasts at least six cycles.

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
