Layout of release 2.0
=====================

Release 2.0 is laid out anew from its RTL at 6.667 ns, on release 1.1's
outline, pins and grid. Runs 62 to 71 brought it from release 1.2's RTL
to the layout that was signed off. Setup is at the slow corner with 5%
derates and 0.200 ns of uncertainty. Placed figures are read with ideal
clocks after the placement repair, the others with propagated clocks on
the flow's estimate (tree and global route) or its extraction (final
stage).

Release 1.2's RTL at 6.667 ns
-----------------------------

Run 62 took release 1.2's RTL, with the hold-off folded in, through
release 1.1's flow at 6.667 ns. Placed setup was +0.15 ns, set by the
read captures of ``u_delay64``, whose registers the placer had drawn
behind the macro (185 um from the pins by 556 um of route). Those paths
gain the tree's 0.85 ns macro clock advance later, and the worst register
path was the weighting's sum at +0.36 ns. The tree left +0.26 ns, global
routing +0.41 ns and the final stage +0.38 ns, with hold at +0.12 ns.

Run 63 signed that layout off as far as the deck's extra rules, which were
stopped after 30 minutes to free the machine: every other check passed,
with setup +0.370 ns on the rotator's stage 1 to stage 2 path. Its drop at
1.25 times the workload was 9.2 mV (``VDD``) and 12.6 mV (``VSS``), the
taps carried 44.8% of their limit, and one ``VSS`` Metal1 rail segment
beside the clock root (861, 1183) carried 56.6%.

Macro clock advance at placement
--------------------------------

Until the tree is built, every clock is ideal, so the read captures were
timed 0.85 ns shorter than the tree makes them. The placement repair
spent itself on them, and the timing-driven placer pulled capture
registers toward their loads (the weight macro's by up to 900 um in one
trial). From run 64 the macro clock pins carry the planned advance as an
ideal latency of -0.85 ns until the tree replaces it. On release 1.1's
floorplan the placed setup went from +0.15 to +0.69 ns, with the
CORDICs, twiddle products and weighting as the worst paths.

Level 0 butterfly and ``u_delay64``
-----------------------------------

The delay pair is the southern pair of the west column. ``u_delay128``
(level 0) and ``u_delay64`` (level 1) face their shared channel, north of
``u_delay64``, while the engine's later levels lie in the south band. In
run 62, as in release 1.2, the 80 um channel was full with the two
wrappers' registers, and the level 0 butterfly's ``out_data`` registers,
level 1's logic and ``u_delay64``'s capture and write registers stood
south of ``u_delay64``. Every net between them and the channel ran round
the macro's east end. Placed register positions (median y in um, the
channel between y 904 and 986 in run 62, 904 and 1,032 in run 66):

.. list-table::
   :header-rows: 1

   * - Registers
     - Run 62
     - Run 66
   * - level 0 ``out_data``
     - 726
     - 941
   * - ``u_delay64`` read and port A captures
     - 741
     - 926
   * - ``u_delay64`` write data
     - 711
     - 748
   * - ``u_delay128`` read and port A captures
     - 960
     - 1,002
   * - level 1 ``out_data``
     - 635
     - 673

A count of placed nets with pins both north and south of ``u_delay64``
within the column gave 123 in run 62, 23 of them on the level 0
butterfly's registers, and 88 in run 66, none of them level 0's. What
remains belongs to level 1: its logic follows its twiddle multiplier into
the south band, so the capture-to-logic nets and ``u_delay64``'s write
data, which has more than 4 ns to spare, still pass the macro.

Run 65 widened the channel to 140 um by moving ``u_delay64`` down, which
kept ``u_delay64``'s registers in the channel but put the register port's
first west pins beside the column, and the floorplan check failed it. Run
66 takes the room from the gaps between the pairs instead (20 to 5 um,
halos only) and gives the delay pair 125 um, so the column ends where it
did and none of the 211 pins moved. Its placed setup was +0.70 ns, and the
final stage +0.22 ns on the rotator.

RTL
---

