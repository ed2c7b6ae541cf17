Hold margin
===========

Run 24 signed off hold at +0.068 ns at the fast corner. Its five worst
hold paths run from channel registers into macro address and data inputs
with no cell or one between them (runs record Worst timing paths). The
repair on the routed database keeps a hold margin of 0.1 ns in the
mission mode, for the difference between the flow's extraction and
sign-off's. It repaired only when a check failed, though, and
run 23's database reached it with +0.074 ns, so it was passed on
unrepaired::

    eco: setup 0.645 ns, hold 0.074 ns, 0 slew, capacitance or fanout violations
    eco: nothing to repair

The repair now runs whenever setup or hold is below its margin. On run
23's database (run 34) it found 25 endpoints under 0.1 ns, resized 18
cells and put in 434 hold buffers. Only the nets of changed or moved cells
were routed again (2,403 of the 3,130 that it touched), and the router
left no marker::

    eco: 3130 nets touched, 2403 rerouted
    eco: setup 0.645 ns, hold 0.139 ns, 0 slew, capacitance or fanout violations

.. list-table::
   :header-rows: 1

   * - Final stage, flow's extraction
     - Run 31 (run 23's layout)
     - Run 34
   * - Setup, slow corner (ns)
     - +0.645
     - +0.645
   * - Hold, fast corner (ns)
     - +0.074
     - +0.139
   * - Hold cells
     - 262
     - 696
   * - Register skew, slow corner (ps)
     - 195
     - 196
   * - Macro clock advance, slow corner (ns)
     - 0.687 to 0.902
     - 0.685 to 0.903
   * - Router markers
     - 0
     - 0

Shift mode keeps its margin of 0.05 ns and was not repaired, since its
hold was +0.074 ns. Sign-off's figures for this layout are in the release
record (``release_1_0.rst``).
