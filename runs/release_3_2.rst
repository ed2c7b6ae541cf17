Release 3.2
===========

Release 3.2 adds ``CLAMP_HIGH`` (``STATUS`` bit 5) and ``ID`` 0x504E_4303
as a metal-only change on release 3.1's spares (runs record Layout of
release 3.2). It was built and signed off from a fresh clone of the
release commit with an empty build folder and home folder::

    make THREADS=8 signoff SIGNOFF_ARGS=--record
    signoff run signoff/pnc_eco.toml --release -j 7 --out build/signoff-release
    signoff run signoff/pnc_eco_135.toml --release -j 7 --out build/signoff-release-135
    make THREADS=8 handoff

Runs
----

Run 104, from a clean clone of commit 9e1c220, rebuilt release 3.1's
final DEF with run 95's SHA-256, made the change (the same DEF as run
103, SHA-256 6e83fae099670cd5...) and gave ``SIGNOFF PASS`` for
``pnc_eco`` and ``pnc_eco_135``, with the antenna rules passing beside
them (0 markers in 31 rules, 24.9 min). The own checks then stopped at
the final-netlist equivalence, which was handed no RTL::

    timeout 1800 tools/equiv.sh build/checks-eco/equivalence/6_final.v build/checks-eco/equivalence/final 4
    ERROR: [SV-001] there is no module 'pnc' to be a top

``make signoff`` had read the patched copy's file list when it was
parsed, before the copy existed. The list is now read inside the checks'
own make. The remaining own checks were run on run 104's build with that
fix and passed, each bad input failing. Run 105 is the release run.

Run 105, from a clean clone of commit b25422a with an empty build folder
and home folder, rebuilt release 3.1's final DEF with run 95's SHA-256
(and the copy with one cell moved failed the check), made the change
(final DEF SHA-256 6e83fae099670cd5..., as in runs 103 and 104), read the
new paths at both grades and three corners, and gave::

    antenna rules: PASS, 0 markers in 31 rules, 30.9 min
    PASS  frozen       11 of 11 items passed, 738 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pnc_eco_135: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS pnc_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The lock is not applicable in a clone outside the project's own folder;
``signoff lock`` passes in it. Every own check then passed on the
change's layout and each bad input failed its check: scan shift on the
eight chains, reset simulation of the patched RTL, drop and current at
both grades, the clock tree, equivalence of the final netlist with the
patched RTL (``EQUIVALENT``, and ``finish_or`` ``NOT-EQUIVALENT``), the
antenna rules' bad layout, the self-test's drop (77.7 mW, 11.3 and
12.2 mV at 1.25 times, 39.5% on a tap) and the spare distance with the
used spares counted as logic. ``make signoff`` took 102 minutes; CI ran
beside it for its first 19 minutes and the release bars for its last 17,
so the time is longer than an idle machine gives (run 103 reached the
end of its sign-off runs in 55 minutes).

Run 106 ran the release bars of both configurations on run 105's build,
side by side, and ``make handoff``.

Both gave ``SIGNOFF PASS`` (30 checks passed, the record 19 of 19
against run 105's rows) in 26.9 and 29.7 minutes::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pnc_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS pnc_eco_135: 30 passed; not applicable: lock, rebuilt, levels, faults

``make handoff`` then built release 3.2's views of both grades from the
change's database in 3.4 minutes, after both bad lists of sourced
constraint files had failed its check::

    edited_mode_body: build/signoff/pnc_eco did not time the sourced constraints as they stand now: constraints/pnc_func_mode.sdc
    other_run: build/handoff-logs/case_other_run.sources was not written for the run in build/signoff/pnc_eco

Release 3.1 beside release 3.2
------------------------------

Release 3.1's figures are run 95's, release 3.2's run 105's. Both are
sign-off's worst of every corner for setup (slow) and hold (fast), with
drop and current from the project's grid check at 1.25 times the
workload's full-duty power.

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.1 at 150 MHz
     - 3.2 at 150 MHz
     - 3.1 at 135 MHz
     - 3.2 at 135 MHz
   * - setup, ``func`` and ``bist`` (ns)
     - +0.568
     - +0.567
     - +1.286
     - +1.285
   * - setup, ``shift`` (ns)
     - +15.045
     - +15.045
     - +15.045
     - +15.045
   * - hold, ``func`` and ``bist`` (ns)
     - +0.136
     - +0.136
     - +0.136
     - +0.136
   * - hold, ``shift`` (ns)
     - +0.118
     - +0.118
     - +0.118
     - +0.118
   * - worst transition (ns)
     - 0.434
     - 0.434
     - 0.434
     - 0.434
   * - power, full-duty window (mW)
     - 123.55
     - 123.55
     - 111.24
     - 111.24
   * - drop at 1.25 times, ``VDD`` and ``VSS`` (mV)
     - 13.5, 16.5
     - 13.5, 16.5
     - 12.2, 14.8
     - 12.2, 14.8
   * - worst supply tap at 1.25 times
     - 61.8%
     - 61.8%
     - 55.6%
     - 55.6%
   * - cells, final layout
     - 63,952
     - 63,952
     - 63,952
     - 63,952
   * - cell area (um2)
     - 1,066,760
     - 1,066,760
     - 1,066,760
     - 1,066,760
   * - nets rerouted
     - none
     - 28
     - none
     - 28
   * - spares used
     - none
     - 15 of 1,678
     - none
     - 15 of 1,678
   * - DRC, extra rules in
     - 0
     - 0
     - 0
     - 0
   * - LVS
     - 12 of 12
     - 12 of 12
     - 12 of 12
     - 12 of 12
   * - KLayout antenna rules, one run on the GDS
     - 0 markers, 29.3 min
     - 0 markers, 30.9 min
     - the same run
     - the same run
   * - ``make signoff``, both grades and the own checks
     - 81 min
     - 102 min, with CI and the release bars beside it
     - the same run
     - the same run

Setup at 150 MHz fell by 1.3 ps (0.5684 to 0.5671 ns) on a path that the
change does not touch, and shift hold rose by 0.01 ps. The added wire
(2,152 um more in the 28 nets, as sign-off and the change report both count it) is the only difference in the extraction,
so the change is taken to reach the path by coupling. The path itself
was not traced. Power rose by 0.002 mW. Drop, current, transition,
fanout, the clock tree and the ports' skew are release 3.1's to the
digits that the checks print.

Not run: the stricter antenna deck for hardened sub-blocks, density and
metal fill, and the self-test's drop at 135 MHz (its lower load). The
release bars leave out the deck's extra rules, which run 105 ran.
