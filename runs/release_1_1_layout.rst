Layout of release 1.1
=====================

A reading of release 1.0's constraints and layout found four faults in the
layout (transition, detours, clock tree and hold repair). Runs 38 to 50
tried the fixes on release 1.0's RTL, since the CORDIC sharing was not
taken (runs record CORDIC sharing), and runs 51 and 52 signed off the
result. Figures at the final stage are the flow's own extraction, and
figures at sign-off are the sign-off command's, on the same layout.

Transition
----------

The constraints set no transition limit, so the kit's 2.51 ns bound. On
release 1.0's layout and sign-off parasitics at the slow corner, 3,177
pins were over 0.5 ns, the worst the self-test clock gate's enable in the
input ring (``u_deskew.u_ring.u_read_gate``, 1.99 ns), and the five worst
setup paths ended at 1.23 to 1.58 ns on a flop's D pin. The specification
now derives 0.5 ns for data nets and 0.25 ns for clock nets (Transition
limits), the constraints set both, and the sign-off configuration takes
the data limit.

Placement and the tree repair to 80% of each limit, the global routes and
the routed database to 90%. Run 38's sign-off check still found 54 pins
over at the slow corner, up to 1.37 ns, and the same in every mode: nets
of the test ports and of the logic behind them, which every mode holds
constant by case analysis, so the flow's repair never saw them, and the
scan enable tree, which the flow's extraction read 7% faster than
sign-off's. The electrical repair now lifts the case analysis of
``test_mode``, ``scan_en`` and ``bist_mode``, and the routed database keeps
10% in hand. The macro clock feeds reached 0.53 ns after the tree on
their long trunks, which no repair buffers, so each trunk has a repeater
halfway (run 40 on).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 35)
     - Release 1.1 (run 51)
   * - Worst transition, slow corner
     - 1.99 ns
     - 0.470 ns (``rebuffer8019/A``)
   * - Pins over 0.5 ns, slow corner
     - 3,177
     - 0
   * - Worst clock transition, slow corner
     - 0.24 ns (macro clock trunk)
     - under 0.25 ns, every clock pin
   * - Buffers inserted for transition and capacitance
     - 2,374
     - 2,795
   * - Cell area at placement
     - 869,593 um2
     - 903,197 um2

The worst setup path of release 1.0, bit 23 of the level 0 butterfly's
output, now has +1.39 ns at the final stage, against +0.407 ns at
sign-off before: its NAND3 drives a buffer instead of 556 um of route.

Detours
-------

The five worst routes of release 1.0 were traced in its final database.
Each runs from an ``sg13g2_nand3_1`` in the channel between ``u_delay128``
and ``u_delay64`` (y 914.76 um) east along the channel to x 760 um, south
along the column's edge past the TopMetal1 strap at 765.32 um, and west
again under ``u_delay64`` to its flop at y 703 to 745 um, 450 to 591 um for
a span of about 200 um. Bit 10 leaves the channel west instead, round the
column's other end at x 32 um. The detour is the way round the macro, which
no signal layer crosses, and it comes from the placer putting the level 0
butterfly's logic in the channel, beside the delay line's read captures,
while the flops it feeds sit with level 1 south of the pair. The strap's
via stacks only narrowed the way.

Both causes were worked on:

* Grid: a rail via stack of four cuts under a strap takes Metal2 to
  Metal5 tracks in every row, and the routes out of the channel mouths
  turn along the column's inner edge. Rail stacks within 30 um of that
  edge are now left out (320 vias of VDD and 800 of VSS), and those rails
  join the next strap of their net. Global routing then needed 5 rounds of
  rip-up to reach no overflow instead of 7 (run 46 against run 45), and
  sign-off's grid, drop and current checks pass. The worst Metal1 rail
  current of VSS at 1.25 times the power rose from 19.0% to 32.5% of the
  limit, at (862.52, 1190.7) um, outside the corridors, and the static
  drop of VSS from 9.0 to 9.6 mV; the cause of the rise was not traced
  here, and the runs record Supply current trace (run 55) traces it later.
* Floorplan: a keep-out outside each channel mouth, 30 um past the halo
  and 30 um above and below the channel, keeps cells from crowding the
  turn. With the stacks kept (run 45) it did not shorten the rip-up, and
  with the first version of the stack removal and no keep-out, global
  routing ended with one edge over (runs 40 and 41).
