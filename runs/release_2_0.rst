Release 2.0
===========

Release 2.0 is the 150 MHz speed grade: release 1.2's function, ports,
pins, outline and grid, laid out anew from its RTL with ``clk`` at
6.667 ns (runs record Layout of release 2.0). It was built and signed off
from a fresh clone of commit 7722752, with its build folder a link to an
empty folder and an empty home folder::

    make THREADS=8 signoff SIGNOFF_ARGS=--record
    signoff run signoff/pnc.toml --release -j 8 --out build/signoff-release
    make THREADS=8 handoff

Run 74
------

The first command built every stage from synthesis, ran the sign-off
command on the final layout and then the project's own checks, in 35
minutes of wall time, 25 of them in the deck::

    PASS  slack        63 of 63 items passed, 255 s
    PASS  gatesim      24 of 24 items passed, 425 s
    PASS  mutants      2 of 2 items passed, 524 s
    PASS  lvs          12 of 12 items passed, 552 s
    PASS  drc          3 of 3 items passed, 1530 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pnc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock is not compared in a clone outside the project's tree, and
``signoff lock`` in the project's own tree gave ``LOCK PASS``. The final
DEF has the SHA-256 ``7567e2e3abd504f5...``. Its layout draws the same
picture as run 69's pixel for pixel (``doc/layout.png``), and its
sign-off figures are those of run 71, the sign-off of run 69's layout.

The own checks that followed all passed, and each bad input failed its
check::

    chain lengths 879 to 880, spread 0.1%
    scan shift: PASS
    reset simulation: PASS
    power grid: PASS
    clock tree: PASS
    Verdict: EQUIVALENT (exit 0)
    finish_or: ... Verdict: NOT-EQUIVALENT (exit 1)
    self-test window: 8240.412 42492.125 ns, 5138 cycles of 6.667 ns
    power grid: PASS
    no_selftest: self-test window: FAIL (simulator exit 0, 0 starts, 0 ends, ...)

The second ``power grid`` line is the drop and current at 1.25 times the
self-test's power, which repeated run 73's figures (runs record Supply
drop under the self-test). ``--record`` wrote release 2.0's figures into
``runs/signoff.csv`` in place of release 1.1's. The rows of
``pnc_eco`` are release 1.2's, left as commit f41e614 recorded them.

Run 75
------

The release bars ran on that build in 11 minutes::

    PASS  gatesim      24 of 24 items passed, 481 s
    PASS  mutants      2 of 2 items passed, 561 s
    PASS  drc          3 of 3 items passed, 623 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pnc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

At a release the twelve runs alone bind coverage and mutants (96.3% of
lines, 92.5% of branches, 28 of 30 mutants, 20 of 20 in control), and
sign-off's gate-level check ran all twelve, the hold-off run among them,
on the synthesized and the final netlist from four start states each.
The bars leave out the deck's extra rules at this size. Run 74 ran and
passed them on the same GDS.

Views
-----

``make handoff`` then wrote release 2.0's views in under a minute, from
the clean commit: 57,602 logical instances (57,589 cells and 13 macros),
187,822 physical ones with 130,220 fill cells. The plain SDC moved the
port slacks at the slow corner by +0.046 to +0.092 ns on inputs and
-0.051 to +0.030 ns on outputs, as in release 1.2. The worst input setup
under the project's constraints is +0.899 ns in the ``func`` and ``bist``
modes, and the worst input hold +0.053 ns in the ``shift`` mode at the
fast corner.

Release 1.2 beside 2.0
----------------------

