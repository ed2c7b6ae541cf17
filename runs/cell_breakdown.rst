Cells by unit
=============

The flat synthesis of the frozen RTL gives 45,153 logic cells (buffers
and ties aside) against the requirements' 31,000, and its flattened names
do not tell where the combinational cells lie. ``make unit-cells``
synthesizes the same RTL and constraints with every module kept, never
for layout, and counts the cells of each unit. It gave 45,017 logic
cells, so its split stands for the flat design to within 0.3%.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Logic cells
     - Of them flops
   * - twiddle multipliers of the FFT engine
     - 3
     - 11,115
     - 567
   * - rotator
     - 1
     - 4,793
     - 805
   * - FFT butterflies
     - 7
     - 4,769
     - 304
   * - weighting
     - 1
     - 4,683
     - 448
   * - 256x32 macro wrappers
     - 8
     - 3,645
     - 1,064
   * - vectoring CORDIC
     - 1
     - 3,275
     - 312
   * - Farrow interpolator
     - 1
     - 3,258
     - 465
   * - window delay and sweep
     - 1
     - 1,664
     - 248
   * - 256x16 macro wrappers
     - 4
     - 1,252
     - 340
   * - the rest
     - 
     - 6,563
     - 2,382

The four complex products (three twiddle stages and the weighting) and
the Farrow interpolator's multiplier take 19,056 cells, 42% of the design,
and the two CORDICs take 8,068 more. Against 31,000 this leaves about
3,900 cells for everything else, which takes 17,900 now, so the flow
cannot bring the design to the size target. Meeting it needs smaller
arithmetic, an architecture change after RTL freeze, which was not made.
