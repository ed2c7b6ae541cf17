Release 3.0
===========

Release 3.0 is the 256-point derivative at 150 MHz: release 2.0's ports,
clock and port budgets, with 256-point blocks, 64 samples of overlap and
the deskew window at 32 samples, on an outline derived from its own
placement (runs record Layout of release 3.0). It was built and signed
off from a fresh clone of commit bff7098, with its build folder a link to
an empty folder and an empty home folder::

    make THREADS=8 signoff SIGNOFF_ARGS=--record
    signoff run signoff/pnc.toml --release -j 8 --out build/signoff-release
    make THREADS=8 handoff

Run 86
------

The first command built every stage from synthesis, ran the sign-off
command on the final layout and then the project's own checks, in 78
minutes of wall time, 56 of them in the deck's extra rules::

    PASS  slack        63 of 63 items passed, 407 s
    PASS  gatesim      24 of 24 items passed, 958 s
    PASS  mutants      2 of 2 items passed, 1180 s
    PASS  lvs          12 of 12 items passed, 1305 s
    PASS  drc          3 of 3 items passed, 4055 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pnc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock is not compared in a clone outside the project's tree, and
``signoff lock`` in the project's own tree gave ``LOCK PASS``. The final
DEF has the SHA-256 ``649bb2dcc97ad5ab...``, the same as run 85's layout
in the working tree, and ``doc/layout.png`` is drawn from it.

The own checks that followed all passed, and each bad input failed its
check::

    chain lengths 1015 to 1016, spread 0.1%
    scan shift: PASS
    reset simulation: PASS
    power grid: PASS
    clock tree: PASS
    Verdict: EQUIVALENT (exit 0)
    finish_or: ... Verdict: NOT-EQUIVALENT (exit 1)
    self-test window: 14594.063 48845.776 ns, 5138 cycles of 6.667 ns
    power grid: PASS
    no_selftest: self-test window: FAIL (simulator exit 0, 0 starts, 0 ends, ...)

The first ``power grid`` line is the drop and current at 1.25 times the
power over the workload's full-duty window (120.75 mW), the second the
same at the self-test's power (75.43 mW). ``--record`` wrote release 3.0's
figures, with the window's two figures, into ``runs/signoff.csv`` in
place of release 2.0's. The rows of ``pnc_eco`` are release 1.2's, left
as commit f41e614 recorded them.

Run 87
------

The release bars ran on that build in 28 minutes, the deck last. It
leaves out the kit's extra rules at this size (run 86 ran
and passed them on the same GDS)::

    PASS  coverage     91 of 91 items passed, 342 s
    PASS  mutants      2 of 2 items passed, 1284 s
    PASS  drc          3 of 3 items passed, 1694 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pnc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The record check compared every figure with the ones run 86 wrote. ``make
THREADS=8 handoff`` then wrote release 3.0's views from the final
database and run 86's sign-off in 2 minutes, with the port slacks of the
integration notes.

Release 2.0 beside release 3.0
------------------------------