The endpoints of release 1.2 under +1.02 ns are listed in the runs record
Timing budget of the 150 MHz grade. The changes kept every unit's latency,
so the locked testbench and cases apply unchanged:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cause
     - Fix
   * - rotator, vectoring CORDIC
     - The register bit that turns the first iteration of a stage (the
       sign of z, of y) drives 48 selects, 0.8 ns of buffers on the worst
       routed path of run 66.
     - Each stage register carries three copies of it, one for each of
       x, y and z (39 flops).
   * - weighting
     - The two rounding sums shared one named word, built with its own
       carry chain ahead of a second chain.
     - Each sum is written straight from the byte products, and the high
       and low words are added in the third stage, ahead of the unchanged
       saturation (50 flops).
   * - butterflies
     - The combine and swap selects came from the count and ``in_start``
       in the same cycle.
     - Both come from registers loaded a cycle ahead (10 flops).
   * - window delay
     - ``wd_valid`` entered ahead of the hold-off term.
     - ``wd_valid`` selects between two next states of ``wd_ready``.
       Synthesis builds the same netlist, +1.16 ns at placement.
   * - twiddle multipliers
     - 16 by 17 products in one stage.
     - None. Byte products with their sum moved into the complex-sum
       stage cost 159 flops and about 24,000 um2 and gave nothing at
       placement, so they were not taken.
   * - rotator start angle
     - ``h_value`` drives the Farrow's loop and the rotator's product
       580 to 990 um apart, and is new only in the cycle that the
       rotator takes it.
     - None. A copy beside the rotator would cost 22 flops, and the path
       met the aim.

Looked-ahead second directions in both CORDICs were also tried (bit-exact,
212 cells fewer) and were not taken: synthesis built them to the same
depth, and the placement that they drew moved untouched paths of the
phase path by as much. A trial synthesis aimed at 90% of the period
lifted the phase path by 0.1 to 0.4 ns for 0.43% more area and was not
committed.

Run 67 has these changes on run 66's floorplan: placed setup +0.60 ns,
tree +0.53 ns, global route +0.42 ns, final +0.50 ns, hold +0.14 ns. One
change of RTL draws the whole placement anew, and an untouched path moved
by up to 0.25 ns between such runs, so the units are judged on the final
placement together. On run 69's placement the worst placed endpoint of
each unit is: Farrow +0.60, twiddle multipliers +0.69, weighting +0.78,
vectoring CORDIC +0.79, rotator +0.81, butterflies' register delay lines
+0.83, butterflies +0.85 and window delay +0.85 ns.

Hold-off flag in the placement
------------------------------

In release 1.2 the hold-off was an ECO, and its new cells sat 200 to
500 um from the window's registers behind five buffers. In release 2.0
the flag ``settled`` is synthesized and placed with the rest of the
window. ``flow/cell_groups.py`` reads the release run's final DEF (run
74)::

    python3 flow/cell_groups.py build/flow/6_final.def \
        --group 'window registers=u_phase_path.u_window.*_DFF*' \
        --group 'sample counter=u_phase_path.u_sample_in.sample_count*' \
        --group 'counter bits 0 to 7=u_phase_path.u_sample_in.sample_count[[][0-7]]*' \
        --group 'hold-off flag=u_phase_path.u_window.settled*' \
        --group 'wd_ready register=u_phase_path.u_window.wd_ready*' \
        --group 'sample port register=u_phase_path.u_sample_in.port_valid*' \
        --cone 'u_phase_path.u_window.settled$_DFF_PP0_'

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - x (um)
     - y (um)
     - Median (um)
   * - window registers
     - 268
     - 776 to 1,356
     - 945 to 1,474
     - (1,192, 1,168)
   * - sample counter
     - 32
     - 1,020 to 1,143
     - 654 to 1,017
     - (1,095, 890)
   * - counter bits 0 to 7
     - 8
     - 1,076 to 1,140
     - 941 to 1,009
     - (1,095, 954)
   * - hold-off flag ``settled``
     - 1
     - 1,064
     - 1,259
     -
   * - ``wd_ready`` register
     - 1
     - 947
     - 1,289
     -
   * - sample port register ``port_valid``
     - 1
     - 1,079
     - 1,255
     -

