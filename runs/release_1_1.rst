Release 1.1
===========

The release was built and signed off from a fresh clone of commit
067d90b, with its build folder a link to an empty folder and the shell
started with an empty environment but for ``PATH``, ``PDK_ROOT``,
``FLOW_HOME`` and an empty ``HOME``::

    make THREADS=8 signoff SIGNOFF_ARGS=--record
    signoff run signoff/pnc.toml --release -j 8 --out build/signoff-release

The first command (run 53) synthesized the RTL, built the layout through
every stage, ran the sign-off command and then the project's own checks
with their bad inputs. It took 59 minutes of wall time and ended::

    SIGNOFF PASS pnc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock was not compared there, because the clone stands outside the
project's tree. ``signoff lock`` in the project's own tree gave
``LOCK PASS``. The final DEF is the same file as in runs 46 and 51
(SHA-256 2a78e5166491f36d...).

Two runs of the same layout came first. Run 51 ran ``make signoff`` in
the project's tree on commit 2697c31's flow. The sign-off command passed
every check but ``record``, which compared its figures with release 1.0's
``runs/signoff.csv`` (cell area 929,815 against 897,845 um2, setup
+0.764 against +0.407 ns), so the make stopped before the own checks,
which were then run by hand. Their bad case of the equivalence step
failed there, because its edit named the pins of release 1.0's netlist
and changed nothing in the new one, and the check reports that as a
failure. Commit 067d90b finds the gate by its inputs in any order. Run 52,
a fresh clone of the commit before it, passed the sign-off command and
was stopped in its own checks once that fault was known.

``--record`` rewrote ``runs/signoff.csv`` (see below).

Release 1.0 beside 1.1
----------------------

Release 1.0's figures are run 35's (commit d36cc7d), release 1.1's run
53's, unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Logic cells at synthesis, flat
     - 45,153
     - 45,137
   * - Cells by unit (``make unit-cells``): twiddle multipliers,
       butterflies, rotator, weighting, 256x32 wrappers, Farrow, vectoring
       CORDIC, window, 256x16 wrappers, the rest
     - 11,115; 4,769; 4,793; 4,683; 3,645; 3,258; 3,275; 1,664; 1,252;
       6,563 (45,017 in all)
     - 11,179; 4,766; 4,766; 4,670; 3,660; 3,241; 3,227; 1,657; 1,256;
       6,507 (44,929 in all)
   * - Cells at placement
     - 53,915
     - 55,535
   * - Cells in the final layout (sign-off's count)
     - 54,349
     - 57,237
   * - Die, utilization placed and final
     - 1,693.44 by 2,370.06 um, 52.0% and 52.8%
     - the same die, 52.95% and 53.67%
   * - Workload power
     - 58.3 mW
     - 58.4 mW
   * - Setup, slow corner: ``func``, ``bist``, ``shift``
     - +0.407, +0.407, +14.88 ns
     - +0.764, +0.764, +17.28 ns
   * - Hold, fast corner: ``func``, ``bist``, ``shift``
     - +0.120, +0.109, +0.071 ns
     - +0.120, +0.104, +0.081 ns
   * - Worst transition, slow corner
     - 1.99 ns (no limit set)
     - 0.470 ns (limit 0.5 ns)
   * - Register skew of ``clk``, slow and typical (own check)
     - 206 and 128 ps
     - 202 and 126 ps
   * - Macro clock advance, slow corner
     - 0.69 to 0.94 ns
     - 0.79 to 0.97 ns
   * - Static drop at 1.25 times the power, VDD and VSS
     - 8.0 and 9.0 mV
     - 8.0 and 9.6 mV
   * - Supply current at 1.25 times the power
     - 41.2% of the limit
     - 41.2% of the limit
   * - Hold cells
     - 696
     - 584
   * - Global route, rip-up rounds to no overflow
     - 8
     - 5
   * - DRC and LVS
     - 0 markers with the extra rules, LVS 12 of 12
     - 0 markers with the extra rules, LVS 12 of 12
   * - Final netlist proved equal to the RTL
     - from any power-up state, 45 s
     - from reset, 42 s
   * - Equivalence bad case
     - no answer at the budget
     - different at ``rp_ack``, 24 s

The cells by unit of release 1.1 come from ``make THREADS=4 unit-cells``,
release 1.0's from ``runs/cell_breakdown.rst``. The RTL is the same, and
the units moved by up to 88 cells because the synthesis now reads the
transition limits.

Own checks
----------

Every own check passed on the release layout, and every bad input failed
its check:

* scan shift through the eight chains of the final netlist (867 and 868
  flops), and its two bad cases (an open chain, a tied enable),
* the reset simulation (349 cycles, no unknown value) and its bad case
  (no core reset),
* drop and current at 1.25 times the power (8.0 and 9.6 mV, 41.2% of the
  TopMetal2 limit on a VDD tap), and its four bad cases (current and drop
  over the limit, a missing file, an unparsable line),
* the clock tree (202 ps slow, 126 ps typical, macros 0.79 to 0.97 ns
  ahead) and its two bad cases (the macro or the register clock pins
  moved to the port),
* the proof of the final netlist against the RTL from reset
  (``EQUIVALENT``), and the bad case ``finish_or``, which the checker
  found different at ``rp_ack`` (``NOT-EQUIVALENT``).

Release bars
------------

The second command (run 54) ran every check again on the same build with
the release bars, which allow nothing open, and compared the run's
figures with ``runs/signoff.csv`` as the first command had written it.
It took 17 minutes and ended::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pnc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

At this size the release bars leave out the deck's extra rules (``the
kit's extra rules were not run: this is a release of over 10,000
cells``), which run 53 ran and passed on the same GDS. Neither run checked
density (``density was not checked``).

Signed-off figures
------------------

``--record`` wrote the sign-off figures of this layout into
``runs/signoff.csv``. Against release 1.0's, setup moved from +0.407 to
+0.764 ns and hold from +0.071 to +0.081 ns, cell area from 897,845 to
929,815 um2 (the transition repair's buffers), wire length, power and
drop moved by the new placement, and the others stayed.

Hand-off
--------

``make THREADS=4 handoff`` in the same clone built every view of the
integration notes from the release's final database and run 53 in 85
seconds: GDS, LEF abstract, the logical netlist without fill cells and
the physical one for LVS, the pin table, a Liberty view for each mode
(``func``, ``bist``, ``shift``) and corner, each written in a session of
its own, sign-off's three SPEF files, plain SDC for each mode and corner,
and the drop and current reports. It accepted run 53 as the sign-off of
that layout, found every listed file present and not empty, and timed the
port paths under the plain SDC against the project's constraints (inputs
+0.052 to +0.097 ns more lenient at the slow corner, outputs from
-0.052 to +0.028 ns), as the integration notes give them.
