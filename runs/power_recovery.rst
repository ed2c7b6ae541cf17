Power recovery
==============

Release 4.0 keeps release 3.2's function and takes its power over the
workload's full-duty window down by 24% at both grades, on a layout
built anew from synthesis on an outline derived again (specification,
Power and Floorplan).

Release 3.2's breakdown (run 107)
---------------------------------

Release 3.2's figures come from its release run (run 105, commit
b25422a). The sign-off command's per-instance power report of each grade
was split by class and by unit with::

    python3 flow/power_split.py build/signoff/pnc_eco build/eco/flow/6_final.v
    python3 flow/power_split.py build/signoff/pnc_eco_135 build/eco/flow/6_final.v

on that run's build. The classes are the run's own figures. A cell that
keeps its hierarchy in its name goes to its unit, and a flattened cell
to the unit of the nearest named cell that it drives, found in the final
netlist. The instances add up to the run's total. On release 4.0's build
``make power-split`` does the same after ``make signoff``
(``build/flow/reports/power_split_pnc.txt`` and ``_pnc_135.txt``).

Groups that the measures act on, from the same reports at 150 MHz:

.. list-table::
   :header-rows: 1

   * - Group
     - Release 3.2 (mW)
     - Release 4.0 (mW)
     - Change (mW)
   * - register delay line of 32 samples (named cells)
     - 9.29
     - 2.97
     - -6.32
   * - register delay line of 16 samples
     - 4.67
     - 1.76
     - -2.91
   * - register delay line of 8 samples
     - 2.36
     - 1.13
     - -1.23
   * - register delay lines of 4, 2 and 1 samples (unchanged)
     - 2.12
     - 2.09
     - -0.03
   * - wrapper capture registers, with their gates and enables in 4.0
     - 4.50
     - 1.61
     - -2.88
   * - wrapper self-test retiming registers, with their gate in 4.0
     - 1.43
     - 0.15
     - -1.29
   * - the 13 macros
     - 34.04
     - 21.88
     - -12.16
   * - clock tree buffers
     - 17.12
     - 13.45
     - -3.68
   * - twiddle operand and product registers (unchanged)
     - 6.58
     - 6.51
     - -0.07

Release 4.0 against release 3.2
-------------------------------

Run 112 (below) signed release 4.0's layout off at both grades. Power by
class and by unit, with every unit above 0.3 mW in release 3.2:

.. list-table::
   :header-rows: 1

   * - Class
     - 3.2
     -  150 MHz (mW)
     - 4.0
     -  150 MHz (mW)
     - 3.2
     -  135 MHz (mW)
     - 4.0
     -  135 MHz (mW)
   * - clock network
     - 17.53
     - 14.14
     - 15.79
     - 12.74
   * - sequential
     - 54.38
     - 39.19
     - 48.97
     - 35.30
   * - combinational
     - 17.59
     - 18.46
     - 15.84
     - 16.62
   * - macro
     - 34.04
     - 21.88
     - 30.64
     - 19.70
   * - leakage
     - 0.02
     - 0.02
     - 0.02
     - 0.02
   * - internal
     - 98.94
     - 71.24
     - 89.08
     - 64.15
   * - switching
     - 24.60
     - 22.42
     - 22.15
     - 20.19
   * - total
     - 123.55
     - 93.68
     - 111.24
     - 84.35

.. list-table::
   :header-rows: 1

   * - Unit
     - 3.2
     -  150 MHz (mW)
     - 4.0
     -  150 MHz (mW)
     - 3.2
     -  135 MHz (mW)
     - 4.0
     -  135 MHz (mW)
   * - clock tree
     - 17.24
     - 13.55
     - 15.53
     - 12.21
   * - ``u_deskew.u_fft.u_delay64``
     - 10.79
     - 10.45
     - 9.72
     - 9.41
   * - ``u_deskew.u_fft.u_delay128``
     - 10.43
     - 10.15
     - 9.39
     - 9.14
   * - ``u_deskew.u_fft.gen_level[3]``
     - 10.08
     - 7.40
     - 9.08
     - 6.66
   * - ``u_deskew.u_fft.gen_level[2]``
     - 10.02
     - 4.30
     - 9.02
     - 3.87
   * - ``u_phase_path.u_history``
     - 6.68
     - 2.97
     - 6.01
     - 2.68
   * - ``u_deskew.u_weight``
     - 6.45
     - 5.33
     - 5.80
     - 4.80
   * - ``u_deskew.u_fft.gen_level[5]``
     - 6.30
     - 6.23
     - 5.67
     - 5.61
   * - ``u_deskew.u_spec_reorder``
     - 5.82
     - 1.96
     - 5.24
     - 1.76
   * - ``u_deskew.u_fft.gen_level[1]``
     - 5.46
     - 5.42
     - 4.91
     - 4.88
   * - ``u_deskew.u_out_reorder``
     - 5.28
     - 1.71
     - 4.75
     - 1.54
   * - ``u_deskew.u_ring``
     - 5.22
     - 1.70
     - 4.69
     - 1.53
   * - ``u_phase_path.u_rotator``
     - 4.09
     - 4.05
     - 3.68
     - 3.64
   * - ``u_phase_path.u_farrow``
     - 4.01
     - 3.97
     - 3.61
     - 3.57
   * - ``u_deskew.u_fft.gen_level[4]``
     - 3.07
     - 2.03
     - 2.77
     - 1.83
   * - ``u_phase_path.u_cordic_vec``
     - 1.85
     - 1.74
     - 1.66
     - 1.57
   * - ``u_deskew.u_fft.gen_level[6]``
     - 1.38
     - 1.34
     - 1.24
     - 1.20
   * - ``u_deskew.u_fft.gen_level[7]``
     - 1.21
     - 1.22
     - 1.09
     - 1.10
   * - ``u_phase_path.u_window``
     - 1.15
     - 1.14
     - 1.04
     - 1.02
   * - spare
     - 1.15
     - 1.08
     - 1.03
     - 0.97
   * - ``u_deskew.u_fft``
     - 1.08
     - 1.10
     - 0.97
     - 0.99
   * - ``u_phase_path.u_sample_in``
     - 1.05
     - 1.07
     - 0.94
     - 0.97
   * - ``u_deskew.u_ctrl``
     - 0.99
     - 0.96
     - 0.89
     - 0.86
   * - ``u_deskew.u_out``
     - 0.96
     - 0.95
     - 0.87
     - 0.85
   * - ``u_deskew.u_fft.gen_level[0]``
     - 0.64
     - 0.62
     - 0.58
     - 0.56
   * - ``u_phase_path.u_phase_acc``
     - 0.45
     - 0.43
     - 0.41
     - 0.39
   * - ``u_regs``
     - 0.38
     - 0.36
     - 0.34
     - 0.33

