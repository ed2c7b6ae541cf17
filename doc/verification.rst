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
