Supply current trace
====================

Release 1.1 leaves out the rail via stacks within 30 um of each macro
column's inner edge (runs record Layout of release 1.1). On ``VSS`` these
are 200 stacks of four vias (Via1 to Via4), all under the TopMetal1 strap
at x 765.32 um in the west column's corridor (x 763.23 to 793.23 um,
y 757.34 to 2267.55 um). The east corridor holds no ``VSS`` stack. The
flow's log of the grid stage says::

    rail stacks in the column corridors: 800 vias of VSS removed

At 1.25 times the workload's power, sign-off of that layout found the
worst Metal1 rail current of ``VSS`` at 32.5% of the limit instead of
19.0%, and the drop of ``VSS`` at 9.6 mV instead of 9.0 mV. This record
traces both rises (run 55).

Release 1.0's figures come from run 35
(``/var/cache/pnc-release/build/signoff/pnc``, final DEF SHA-256
2a0422c950f89b7f...), release 1.1's from run 53
(``/var/cache/pnc-release11/build/signoff/pnc``, final DEF
2a78e5166491f36d...). Run 53's drop and current reports of ``VSS`` are the
same files as run 51's in the project's tree. Currents are the reports'
values at the workload's power. Shares of the limit are taken at 1.25
times that power, as the project's power grid check takes them, against
the kit's Metal1 limit of 1 mA/um, which is 0.44 mA on a 0.44 um rail. The
figures were written by ``flow/supply_trace.py``::

    python3 flow/supply_trace.py /var/cache/pnc-release/build/signoff/pnc /var/cache/pnc-release11/build/signoff/pnc

Worst rail segment
------------------

The project's power grid check reads the worst Metal1 segment of each
release as follows (run 35, then run 53)::

    VSS    Metal1        1 mA/um    19.0%  pass    0.08 mA in 0.44 um at (847.18, 1077.3)
    VSS    Metal1        1 mA/um    32.5%  pass    0.14 mA in 0.44 um at (862.52, 1190.7)

Release 1.1's worst segment runs from x 862.52 to 862.78 um on the rail at
y 1190.7 um, 2.7 um west of that rail's stack under the strap at
x 865.32 um. The segment itself is outside the corridors, but it lies on a
rail whose stacks were left out. The rail's other stack, at x 765.32 um,
stood in the west corridor and is gone, so the rail has no stack between
the column's halo and x 865.32 um. Run 53's current report along that
rail::

    Metal1,861.7600,1190.7000,Metal1,862.5200,1190.7000,4.320e-07
    Metal1,862.5200,1190.7000,Metal1,862.7800,1190.7000,1.145e-04
    Metal1,862.7800,1190.7000,Metal1,863.8950,1190.7000,1.145e-04
    Metal1,863.8950,1190.7000,Metal1,864.1300,1190.7000,6.529e-05
    Metal1,864.1300,1190.7000,Metal2,865.3200,1190.7000,6.711e-05

In both releases the worst segment lies under the clock root. Release 1.0
placed the root buffer ``clock_root`` and two of the macro clock feeds'
first buffers (``macro_clock_root_0`` and ``macro_clock_root_1``) on the
rail at y 1077.3 um, at x 818 to 840 um, about midway between the ``VSS``
straps at x 765.32 and 865.32 um. Their 118.1 uA (sign-off's instance
powers at 1.2 V) left the rail both ways. The rail carried 52 to 54 uA
west between x 781 and 819 um, and 66.9 uA east on its worst segment.

Release 1.1 placed ``clock_root``, the entry buffer ``clock_entry`` (in
release 1.0 it stood 106 um east and 151 um north of the root) and the
feed buffers ``macro_clock_root_3`` and ``macro_clock_root_6`` on the rail
at y 1190.7 um, at x 843 to 863 um, right beside the strap at
x 865.32 um.
These four draw 109.1 uA of the 110.8 uA of the rail's 55 cells between
the column and the strap. With the west stack gone, all of it goes east.
The report shows under 1 uA on the rail west of x 862.52 um and 114.5 uA
from there toward the stack. The next ``VSS`` rail north (y 1198.26 um)
holds four more feed buffers and the second worst segment, 96.5 uA
(27.4%), also just west of the stack at x 865.32 um.

The rise comes from the new places of the clock root's buffers and from
the stacks left out. To separate the two, a copy of run 53's final database
got the 800 vias back, with each rail's stack copied from its stack at
x 865.32 um, and was solved again with run 53's own drop analysis (the
sign-off run's ``ir/VSS.tcl``, with the same instance powers and sources).
The same script on the unchanged database gave run 53's ``VSS`` reports
byte for byte. With the stacks put back, the worst segment is the same
one, at 85.4 uA or 24.3%. So the stacks left out account for 8.2 of the
13.5 points of the rise, and the new placement of the clock root's
buffers for the other 5.3.

