Layout of release 3.2
=====================

Release 3.2 adds ``CLAMP_HIGH`` (``STATUS`` bit 5) and ``ID`` 0x504E_4303
in metal alone, on 15 of release 3.1's 1,678 spare cells (specification,
Release 3.2 ECO). The change starts from release 3.1's final DEF, which
make rebuilds from the locked RTL and the unchanged scripts and checks
against run 95's SHA-256 (96420d5720f04432...). A copy of that DEF with
one cell moved by 1 nm fails the check.

Change list
-----------

The patched RTL was synthesized with release 3.1's script (48,919 cells,
8,126 registers, one more than release 3.1) and compared with release
3.1's synthesis register by register (``make eco-changes``)::

    verdict INCONCLUSIVE
    differs u_regs.read_data[0]$_DFF_P_
    added u_regs.status_high_q$_DFF_PP0_

The comparison leaves read data bit 5 open, because it depends on the
added register, which has no partner ("1 points rest on registers
without partner"). The list in ``eco/clamp_high.eco`` was written from
the cones of release 3.1's final netlist: the status bit 1 register's
next state (``a21o`` of ``clamp_event``, its own output and
``nand(_001528_, copy_wdata[1])``) gave the clear strobe of 0x004
(``_001528_``), its read term gave the decode of 0x004 (``_001360_``),
the net that feeds exactly the ten read data bits whose ``ID`` bit is 1
gave the decode of 0x000 (``_001364_``), and the read data registers'
``a22oi`` and ``o21ai`` multiplexers gave the register read select. The
groups are the nearest full groups to each end:

.. list-table::
   :header-rows: 1

   * - Group
     - Place (um)
     - Used
     - Beside
   * - ``spare_x0975y1057``
     - 953 to 994, 1,051
     - and2, buf_4
     - ``clamp_event`` (1,075, 1,066), ``pending_delay[23]``'s scan
       load (991, 1,115)
   * - ``spare_x0975y0787``
     - 955 to 994, 786
     - nand2, a21oi, inv, sdfrbpq_1, and2, buf_4
     - the decodes and clear strobe (1,080 to 1,089, 760 to 767)
   * - ``spare_x0975y0567``
     - 953 to 994, 563
     - two nand2, two inv, a21oi, buf_4
     - read data bits 0 and 5 (872 to 883, 609 to 639) and their
       multiplexer (990 to 1,035, 608 to 661)
   * - ``spare_x0765y0567``
     - 745, 563
     - buf_4
     - ``copy_wdata[5]`` (744, 605)

The used flop ``spare_x0975y0787_sdfrbpq_1_0`` stays on
``clknet_leaf_86_clock_centre``, its reset net ``net7177`` and slot 740 of
chain 2.

Routing
-------

Run 100 routed the 28 nets in a scratch session from the patched DEF in
which the other 63,302 routed nets were special wiring. With every
touched net's wires removed, the router left two spacing violations
after 24 rounds, both where the register read select ``net5407``
reaches its loads among held neighbours::

    violation type: Metal Spacing
        srcs: net:net5407 net:net5409
        bbox = (1010.3000, 655.7650) - (1010.5000, 655.9400) on Layer Metal2
    [WARNING DRT-9910] 2 violations are left after 24 rounds; this layout does not close.

Release 3.1 had routed the same pins cleanly among the same neighbours,
so nets that only gain pins now keep their wires and get branches, and
only the seven nets that lose a pin (four tie nets, the flop's loop net
and release 3.1's two read data nets) are routed from nothing. Run 101
then routed in 7 s with 0 violations and 0 antenna violations, and the
splice found every other net's entry equal to release 3.1's. Its partial
sign-off (equivalence with the patched RTL's synthesis, RTL, frozen,
slack, clocks, routing, antenna, structure) passed but for the fanout
limit::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst rebuffer5407/Y 9 (at most 8)

``net5407`` had seven loads, and the list added two. Run 102 takes the
same select from ``_001052_``, the or-gate ahead of that inverter, with
four loads. It routed clean again, and equivalence, frozen (0 cells
added, removed, moved or resized, 28 nets rerouted, TopMetal1,
TopMetal2, TopVia1 and TopVia2 unchanged), electrical (28 of 28), slack,
routing and antenna passed.

The DEF that the final stage writes from the spliced one differs from
release 3.1's only in the 28 nets and in two pin lines, where the supply
pins gain ``+ SPECIAL`` once read back from DEF. The frozen check counts
no pin change for it.

The changed nets and their wire by layer are in ``runs/eco_report.txt``
(``make runs/eco_report.txt``). The change uses Metal1 to Metal5 and
Via1 to Via4, and no wire or via on TopMetal1 or TopMetal2:

.. list-table::
   :header-rows: 1

   * - Layer
     - Wire of the 28 nets in release 3.1 (um)
     - In release 3.2 (um)
   * - Metal1
     - 49.5
     - 43.2
   * - Metal2
     - 382.4
     - 835.5
   * - Metal3
     - 642.1
     - 1,470.1
   * - Metal4
     - 392.3
     - 1,154.7
   * - Metal5
     - 105.0
     - 219.8

The longest new wires are driven by the spare 4x buffers: write data bit
5 (398 um), the event (279 um), the read term (259 um) and read data bit
0 (192 um).

.. image:: ../doc/eco_change.png

New paths
---------

Setup, hold and transition at every input of the used cells and of the
two read data registers, one grade and corner a session (``make
eco-paths``), on the flow's extraction of run 102's layout:

.. list-table::
   :header-rows: 1

   * - Grade and corner
     - Worst setup (ns)
     - Worst hold (ns)
     - Worst transition (ns)
   * - 150 MHz, slow
     - +1.799
     - +0.792
     - 0.312
   * - 150 MHz, typical
     - +3.537
     - +0.471
     - 0.203
   * - 150 MHz, fast
     - +4.567
     - +0.293
     - 0.133
   * - 135 MHz, slow
     - +2.517
     - +0.792
     - 0.312
   * - 135 MHz, typical
     - +4.254
     - +0.471
     - 0.203
   * - 135 MHz, fast
     - +5.285
     - +0.293
     - 0.133

On the sign-off run's parasitics of the same layout the figures are
+1.594 ns, +0.286 ns and 0.341 ns at their worst. The worst setup is read
data bit 5's path through release 3.1's multiplexer and the two new
gates, and the worst hold the flop's own loop through the ``a21oi`` and
the inverter. No hold path needed lengthening.

Spares
------

After the change 1,663 spares are left, and every cell still lies within
the spare distance (240 um) of an unused spare of each basic kind: the
farthest is 223 um from an inverter, as before the change. A case that
also takes the inverters of the four groups around the change fails the
check (393 cells beyond 240 um).

.. list-table::
   :header-rows: 1

   * - Kind
     - Placed
     - Used
     - Left
   * - sg13g2_a21oi_1
     - 68
     - 2
     - 66
   * - sg13g2_and2_1
     - 68
     - 2
     - 66
   * - sg13g2_buf_4
     - 93
     - 4
     - 89
   * - sg13g2_inv_1
     - 186
     - 3
     - 183
   * - sg13g2_nand2_1
     - 161
     - 3
     - 158
   * - sg13g2_sdfrbpq_1
     - 149
     - 1
     - 148
   * - other kinds
     - 953
     - 0
     - 953

Not run here: the router's antenna repair with diodes (none was needed),
and any change of the tree, which is frozen.