The flag stands inside the window's register box, 20 um from the sample
port's valid register and 150 um from ``wd_ready``, which it feeds. Its
cone holds five gates within 40 um of it, and the eight low counter bits
are decoded by a ``nand4``, a ``nand3`` and an ``or2`` beside the
counter. Two unbuffered nets of 237 and 295 um half-perimeter join the
decode to the flag, since the counter lies with the sample port's other
logic 240 um to the south. The only buffers in the cone are four
inverters on ``bist_mode``, a static pin on the west edge. The flag's
data input has +4.150 ns of setup slack at the slow corner in sign-off's
timing (run 74).

Clock tree
----------

Run 68 is the runs record Clock tree at 150 MHz. On run 69's layout the
same settings gave a tree of 135.6 ps by the builder's own estimate
against its limit of 100 ps, with eight to ten levels, and the project's
clock check read 181 ps at the slow corner and 129 ps at the typical one
on the flow's extraction. The early sinks are the history banks' wrappers
(-80 ps from the mean), the weight wrapper (-70 ps), the output stage's
skid registers (-69 ps) and the sample port registers (-56 ps), at the
north and east ends, and the late ones are the output queue (+68 ps), the
phase accumulator (+50 to +62 ps) and the rotator's stages (+44 ps).
Run 70 built the tree without looking at the data paths: 221 ps, one slew
miss and setup +0.53 ns, so it was not kept. Run 72 let the router's own
tree repair even out the routed tree on the kit's extraction. It counts
the macro clock pins, which lead by 0.85 ns on purpose, in its skew
(934 ps), so it undid its only round and left the tree as it was. On
sign-off's parasitics (run 71) the register sinks of the kept tree spread
over 194 ps at the slow corner and 148 ps at the typical one, and the
macros lead by 0.75 to 0.89 ns. The aim of 150 ps is not met.

Stages
------

Release 1.1's stages, which release 1.2 keeps, are read from run 76: a
fresh clone of commit f41e614 built release 1.1's layout with ``make
THREADS=4 final`` and gave the final DEF of release 1.1's sign-off bit
for bit (SHA-256 ``2a78e5166491f36d...``). Release 1.1 is timed at
7.407 ns with 0.222 ns of uncertainty, runs 62 and 69 at 6.667 ns with
0.200 ns, so a path of equal delay has 0.718 ns less slack in the later
runs. Hold is at the slow and fast corners with the flow's 0.1 ns repair
margin; the tree and global route rows give setup and hold.

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.1 (run 76)
     - Run 62
     - Run 69 (release 2.0)
   * - logic cells and flops at synthesis
     - 45,137 and 6,939
     - not read
     - 45,361 and 7,036
   * - placed setup (ns)
     - +0.62
     - +0.15
     - +0.60
   * - cells at placement
     - 55,535
     - not read
     - 55,298
   * - tree, setup and hold (ns)
     - +0.78, +0.10
     - +0.26, not read
     - +0.74, +0.10
   * - cells after the tree
     - 56,588
     - not read
     - 56,681
   * - global route, setup and hold (ns)
     - +0.68, +0.04
     - +0.41, not read
     - +0.59, +0.05
   * - global route, extra rounds to no overflow
     - 5
     - not read
     - 4
   * - final stage, setup and hold (ns)
     - +0.81, +0.13
     - +0.38, +0.12
     - +0.68, +0.13
   * - hold cells in the final layout
     - 584
     - not read
     - 701
   * - placed utilization
     - 52.9%
     - 53.1%
     - 53.3%
   * - cell area, final (um2)
     - 929,815
     - 939,054
     - 946,520

At the same delays, release 1.1's stages would read 0.718 ns lower at
6.667 ns: about -0.10 placed, +0.06 after the tree, -0.04 at global route
and +0.09 ns at the final stage. Release 2.0 stands 0.70, 0.68, 0.63 and
0.59 ns above that at those stages. Run 69's figures were read again in
the release run (run 74), which rebuilt the same stages.
