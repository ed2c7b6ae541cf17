Release 4.1
===========

Release 4.1 mends four faults of release 4.0's RTL. Three were found by
simulation at the ports and one by reading the weight wrapper. The
function is otherwise release 4.0's, ``ID`` still reads 0x504E_4303, and
the layout is built anew from synthesis on release 4.0's outline.

Faults and mends
----------------

Early samples. The sample input issues samples on a three-cycle grid
because the interpolator's Horner loop, four registers long, takes each
sample round three times. A sample taken while another waited pushed the
waiting one out at once, off the grid, and eight cycles later it met the
third pass of an older sample and spoiled that sample's phase. The
complete block before an early sample then came out wrong, up to 32 LSB.
Samples now wait in a queue of two with the delay and chirp flag that the
window gave them, and leave only on the grid. A sample that comes while
two wait and none can leave is not taken, which needs three early samples
without a pause. An assertion in the interpolator checks that a new
sample never meets a pass in the loop.

Core reset across a register access. An acknowledge already in the
port's synchronizer when a short core reset fell still completed the
request after the reset, which had cleared its effect, and the host never
repeated it. A reset synchronizer on ``reg_clk`` now clears the request
flag and the acknowledge synchronizer as soon as ``rst_n`` falls.
``rp_ack`` still changes only on ``reg_clk`` edges, through a two-flop
synchronizer of its own, because the testbench and the interface require
it. The sign-off configuration's reset crossing entry and the crossing
constraints follow.

Assertions in test mode. The wrappers' command assertion took the
retiming gate as closed whenever the registered ``bist_mode`` was low,
but ``test_mode`` opens every wrapper gate, and the delay lines' data
assertion kept checking after shift had loaded every row. The wrapper
assertions now take ``test_mode``, the delay line and ``CLAMP_HIGH``
assertions are off while ``scan_en`` is high, and the delay lines start
checking *L* + 1 cycles after shift.

Weight pins at a core reset. The weight wrapper cleared the registers
that drive the macro's pins asynchronously, so a reset inside the macro's
setup or hold window could move a write to another address. They now have
no asynchronous reset, and a write takes its address and data from the
register file's copy of the request, which no reset changes.

Directed runs (run 115)
-----------------------

The locked testbench cannot reach these faults, so the directed bench
(Verification plan, Directed fault runs) was written from the interface
and run on release 4.0's RTL (commit 57a4197) and on the mended RTL
(commit f0c5576, with the bench of commit 7f6aa05), with
``checks/fault_bench.py`` in the four-state simulator.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 4.0
     - Release 4.1
   * - ``early``, 6.667 and 7.407 ns
     - fails: 2,009 outputs wrong in 11 blocks, 144 of 192 in the
       restarted stream's block 0 (output 2112 is 0x11d818f4 where
       0x11de18fb is due)
     - passes, 10,176 outputs in 27 streams
   * - ``reset_access``, 6.667 ns
     - fails: 720 acknowledges rose 0.6 to 38.6 ns after ``rst_n`` fell,
       before the port could take the request again
     - passes, 4,320 accesses, 0 faults
   * - ``reset_access``, 7.407 ns
     - fails: 713 such acknowledges
     - passes, 4,320 accesses, 0 faults
   * - ``scan_shift``
     - fails: "self-test command changed with its gate closed", then the
       delay lines of 8, 16 and 32 samples
     - passes
   * - ``weight_reset``
     - fails: 26 pin changes inside the window, the first ``A_WEN``
       0.270 ns before an ``A_CLK`` edge, others up to 1.03 ns after it
     - passes

A first version of ``reset_access`` judged an access by when the host
saw ``rp_ack`` and not by when it rose, and wanted ``rp_ack`` low as soon
as ``rst_n`` fell. It failed the mended RTL on 90 writes and 90 reads whose
``rp_ack`` had risen in the ``reg_clk`` cycle before the reset. Clearing ``rp_ack``
at once passed it but broke the locked testbench's rule that ``rp_ack``
changes only on ``reg_clk`` edges (``corereset`` run), so the bench was
brought to the interface's rule (Resets), which the RTL meets. With a
host that holds ``rp_req`` four cycles after ``rp_ack``, 148 accesses
acknowledged before the reset were taken again after it, which the
interface now states.

Testbench, coverage and mutants (run 114)
-----------------------------------------

On the mended RTL the twelve runs and the drain run pass in Verilator
(16 of 16 items). Lines and branches reach 99.6% and 99.7% (release 4.0:
99.9% and 99.8%), and 28 of 30 mutants and 20 of 20 in control logic are
caught, with the two known survivors. The ``registers``, ``corereset``
and ``bist`` runs pass in the four-state simulator too, which they did
not on commit 6a1ad36 (``OBSERVE`` read 0x0000X000, mended in f0c5576).

