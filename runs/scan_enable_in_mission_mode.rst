Scan enable in mission mode
===========================

The first placement ran before the RTL was complete, on a temporary top
with the block's ports and the thirteen macros behind their wrappers. In
the mission-mode constraints ``scan_en`` was free, so every scan flop's
``SCE`` pin was timed against the port's input delay at 135 MHz. The
worst path ran from ``scan_en`` to the ``SCE`` pin of
``u_regport.wdata_q[8]`` at -4.50 ns, and TNS was -375.52 ns (excerpt in
``tools/logs/scan_enable_in_mission_mode.txt``).

Scan shift is a mode of its own (``pnc_shift.sdc``, 25 MHz), so the
mission and self-test modes now hold ``scan_en`` at 0 by case analysis.
The shift mode leaves it free, so that capture paths are also timed at the
shift rate.

.. list-table::
   :header-rows: 1

   * - Run
     - scan_en in mission mode
     - WNS (ns)
     - TNS (ns)
   * - 1
     - free
     - -4.50
     - -375.52
   * - 2
     - held at 0
     - -1.66
     - -9.53

Run 2 still failed on the chain's scan data pins, which the next record
covers.
