Release 1.0
===========

The release was built and signed off from a fresh clone of commit
d36cc7d, with its build folder a link to an empty folder and the shell
started with an empty environment but for ``PATH``, ``PDK_ROOT``,
``FLOW_HOME`` and an empty ``HOME``::

    make THREADS=8 signoff SIGNOFF_ARGS=--record
    signoff run signoff/pnc.toml --release -j 8 --out build/signoff-release

The first command (run 35) synthesized the RTL, built the layout through
every stage, ran the sign-off command and then the project's own checks
with their bad inputs. It took 86 minutes of wall time, about 64 of them
in the sign-off command, most of those in DRC, and ended::

    SIGNOFF PASS pnc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock was not compared there, because the clone stands outside the
project's tree. ``signoff lock`` in the project's own tree gave
``LOCK PASS``. The figures moved from run 24 only by the hold repair of
run 34, so ``--record`` rewrote ``runs/signoff.csv`` with them (hold
+0.068 to +0.071 ns, cell area +0.4%, wire +0.2%, power +0.05%, setup
-0.6 ps). The synthesized netlist was the same file as in run 34, and the
final DEF the same file as run 34's (SHA-256 2a0422c950f89b7f...).

A first candidate (run 33), a clone of commit a97db0c with run 23's
layout, was stopped after 24 minutes when the hold repair was changed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Run 35
     - Run 24
   * - Setup, slow corner
     - +0.407 ns (``func`` and ``bist``), +14.88 ns (``shift``)
     - +0.407 ns, +14.88 ns
   * - Hold, fast corner
     - +0.120 ns (``func``), +0.109 ns (``bist``), +0.071 ns (``shift``)
     - +0.068 ns (``func`` and ``bist``), +0.072 ns (``shift``)
   * - Modes and corners
     - 63 of 63 slack items
     - 63 of 63
   * - Throughput and latency
     - 3 cycles a sample, 603 cycles
     - the same
   * - Size
     - 46,536 cells at synthesis (45,153 logic cells), 13 macros
     - the same
   * - Outline and utilization
     - 1,693.44 by 2,370.06 um, 1.400, 52.8% final
     - the same, 52.7% final
   * - Global route
     - no overflow left, after eight rounds
     - the same
   * - Static drop at 1.25 times the power
     - 8.0 mV on VDD, 9.0 mV on VSS, 58.3 mW at 1x
     - 8.0 mV, 9.0 mV, 58.3 mW
   * - Supply current at 1.25 times the power
     - 41.2% of the limit, on a TopMetal2 tap
     - 41.1%
   * - Scan
     - 8 chains of 867 and 868 flops, shift simulation passes
     - the same
   * - Reset simulation
     - 349 cycles, no unknown value
     - the same
   * - Clock tree
     - 206 ps slow, 128 ps typical, macros 0.69 to 0.94 ns ahead
     - 207 ps, 128 ps, 0.69 to 0.94 ns
   * - Equivalence of the final netlist with the RTL
     - proved (130,532 fill cells dropped by the checker)
     - not run
   * - Memory self-test, gate level
     - 24 of 24 items
     - the same
   * - DRC and LVS
     - 3 of 3 deck items with the extra rules, LVS 12 of 12
     - the same
   * - Bench coverage
     - 96.2% of lines, 92.2% of branches
     - the same
   * - Hold cells
     - 696
     - 262

Every bad input of the own checks failed its check. The changed gate of
the equivalence step ended without an answer at the checker's budget
(759 s) rather than with the difference found, which fails the proof as
it must but shows no counterexample.

Release bars
------------

The second command (run 36) ran every check again on the same build with
the release bars, which allow nothing open, and compared the run's
figures with ``runs/signoff.csv`` as the first command had written it.
It took 25 minutes and ended::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pnc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its figures equal run 35's. At this size the release bars leave out the
deck's extra rules (``the kit's extra rules were not run: this is a
release of over 10,000 cells``), which run 35 ran and passed on the same
GDS. Neither run checked density.

Hand-off
--------

``make handoff`` in the same clone built every view of the integration
notes from the release's final database and run 35 in 69 seconds. It
accepted run 35 as the sign-off of that layout (the DEF's SHA-256 in
run 35's report equals the file's), rewrote 418 port delays in each of
the nine constraint files as plain SDC, and found every listed file
present and not empty.