Layout (runs 116 to 121)
------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Outcome
   * - 116
     - commit 6a1ad36's RTL with release 4.0's crossing constraints, in
       the working tree
     - complete: recovery 0.468 to 0.255 ns, final +0.25 / +0.14 ns on
       the flow's extraction
   * - 117
     - the core reset's new crossings bounded (commit 6a1ad36)
     - the recovery stage stopped: 0.200 ns after resizing, 0.189 ns as
       routed, below its bound of 0.2 ns
   * - 118
     - resizing aims at 0.23 ns
     - 0.234 ns as routed, then the stage's check stopped on the
       self-test mode's hold, 0.065 ns before and 0.062 ns after
   * - 119
     - that hold bounded at zero (commit 59d96aa), since the later rounds
       repair it
     - complete: self-test hold 0.144 ns after its round, final
       +0.23 / +0.15 ns; sign-off at 150 MHz passed structure, crossings
       10 of 10, electrical 28 of 28 and slack 63 of 63
   * - 120
     - ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of
       commit f0c5576
     - both grades failed only crossings and slack: the location cut
       ended scan chain 1 on ``u_regport.rdata_out[6]``, a ``reg_clk``
       register driving ``scan_out[1]``, which is timed on ``clk``
       (setup -2.49 ns, hold -0.40 ns). Every other check passed,
       antenna rules 0 markers (54 min)
   * - 121
     - a cut among the port's registers takes the next ``clk`` register
       as the chain's last (commit 4c213ca)
     - chains of 1,053 to 1,056 flops; sign-off at 150 MHz passed
       crossings 10 of 10 and slack 63 of 63
   * - 122
     - ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of
       commit 4c213ca, both grades and the antenna rules
     - ``SIGNOFF PASS`` at 150 and 135 MHz, antenna rules 0 markers in 31
       rules (20.7 min), figures recorded (52 min). The own checks stopped
       at the equivalence bad case, whose edit looked for an AND3 where
       the new netlist forms the port's finish with a NAND3. With the
       edit mended (commit 5b17bc5) it was found different, and every
       later own check passed on the same build
   * - 123
     - ``make signoff SIGNOFF_ARGS=--release`` from a fresh clone of the
       release commit 15a8157
     - the same netlist and final DEF as run 122 (SHA-256
       ``9d1559f0...``); ``SIGNOFF PASS`` at both grades under the
       release bars (record 19 of 19), every own check passed with each
       bad input failing, antenna rules 0 markers (33 min); ``make
       handoff`` then built both grades' views (1.6 min)

Release 4.0 and 4.1
-------------------

Figures of run 122 and of release 4.0's run 112, from the sign-off
reports and the project's own checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.0
     - Release 4.1
   * - power at 150 and 135 MHz
     - 93.68, 84.35 mW
     - 93.19, 83.91 mW
   * - clock network power at 150 MHz
     - 14.14 mW
     - 13.50 mW
   * - setup at 150 and 135 MHz
     - +0.235, +0.953 ns
     - +0.209, +0.773 ns
   * - hold, ``func`` and ``shift``
     - +0.101, +0.126 ns
     - +0.099, +0.128 ns
   * - logic cells, flops, clock gates (synthesis)
     - 49,286, 8,176, 150
     - 49,548, 8,278, 151
   * - final cells, cell area
     - 68,119, 1,097,529 um2
     - 67,613, 1,099,512 um2
   * - scan chains
     - 1,041 to 1,042 flops
     - 1,053 to 1,056 flops
   * - clock skew, slow and typical
     - 299, 198 ps
     - 220, 171 ps
   * - drop and tap use at 150 MHz, 1.25 times
     - 11.2 / 12.3 mV, 46.4%
     - 10.6 / 13.3 mV, 46.0%
   * - self-test power, drop, tap use
     - 57.4 mW, 8.7 / 9.3 mV, 30.0%
     - 56.8 mW, 8.5 / 9.0 mV, 29.6%
   * - coverage, mutants
     - 99.9 / 99.8%, 28 of 30, 20 of 20
     - 99.6 / 99.7%, 28 of 30, 20 of 20

The flops grow by 102, most of them the sample input's queue. The skew
fell by 79 ps, and the cause was not traced.

Not checked
-----------

* No timing check shows that the handshake reset closes the port's
  request decode before the registers it clears can open it, and
  ``rp_ack`` can go metastable when ``rst_n`` falls inside the setup
  window of the edge that would raise it.
* The three-early-samples case in which a sample is not taken was not
  simulated.
* Equivalence of release 4.0's and 4.1's RTL away from the faults was not
  proved; the twelve runs and the directed runs are the evidence.
