Supply drop under the self-test
===============================

March C- accesses all 13 macros in every cycle, and most of them lie in
the west and east columns, far from the taps on the south edge. The plan
estimated the self-test's macro power at about 63 mW at 150 MHz from the
kit's typical access energies. The grid's targets are set at 1.25 times
the workload's power, and this run reads drop and current at 1.25 times
the self-test's power on the same layout, as an analysis of the test
mode (run 73, on run 69's layout, which run 71 signed off).

The window is the ``bist`` run's self-test on working macros, from the
release of ``rst_n`` with ``bist_mode`` high to ``bist_done``. A probe
module beside the locked bench reads it on the RTL (``make
selftest-power``)::

    self-test window: 8240.412 42492.125 ns, 5138 cycles of 6.667 ns

A copy of the sign-off configuration takes that window in the ``bist``
mode as its power run, and the sign-off command's power and drop
analysis runs on it (``--only power,ir``)::

    note: activity is counted from 8240.41 to 42492.1 ns of the run's 81704.1
    PASS  ir           2 of 2 items passed, 428 s
    figures: power_mw=75.54

The project's grid check then scales the drop and the current by 1.25.

.. list-table::
   :header-rows: 1

   * - Figure, at the typical corner
     - Workload (run 71)
     - Self-test (run 73)
     - Limit
   * - power
     - 63.1 mW
     - 75.5 mW
     -
   * - macro power
     - 16.4 mW
     - 48.9 mW
     -
   * - drop at 1.25 times, ``VDD``
     - 8.6 mV
     - 11.5 mV
     - 24 mV
   * - drop at 1.25 times, ``VSS``
     - 10.0 mV
     - 13.2 mV
     - 24 mV
   * - worst tap (TopMetal2)
     - 44.6%
     - 55.0%
     - 70%
   * - worst Metal1 rail
     - 30.9%
     - 32.1%
     - 70%
   * - place of the worst drop
     - (594, 2075) and (1433, 1724)
     - (467, 2071) and (617, 2075)
     -

The self-test draws 20% more than the workload, and its worst drop lies
at the north end of the west column, beside the output reorder, as the
review expected. Both rails stay within the drop and current limits at
1.25 times the self-test's power, so the self-test is left as it is and
the grid needs no change. The macro power came out at 48.9 mW against the
plan's 63 mW, because the sign-off command takes the macros' energies
from their Liberty at the typical corner.

The whole ``bist`` run, with its streaming and its self-test in test mode
on disabled macros, averages 53.6 mW, with 8.3 and 9.7 mV of drop at 1.25
times (run 73's first try, before the window was set). Not checked: the
drop with the cells' transient currents, and the self-test at the slow or
fast corner.