Release 2.0's figures are those of its release run (run 74), and its
power, drop and current on the full-duty window those of run 80 (runs
record Power grid at the peak load). Release 3.0's are run 86's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 3.0
   * - Transform length, overlap, new samples a block
     - 128, 32, 96
     - 256, 64, 192
   * - Deskew window
     - 16 samples
     - 32 samples
   * - Period of ``clk``
     - 6.667 ns
     - 6.667 ns
   * - Setup slack, slow corner: ``func``, ``bist``, ``shift``
     - +0.642, +0.642, +17.66 ns
     - +0.572, +0.572, +17.57 ns
   * - Hold slack, fast corner: ``func``, ``bist``, ``shift``
     - +0.124, +0.124, +0.033 ns
     - +0.124, +0.124, +0.109 ns
   * - Worst transition, slow corner
     - 0.478 ns
     - 0.441 ns
   * - Routed register skew of ``clk``, slow and typical (own check)
     - 194, 148 ps
     - 217, 141 ps
   * - Logic cells and flops at synthesis
     - 45,361 and 7,036
     - 47,689 and 8,125
   * - Cells at placement, after the tree, final
     - 55,298, 56,681, 57,589
     - 58,166, 59,874, 61,482
   * - Cells by unit
     - specification, Sizes
     - specification, Sizes
   * - Hold cells, final
     - 701
     - 1,442
   * - Cell area, final
     - 946,520 um2
     - 1,040,226 um2
   * - Die
     - 1,693.44 by 2,370.06 um (4,013,554 um2)
     - 1,746.72 by 2,445.66 um (4,271,883 um2)
   * - Utilization, placed and final
     - 53.3% and 54.1%
     - 52.1% and 53.1%
   * - Power over the whole workload run
     - 63.09 mW
     - not measured
   * - Power over the full-duty window
     - 110.61 mW (run 80)
     - 120.75 mW
   * - Drop at 1.25 times the window's power, ``VDD`` and ``VSS``
     - 13.48, 15.90 mV (run 80)
     - 13.64, 14.96 mV
   * - Worst tap and Metal1 rail at 1.25 times the window's power
     - 78.4% (2 um taps, over the target) and 33.6% (run 80)
     - 60.5% (3 um taps) and 34.6%
   * - Self-test at 1.25 times: drop ``VDD``, ``VSS``, worst tap, power
     - 11.48, 13.19 mV, 55.0%, 75.54 mW
     - 11.38, 11.87 mV, 38.4%, 75.43 mW
   * - Scan chains
     - 879 to 880 flops
     - 1,015 to 1,016 flops
   * - Latency, throughput
     - 603 cycles, 3 cycles a sample
     - 1,148 cycles, 3 cycles a sample
   * - Coverage, lines and branches
     - 96.3%, 92.5%
     - 99.9%, 99.8% (unaddressed twiddle words excluded)
   * - Mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - DRC and LVS
     - 0 markers, 12 of 12
     - 0 markers, 12 of 12

Worst paths
-----------

The worst setup paths at sign-off (run 86, ``func`` at the slow corner,
from ``flow/worst_paths.py``) are the new eighth level's butterfly and
the level 1 twiddle product. The butterfly's select register
``second_half`` drives 29 cells into ``out_data`` and is clocked 0.20 ns
after its captures (1.984 against 1.779 ns), so the tree's skew takes
that much of the period on this path. The level 1 product starts at the
register of the 192-word table, whose word now fans out from larger ROM
logic, and keeps +0.606 ns. Both are above the +0.3 ns aim before the
tree, and every unit keeps at least +0.57 ns.

