First placement of the full RTL
===============================

Synthesis of the full RTL gave 49,022 cells, of which 47,583 are logic
cells with buffers and ties aside, and 8,051 flops. The specification's
estimate was 31,000 cells. The placement with scan flops, buffered ports
and repair met timing with 0.68 ns to spare, but the floorplan check
failed on utilization::

    utilization: 61.3% of a 1517 x 2155 um core (target 52%)
    utilization  FAIL

The outline had been sized from the specification's estimate of 0.65 mm2
of cells after scan, tree and repair. The placement holds 0.954 mm2 of
movable cells (``tools/logs/first_full_placement.txt``). The cell estimate
in the flow settings is now 1.0 mm2, which allows about 5% for the clock
tree and hold cells. With the macros' 1.05 mm2 this sizes the core at
3.94 mm2 for 52%, and the die at 1,748 by 2,446 um (1.399). The west
column keeps its 1,500 um, so the south band grows from 600 to about
800 um.

.. list-table::
   :header-rows: 1

   * - Run
     - Core (um)
     - Utilization
     - WNS (ns)
     - TNS (ns)
   * - 5
     - 1,517 by 2,155
     - 61.3%
     - +0.68
     - 0.00
   * - 6
     - 1,668 by 2,363
     - 51.5% (placer)
     - +0.75
     - 0.00

The supply taps move with the outline, so the sign-off configuration's
power sources were set from run 6. The outline is to be fixed again at RTL
freeze from the placed design.
