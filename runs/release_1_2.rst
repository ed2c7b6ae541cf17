Release 1.2
===========

Release 1.2 holds window delays off until the carrier loop has settled
(specification, Window delay) and is made as an ECO on release 1.1's
routed database (specification, Release 1.2 ECO). It was built and signed
off from a fresh clone of commit f41e614, with its build folder a
link to an empty folder::

    make THREADS=8 signoff ECO_SIGNOFF_ARGS=--record
    signoff run signoff/pnc_eco.toml --release -j 8 --out build/signoff-release

The first command (run 60) built release 1.1's layout through every
stage, checked that its final DEF is the one that release 1.1 signed off,
made the ECO on it, and then ran the sign-off command and the project's
own checks on both layouts side by side, six threads each. It took 86
minutes of wall time::

    release 1.1: build/flow/6_final.def has the SHA-256 of release 1.1's final layout
    moved_cell: the release 1.1 check fails as it should
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pnc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  frozen       7 of 7 items passed
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pnc_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    release_1_1: bench on gates: FAIL +test=holdoff ... on build/checks-eco/release_1_1/equivalence/6_final.v
    bench on gates: PASS +test=holdoff ... on build/checks-eco/equivalence/6_final.v

Release 1.1's final DEF is therefore rebuilt bit for bit (SHA-256
2a78e5166491f36d...), and its sign-off again matches its recorded figures
(17 of 17). The ECO's final DEF (SHA-256 8d090f4898992e9c...) is the same
file as in runs 57 and 59. Every own check passed on each layout (scan
shift, reset simulation with the patched RTL for release 1.2, drop and
current, clock tree, and the final netlist proved equal to its own RTL
from reset), and each bad input failed its check. The lock is not
compared in a clone outside the project's tree. ``signoff lock`` in the
project's own tree gave ``LOCK PASS``.

``--record`` wrote the ECO's figures into ``runs/signoff.csv``. Release
1.1's rows were left as run 53 recorded them. ``make THREADS=4 handoff``
then built release 1.2's views in two minutes: 57,263 logical instances,
128,205 fill cells, and the plain SDC's port slacks moved by +0.052 to
+0.097 ns on inputs and -0.052 to +0.028 ns on outputs at the slow
corner, as in release 1.1 (worst input setup +1.443 ns).

The second command (run 61) ran the release bars of the ECO's
configuration on that build in 23 minutes::

    PASS  mutants      15 of 15 items passed, 671 s
    PASS  drc          3 of 3 items passed, 1367 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pnc_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

At a release the extra bench does not count, and the twelve runs alone
caught enough mutants of the changed modules. The bars leave out the
deck's extra rules at this size. Run 60 ran and passed them on the same
GDS.

The ECO
-------

The patched copy of the RTL was synthesized as release 1.1's is, and the
two synthesized netlists were compared register by register. The
comparison names exactly the registers that the change must touch::

    verdict NOT-EQUIVALENT
    differs u_phase_path.u_window.first$_DFFE_PP1P_
    differs u_phase_path.u_window.wd_ready$_DFF_PP0_
    added u_phase_path.u_window.settled$_DFF_PP0_

The two syntheses differ everywhere else in gate names (46,375 cells
against 46,629), so the ECO stage adds its own eight cells by name and
refuses to run if the comparison names any other register. It loads
release 1.1's final database with every release 1.1 cell locked, adds and
connects the cells, puts each into the nearest run of fill in one row that
is wide enough for it, repairs transition and hold in the three modes with
every release 1.1 cell and net set untouchable, routes the 28 changed nets
again from scratch and fills the gaps. From its log::

    eco: clock leaf clknet_leaf_191_clock_centre with 3 sinks, 32.0 um from the loads
    eco: the flag follows u_deskew.u_ring.u_ring1.fail$_DFFE_PP0P_ in its chain
    eco: reset from net7093, scan enable from net6629
    eco: u_phase_path.u_window.settled$_DFF_PP0_ at 1035.36 1016.82, 22.6 um from its place, 5 fill cells out
    eco: 8 cells added, 16 fill cells taken out
    eco: repair gave load_slew14514 (sg13g2_buf_2) A=eco_holdoff.settle_n X=net13586
    eco: 5 cells added or resized by the repair
    eco: 28 nets changed, 14 of them had wires
    eco: func setup 0.815 ns, hold 0.130 ns
    eco: shift setup 5.491 ns, hold 0.122 ns
    eco: 0 slew, 0 capacitance, 0 fanout violations

