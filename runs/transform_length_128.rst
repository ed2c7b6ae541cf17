Transform length of 128 points
==============================

With ``LOG2_LEN`` set to 7 the RTL synthesizes to 45,153 logic cells and
6,939 flops, against 47,556 and 8,026 at 256 points. On the unchanged
outline the placed design holds 0.869 mm2 of cells, and the floorplan
check reads 48.7%, inside the tolerance of 4 points around 52%. The eight
chains hold 867 or 868 flops each.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Hold cells
     - Overflow
   * - placement (run 13)
     - +0.64
     - not judged
     - none
     - not routed
   * - clock tree (run 14)
     - +0.56
     - +0.10
     - 1,120
     - not routed
   * - global route (run 15)
     - +0.54
     - +0.01
     - none added
     - 2 gcell edges

Timed after electrical repair only, the stitched placement misses by
0.40 ns (TNS -4.11 ns, 39 endpoints). The level 0 butterfly
(``gen_marker[0].gen_held.held`` into ``out_data``, 29 cells) leads at
-0.40 ns, then the ``u_delay64`` capture registers (macro output, bypass
gate and a long wire, -0.27 ns), two ``u_farrow`` ends and one ``u_ctrl``
end. The weight access path of the 256-point run no longer appears. Timing
repair closes all of them.

The clock stage needed 1,120 hold cells with the 1.3 ns advance that
served at 256 points, where it had needed 189. The advance was tried again
on this netlist.

.. list-table::
   :header-rows: 1

   * - Advance asked (ns)
     - Hold cells
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - 0.8
     - 376
     - +0.60
     - +0.10
   * - 1.0
     - 358
     - +0.55
     - +0.10
   * - 1.15
     - 1,114
     - +0.61
     - +0.10
   * - 1.3
     - 1,120
     - +0.56
     - +0.10
   * - 1.5
     - 1,017
     - +0.58
     - +0.10

Asked for 1.15 ns and more, every macro is hung on the same tree net, at
0.74 ns, and hold repair then needs over a thousand cells. Where they went
was not looked at. The flow now asks for 1.0 ns, which hangs the
macros on three nets at 0.97 to 1.01 ns. Rows 14 and 15 of the run table
were taken at 1.3 ns, and rows 16 and 17 at 1.0 ns. At 1.0 ns global
routing leaves one gcell edge one track over.

Global routing leaves one track too many on two gcell edges, both in a
macro's halo just under the mouth of its pair's channel: at (756, 1346)
beside ``u_spec1`` and at (1260, 1728) beside ``u_hist_bank3``
(``tools/logs/global_route.txt``). Neither has been looked at further. The
outline was not resized for the smaller design, which is left to RTL
freeze.