Release 1.2's figures are run 60's (commit f41e614), which are release
1.1's layout with the ECO's 13 cells, and release 2.0's run 74's, unless
the row says otherwise.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 2.0
   * - ``clk`` period in ``func`` and ``bist``, setup uncertainty
     - 7.407 ns, 0.222 ns
     - 6.667 ns, 0.200 ns
   * - Setup, slow corner: ``func``, ``bist``, ``shift``
     - +0.764, +0.764, +17.28 ns
     - +0.642, +0.642, +17.66 ns
   * - Hold, fast corner: ``func``, ``bist``, ``shift``
     - +0.120, +0.108, +0.081 ns
     - +0.124, +0.124, +0.033 ns
   * - Worst transition, slow corner
     - 0.470 ns
     - 0.478 ns
   * - Register skew of ``clk``, slow and typical (own check)
     - 202 and 126 ps
     - 194 and 148 ps
   * - Macro clock advance, slow corner
     - 0.79 to 0.97 ns
     - 0.75 to 0.89 ns
   * - Logic cells at synthesis, with buffers and ties
     - 45,137, 46,616 (release 1.1)
     - 45,361, 46,734
   * - Cells by unit (``make unit-cells``): twiddle multipliers,
       butterflies, rotator, weighting, 256x32 wrappers, Farrow, vectoring
       CORDIC, window, 256x16 wrappers
     - 11,179; 4,766; 4,766; 4,670; 3,660; 3,241; 3,227; 1,657; 1,256
       (release 1.1)
     - 11,567; 4,988; 5,184; 4,932; 3,587; 3,371; 3,358; 1,723; 1,125
   * - Cells at placement
     - 55,535 (release 1.1)
     - 55,298
   * - Cells in the final layout (sign-off's count)
     - 57,250
     - 57,589
   * - Hold cells
     - 584 (release 1.1)
     - 701 (1 at placement, 110 after the tree, 590 on the routed
       database)
   * - Cell area at sign-off
     - 929,987 um2
     - 946,520 um2 (+1.8%)
   * - Utilization placed and final, same die
     - 52.95% and 53.67%
     - 53.3% and 54.1%
   * - Workload power
     - 58.5 mW at 135 MHz
     - 63.1 mW at 150 MHz
   * - Static drop at 1.25 times the power, ``VDD`` and ``VSS``
     - 8.0 and 9.6 mV
     - 8.6 and 10.0 mV
   * - Supply current at 1.25 times the power, worst tap and Metal1 rail
     - 41.2% and 32.6%
     - 44.6% and 30.9%
   * - Drop and current at 1.25 times the self-test's power
     - not analysed
     - 11.5 and 13.2 mV, 55.0% on a tap (75.5 mW)
   * - Scan chains
     - 867 to 869 flops
     - 879 to 880 flops
   * - Latency, throughput
     - 603 cycles, 3 cycles a sample
     - 603 cycles, 3 cycles a sample
   * - Global route, rip-up rounds to no overflow
     - 5 (release 1.1)
     - 4
   * - DRC and LVS
     - 0 markers with the extra rules, LVS 12 of 12
     - 0 markers with the extra rules, LVS 12 of 12
   * - Final netlist proved equal to the RTL, bad case
     - from reset; different at ``rp_ack``
     - from reset; ``finish_or`` different

Release 1.1's cells by unit are the runs record Release 1.1's. The
rotator (+8.8%), the vectoring CORDIC (+4.1%), the weighting (+5.6%) and
the butterflies (+4.7%) carry the RTL changes of release 2.0, and the
window (+4.0%) the hold-off. The twiddle multipliers (+3.5%) and the
Farrow interpolator (+4.0%) have release 1.1's RTL and were built larger
by synthesis at the shorter period. The 256x32 and 256x16 wrappers came
out 2.0% and 10.4% smaller; their cause was not traced.

Worst paths
-----------

At placement (run 69, the same placement), the worst endpoint of each
unit was: Farrow +0.60, twiddle multipliers +0.69, weighting +0.78,
vectoring CORDIC +0.79, rotator +0.81, butterflies' register delay lines
+0.83, butterflies +0.85 and window delay +0.85 ns, with ideal clocks and
the macro clock advance as ideal latency.

At sign-off (run 74), the worst setup endpoint of each unit at the slow
corner in the ``func`` mode, from the sign-off command's timing report:

.. list-table::
   :header-rows: 1

   * - Unit
     - Slack (ns)
     - Endpoint, from
   * - twiddle multipliers
     - +0.642
     - level 3 ``product_i[30]``, from the twiddle ROM's ``entry_q[19]``
   * - rotator
     - +0.696
     - ``g_stage[1].stage_state[31]``, from ``first_turn[0]``
   * - window delay
     - +0.737
     - ``product_sum[31]``, from ``product_phase[1]``
   * - weighting
     - +0.754
     - ``real_high[22]``, from ``w_sum[9]``
   * - Farrow interpolator
     - +0.792
     - ``pp_low[24]``, from ``op_value[1]``
   * - vectoring CORDIC
     - +0.831
     - ``g_stage[2].stage_state[47]``, from ``g_stage[1].stage_turn[1]``
   * - FFT delay lines
     - +0.855
     - ``u_delay128.write_data_q[1]``, from ``read_capture[0]``
   * - output stage
     - +0.896
     - ``out_i[7]``, from ``out_ready``
   * - history
     - +0.910
     - ``u_hist_bank3.read_capture[7]``, from the macro

The twiddle products, which the RTL left as they were (runs record Layout
of release 2.0), are the worst paths, 0.12 ns below release 1.2's
+0.764 ns, and the ten worst endpoints are theirs and the rotator's.
The window delay's ``wd_valid`` path to ``wd_ready`` has +1.232 ns.

Layout
------

.. image:: ../doc/layout.png
   :width: 240

The layout of release 2.0, drawn by ``make doc/layout.png``.
