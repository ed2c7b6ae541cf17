Global route after the clock tree
=================================

Run 12 routes run 10's clock tree database globally on Metal1 to Metal5,
with capacity held back by 0.65 on Metal2, 0.5 on Metal1 and Metal3 and
0.15 on Metal4 and Metal5. The first routes overflowed on 11,499 gcell
edges. The extra rounds removed all of it, and the final usage is 14.4%
with 3.94 m of wire (``tools/logs/global_route.txt``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Overflow
   * - clock tree (run 10)
     - +0.62
     - +0.10
     - not routed
   * - global route (run 12)
     - +0.75
     - -0.02
     - 0

Setup improved with the routed wire estimates. Hold moved by 0.12 ns and
misses by 0.02 ns (TNS -0.02 ns) on one pin, ``A_BIST_ADDR[1]`` of
``u_hist_bank0``, with the history banks' other address pins within
0.01 ns. These banks stand farthest from the tree net that clocks the
macros, so the 0.1 ns margin of the clock stage was not quite enough
there. No repair has been run after global routing, and
detailed routing, extraction and sign-off timing have not been run.