Each measure's saving at 150 MHz, from the unit rows (the flattened
logic of each unit included), with its cost:

.. list-table::
   :header-rows: 1

   * - Measure
     - Saving at 150 MHz (mW)
     - Estimate (mW)
     - Cells added by synthesis
     - Area added (um2)
   * - delay lines of 32, 16 and 8 samples (levels 2 to 4)
     - 9.44 (5.72, 2.68, 1.04)
     - 14.1
     - 1,537 logic cells, 12 flops, 53 clock gates
     - 21,083
   * - wrapper gates and port enables (history, weights, reorders, ring,
       engine delay wrappers)
     - 16.4, of which 12.16 in the macros
     - 5.7
     - 156 logic cells, 38 flops, 38 clock gates
     - 3,283
   * - clock tree, from the gates together
     - 3.68
     - about 3
     - 
     - 
   * - sizing recovery on the routed database
     - not separated
     - 1 to 2
     - 3,951 cells resized in its first trial; 4,554 kept
     - -13,859 (placed cells)
   * - all
     - 29.87 (123.55 to 93.68)
     - 
     - 
     - 

The macros saved far more than the 0.50 and 0.30 pJ a cycle that the
plan read from the Liberty for an idle port with ``WEN`` or ``REN``
high: each low-duty macro fell by 75% to 80% (the history banks from
0.91 to 0.21 mW each, the reorder and ring macros from 1.5 to 2.0 mW to
0.27 to 0.45 mW), while the two engine delay macros, accessed in every
cycle, stayed at 9.09 mW. The power analysis's use of the macro Liberty's
conditions was not traced. The delay lines saved less than the helper
simulation's 14 mW estimate, because their rows' write data now fan out
to 31, 15 and 7 rows through buffers and their reads add AND-OR logic:
combinational power rose from 17.59 to 18.46 mW. The sizing recovery's
share cannot be read from one layout; its stage estimated 2.3% of the
power at the tool's default activity (254.12 to 248.25 mW, a relative
figure only), and it took the routed setup from +0.678 to +0.254 ns.

Dropped measures: the 4-sample delay line (about 0.5 mW for 1,200 um2)
and the trivial twiddle bypass (2.5 to 3.5 mW for 9,000 um2 or more,
which with the other measures would take the derived die over the
ceiling). The twiddle registers' power is unchanged (6.51 mW).

Runs
----

Run 108 checked the merged RTL with the sign-off command's lock, design,
bench, coverage and mutant checks: twelve runs pass, latency 1,148
cycles, coverage 99.9% of lines and 99.8% of branches, mutants 28 of 30
and 20 of 20. The two survivors are release 3.1's (bit 30 of the sample
counter, a twiddle saturation bit). A pending row ``pnc:goals:power_mw``
passed the lock with the locked row ``*`` and was removed again.

Run 109 placed the design on release 3.1's outline: setup +0.89 ns, but
utilization 53.5% in the floorplan check. Run 110 placed it on the
derived outline (1,761.60 by 2,464.56 um): 52.7%, setup +0.98 ns, every
clock gate within 86 um of its sinks' centre (median 6.5 um, against
151 um before the gates were moved on release 3.1's placement). Its
global route left two gcell edges one track over in Metal2::

    [INFO GRT-9038] Overflow: 2 tracks on 2 gcell edges, 0 edges short of tracks.
    [INFO GRT-9011] Tightest area (316.8, 604.8) (345.6, 633.6) um: 101% of what detailed routing can fill