.. list-table:: Setup, ``func``, slow_1p08V_125C
   :header-rows: 1

   * - Rank
     - Startpoint
     - Endpoint
     - Slack (ns)
     - Cells
     - Arrival (ns)
     - Launch clock (ns)
     - Capture clock (ns)
     - Largest step (ns)
   * - 1
     - ``u_deskew.u_fft.gen_level[7].u_butterfly.gen_rotate.second_half$_DFF_PP0_``
     - ``u_deskew.u_fft.gen_level[7].u_butterfly.out_data[12]$_DFF_P_/D``
     - +0.5724
     - 29
     - 7.503
     - 1.984
     - 1.781
     - 0.431 at ``u_deskew.u_fft.gen_level[7].u_butterfly.gen_rotate.second_half$_DFF_PP0_`` (sg13g2_sdfrbpq_2, 20.7 fF, fanout 3)
   * - 2
     - ``u_deskew.u_fft.gen_level[1].gen_twiddle.u_twiddle.u_rom.entry_q[18]$_DFF_P_``
     - ``u_deskew.u_fft.gen_level[1].gen_twiddle.u_twiddle.product_i[28]$_DFF_P_/D``
     - +0.6058
     - 26
     - 7.404
     - 2.001
     - 1.779
     - 0.462 at ``u_deskew.u_fft.gen_level[1].gen_twiddle.u_twiddle.u_rom.entry_q[18]$_DFF_P_`` (sg13g2_sdfrbpq_2, 32.1 fF, fanout 5)
   * - 3
     - ``u_deskew.u_fft.gen_level[7].u_butterfly.gen_rotate.second_half$_DFF_PP0_``
     - ``u_deskew.u_fft.gen_level[7].u_butterfly.out_data[0]$_DFF_P_/D``
     - +0.6058
     - 29
     - 7.467
     - 1.984
     - 1.781
     - 0.431 at ``u_deskew.u_fft.gen_level[7].u_butterfly.gen_rotate.second_half$_DFF_PP0_`` (sg13g2_sdfrbpq_2, 20.7 fF, fanout 3)
   * - 4
     - ``u_deskew.u_fft.gen_level[1].gen_twiddle.u_twiddle.u_rom.entry_q[19]$_DFF_P_``
     - ``u_deskew.u_fft.gen_level[1].gen_twiddle.u_twiddle.product_i[26]$_DFF_P_/D``
     - +0.6070
     - 29
     - 7.413
     - 2.001
     - 1.779
     - 0.475 at ``u_deskew.u_fft.gen_level[1].gen_twiddle.u_twiddle.u_rom.entry_q[19]$_DFF_P_`` (sg13g2_sdfrbpq_2, 36.6 fF, fanout 6)
   * - 5
     - ``u_deskew.u_fft.gen_level[7].u_butterfly.gen_rotate.second_half$_DFF_PP0_``
     - ``u_deskew.u_fft.gen_level[7].u_butterfly.out_data[11]$_DFF_P_/D``
     - +0.6134
     - 29
     - 7.454
     - 1.984
     - 1.779
     - 0.431 at ``u_deskew.u_fft.gen_level[7].u_butterfly.gen_rotate.second_half$_DFF_PP0_`` (sg13g2_sdfrbpq_2, 20.7 fF, fanout 3)


Path 1 of ``func`` setup, group clk::

                        0.0764    0.0018    1.9840 ^ u_deskew.u_fft.gen_level[7].u_butterfly.gen_rotate.second_half$_DFF_PP0_/CLK (sg13g2_sdfrbpq_2)
         3   20.7254    0.0950    0.4312    2.4152 v u_deskew.u_fft.gen_level[7].u_butterfly.gen_rotate.second_half$_DFF_PP0_/Q (sg13g2_sdfrbpq_2)
                        0.0671    0.0011    7.5025 ^ u_deskew.u_fft.gen_level[7].u_butterfly.out_data[12]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                        0.0750    0.0013    8.4481 ^ u_deskew.u_fft.gen_level[7].u_butterfly.out_data[12]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.3237    8.0749   library setup time
                                            0.5724   slack (MET)

.. list-table:: Named units, setup, ``func``, slow_1p08V_125C
   :header-rows: 1

   * - Unit
     - Endpoints
     - Worst endpoint
     - Slack (ns)
     - Rank
   * - twiddle multipliers
     - 759
     - ``u_deskew.u_fft.gen_level[1].gen_twiddle.u_twiddle.product_i[28]$_DFF_P_/D``
     - +0.6058
     - 2 of 11018
   * - bank rotation into the interpolator
     - 64
     - ``u_phase_path.u_history.tap_newer[13]$_DFF_P_/D``
     - +3.8192
     - 5146 of 11018
   * - Farrow interpolator
     - 460
     - ``u_phase_path.u_farrow.op_next[20]$_DFF_P_/D``
     - +0.7078
     - 59 of 11018

Not done here: release 3.0's power over the whole workload run, which is
no longer a target, was not measured, and the self-test's drop was
analysed at the typical corner only.
