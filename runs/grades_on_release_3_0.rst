Both grades on release 3.0's layout
===================================

Release 3.1 signs off one layout at two grades: ``signoff/pnc.toml`` at
150 MHz and ``signoff/pnc_135.toml`` at 135 MHz, the requirements' own
clock. Before release 3.1's layout was built, the 135 MHz configuration
and the kit's antenna rules were tried on release 3.0's final DEF and GDS
(run 86's build from commit bff7098, DEF SHA-256 ``649bb2dc...``),
copied into the build folder. The commands were::

    signoff run signoff/pnc_135.toml --only design,bench,timing -j 3 --out build/signoff-135-try
    make check-antenna-rules
    make check-antenna-rules-cases

Timing at 135 MHz
-----------------

The 135 MHz constraints differ from the 150 MHz ones only in the
``clk`` period, the setup uncertainty (0.2222 ns against 0.200 ns), the
40% budgets of the reset and test ports and the crossing bounds
(7.407 ns). Every check of the timing group passed (``parasitics``,
``electrical``, ``slack``, ``corners``, ``exceptions``, ``clocks``,
``constrained``, ``sdc``), and so did ``design`` and ``bench``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow (ns), 150 MHz (run 86)
     - Setup, slow (ns), 135 MHz
     - Hold, fast (ns), both grades
   * - ``func``
     - +0.572
     - +1.290
     - +0.124
   * - ``bist``
     - +0.572
     - +1.290
     - +0.124
   * - ``shift``
     - +17.572
     - +17.572
     - +0.109

The setup slack grows by 0.718 ns, the 0.740 ns of period less the
0.022 ns of added uncertainty, as the specification expects. Hold, clock
skew (218 ps), port skew (116 ps) and clock slew (79 ps) are the 150 MHz
figures, since neither the layout nor the hold constraints change. The
run took 14.5 minutes with three threads.

Bench at 7.407 ns
-----------------

All twelve runs passed on the RTL with ``+period_ns=7.407``. The workload
run gave 3.0 cycles a sample and a latency of 1,148 cycles, as at
150 MHz. Its full-duty window, which sets the power analysis, runs from
57,030.197 to 111,767.927 ns, 54.74 us against 49.27 us at 150 MHz, which
is the ratio of the periods.

Antenna rules
-------------

The kit's antenna deck (``run_drc.py --antenna_only``) found no marker in
its 31 rules on release 3.0's GDS::

    antenna rules: PASS, 0 markers in 31 rules, 29.2 min

It ran for 26.0 minutes alone and 29.2 minutes through ``make
check-antenna-rules``, beside other runs on the machine, and took up to
6 GB. It used one core, although three and four threads were given.

The flow's GDS carries the pins on datatype 2 with drawn metal
(datatype 0) under each. All 221 top-level pin shapes lie on drawn metal,
so the deck, which reads drawn metal alone, sees every pin, and no copy of
the pins is needed. The check fails when a pin shape has no drawn metal
under it.

The bad case draws one gate of 0.13 um2 joined through Metal1 to 500 um2
of Metal2, without a diode. The check failed on it as it should::

    long_wire: antenna rules: FAIL, 6 markers (Ant.b_Metal2 1, Ant.b_Metal3 1, Ant.b_Metal4 1,
    Ant.b_Metal5 1, Ant.b_TopMetal1 1, Ant.b_TopMetal2 1)

Timing views
------------

The ``func`` view at the slow corner was written twice on the same
parasitics, once from each grade's plain constraints. The two files are
the same but for the library name, so one set of timing views serves both
grades.

Hand-off
--------

``make handoff`` was run on this layout to try its new steps, with
release 3.0's 150 MHz sign-off run, whose recorded constraint sums were
replaced by those of the split files (which time the same), and with the
135 MHz run above, which has no drop analysis of its own, so release
3.0's drop results stood in for it. It wrote both grades' constraints for
every mode and corner in 4.2 minutes. The 135 MHz files differ from the
150 MHz ones only in the period, the uncertainty, the 40% budgets and the
crossing bounds, and the ``shift`` files are the same. Its grid figures
at 135 MHz are not a result.

Not run
-------

Power, drop and the grid check at 135 MHz, the gate-level runs at
7.407 ns and the rest of a whole sign-off were not run on this layout.
Power at 135 MHz is expected near 109 mW (120.75 mW times 135/150). Two
whole sign-off runs side by side have not been run, so their memory and
wall time are not known.
