Outline at RTL freeze
=====================

The core had been sized for the 256-point netlist, and the 128-point design
placed on it at 48.7%. The outline is now set from run 17's placed
database, which holds 868,925 um2 of cells after scan and repair beside
1,049,704 um2 of macros. At 52% the core must then hold 1,918,629 um2 in
3.690 mm2.

The ring margin is 40.32 um on the east and west sides and 41.58 um on the
north and south sides (40 um rounded up to whole sites and rows). With the
die 1.4 times as tall as wide, the die width W follows from
(W - 80.64)(1.4 W - 83.16) = 3.690 mm2, so W = 1,693 um. Snapped to sites
of 0.48 um and rows of 3.78 um, the core is 1,612.80 by 2,286.90 um and the
die 1,693.44 by 2,370.06 um (1.400). The west column keeps its 1,500 um,
so the south band shrinks from about 790 to about 715 um.

Run 18 rebuilt the layout from the floorplan through global route on this
outline. The supply taps follow the core: the second and fifth VSS taps
moved to 565.32 and 1,565.32 um, and the sign-off configuration's power
sources were moved with them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17
     - Run 18
   * - Core (um)
     - 1,667.52 by 2,362.50
     - 1,612.80 by 2,286.90
   * - Placed utilization
     - 48.7%
     - 52.0%
   * - Utilization after the clock tree
     - not read
     - 52.7%
   * - Hold cells
     - 358
     - 272
   * - Setup WNS at placement (ns)
     - +0.64
     - +0.65
   * - Setup WNS at global route (ns)
     - +0.72
     - +0.68
   * - Hold WNS at global route (ns)
     - +0.04
     - +0.03
   * - Gcell edges over capacity
     - 1
     - 1

The worst setup path at global route is the level 5 twiddle product
(``gen_level[5].gen_twiddle.u_twiddle.entry_q[1]`` into ``product_q[31]``,
+0.675 ns). Wire usage is 14.8%, with 3.72 m of wire.

One gcell edge remains one track over the held-back Metal2 capacity, at
(763, 770) on the south-east corner of ``u_delay64``'s halo, where the
delay lines' address and data nets turn south into the engine::

    Metal2          268602         75531           28.12%             0 /  1 /  1
    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.

The edge still has free tracks of its own, since 65% of Metal2 is held
back only for pin access, and the detailed route of the same database
(run 19) ended with no violation there. The outline was therefore not changed for it.
