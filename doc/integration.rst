Integration notes
=================

``pnc`` is hardened flat as one block of 1,693.44 by 2,370.06 um with its
own core ring. It is placed as a hard macro with its supply taps on the
south edge, every wide bus on the north edge and the register port,
clocks and test ports on the west edge. The ports and registers are
described in the interface document (Interface of the phase-noise
compensator).

Views
-----

``make handoff`` writes the views into ``build/handoff`` from the final
database and the last sign-off run.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``pnc.gds``
     - layout with the kit's cells and macros merged
   * - ``pnc.lef``
     - abstract, with every routing layer blocked over the block and the
       supply pins on TopMetal2
   * - ``pnc.v``
     - final netlist
   * - ``pnc_slow.lib``, ``pnc_typical.lib``, ``pnc_fast.lib``
     - timing views at 1.08 V and 125 C, 1.2 V and 25 C, and 1.32 V and
       -40 C (macros at -55 C)
   * - ``pnc.spef``
     - parasitics of the flow's own extraction
   * - ``constraints/``
     - the constraints of the modes ``func``, ``shift`` and ``bist``
   * - ``pnc_pins.csv``
     - every pin with its edge, layer and centre
   * - ``power/``
     - static drop and current of each supply wire and via from the
       sign-off run, at 1.25 times the workload's power

Each timing view is written in a session with its corner alone. The views
leave out the board's driving cell at the inputs, the on-chip variation
derates and the clock uncertainty, which the top applies. Path exceptions
with ``-through`` or ``-to`` are left out of the views, so they can be
tighter than the block's own timing on the crossings of the register
port.

The layout carries filler cells in every free site but no metal fill,
and sign-off did not check density. Metal fill over the block is left to
the top's fill step.

Supplies
--------

Each rail leaves the ring on five TopMetal2 taps of 2 um at the south
edge. Each tap carries about 17 mA at 1.25 times the planned 80 mW.

.. list-table::
   :header-rows: 1

   * - Rail
     - Tap centres from the die's west edge (um)
   * - ``VDD``
     - 115.32, 415.32, 815.32, 1,115.32, 1,415.32
   * - ``VSS``
     - 265.32, 565.32, 965.32, 1,265.32, 1,565.32

The block is signed off with the taps as ideal sources, so the drop of
the top's grid up to the taps adds to the block's own. The specification
allows 2% (24 mV) in all at 1.25 times the workload's power, and the
block's own drop at that power is given in the README's table of results.
The rest of the 24 mV is left to the top.

Clocks and ports
----------------

``clk`` (135 MHz) and ``reg_clk`` (50 MHz) are asynchronous to each
other. Every port is registered next to its pin, and the port budgets of
the requirements count from the mean arrival of the block's clock tree,
which is about 2.0 ns after the clock pin at the slow corner. The top
must therefore deliver its clock at the ``clk`` pin early enough to leave
each port its budget, or account for this latency in its own timing. The
macro clock pins are fed 0.6 to 1.0 ns ahead of the registers by the
block's own tree and need nothing from the top.

Test
----

``test_mode`` and ``bist_mode`` are static. Scan shifts eight chains of
867 or 868 flops on ``clk`` at up to 25 MHz, with ``scan_en`` high. The
memory self-test starts when ``rst_n`` rises with ``bist_mode`` high and
ends 5,138 cycles later with ``bist_done``. ``bist_fail`` and the
register ``BIST_RESULT`` give the result.