The tight area's cells drive the level 1 twiddle multiplier, the spot
that release 3.1 also left one track over until its last rounds. In run
111 a placement density of 0.60 left four tracks over after the repair,
and 60% of Metal2 held back (from 65%) gave a global route without
overflow and a detailed route without violations.

Run 112, from a clean clone of commit 39e75d7 with an empty build folder
and home folder, ran ``make THREADS=8 signoff SIGNOFF_ARGS=--record`` (88
min). The flow's recovery resized 4,554 cells' neighbours (912 scan flops
from 2x to 1x among 3,900 downsized cells), the repair rounds closed hold
at +0.120 ns, and sign-off gave::

    SIGNOFF PASS pnc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS pnc_135: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    antenna rules: PASS, 0 markers in 31 rules, 34.8 min

The own checks passed (equivalence EQUIVALENT, scan shift, reset, drop
and current, clock tree, each bad input failing) up to the self-test
window, whose bist run in the four-state simulator stopped on the new
retiming-gate assertion in all 13 wrappers::

    ERROR: .../rtl/pnc_sram_2p_256x16.v:230: self-test gate closed in the cycle after bist_mode

The core reset is released in the time step of a clock edge at which the
gate's register still resets, and that simulator evaluates the disable
condition after the release, as the language defines. Verilator, which
runs sign-off's bench, did not. The assertion now starts one cycle after
the release (``$past(rst_n)``); synthesis keeps no assertion, so the
netlist does not change.

Run 113, from a clean clone of commit 2e50aee with an empty build folder
and home folder, ran ``make THREADS=8 signoff SIGNOFF_ARGS=--release``
(51 min). Synthesis gave the same netlist and the flow the same final
DEF as run 112 (SHA-256 26ea8c13744f0814...), and the release bars
passed at both grades against run 112's recorded figures::

    SIGNOFF PASS pnc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS pnc_135: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    antenna rules: PASS, 0 markers in 31 rules, 30.8 min

The release bars leave out the deck's extra rules at this size; run 112
ran them and passed. Every own check then passed with each bad input
failing: equivalence of the final netlist with the RTL, scan shift,
reset, drop and current at both grades, clock tree, the self-test window
and its drop. ``make handoff`` built the views of both grades on that
build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.2, 150 MHz
     - Release 4.0, 150 MHz
     - Release 3.2, 135 MHz
     - Release 4.0, 135 MHz
   * - power, full-duty window (mW)
     - 123.55
     - 93.68
     - 111.24
     - 84.35
   * - setup, ``func`` and ``bist``, slow corner (ns)
     - +0.567
     - +0.235
     - +1.285
     - +0.953
   * - setup, ``shift`` (ns)
     - +15.05
     - +14.67
     - +15.05
     - +14.67
   * - hold, ``func`` and ``bist``, fast corner (ns)
     - +0.136
     - +0.101
     - +0.136
     - +0.101
   * - hold, ``shift`` (ns)
     - +0.118
     - +0.126
     - +0.118
     - +0.126
   * - transition and fanout
     - 0.434 ns, 8
     - within limits (electrical 28 of 28)
     - the same
     - the same
   * - drop at 1.25 times, ``VDD`` and ``VSS`` (mV)
     - 13.5, 16.5
     - 11.2, 12.3
     - 12.2, 14.8
     - 10.1, 11.1
   * - busiest tap at 1.25 times
     - 61.8%
     - 46.4%
     - 55.6%
     - 41.8%
   * - self-test power, drop, tap (150 MHz only)
     - 77.7 mW, 11.3 and 12.2 mV, 39.5%
     - 57.4 mW, 8.7 and 9.3 mV, 30.0%
     - not run
     - not run
   * - synthesis: logic cells, flops
     - 47,553, 8,126
     - 49,286, 8,176 (150 clock gates)
     - the same
     - the same
   * - final cells, cell area (um2)
     - 63,952, 1,066,760
     - 68,119, 1,097,529
     - the same
     - the same
   * - die (um2), placed utilization
     - 4,271,883, 52.8%
     - 4,341,569, 52.7%
     - the same
     - the same
   * - clock power (mW), skew slow and typical (ps)
     - 17.53, 226 and 171
     - 14.14, 299 and 198
     - 15.79
     - 12.74
   * - DRC, LVS, antenna rules
     - 0, 12 of 12, 0 markers
     - 0, 12 of 12, 0 markers (34.8 min)
     - the same GDS
     - the same GDS
   * - sign-off time (``make signoff``)
     - 102 min (run 105)
     - 88 min (run 112), 51 min at release (run 113)
     - 
     - 

The skew rose from 226 to 299 ps at the slow corner, 1 ps inside the
clock check's limit, and the aim of 150 ps is missed further. The 1,536
flops of the three circular lines hang on row gates below the engine's
own gate, one gate deeper than the other registers; their share of the
spread was not measured. The clock network's power fell from 17.53 to
14.14 mW.