The rail at y 1190.7 um, at release 1.1's worst segment:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 35)
     - Release 1.1 (run 53)
     - Release 1.1, stacks put back
   * - Segment (x, um)
     - 862.04 to 862.88
     - 862.52 to 862.78
     - 862.52 to 862.78
   * - Current
     - 0.0 uA
     - 114.5 uA
     - 85.4 uA
   * - Share of 0.44 mA at 1.25 times
     - 0.0%
     - 32.5%
     - 24.3%
   * - Drop of ``VSS`` there at 1.25 times
     - 7.36 mV
     - 8.72 mV
     - 8.30 mV
   * - Stacks of this rail either side (x, um)
     - 765.32 and 865.32
     - 865.32 only
     - 765.32 and 865.32
   * - Load of the rail between the column and x 865.32 um
     - 2.1 uA
     - 110.8 uA, 109.1 uA of it in four clock buffers
     - as release 1.1

The rail at y 1077.3 um, at release 1.0's worst segment:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 35)
     - Release 1.1 (run 53)
     - Release 1.1, stacks put back
   * - Segment (x, um)
     - 847.18 to 847.44
     - 843.84 to 847.58
     - 843.84 to 847.58
   * - Current
     - 66.9 uA
     - 18.5 uA
     - 6.3 uA
   * - Share of 0.44 mA at 1.25 times
     - 19.0%
     - 5.3%
     - 1.8%
   * - Drop of ``VSS`` there at 1.25 times
     - 8.31 mV
     - 7.45 mV
     - 7.25 mV
   * - Stacks of this rail either side (x, um)
     - 765.32 and 865.32
     - 865.32 only
     - 765.32 and 865.32
   * - Load of the rail between the column and x 865.32 um
     - 120.9 uA, 118.1 uA of it in three clock buffers
     - 9.5 uA
     - as release 1.1

Drop
----

Sign-off's own drop items of ``VSS`` in ``report.json`` (run 35, then
run 53)::

    drop/VSS  0.60158 % (at most 1.6), 7.22 mV at macro_clock_root_2 (878.837, 1720.2)
    drop/VSS  0.64167 % (at most 1.6), 7.7 mV at _079479_ (770.145, 1485.8)

Release 1.1's worst drop lies at the west end of the rail at y 1485.54 um,
beside ``u_spec0``, where that rail's stack at x 765.32 um was left out.
The rail carries a leaf buffer of the clock tree
(``clkbuf_leaf_1_clock_centre``, 47.2 uA) at x 797.28 um, whose
current now runs about 68 um east to the stack at x 865.32 um instead of
32 um west, and the rail's west end hangs 100 um from its only stack. Release 1.0's worst
drop lay under its own group of feed buffers (``macro_clock_root_2``,
``_5`` and ``_6``, 73.4 uA) on the rail at y 1719.9 um. With the stacks
put back, release 1.1's worst drop of ``VSS`` is 9.08 mV at 1.25 times, in
the north-west of the core, where run 53 has 9.10 mV. So about 0.5 mV of
the 0.6 mV rise comes from the stacks left out. The drops below are those
of the voltage report's nearest Metal1 node, times 1.25.

.. list-table::
   :header-rows: 1

   * - Drop of ``VSS`` at 1.25 times
     - Release 1.0 (run 35)
     - Release 1.1 (run 53)
     - Release 1.1, stacks put back
   * - Worst
     - 9.02 mV at (883.68, 1719.90) um
     - 9.62 mV at (765.60, 1485.54) um
     - 9.08 mV at (319.79, 2098.15) um
   * - At (883.68, 1719.90) um
     - 9.02 mV
     - 8.35 mV
     - 8.20 mV
   * - At (765.60, 1485.54) um
     - 7.46 mV
     - 9.62 mV
     - 8.30 mV
   * - At (319.79, 2098.15) um
     - 8.71 mV
     - 9.10 mV
     - 9.08 mV

Grid
----

No grid change is needed. The worst rail segment uses 32.5% of the limit
against the 70% that the specification allows, and the worst drop is
9.6 mV against 24 mV. The integration notes (Supplies) already give the
top its share of the drop from the 9.6 mV. On the worst rail, four of the
clock root's buffers already send all their current through one segment.
All nine buffers of the clock root in release 1.1 (``clock_root``,
``clock_entry`` and the seven ``macro_clock_root`` buffers) draw 219.5 uA
in run 53, so even with all of them on one rail beside one stack a segment
would reach 62.4%. Putting the 200 stacks back would gain 8.2 points on
this segment and 0.5 mV of drop, and would take back the Metal2 to Metal5
tracks that the corridors freed for the routes out of the channel mouths.
The grid stays as it is.

Not checked
-----------

* ``VDD`` was not traced. Its worst Metal1 segment fell from 22.7% to
  19.6%, and its drop stayed at 8.0 mV.
* The current report does not balance at every rail node. For example,
  114.5 uA arrive at x 863.90 um on the rail at y 1190.7 um and 65.3 uA
  leave toward the stack, and the segment carries a little more than the
  110.8 uA that the rail's own cells draw. The report leaves some of the
  solver's paths out, most likely the links from cell pins to the rail,
  which was not checked. The figures here are the report's own segment
  currents, as the project's check reads them.
* The stacks were put back on release 1.1's placement and routing only. In
  the flow they would take tracks and change the routing. That database
  was neither routed again nor checked for DRC, and only ``VSS`` was
  solved on it.
