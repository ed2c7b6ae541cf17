Supply taps and the outer ring
==============================

The taps were first spread at even steps along the south edge. VDD's ring
is the outer one, so its south side was cut wherever a VSS tap crosses it,
with 2 um of space on each side. A check of the supply shapes then found
that two VSS taps crossed the VDD ring where TopMetal1 VDD straps come down
to it, so the straps' via arrays overlapped the VSS taps on TopMetal2::

    check: VDD and VSS meet on TopMetal2 at 1605.32 11.58
    check: VDD and VSS meet on TopMetal2 at 605.32 11.58

Neither grid check had seen it, because each net on its own was connected.
Each tap now stands under a TopMetal1 strap of its own net, nearest to an
even step along the edge, so the other net's vias lie at least 30 um away.
The flow check now fails on any overlap of the two supplies on TopMetal1
or TopMetal2, vias included, and a bad case that draws a VSS box over the
VDD ring trips it.

.. list-table::
   :header-rows: 1

   * - Taps
     - VDD x (um)
     - VSS x (um)
     - Overlaps
   * - even steps
     - 123.69, 457.20, 790.70, 1,124.20, 1,457.71
     - 290.44, 623.95, 957.45, 1,290.96, 1,624.46
     - 2
   * - under own straps
     - 115.32, 415.32, 815.32, 1,115.32, 1,415.32
     - 265.32, 665.32, 965.32, 1,265.32, 1,665.32
     - 0

The sign-off configuration's power sources follow the new taps. IR drop and
current density have not been run on this grid.
