Release 3.1
===========

Release 3.1 is release 3.0's design, with the twiddle tables that build
only their addressed words, laid out again with spare cells in the base
layers (runs record Layout of release 3.1). Its one layout is signed off
at 150 MHz (``signoff/pnc.toml``) and at 135 MHz (``signoff/pnc_135.toml``),
the requirements' own clock. It was built and signed off from a fresh
clone of commit a703457, with its build folder a link to an empty folder
and an empty home folder::

    make THREADS=8 signoff SIGNOFF_ARGS=--record
    signoff run signoff/pnc.toml --release -j 7 --out build/signoff-release
    signoff run signoff/pnc_135.toml --release -j 7 --out build/signoff-release-135
    make THREADS=8 handoff

Run 95
------

The first command built every stage from synthesis at 6.667 ns, ran the
sign-off command at both grades side by side (7 threads each) with the
kit's KLayout antenna rules beside them on one core, and then the
project's own checks, in 81 minutes of wall time. Both decks finished
about 64 minutes into their runs::

    antenna rules: PASS, 0 markers in 31 rules, 29.3 min
    PASS  drc          3 of 3 items passed, 3847 s
    SIGNOFF PASS pnc_135: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    PASS  drc          3 of 3 items passed, 3881 s
    SIGNOFF PASS pnc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock is not compared in a clone outside the project's tree, and
``signoff lock`` in the project's own tree gave ``LOCK PASS``. The final
DEF has the SHA-256 ``96420d5720f04432...``, the same as run 92's layout
in the working tree, from which ``doc/layout.png`` is drawn. ``--record``
wrote each grade's figures under its own name in ``runs/signoff.csv``.

The own checks that followed all passed, and each bad input failed its
check::

    chain lengths 1035 to 1036, spread 0.1%
    scan shift: PASS
    reset simulation: PASS
    power grid: PASS                      (150 MHz workload, 123.5 mW)
    clk      slow       8201    1.786     1.899    2.012       226  pass
    clk      typical    8201    1.131     1.218    1.302       171  pass
    Verdict: EQUIVALENT (exit 0)
    finish_or: ... Verdict: NOT-EQUIVALENT (exit 1)
    long_wire: antenna rules: FAIL, 6 markers (Ant.b_Metal2 1, ... Ant.b_TopMetal2 1)
    self-test window: 14594.063 48845.776 ns, 5138 cycles of 6.667 ns
    power grid: PASS                      (150 MHz self-test, 77.7 mW)
    no_selftest: self-test window: FAIL (simulator exit 0, 0 starts, 0 ends, ...)
    power grid: PASS                      (135 MHz workload, 111.2 mW)

Run 96
------

The release bars ran for both grades side by side on that build, 7
threads each, in 28 minutes. They leave out the kit's extra rules at
this size (run 95 ran and passed them on the same GDS)::

    PASS  drc          3 of 3 items passed, 1329 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pnc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 1388 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pnc_135: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The record check compared every figure of each grade with the ones run
95 wrote under its name. ``make THREADS=8 handoff`` then wrote the views
from the final database and both grades' runs in 2 minutes, with each
grade's constraints (``constraints/`` and ``constraints_135/``) and grid
figures (``power/`` and ``power_135/``) and the port slacks of the
integration notes. The worst input setup at 150 MHz is ``out_ready`` at
+0.729 ns, against +1.100 ns in release 3.0: its enable now reaches the
output registers through a chain of six 8x buffers that the placement's
repair built.

Release 3.0 beside release 3.1
------------------------------