* Floorplan, not kept: an exclusive region in each channel for its pair's
  registers and the cells at the macro pins (run 39). The repair and
  clock buffers, which join no region, were then legalized outside, and
  the macro read captures lost their buffers' wire: setup fell to +0.02 ns
  at placement and -1.77 ns after the tree.

In the final layout the level 0 butterfly's outputs still run round
``u_delay64``, for example ``out_data[7]`` over 630 um for a span of
198 um, but through a buffer, and no such path is among the worst. Of the
596 worst setup endpoints at the final stage, four have a net routed more
than 1.8 times its span and 150 um long, all with more than +1.09 ns. The
worst setup paths are now the weighting's and the level 5 twiddle
product's own logic (+0.764 ns at sign-off, 31 and 38 cells).

Clock tree
----------

The builder keeps its limit of 150 ps on estimated wires. On run 46's
layout, the register sinks of ``clk`` hang at five to seven levels below
the root at the core's centre, with the gated branches one level deeper
than the free ones. Grouped by depth, their mean arrivals at the slow
corner on the flow's extraction are:

.. list-table::
   :header-rows: 1

   * - Levels below the root
     - Sinks
     - Mean arrival (ns)
     - From the mean (ps)
     - Spread within (ps)
   * - five, ungated
     - 1,087
     - 1.834
     - -3
     - 168
   * - six, ungated
     - 1,251
     - 1.807
     - -30
     - 104
   * - six, behind a clock gate
     - 2,526
     - 1.827
     - -10
     - 171
   * - seven, behind a clock gate
     - 1,981
     - 1.871
     - +34
     - 119
   * - all
     - 6,854
     - 1.837
     - 0
     - 204

The depth accounts for 64 ps between group means. The rest lies between
leaf nets: the 964 leaf nets' own spreads are under 9 ps, while their
means spread over 204 ps, and the leaf wire length does not explain it
(correlation -0.06). The tree's estimate put the mean at 2.073 ns, 236 ps
later than routed, with a per-sink error of 26.5 ps (standard deviation)
over a range of 159 ps. The extracted clock nets of run 46 have 0.70 ohm
and 0.120 fF a micron, against the platform's estimate of 2.49 ohm and
0.145 fF, so the builder balanced its branches on wires three times too
resistive, and each branch came out early or late by how much of its
delay was wire.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Register skew, slow corner, flow's extraction (ps)
   * - 46
     - as kept
     - 204
   * - 43
     - the router's tree repair after global routing
     - 224
   * - 44
     - clock nets routed on Metal3 to Metal5
     - 208
   * - 47
     - the extracted clock wire values given to the builder
     - no change: the builder prices clock trunks by their layers and
       ignores that setting
   * - 48
     - every estimate from the extraction rules
     - 242, with setup at +0.20 ns
   * - 49, 50
     - each leaf buffer more than 40 or 60 ps from the mean sized one
       step on the extracted wires
     - 566 in run 50: a stronger leaf loads its parent, so every sibling
       comes late, and a weaker one broke the clock limit on 22 to 76 pins

None met 150 ps, and the tree stays as run 46 built it. On sign-off's
parasitics the project's clock check reads the release layout's register
sinks over 202 ps at the slow corner and 126 ps at the typical one (run
51), against 206 and 128 ps in release 1.0, within its 300 ps, and the
macros 0.79 to 0.97 ns ahead. A tree balanced on extracted wires needs
clock estimates that the builder takes, and was not reached.

Hold cells and hold slack:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 35)
     - Release 1.1 (run 51)
   * - Hold cells
     - 696
     - 584
   * - Hold, fast corner, ``func``
     - +0.120 ns
     - +0.120 ns
   * - Hold, fast corner, ``bist``
     - +0.109 ns
     - +0.104 ns
   * - Hold, fast corner, ``shift``
     - +0.071 ns
     - +0.081 ns

Hold repair in the bist mode
----------------------------

The repair on the routed database timed ``func`` and ``shift`` only, and
release 1.0's ``bist`` hold (+0.109 ns, the self-test fail registers) was
left to chance. A third round (stage ``6_5_eco_bist``) now times the bist
mode with the same 0.1 ns margin as ``func``. On run 46 it found hold at
+0.108 ns at the flow's extraction and nothing under its margin, so it
passed the database on. The rounds either side repaired ``func`` (3,627
nets touched) and ``shift`` (312). Sign-off then read +0.104 ns in
``bist`` at the fast corner (run 51), on the self-test's fail registers
(``u_mbist.fail_seen``) as in release 1.0, so the bist paths now meet the
same margin as ``func`` at the flow and hold at sign-off.
