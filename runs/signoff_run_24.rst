Sign-off of the layout with the clock tree rooted at the centre
===============================================================

Run 24 is the whole sign-off of run 23's routed layout (the flow at commit
e9c37a2), with the three modes at the slow, typical and fast corners and
the power sources at the five south taps of each rail. It ran with
``--record`` on 8 cores in 55 minutes, as long as the KLayout deck that
ran beside the other checks, and every check that applies passed::

    PASS  slack        63 of 63 items passed, 359 s
    PASS  clocks       21 of 21 items passed, 665 s
    PASS  gatesim      24 of 24 items passed, 574 s
    PASS  ir           2 of 2 items passed, 996 s
    PASS  mutants      2 of 2 items passed, 1003 s
    PASS  lvs          12 of 12 items passed, 1119 s
    PASS  drc          3 of 3 items passed, 3309 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pnc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``runs/signoff.csv`` is written by this run and compared by the next.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21
     - Run 24
   * - Setup slack, slow corner, ``func`` and ``bist`` (ns)
     - +0.402
     - +0.407
   * - Hold slack, fast corner, ``func`` and ``bist`` (ns)
     - +0.061
     - +0.068
   * - Setup and hold slack, ``shift`` (ns)
     - +15.07 and +0.084
     - +14.88 and +0.072
   * - Clock latency and skew (ns)
     - 2.00 and 0.48
     - 2.04 and 0.21
   * - Port skew (ns)
     - 0.28
     - 0.11
   * - Power (mW)
     - 58.5
     - 58.3, of which macros 15.5 and clock 10.2
   * - Static drop
     - 0.60%
     - 0.60% (7.2 mV)
   * - Router and deck markers
     - 0 and 0
     - 0 and 0
   * - Utilization
     - 52.9%
     - 52.7%

The project's own checks ran on the same layout and on the run's
parasitics and drop analysis, each with its bad inputs failing:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift through eight chains of the final netlist
     - pass, chains of 867 and 868 flops (0.1% apart)
   * - four-state reset simulation
     - pass, 349 cycles with no unknown control output
   * - floorplan on the final DEF
     - pass, 52.7% utilization, die 1.400 times as tall as wide
   * - clock skew and macro clock advance
     - pass, skew 207 ps slow and 128 ps typical, advance 0.69 to
       0.94 ns
   * - drop and current at 1.25 times the power
     - pass, 8.0 mV on VDD and 9.0 mV on VSS against 24 mV, and 41.1% of
       the DC limit on the TopMetal2 taps against 70%

The notes of the run name what it left out. The register-level
equivalence rests on 20,000 random cycles for 679 of 24,224 compare
points in the twiddle products, the deck did not check density, and three
mutants survived (93.3% of all mutants and 95.0% of the control mutants
were killed): bit 30 of the sample counter, a saturation of the last
twiddle stage, and the write-data register of history bank 1 loaded on
every cycle. The kit's stricter antenna deck was not run on the GDS.
