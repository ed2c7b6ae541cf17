First full sign-off
===================

Run 21 is the whole sign-off of run 20's routed layout, with the three
modes at the slow, typical and fast corners and the power sources at the
five south taps of each rail. Every check that applies passed but one::

    PASS  drc          3 of 3 items passed, 4078 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for pnc: run once with --record, and commit it
    SIGNOFF FAIL pnc (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

``record`` compares a run's main figures with ``runs/signoff.csv``, which
did not exist before this run. The file was then written by a run of the
checks that give those figures (bench, size, placement, routing, power,
slack, constrained and exceptions) with ``--record`` on the same layout.
The whole run took 70 minutes on 8 cores, most of it in the KLayout deck.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
     - Specification
   * - Setup slack, slow corner (ns)
     - +0.402 (func and bist), +15.07 (shift)
     - at least 0
   * - Hold slack (ns)
     - +0.061 (func and bist, fast corner), +0.084 (shift, fast corner)
     - at least 0
   * - Clock latency and skew (ns)
     - 2.00 and 0.48
     - checked by ``clocks``
   * - Port skew (ns)
     - 0.28
     - checked by ``clocks``
   * - Power (mW)
     - 58.5, of which macros 15.5 and clock 10.4
     - none
   * - Static drop (mV)
     - 6.2 on VDD, 7.3 on VSS (0.60%)
     - 1.6% (19 mV)
   * - Router markers and deck markers
     - 0 and 0
     - 0
   * - Utilization
     - 52.9%
     - 52% at placement
   * - Cells (fill aside) and cell area
     - 54,663 and 900,329 um2
     - 62,000 cells planned
   * - Signal wire and vias
     - 2.73 m and 394,925
     - none
   * - Throughput and latency
     - 3 cycles a sample, 603 cycles
     - 3 and 1,200

The flow's own extraction read setup at +0.50 ns and hold at +0.07 ns,
against sign-off's +0.40 and +0.061 ns with maximum and minimum RC.

The run does not cover the project's own checks of scan shift through
every chain, the four-state reset simulation, supply current density and
clock insertion, which have their own scripts. The kit's stricter antenna
deck was not run on the GDS. Global routing still leaves one Metal2 gcell
edge one track over its held-back capacity beside ``u_delay64``
(``outline_at_rtl_freeze.rst``), which detailed routing absorbed.
