First synthesis and the transform length
========================================

The plan sets the transform length from the first synthesis of the full
RTL, taking the length whose cell count comes nearest 31,000. Both lengths
were synthesized from the same RTL with the project's synthesis script at
the slow corner, with every register kept by name.

.. list-table::
   :header-rows: 1

   * - Length
     - RTL
     - Logic cells (buffers and ties aside)
     - All cells
     - Flops
     - Worst slack, synthesis estimate (ns)
   * - 256 (``LOG2_LEN`` = 8)
     - 188ab00 with the parameter set to 8
     - 47,556
     - 49,000
     - 8,026
     - -1.10
   * - 128 (``LOG2_LEN`` = 7)
     - 188ab00
     - 45,153
     - 46,549
     - 6,939
     - -1.42

Both counts lie about 50% over the plan's 31,000, and the length moves
the count by only 5%. The FFT engine alone takes about 21,500 cells at 256
points and 17,900 at 128 against the 15,000 planned, the phase path about
15,800 against 6,500 (its two-iteration CORDIC stages need fast adders),
and the twelve two-port wrappers about 5,000 against 2,200. By the rule,
128 points is the nearer length, and the requirements accept 128 to 256
with the overlap and the deskew window scaling with it. ``LOG2_LEN`` was
therefore set to 7 at 188ab00, whose RTL differs from the one counted at
256 points only in that default, which halves the deskew window to ±16
samples. The size target stays missed, and the closing notes of the
runs list it as open.

The worst slack of the estimate is read before any repair, with ideal
wires. Both netlists meet setup after placement and repair (runs 7 and
13 of the run table).