Release 3.0's figures are those of its release run (run 86), release
3.1's those of run 95 at 150 MHz. Cell counts and areas leave out fill.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 (run 86)
     - Release 3.1 (run 95)
   * - logic cells at synthesis, flat (by unit)
     - 47,689 (48,647)
     - 47,700 (47,832)
   * - cells at placement, after the tree, final
     - 58,166, 59,874, 61,482
     - 60,593, 62,323, 63,952
   * - spares: groups, cells, area
     - none
     - 68 full and 25 small, 1,678 cells, 23,917 um2
   * - cell area, final
     - 1,040,226 um2
     - 1,066,760 um2
   * - utilization, placed and final
     - 52.1%, 53.1%
     - 52.8%, 53.8%
   * - setup, ``func`` and ``bist``, slow corner
     - +0.572 ns
     - +0.568 ns
   * - setup, ``shift``
     - +17.57 ns
     - +15.05 ns
   * - hold, ``func`` and ``bist``, fast corner
     - +0.124 ns
     - +0.136 ns
   * - hold, ``shift``, fast corner
     - +0.109 ns
     - +0.118 ns
   * - worst transition, slow corner
     - 0.441 ns
     - 0.434 ns
   * - routed register skew, slow and typical (own check)
     - 217 and 141 ps
     - 226 and 171 ps
   * - macro clock advance, slow corner
     - 0.76 to 0.90 ns
     - 0.75 to 1.00 ns
   * - power over the full-duty window
     - 120.75 mW
     - 123.55 mW
   * - drop at 1.25 times, ``VDD`` and ``VSS``
     - 13.6 and 15.0 mV
     - 13.5 and 16.5 mV
   * - worst tap at 1.25 times, worst Metal1 rail
     - 60.5%, 34.6%
     - 61.8%, 34.5%
   * - self-test: power, drop, worst tap (typical corner)
     - 75.4 mW, 11.4 and 11.9 mV, 38.4%
     - 77.7 mW, 11.3 and 12.2 mV, 39.5%
   * - scan chains
     - 1,015 to 1,016 flops
     - 1,035 to 1,036 flops, 161 spare flops among them
   * - coverage, lines and branches
     - 99.9%, 99.8% (87 words and the defaults excluded)
     - 99.9%, 99.8% (the defaults excluded)
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - deck DRC, with the extra rules
     - 0
     - 0
   * - LVS
     - 12 of 12
     - 12 of 12
   * - kit's KLayout antenna rules
     - not run on the release (0 markers later, run 94)
     - 0 markers in 31 rules

The routed setup stays where release 3.0's was although placement
gained 0.27 ns. The tree's skew grew by 9 ps at the slow corner and 30 ps
at the typical one, with 161 more sinks (8,201 against 8,040 in the
check). Release 3.0's cause, the builder's own skew carried into the
routed tree, was not traced again, and the larger typical figure was not
explained. The worst
tap current rose 1.3 points with 2.8 mW more power, and stays under the
70% target.

The two grades of release 3.1
-----------------------------

Both columns are run 95, on the same final DEF, netlist, parasitics and
GDS. Power, drop and current are over each grade's own full-duty window
of the workload run at the grade's clock.

.. list-table::
   :header-rows: 1

   * - Figure
     - 150 MHz (``signoff/pnc.toml``)
     - 135 MHz (``signoff/pnc_135.toml``)
   * - ``clk`` in ``func`` and ``bist``, setup uncertainty
     - 6.667 ns, 0.200 ns
     - 7.407 ns, 0.222 ns
   * - setup, ``func`` and ``bist``, slow corner
     - +0.568 ns
     - +1.286 ns
   * - setup, ``shift`` (40 ns)
     - +15.05 ns
     - +15.05 ns
   * - hold, fast corner, ``func`` and ``bist`` / ``shift``
     - +0.136 / +0.118 ns
     - +0.136 / +0.118 ns
   * - workload: cycles a sample, latency
     - 3.0, 1,148 cycles
     - 3.0, 1,148 cycles
   * - full-duty window
     - 56,559.5 to 105,828.6 ns
     - 57,030.2 to 111,767.9 ns
   * - power over the window
     - 123.55 mW
     - 111.24 mW
   * - drop at 1.25 times, ``VDD`` and ``VSS``
     - 13.5 and 16.5 mV
     - 12.2 and 14.8 mV
   * - worst tap at 1.25 times (``VDD``, ``VSS``)
     - 59.4%, 61.8%
     - 53.5%, 55.6%
   * - bench, gate-level, coverage and mutants
     - pass
     - pass
   * - DRC, LVS, antenna
     - pass
     - pass

Setup at 135 MHz is the 150 MHz figure plus 0.718 ns, the period's
0.740 ns less the added 0.022 ns of uncertainty, and hold is the same, as
the specification expects. Power falls with the clock, 111.2 against
123.5 mW (0.900 times, the period ratio), so the grid sized for 150 MHz
holds the 135 MHz grade with about 6 points more margin on the taps.

Not run here: the self-test's drop at 135 MHz (its load is lower than at
150 MHz), and the kit's stricter antenna deck for hardened sub-blocks.
Runs 92 and 93, the same layout's sign-off in the working tree, were
ended by the machine's memory limit during the deck, when this release
run was started beside them, so their DRC, goal and record checks did
not finish.
