First detailed route
====================

Run 19 routed run 18's global routes in detail on Metal1 to Metal5. The
router converged in three passes from 20,877 markers to none on signal
nets, but it left 32 cut-spacing markers on TopVia1 of VDD, in four groups
of eight over the history banks::

    violation type: Cut Spacing
        srcs: net:VDD
        bbox = (1207.6700, 1618.0500) - (1207.9700, 1618.1300) on Layer TopVia1

Each group lies where a Metal1 rail ends at a bank's halo under a
TopMetal1 strap that also carries the via of the bank's own Metal5 strap.
The rail's via stack and the strap's via array overlap with their cuts out
of step. The power grid stage now takes out a rail stack that lands on a
macro strap's via (eight stacks, all on VDD). Each of those rails is still
joined at every other TopMetal1 strap it crosses. The router then left no
marker.

Two partial sign-off runs on this layout passed placement, grid, macros,
crossings, routing, parasitics, electrical, clocks, sdc, constrained,
exceptions and corners, and failed two checks::

    FAIL  antenna      0 of 1 items passed, 97 s
        fail nets: 1 nets break an antenna rule: net4650 on Metal2 at u_deskew.u_weight.u_weights.u_mem/A_ADDR[3] (ratio 201.99, at most 200.00)
    FAIL  slack        60 of 63 items passed, 215 s
        fail hold/shift/slow_1p08V_125C: -0.098793 ns (at least 0), u_deskew.u_fft.gen_level[5].gen_twiddle.u_twiddle.u_rom.entry_q[47]$_DFF_P_/Q to u_mbist.addr[6]$_DFFE_PP0P_/SCD; 4 of 20889 endpoints miss, by 0.1567 ns in all

The weight memory's ``A_ADDR[3]`` is reached by 202 um of Metal2 straight
from its pin. The router's own antenna check reports no violation on this
net, even after a repair with a 30% margin, because it does not count that
wire against the pin. The flow now runs OpenROAD's ``check_antennas`` on
the routed DEF, places a diode beside each pin that it reports, and routes
those nets again. It found this one pin, and none on the final layout.

The hold misses are on scan data pins in the shift mode, which the earlier
stages never time, since the flow's constraints are the mission mode's.
The repair stage now runs a second round with the shift constraints. With
the mission mode's hold margin of 0.1 ns it added 1,346 hold cells, and
the mission mode's setup fell from +0.64 to +0.31 ns (worst path
``u_delay128.read_capture[0]`` into ``write_data_q[11]``). Why that path
slowed was not examined. Sign-off read shift hold about 0.04 ns
worse than the flow's extraction, so the shift round now repairs to
0.05 ns. It added 589 hold cells and rerouted 853 nets with no marker
left (run 20).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19
     - Run 20
   * - Router markers
     - 32, then 0 after the grid fix
     - 0
   * - Antenna violations (OpenROAD)
     - 1
     - 0
   * - Setup WNS, mission mode (ns)
     - +0.64 (flow), +0.44 (sign-off)
     - +0.50 (flow)
   * - Hold WNS, mission mode (ns)
     - +0.07 (flow)
     - +0.07 (flow)
   * - Hold WNS, scan shift (ns)
     - -0.057 (flow), -0.099 (sign-off)
     - +0.103 (flow)
   * - Cells (fill aside)
     - 54,073
     - 54,663
   * - Cell area (um2)
     - 895,943
     - 900,329
   * - Signal wire (m)
     - 2.72
     - 2.73

The flow's figures are from ``extract_parasitics`` with the platform's
rules and one set of parasitics for both corners. The slow and fast
corners of sign-off use maximum and minimum RC, so its hold is the
figure to trust.
