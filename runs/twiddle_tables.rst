Twiddle tables without the unread words
=======================================

The engine's three twiddle tables (*M* = 256, 64 and 16) were built as
logic with every exponent up to 3*M*/4 - 1, 192, 48 and 12 words. The
multipliers read only the exponents *n* times *k* (*n* below *M*/4, *k* up
to 3), 127, 31 and 7 words, so 65, 17 and 5 words and the default were
never addressed, and release 3.0's coverage excluded those 87 case items.
The table generator now writes only the addressed words, with a default
of ``48'bx`` that synthesis may fill as it likes, and the coverage
exclusion that it writes shrinks to that default. The reference model,
the testbench and the cases are unchanged.

Synthesis
---------

Run 88 synthesized the release 3.1 RTL at 6.667 ns, flat (``make synth``)
and with every module kept (``make unit-cells``), beside release 3.0's
figures from the same commands.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0
     - Release 3.1
   * - flat: logic cells (buffers and ties aside)
     - 47,689
     - 47,700
   * - flat: cells with buffers and ties (sign-off's count)
     - 49,054
     - 49,045
   * - flat: cells in the three tables' input cones (level 1, 3, 5)
     - 727, 269, 34 (1,030)
     - 820, 204, 35 (1,059)
   * - by unit: ``pnc_twiddle_rom``, three instances
     - 1,615
     - 1,042
   * - by unit: all logic cells
     - 48,647
     - 47,832

Kept as modules, the tables lose 573 logic cells, 35%. The flat netlist,
which is the one laid out, does not show the saving. Its table cones were
counted backwards from the ``entry_q`` registers' data pins to the
previous registers: level 3 loses 65 cells, but level 1 gains 93, and the
flat netlist holds 11 logic cells more than release 3.0's. The full
256-word table is a smooth function of the exponent, which the flat
synthesis had already folded well (1,030 cells against 1,471 in the kept
modules), and the free words did not make it smaller. A default of zero
instead of ``x`` was tried in a scratch synthesis and gave 984 cells at
level 1, so it was not taken. The other units move by up to 1.7% between
the two kept-module runs with unchanged RTL, which is the synthesis's own
spread.

The level 1 table's logic also left a Metal2 hot spot of 105% at
(317, 619) to (346, 648) um after the clock tree, where release 3.0 had
none, which the placement now spreads (runs record Layout of release 3.1).

Coverage and mutants
--------------------

Coverage and mutants ran again over the whole design on the RTL (run 88,
``make ci-function``): lines 99.9% and branches 99.8% by the design's own
testbench, with 3 of 789 points left out, the three tables' defaults.
Release 3.0 reached the same figures only with the 87 items excluded. The
mutants gave 93.3% on the whole design, with the survivors of release 3.0
(``sample_count`` bit 30, and the level 5 twiddle product's saturation
compare), and no new one.