The repair buffered five new nets for transition (the count logic and the
flag lie 200 to 500 um from the window's registers) and found no hold to
mend. The picture ``doc/eco_change.png`` shows the new cells and the nets
that they touch. The stage takes about 30 seconds at eight threads, and
two runs gave the same DEF (SHA-256 8d090f4898992e9c...).

Three faults of the stage were met before run 56 and mended in it. The
nearest clock leaf with room had no run of fill as wide as the scan flop
(16.8 um) within 40 um of its sinks, so the flop may now go up to 100 um
from them and the leaf is the nearest one that has such room. The first
reset branch that was taken already had eight loads, and the repair
buffered that release 1.1 net to stay within the fanout limit, so reset
and scan enable now come from the nearest branch with room. And the
repair's own legalization moved eight release 1.1 cells by 1.92 um, among
them a clock buffer (run 56, frozen placement failed), so every release
1.1 cell is locked through the repair.

Run 57 ran every check of the ECO's sign-off but the function group on
that layout: frozen (7 of 7), equivalence with the patched RTL's netlist,
slack in every mode and corner, DRC (0 in 55 minutes), LVS (12 of 12),
routing, antenna and electrical passed. Power and drop failed because the
bench of the copy was still release 1.1's, whose workload run expects
``wd_ready`` high after reset, and the goals missed the bench figures of a
run without the bench. Run 58 ran the patched benches: the twelve runs
alone caught 23 of 30 mutants of the changed modules, under the 26 that a
release needs, since the hold-off run is an extra bench that a release
does not count. The ``delays`` run now also streams two hold-off cases,
and the twelve runs catch 27 of 30 and 18 of 20 in control logic. Run 59
ran ``make eco-signoff`` in the project's tree: every check passed, DRC
aside, which was stopped on the GDS that run 57 had passed, and every own
check passed on the ECO's layout with each bad input failing its check.
The hold-off run on the ECO's final netlist passed in 10 minutes, and on
release 1.1's final netlist it failed from cycle 28 (``wd_ready is high
during the hold-off, after 0 samples since the core reset``).

Release 1.1 beside 1.2
----------------------

Both columns come from run 60, which signed off the two layouts of the
same checkout side by side.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Cells added, removed, resized, moved (sign-off's frozen figures)
     - none (the start)
     - 13, 0, 0, 0 (bounds 16, 0, 0, 0)
   * - Nets rerouted
     - none (the start)
     - 36 (bound 60)
   * - Cells of the final layout (sign-off's count) and cell area
     - 57,237, 929,815 um2
     - 57,250, 929,987 um2
   * - Setup slack, slow corner: ``func``, ``bist``, ``shift``
     - +0.764, +0.764, +17.276 ns
     - +0.764, +0.764, +17.276 ns
   * - Hold slack, fast corner: ``func``, ``bist``, ``shift``
     - +0.120, +0.104, +0.081 ns
     - +0.120, +0.108, +0.081 ns
   * - Worst transition, slow corner
     - 0.470 ns
     - 0.470 ns
   * - Worst fanout
     - 8
     - 8 (the flag's clock leaf has 4 sinks)
   * - Drop at 1.25 times the workload's power, ``VDD`` and ``VSS``
     - 8.02, 9.62 mV
     - 8.02, 9.63 mV
   * - Current at 1.25 times: TopMetal2 taps, ``VSS`` Metal1
     - 41.2%, 32.5%
     - 41.2%, 32.6%
   * - Power at the workload
     - 58.39 mW
     - 58.46 mW
   * - Clock skew, own check (slow, typical) and register sinks of ``clk``
     - 202, 126 ps, 6,854
     - 202, 126 ps, 6,855
   * - Scan chains
     - 867 to 868 flops, shift passes
     - 867 to 869 flops, shift passes
   * - Timed endpoints
     - 42,306
     - 42,314
   * - DRC and LVS
     - 0, 12 of 12
     - 0, 12 of 12
   * - Final netlist against its RTL, from reset
     - equivalent
     - equivalent to the patched RTL

Rebuilt cases
-------------

Every stream case was rebuilt from the changed model (``make
eco-cases-patch``), and ``make ci-eco-model`` checks that the model
rebuilds the patched cases exactly.

.. list-table::
   :header-rows: 1

   * - Case
     - What changed, and why
   * - ``workload``, ``backpressure``, ``saturation``, ``drain``
     - The delay offered before sample 0 now applies from sample 256, so
       samples 0 to 255 run at the reset delay of 4.0 and the sweep
       restarts at sample 256. Every output changes, the phase history
       does not. Backpressure's predicted drops are the same.
   * - ``weights``
     - As ``workload``, in both expected files.
   * - ``cadence``
     - As ``workload``. The break at sample 1,104 restarts the stream but
       not the hold-off, so both streams change.
   * - ``carrier90``, ``carrier179``
     - Sample 256 starts the default chirp again, so the sweep restarts
       there. Rotated samples 256 to 383 and outputs 192 to 479 change.
   * - ``delays``
     - The 4.0 offered before sample 0 is held off to sample 256, where it
       starts a chirp. Rotated samples 256 to 399 and outputs 192 to 479
       change.
   * - ``registers``
     - Unchanged (no samples).
   * - ``holdoff/none``, ``early``, ``late``, ``cadence``
     - New, for the hold-off run and the ``delays`` run, with a carrier
       step of 179 degrees, ``REF_FREQ`` 0xFC_0FFF and delays that set
       every fraction bit.

Not checked
-----------

* The hold-off run is an extra bench, so the sign-off command's bench and
  gate-level checks run only the twelve runs. The project runs it on the
  ECO's final netlist itself (``check-holdoff-gates``).
* The ``SAMPLE_COUNT`` wrap at 2^32 samples is not simulated, nor a
  self-test between settling and a core reset without that reset, since
  the self-test is entered and left by a core reset.
* The held carrier step that the default chirp takes at sample 256 cannot
  be seen at the ports, because the fraction of 4.0 is 0.
* Five mutants of the changed modules survive: three of ``held_chirp``,
  which matters only for a sample off the three-cycle cadence, whose
  output the specification leaves open, and two registers
  (``clamp_event``, ``product_phase``) that clear themselves within the
  core reset's synchronizer cycles.
