Worst timing paths of run 35
============================

Run 35 signed off the release layout at 135 MHz (7.407 ns) from a fresh
clone of commit d36cc7d, with every slack positive::

    SIGNOFF PASS pnc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The layout is run 23's with the 434 hold buffers that the repair on the
routed database puts in (runs record Hold margin). Against run 24's final
DEF, no cell of run 23 has moved, 18 are resized and the 434 buffers (426
``sg13g2_buf_1``, 5 ``sg13g2_buf_2`` and 3 ``sg13g2_buf_4``) are new. This
record takes the five worst setup paths at the slow corner (1.08 V, 125 C)
in the ``func`` and ``bist`` modes and the five worst hold paths at the
fast corner (1.32 V, -40 C), and gives what limits each of them. The
tables at the end were written by ``flow/worst_paths.py`` from run 35's
sign-off folder::

    python3 flow/worst_paths.py /var/cache/pnc-release/build/signoff/pnc

The sign-off command reports one path per endpoint and five paths per path
group, so a mode's ``setup.rpt`` holds 20 paths and its ``hold.rpt`` 15.
The script ranks every endpoint by the slack that ``sta.tsv`` lists for
it and takes each path's rows from the report, where the slack must agree
with ``sta.tsv`` to the report's four digits. The times include the 5%
derates. Launch and capture clocks are the clock arrivals at the launching
and capturing pins, taken from their own clock edge. The report leaves out
input pins, so the step of a cell row includes the wire into that cell.

Setup at the slow corner
------------------------

Setup is where run 24 left it. The four worst endpoints of both modes, and
the fifth of ``func``, are bits 22, 23, 24, 26 and 27 of the level 0
butterfly's ``out_data`` (bit 25 is sixth), all launched by
``u_deskew.u_fft.u_delay128.read_capture[16]``. Each path is 25 or 26
cells long, and its last cell, an ``sg13g2_nand3_1`` (the library's only
size of that gate), drives one flop through 450 to 591 um of route. In the
final DEF the five drivers sit in a row at y 914.76 um, between x 570 and
631 um, and their flops 170 to 212 um further south. Every one of the five
routes detours east to x 754 to 764 um, and each net has the same routed
length as in run 24. The NAND3 takes 1.02 to 1.30 ns into 90 to 117 fF and
leaves a slew of 1.23 to 1.58 ns at the flop's D pin. That slew raises the
flop's setup time to 0.61 to 0.66 ns, against 0.33 ns at a slew of 0.08 ns
on ``u_regport.hold_wdata[2]`` in the same report. It is within the
library's limit of 2.51 ns and the paths meet, so the repair had no cause
to act on them. The capture flops are clocked through the engine's clock
gate (``u_deskew.u_fft.u_clock_gate``) and see the clock 0.27 to 0.31 ns
before the launching flop on the ungated tree, less 0.075 ns of
reconvergence pessimism.

.. list-table:: Worst setup path, ``out_data[23]``
   :header-rows: 1

   * - Term
     - ns
   * - clock period
     - 7.407
   * - clock uncertainty
     - -0.222
   * - capture clock 0.311 ns before the launch clock, less 0.075 ns of
       reconvergence pessimism
     - -0.237
   * - library setup time at a slew of 1.58 ns
     - -0.662
   * - clock to output of ``read_capture[16]``
     - -0.488
   * - 24 cells up to ``_063423_``
     - -4.060
   * - ``_063466_`` (``sg13g2_nand3_1``, 117 fF, 556 um of route)
     - -1.299
   * - wire into the D pin
     - -0.032
   * - slack
     - +0.407

The fifth path of ``bist`` ends at the ``bist_done`` port, which is not
timed in ``func``. The BIST controller's ``done_q`` drives 103 fF itself,
and two ``sg13g2_inv_1`` cells (``rebuffer7675`` and ``rebuffer7676``)
then drive 168 and 135 fF for 1.09 and 1.21 ns. The flop is placed at
(1380, 1100) um, the inverters at x 946 and 81 um, and the output buffer
at (40, 87) um beside the pin on the west edge. The three nets between
them are 660, 876 and 871 um long. The output delay takes 2.963 ns, 0.4 of
the period.

.. list-table::
   :header-rows: 1

   * - Path (setup, slow corner)
     - Slack (ns)
     - Limit
   * - ``func`` 1 to 5 and ``bist`` 1 to 4, ``out_data`` bits 22, 23,
       24, 26 and 27
     - +0.407 to +0.624
     - wire, a size 1 gate on about 0.5 mm of route (1.02 to 1.30 ns and
       0.3 ns of extra setup time), then the 25 or 26 cells of logic, then
       0.20 to 0.24 ns of skew from the engine's gated clock
   * - ``bist`` 5, ``bist_done``
     - +0.611
     - wire, 2.4 mm driven by the flop and two ``sg13g2_inv_1`` cells

Hold at the fast corner
-----------------------

In ``func``, four of the five worst hold paths run from a register in a
macro's channel into the macro: data bit 4 of history bank 1, read address
bit 7 of ring 1, data bit 23 of output reorder bank 0 and data bit 10 of
history bank 0. The repair put a hold buffer (``sg13g2_buf_1``) on the
first three, and the fourth has a slew buffer that was already there. The
data reaches the macro 0.23 to 0.34 ns after the launch clock. The macro's
library hold time is 0.27 to 0.38 ns, and the macro clock arrives 0.18 to
0.22 ns before the register clock, because the macro clock pins are taken
early (Macro clock advance). The limit is still the macro's input hold
time against a register's clock to output and one or two buffers, and the
slack is where the repair stopped. The flow's own final report puts
the worst of them at +0.139 ns on its extraction, and sign-off reads it
0.019 ns lower::

       0.289    0.906   library hold time
                0.139   slack (MET)

The buffer on the worst path, ``hold9387``, is placed at (1303, 2068) um,
27 um east of its register, in the channel that history banks 0 and 1
share. The register's output net is 51 um long and the buffer's 34 um.

.. list-table:: Worst hold path, ``u_hist_bank1.u_mem/A_DIN[4]``
   :header-rows: 1

   * - Term
     - ns
   * - register clock 0.184 ns after the macro clock
     - +0.184
   * - clock reconvergence pessimism
     - +0.033
   * - clock to output of ``write_data_q[4]``
     - +0.174
   * - ``hold9387`` and its wires
     - +0.070
   * - clock uncertainty
     - -0.050
   * - library hold time of ``A_DIN``
     - -0.291
   * - slack
     - +0.120

The third path of ``func`` is a register pair in level 2's register delay
line (``line[6][8]`` into ``line[7][8]``). The two flops are placed 17 um
apart at y 416 um with 6 um of route and no cell between them. Both are on
the engine's gated tree, but on different branches, and the capturing flop
sees the clock 0.109 ns after the launching one, less 0.065 ns of
reconvergence pessimism. This endpoint is the one the repair named last,
at +0.141 ns on the flow's extraction.

In ``bist``, four of the five worst paths run from the ``fail`` flag of a
macro collar (history bank 0, ``u_delay128``, spectrum reorder bank 1 and
``u_delay64``) into the BIST controller's ``fail_seen`` register, with no
cell between them. The capture flops are clocked through the controller's
clock gate (``u_mbist.u_gate``) and see the clock 0.13 to 0.14 ns after
the launching flags, which are on the ungated tree. The skew sets these
paths. Three of the flags are placed within 28 um of their ``fail_seen``
flop, and ``u_delay64``'s is 188 um away on a 195 um net. The fourth
path of ``bist`` is the worst of ``func``.

.. list-table::
   :header-rows: 1

   * - Path (hold, fast corner)
     - Slack (ns)
     - Limit
   * - ``func`` 1, 2, 4 and 5, ``bist`` 4, register into ``A_DIN`` or
       ``B_ADDR``
     - +0.120 to +0.136
     - macro input hold time (0.27 to 0.38 ns), covered by the macro clock
       advance (0.18 to 0.22 ns), 0.16 to 0.18 ns of clock to output and
       one or two buffers
   * - ``func`` 3, level 2 register delay line
     - +0.133
     - skew, capture clock 0.109 ns late within the engine's gated tree
   * - ``bist`` 1, 2, 3 and 5, collar ``fail`` into ``u_mbist.fail_seen``
     - +0.109 to +0.129
     - skew, capture clock 0.13 to 0.14 ns late through the BIST
       controller's clock gate

The planned critical paths
--------------------------

The engine's twiddle multipliers and the bank rotation from the history
memories into the Farrow interpolator were expected to be the critical
paths. Neither is among the five worst, and neither moved by more than
1 ps from run 24. The twiddle products come closest, with +0.668 ns at
``gen_level[3].gen_twiddle.u_twiddle.product_q[30]`` launched from the
table register ``u_rom.entry_q[1]``, 9th of 9,778 endpoints in ``func``
and 10th of 9,988 in ``bist``, 0.26 ns behind the worst path. The bank
rotation has 4.30 ns to spare at ``u_history.tap_oldest[1]``, launched
from the select register ``rotation_late[0]``, with the bank outputs
registered ahead of the 4:1 multiplexer. The Farrow's own arithmetic has
+0.753 ns (``u_farrow.op_next[19]``, 23rd in ``func``). The three units
are matched on these instance names:

.. list-table::
   :header-rows: 1

   * - Unit
     - Endpoints under
   * - twiddle multipliers
     - ``u_deskew.u_fft.gen_level[*].gen_twiddle``
   * - bank rotation into the interpolator
     - ``u_phase_path.u_history.tap_*``
   * - Farrow interpolator
     - ``u_phase_path.u_farrow``

Against run 24
--------------

Run 24 signed off run 23's layout with +0.407 ns of setup and +0.068 ns of
hold. Its five worst hold paths ran from channel registers into the BIST
addresses of history banks 2 and 3 and ring 1 and into data bit 17 of
output reorder bank 1, with no cell or one between them. Each of those
five pins is now driven by one of the new ``sg13g2_buf_1`` cells and has
+0.154 to +0.180 ns. No hold endpoint of ``func`` or ``bist`` is now
below 0.1 ns.

The worst setup paths keep their cells and routes. The five butterfly
paths lose 0.6 to 0.7 ps, most of it in the clock arrivals (launch 0.3 ps
later, capture 0.2 ps earlier), and ``bist_done`` gains 5 ps on extracted
loads that are about 0.5 fF lower. The one setup change of size is on the
window delay port. The repair resized the input buffers of ``wd_delay``
(17 bits) and ``wd_valid`` from ``sg13g2_buf_2`` or ``sg13g2_buf_4`` to
``sg13g2_buf_1``, and each of these drives 980 to 1,414 um of route. That
took up to 0.84 ns of setup (``u_window.port_delay[3]`` from +2.370 to
+1.535 ns) and gave its hold 0.19 ns (+0.169 to +0.362 ns).

The ``fail_seen`` paths of ``bist`` are unchanged (+0.109 ns in both
runs), because the repair times only ``func`` and ``shift``
(``eco_hold_margins``), and ``fail_seen`` is not timed in ``func``. In run
24 they were behind the macro paths and did not show.

.. list-table::
   :header-rows: 1

   * - Sign-off
     - Run 24
     - Run 35
   * - Worst setup, ``func`` and ``bist``, slow corner (ns)
     - +0.4074
     - +0.4068
   * - ``bist_done``, slow corner (ns)
     - +0.6060
     - +0.6114
   * - Worst hold, ``func``, fast corner (ns)
     - +0.0682
     - +0.1201
   * - Worst hold, ``bist``, fast corner (ns)
     - +0.0682
     - +0.1090
   * - Hold endpoints below 0.1 ns, ``func`` and ``bist``
     - 36 and 30
     - 0 and 0
   * - Hold endpoints below 0.15 ns, ``func`` and ``bist``
     - 320 and 315
     - 54 and 54
   * - Twiddle multipliers, worst setup (ns)
     - +0.6677
     - +0.6677
   * - Bank rotation, worst setup (ns)
     - +4.3026
     - +4.3035
   * - Farrow interpolator, worst setup (ns)
     - +0.7536
     - +0.7531
   * - Hold cells
     - 262
     - 696

Next steps
----------

On the worst setup path the first change to try is still a buffer behind
each ``sg13g2_nand3_1`` that drives ``out_data`` bits 22 to 27, placed at
the driver, or else the flops placed beside their drivers. Either should
take back most of the 1.0 to 1.3 ns of the long nets and about 0.3 ns of
setup time. Because these paths meet, the repair acts on them only when
it is given a setup margin (``setup_margin`` is 0), or else an ECO on the
signed-off database inserts the buffers. Bringing the engine's gated clock
branch level with the ungated tree would then give back up to 0.24 ns on
the paths from the ungated tree into the engine, at the cost of those
leaving it.

Hold needs nothing at these slacks. If more margin were wanted in
``bist``, the first thing to try would be a hold buffer on each collar's
``fail`` net, or the repair timing that mode as well, since it never sees
the ``fail_seen`` registers.

Not checked
-----------

No timer was run for this record, and every timing figure is read from
run 35's reports and, for run 24, from run 24's. Cell positions, route
lengths and the cells that the repair added or resized were read from the
two final DEFs. The twiddle and bank rotation paths are not in
``setup.rpt``, so only their slacks were read. Why the worst ``func``
hold path lost 5 ps against run 24 although it gained a buffer was not
looked into. Hold at the slow corner is not covered, and neither is the
``shift`` mode, whose hold at the fast corner (+0.071 ns) is the figure
that sign-off prints as ``hold_slack_ns``.

The script exits with 1 and a message on a missing report, a report with
no path, a row it cannot read, a row whose delay and time do not add up,
and a slack that disagrees with ``sta.tsv``. The three reports under
``tests/cases/worst_paths`` (cut short, without a path, and with a
garbled row) each made it fail again before this record was written.

Tables from the script
----------------------

The tables and report lines below were written by ``flow/worst_paths.py``
from run 35's reports.

.. list-table:: Setup, ``func``, slow_1p08V_125C
   :header-rows: 1

   * - Rank
     - Startpoint
     - Endpoint
     - Slack (ns)
     - Cells
     - Arrival (ns)
     - Launch clock (ns)
     - Capture clock (ns)
     - Largest step (ns)
   * - 1
     - ``u_deskew.u_fft.u_delay128.read_capture[16]$_DFF_P_``
     - ``u_deskew.u_fft.gen_level[0].u_butterfly.out_data[23]$_DFF_P_/D``
     - +0.4068
     - 25
     - 8.121
     - 2.242
     - 1.931
     - 1.299 at ``_063466_`` (sg13g2_nand3_1, 116.7 fF, fanout 1)
   * - 2
     - ``u_deskew.u_fft.u_delay128.read_capture[16]$_DFF_P_``
     - ``u_deskew.u_fft.gen_level[0].u_butterfly.out_data[24]$_DFF_P_/D``
     - +0.4541
     - 26
     - 8.101
     - 2.242
     - 1.931
     - 1.129 at ``_063469_`` (sg13g2_nand3_1, 98.9 fF, fanout 1)
   * - 3
     - ``u_deskew.u_fft.u_delay128.read_capture[16]$_DFF_P_``
     - ``u_deskew.u_fft.gen_level[0].u_butterfly.out_data[27]$_DFF_P_/D``
     - +0.5103
     - 26
     - 8.093
     - 2.242
     - 1.971
     - 1.125 at ``_063480_`` (sg13g2_nand3_1, 99.3 fF, fanout 1)
   * - 4
     - ``u_deskew.u_fft.u_delay128.read_capture[16]$_DFF_P_``
     - ``u_deskew.u_fft.gen_level[0].u_butterfly.out_data[22]$_DFF_P_/D``
     - +0.5414
     - 25
     - 8.004
     - 2.242
     - 1.931
     - 1.181 at ``_063463_`` (sg13g2_nand3_1, 105.7 fF, fanout 1)
   * - 5
     - ``u_deskew.u_fft.u_delay128.read_capture[16]$_DFF_P_``
     - ``u_deskew.u_fft.gen_level[0].u_butterfly.out_data[26]$_DFF_P_/D``
     - +0.6240
     - 26
     - 7.996
     - 2.242
     - 1.972
     - 1.023 at ``_063476_`` (sg13g2_nand3_1, 89.9 fF, fanout 1)

Ranked by the slack of each of the 9778 endpoints that ``sta.tsv`` lists for
max delay, with each path taken from ``setup.rpt``, which holds 20 paths (5 in
asynchronous, 5 in path delay, 5 in clk, 5 in reg_clk).

Path 1 of ``func`` setup, group clk::

                        0.0775    0.0033    2.2420 ^ u_deskew.u_fft.u_delay128.read_capture[16]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
         7   40.3815    0.1502    0.4879    2.7299 v u_deskew.u_fft.u_delay128.read_capture[16]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
         1  116.6986    1.5834    1.2989    8.0887 v _063466_/Y (sg13g2_nand3_1)
                        1.5842    0.0325    8.1212 v u_deskew.u_fft.gen_level[0].u_butterfly.out_data[23]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                        0.0584    0.0016    9.3376 ^ u_deskew.u_fft.gen_level[0].u_butterfly.out_data[23]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.6622    8.5280   library setup time
                                            0.4068   slack (MET)

Path 2 of ``func`` setup, group clk::

                        0.0775    0.0033    2.2420 ^ u_deskew.u_fft.u_delay128.read_capture[16]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
         7   40.3815    0.1502    0.4879    2.7299 v u_deskew.u_fft.u_delay128.read_capture[16]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
         1   98.8894    1.3453    1.1286    8.0800 v _063469_/Y (sg13g2_nand3_1)
                        1.3458    0.0214    8.1014 v u_deskew.u_fft.gen_level[0].u_butterfly.out_data[24]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                        0.0584    0.0017    9.3377 ^ u_deskew.u_fft.gen_level[0].u_butterfly.out_data[24]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.6348    8.5554   library setup time
                                            0.4541   slack (MET)

Path 3 of ``func`` setup, group clk::

                        0.0775    0.0033    2.2420 ^ u_deskew.u_fft.u_delay128.read_capture[16]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
         7   40.3815    0.1502    0.4879    2.7299 v u_deskew.u_fft.u_delay128.read_capture[16]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
         1   99.2511    1.3500    1.1255    8.0720 v _063480_/Y (sg13g2_nand3_1)
                        1.3504    0.0211    8.0931 v u_deskew.u_fft.gen_level[0].u_butterfly.out_data[27]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                        0.0818    0.0013    9.3783 ^ u_deskew.u_fft.gen_level[0].u_butterfly.out_data[27]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.6274    8.6034   library setup time
                                            0.5103   slack (MET)

Path 4 of ``func`` setup, group clk::

                        0.0775    0.0033    2.2420 ^ u_deskew.u_fft.u_delay128.read_capture[16]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
         7   40.3815    0.1502    0.4879    2.7299 v u_deskew.u_fft.u_delay128.read_capture[16]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
         1  105.6725    1.4370    1.1805    7.9734 v _063463_/Y (sg13g2_nand3_1)
                        1.4378    0.0303    8.0037 v u_deskew.u_fft.gen_level[0].u_butterfly.out_data[22]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                        0.0585    0.0020    9.3380 ^ u_deskew.u_fft.gen_level[0].u_butterfly.out_data[22]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.6454    8.5451   library setup time
                                            0.5414   slack (MET)

Path 5 of ``func`` setup, group clk::

                        0.0775    0.0033    2.2420 ^ u_deskew.u_fft.u_delay128.read_capture[16]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
         7   40.3815    0.1502    0.4879    2.7299 v u_deskew.u_fft.u_delay128.read_capture[16]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
         1   89.9039    1.2272    1.0234    7.9733 v _063476_/Y (sg13g2_nand3_1)
                        1.2277    0.0226    7.9959 v u_deskew.u_fft.gen_level[0].u_butterfly.out_data[26]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                        0.0818    0.0016    9.3786 ^ u_deskew.u_fft.gen_level[0].u_butterfly.out_data[26]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.6113    8.6198   library setup time
                                            0.6240   slack (MET)

.. list-table:: Named units, setup, ``func``, slow_1p08V_125C
   :header-rows: 1

   * - Unit
     - Endpoints
     - Worst endpoint
     - Slack (ns)
     - Rank
   * - twiddle multipliers
     - 737
     - ``u_deskew.u_fft.gen_level[3].gen_twiddle.u_twiddle.product_q[30]$_DFF_P_/D``
     - +0.6677
     - 9 of 9778
   * - bank rotation into the interpolator
     - 64
     - ``u_phase_path.u_history.tap_oldest[1]$_DFF_P_/D``
     - +4.3035
     - 5199 of 9778
   * - Farrow interpolator
     - 460
     - ``u_phase_path.u_farrow.op_next[19]$_DFF_P_/D``
     - +0.7531
     - 23 of 9778

.. list-table:: Setup, ``bist``, slow_1p08V_125C
   :header-rows: 1

   * - Rank
     - Startpoint
     - Endpoint
     - Slack (ns)
     - Cells
     - Arrival (ns)
     - Launch clock (ns)
     - Capture clock (ns)
     - Largest step (ns)
   * - 1
     - ``u_deskew.u_fft.u_delay128.read_capture[16]$_DFF_P_``
     - ``u_deskew.u_fft.gen_level[0].u_butterfly.out_data[23]$_DFF_P_/D``
     - +0.4068
     - 25
     - 8.121
     - 2.242
     - 1.931
     - 1.299 at ``_063466_`` (sg13g2_nand3_1, 116.7 fF, fanout 1)
   * - 2
     - ``u_deskew.u_fft.u_delay128.read_capture[16]$_DFF_P_``
     - ``u_deskew.u_fft.gen_level[0].u_butterfly.out_data[24]$_DFF_P_/D``
     - +0.4541
     - 26
     - 8.101
     - 2.242
     - 1.931
     - 1.129 at ``_063469_`` (sg13g2_nand3_1, 98.9 fF, fanout 1)
   * - 3
     - ``u_deskew.u_fft.u_delay128.read_capture[16]$_DFF_P_``
     - ``u_deskew.u_fft.gen_level[0].u_butterfly.out_data[27]$_DFF_P_/D``
     - +0.5103
     - 26
     - 8.093
     - 2.242
     - 1.971
     - 1.125 at ``_063480_`` (sg13g2_nand3_1, 99.3 fF, fanout 1)
   * - 4
     - ``u_deskew.u_fft.u_delay128.read_capture[16]$_DFF_P_``
     - ``u_deskew.u_fft.gen_level[0].u_butterfly.out_data[22]$_DFF_P_/D``
     - +0.5414
     - 25
     - 8.004
     - 2.242
     - 1.931
     - 1.181 at ``_063463_`` (sg13g2_nand3_1, 105.7 fF, fanout 1)
   * - 5
     - ``u_mbist.done_q$_DFFE_PP0P_``
     - ``bist_done``
     - +0.6114
     - 3
     - 5.753
     - 2.193
     - 2.143
     - 1.210 at ``rebuffer7676`` (sg13g2_inv_1, 134.6 fF, fanout 1)

Ranked by the slack of each of the 9988 endpoints that ``sta.tsv`` lists for
max delay, with each path taken from ``setup.rpt``, which holds 20 paths (5 in
asynchronous, 5 in path delay, 5 in clk, 5 in reg_clk).

Path 1 of ``bist`` setup, group clk::

                        0.0775    0.0033    2.2420 ^ u_deskew.u_fft.u_delay128.read_capture[16]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
         7   40.3815    0.1502    0.4879    2.7299 v u_deskew.u_fft.u_delay128.read_capture[16]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
         1  116.6986    1.5834    1.2989    8.0887 v _063466_/Y (sg13g2_nand3_1)
                        1.5842    0.0325    8.1212 v u_deskew.u_fft.gen_level[0].u_butterfly.out_data[23]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                        0.0584    0.0016    9.3376 ^ u_deskew.u_fft.gen_level[0].u_butterfly.out_data[23]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.6622    8.5280   library setup time
                                            0.4068   slack (MET)

Path 2 of ``bist`` setup, group clk::

                        0.0775    0.0033    2.2420 ^ u_deskew.u_fft.u_delay128.read_capture[16]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
         7   40.3815    0.1502    0.4879    2.7299 v u_deskew.u_fft.u_delay128.read_capture[16]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
         1   98.8894    1.3453    1.1286    8.0800 v _063469_/Y (sg13g2_nand3_1)
                        1.3458    0.0214    8.1014 v u_deskew.u_fft.gen_level[0].u_butterfly.out_data[24]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                        0.0584    0.0017    9.3377 ^ u_deskew.u_fft.gen_level[0].u_butterfly.out_data[24]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.6348    8.5554   library setup time
                                            0.4541   slack (MET)

Path 3 of ``bist`` setup, group clk::

                        0.0775    0.0033    2.2420 ^ u_deskew.u_fft.u_delay128.read_capture[16]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
         7   40.3815    0.1502    0.4879    2.7299 v u_deskew.u_fft.u_delay128.read_capture[16]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
         1   99.2511    1.3500    1.1255    8.0720 v _063480_/Y (sg13g2_nand3_1)
                        1.3504    0.0211    8.0931 v u_deskew.u_fft.gen_level[0].u_butterfly.out_data[27]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                        0.0818    0.0013    9.3783 ^ u_deskew.u_fft.gen_level[0].u_butterfly.out_data[27]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.6274    8.6034   library setup time
                                            0.5103   slack (MET)

Path 4 of ``bist`` setup, group clk::

                        0.0775    0.0033    2.2420 ^ u_deskew.u_fft.u_delay128.read_capture[16]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
         7   40.3815    0.1502    0.4879    2.7299 v u_deskew.u_fft.u_delay128.read_capture[16]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
         1  105.6725    1.4370    1.1805    7.9734 v _063463_/Y (sg13g2_nand3_1)
                        1.4378    0.0303    8.0037 v u_deskew.u_fft.gen_level[0].u_butterfly.out_data[22]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                        0.0585    0.0020    9.3380 ^ u_deskew.u_fft.gen_level[0].u_butterfly.out_data[22]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.6454    8.5451   library setup time
                                            0.5414   slack (MET)

Path 5 of ``bist`` setup, group clk::

                        0.0728    0.0016    2.1929 ^ u_mbist.done_q$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
         5  102.6726    0.6534    0.7895    2.9823 ^ u_mbist.done_q$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
         1  134.6059    0.9496    1.2103    5.2846 ^ rebuffer7676/Y (sg13g2_inv_1)
                        0.1679    0.0014    5.7535 ^ bist_done (out)
                        0.0754    0.0009    9.5500 ^ u_phase_path.u_farrow.wrapped_newer[5]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 -2.9628    6.3650   output external delay
                                            0.6114   slack (MET)

.. list-table:: Named units, setup, ``bist``, slow_1p08V_125C
   :header-rows: 1

   * - Unit
     - Endpoints
     - Worst endpoint
     - Slack (ns)
     - Rank
   * - twiddle multipliers
     - 737
     - ``u_deskew.u_fft.gen_level[3].gen_twiddle.u_twiddle.product_q[30]$_DFF_P_/D``
     - +0.6677
     - 10 of 9988
   * - bank rotation into the interpolator
     - 64
     - ``u_phase_path.u_history.tap_oldest[1]$_DFF_P_/D``
     - +4.3035
     - 5242 of 9988
   * - Farrow interpolator
     - 460
     - ``u_phase_path.u_farrow.op_next[19]$_DFF_P_/D``
     - +0.7531
     - 24 of 9988

.. list-table:: Hold, ``func``, fast_1p32V_m40C
   :header-rows: 1

   * - Rank
     - Startpoint
     - Endpoint
     - Slack (ns)
     - Cells
     - Arrival (ns)
     - Launch clock (ns)
     - Capture clock (ns)
     - Largest step (ns)
   * - 1
     - ``u_phase_path.u_history.u_hist_bank1.write_data_q[4]$_DFFE_PP0P_``
     - ``u_phase_path.u_history.u_hist_bank1.u_mem/A_DIN[4]``
     - +0.1201
     - 1
     - 1.065
     - 0.821
     - 0.637
     - 0.174 at ``u_phase_path.u_history.u_hist_bank1.write_data_q[4]$_DFFE_PP0P_`` (sg13g2_sdfrbpq_1, 28.6 fF, fanout 6)
   * - 2
     - ``u_deskew.u_ring.u_ring1.read_addr_q[7]$_DFFE_PP0P_``
     - ``u_deskew.u_ring.u_ring1.u_mem/B_ADDR[7]``
     - +0.1313
     - 1
     - 1.042
     - 0.809
     - 0.588
     - 0.158 at ``u_deskew.u_ring.u_ring1.read_addr_q[7]$_DFFE_PP0P_`` (sg13g2_sdfrbpq_1, 20.6 fF, fanout 4)
   * - 3
     - ``u_deskew.u_fft.gen_level[2].gen_register_delay.u_delay.line[6][8]$_DFF_P_``
     - ``u_deskew.u_fft.gen_level[2].gen_register_delay.u_delay.line[7][8]$_DFF_P_/D``
     - +0.1332
     - 0
     - 0.947
     - 0.814
     - 0.924
     - 0.133 at ``u_deskew.u_fft.gen_level[2].gen_register_delay.u_delay.line[6][8]$_DFF_P_`` (sg13g2_sdfrbpq_1, 6.8 fF, fanout 2)
   * - 4
     - ``u_deskew.u_out_reorder.output_memories.u_outro0.write_data_q[23]$_DFFE_PP0P_``
     - ``u_deskew.u_out_reorder.output_memories.u_outro0.u_mem/A_DIN[23]``
     - +0.1355
     - 2
     - 1.114
     - 0.776
     - 0.585
     - 0.175 at ``u_deskew.u_out_reorder.output_memories.u_outro0.write_data_q[23]$_DFFE_PP0P_`` (sg13g2_sdfrbpq_1, 29.9 fF, fanout 4)
   * - 5
     - ``u_phase_path.u_history.u_hist_bank0.write_data_q[10]$_DFFE_PP0P_``
     - ``u_phase_path.u_history.u_hist_bank0.u_mem/A_DIN[10]``
     - +0.1363
     - 1
     - 1.064
     - 0.815
     - 0.638
     - 0.161 at ``u_phase_path.u_history.u_hist_bank0.write_data_q[10]$_DFFE_PP0P_`` (sg13g2_sdfrbpq_1, 21.9 fF, fanout 4)

Ranked by the slack of each of the 9731 endpoints that ``sta.tsv`` lists for
min delay, with each path taken from ``hold.rpt``, which holds 15 paths (5 in
asynchronous, 5 in clk, 5 in reg_clk).

Path 1 of ``func`` hold, group clk::

                        0.0333    0.0022    0.8211 ^ u_phase_path.u_history.u_hist_bank1.write_data_q[4]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
         6   28.6397    0.0825    0.1739    0.9950 ^ u_phase_path.u_history.u_hist_bank1.write_data_q[4]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
                        0.0425    0.0008    1.0647 ^ u_phase_path.u_history.u_hist_bank1.u_mem/A_DIN[4] (RM_IHPSG13_2P_256x16_c2_bm_bist)
                        0.0264    0.0005    0.6369 ^ u_phase_path.u_history.u_hist_bank1.u_mem/A_CLK (RM_IHPSG13_2P_256x16_c2_bm_bist)
                                  0.2906    0.9446   library hold time
                                            0.1201   slack (MET)

Path 2 of ``func`` hold, group clk::

                        0.0312    0.0021    0.8094 ^ u_deskew.u_ring.u_ring1.read_addr_q[7]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
         4   20.6330    0.0658    0.1582    0.9676 ^ u_deskew.u_ring.u_ring1.read_addr_q[7]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
                        0.0592    0.0010    1.0417 ^ u_deskew.u_ring.u_ring1.u_mem/B_ADDR[7] (RM_IHPSG13_2P_256x32_c2_bm_bist)
                        0.0233    0.0017    0.5883 ^ u_deskew.u_ring.u_ring1.u_mem/B_CLK (RM_IHPSG13_2P_256x32_c2_bm_bist)
                                  0.3051    0.9104   library hold time
                                            0.1313   slack (MET)

Path 3 of ``func`` hold, group clk::

                        0.0321    0.0014    0.8142 ^ u_deskew.u_fft.gen_level[2].gen_register_delay.u_delay.line[6][8]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
         2    6.7654    0.0268    0.1325    0.9467 v u_deskew.u_fft.gen_level[2].gen_register_delay.u_delay.line[6][8]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
                        0.0268    0.0003    0.9470 v u_deskew.u_fft.gen_level[2].gen_register_delay.u_delay.line[7][8]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                        0.0320    0.0013    0.9236 ^ u_deskew.u_fft.gen_level[2].gen_register_delay.u_delay.line[7][8]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.0947    0.8138   library hold time
                                            0.1332   slack (MET)

Path 4 of ``func`` hold, group clk::

                        0.0343    0.0009    0.7763 ^ u_deskew.u_out_reorder.output_memories.u_outro0.write_data_q[23]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
         4   29.8698    0.0859    0.1754    0.9517 ^ u_deskew.u_out_reorder.output_memories.u_outro0.write_data_q[23]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
                        0.0350    0.0004    1.1137 ^ u_deskew.u_out_reorder.output_memories.u_outro0.u_mem/A_DIN[23] (RM_IHPSG13_2P_256x32_c2_bm_bist)
                        0.0296    0.0011    0.5848 ^ u_deskew.u_out_reorder.output_memories.u_outro0.u_mem/A_CLK (RM_IHPSG13_2P_256x32_c2_bm_bist)
                                  0.3764    0.9783   library hold time
                                            0.1355   slack (MET)

Path 5 of ``func`` hold, group clk::

                        0.0327    0.0012    0.8154 ^ u_phase_path.u_history.u_hist_bank0.write_data_q[10]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
         4   21.8569    0.0691    0.1612    0.9766 ^ u_phase_path.u_history.u_hist_bank0.write_data_q[10]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
                        0.0641    0.0032    1.0638 ^ u_phase_path.u_history.u_hist_bank0.u_mem/A_DIN[10] (RM_IHPSG13_2P_256x16_c2_bm_bist)
                        0.0266    0.0011    0.6380 ^ u_phase_path.u_history.u_hist_bank0.u_mem/A_CLK (RM_IHPSG13_2P_256x16_c2_bm_bist)
                                  0.2724    0.9275   library hold time
                                            0.1363   slack (MET)

.. list-table:: Hold, ``bist``, fast_1p32V_m40C
   :header-rows: 1

   * - Rank
     - Startpoint
     - Endpoint
     - Slack (ns)
     - Cells
     - Arrival (ns)
     - Launch clock (ns)
     - Capture clock (ns)
     - Largest step (ns)
   * - 1
     - ``u_phase_path.u_history.u_hist_bank0.fail$_DFFE_PP0P_``
     - ``u_mbist.fail_seen[0]$_DFF_PP0_/D``
     - +0.1090
     - 0
     - 0.938
     - 0.794
     - 0.934
     - 0.143 at ``u_phase_path.u_history.u_hist_bank0.fail$_DFFE_PP0P_`` (sg13g2_sdfrbpq_1, 13.9 fF, fanout 3)
   * - 2
     - ``u_deskew.u_fft.u_delay128.fail$_DFFE_PP0P_``
     - ``u_mbist.fail_seen[6]$_DFF_PP0_/D``
     - +0.1119
     - 0
     - 0.943
     - 0.795
     - 0.937
     - 0.147 at ``u_deskew.u_fft.u_delay128.fail$_DFFE_PP0P_`` (sg13g2_sdfrbpq_1, 15.2 fF, fanout 3)
   * - 3
     - ``u_deskew.u_spec_reorder.spectrum_memories.u_spec1.fail$_DFFE_PP0P_``
     - ``u_mbist.fail_seen[9]$_DFF_PP0_/D``
     - +0.1134
     - 0
     - 0.933
     - 0.791
     - 0.925
     - 0.142 at ``u_deskew.u_spec_reorder.spectrum_memories.u_spec1.fail$_DFFE_PP0P_`` (sg13g2_sdfrbpq_1, 13.5 fF, fanout 3)
   * - 4
     - ``u_phase_path.u_history.u_hist_bank1.write_data_q[4]$_DFFE_PP0P_``
     - ``u_phase_path.u_history.u_hist_bank1.u_mem/A_DIN[4]``
     - +0.1201
     - 1
     - 1.065
     - 0.821
     - 0.637
     - 0.174 at ``u_phase_path.u_history.u_hist_bank1.write_data_q[4]$_DFFE_PP0P_`` (sg13g2_sdfrbpq_1, 28.6 fF, fanout 6)
   * - 5
     - ``u_deskew.u_fft.u_delay64.fail$_DFFE_PP0P_``
     - ``u_mbist.fail_seen[7]$_DFF_PP0_/D``
     - +0.1293
     - 0
     - 0.978
     - 0.801
     - 0.937
     - 0.174 at ``u_deskew.u_fft.u_delay64.fail$_DFFE_PP0P_`` (sg13g2_sdfrbpq_1, 32.3 fF, fanout 3)

Ranked by the slack of each of the 9941 endpoints that ``sta.tsv`` lists for
min delay, with each path taken from ``hold.rpt``, which holds 15 paths (5 in
asynchronous, 5 in clk, 5 in reg_clk).

Path 1 of ``bist`` hold, group clk::

                        0.0253    0.0047    0.7941 ^ u_phase_path.u_history.u_hist_bank0.fail$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
         3   13.8548    0.0412    0.1433    0.9374 v u_phase_path.u_history.u_hist_bank0.fail$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
                        0.0413    0.0010    0.9384 v u_mbist.fail_seen[0]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                        0.0310    0.0052    0.9338 ^ u_mbist.fail_seen[0]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                                 -0.0976    0.8294   library hold time
                                            0.1090   slack (MET)

Path 2 of ``bist`` hold, group clk::

                        0.0294    0.0043    0.7954 ^ u_deskew.u_fft.u_delay128.fail$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
         3   15.2177    0.0440    0.1475    0.9429 v u_deskew.u_fft.u_delay128.fail$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
                        0.0440    0.0002    0.9431 v u_mbist.fail_seen[6]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                        0.0268    0.0010    0.9368 ^ u_mbist.fail_seen[6]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                                 -0.0989    0.8312   library hold time
                                            0.1119   slack (MET)

Path 3 of ``bist`` hold, group clk::

                        0.0238    0.0013    0.7907 ^ u_deskew.u_spec_reorder.spectrum_memories.u_spec1.fail$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
         3   13.4566    0.0403    0.1421    0.9328 v u_deskew.u_spec_reorder.spectrum_memories.u_spec1.fail$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
                        0.0404    0.0007    0.9334 v u_mbist.fail_seen[9]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                        0.0238    0.0037    0.9255 ^ u_mbist.fail_seen[9]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                                 -0.0987    0.8200   library hold time
                                            0.1134   slack (MET)

Path 4 of ``bist`` hold, group clk::

                        0.0333    0.0022    0.8211 ^ u_phase_path.u_history.u_hist_bank1.write_data_q[4]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
         6   28.6397    0.0825    0.1739    0.9950 ^ u_phase_path.u_history.u_hist_bank1.write_data_q[4]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
                        0.0425    0.0008    1.0647 ^ u_phase_path.u_history.u_hist_bank1.u_mem/A_DIN[4] (RM_IHPSG13_2P_256x16_c2_bm_bist)
                        0.0264    0.0005    0.6369 ^ u_phase_path.u_history.u_hist_bank1.u_mem/A_CLK (RM_IHPSG13_2P_256x16_c2_bm_bist)
                                  0.2906    0.9446   library hold time
                                            0.1201   slack (MET)

Path 5 of ``bist`` hold, group clk::

                        0.0272    0.0047    0.8009 ^ u_deskew.u_fft.u_delay64.fail$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
         3   32.2521    0.0757    0.1744    0.9753 v u_deskew.u_fft.u_delay64.fail$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
                        0.0759    0.0028    0.9781 v u_mbist.fail_seen[7]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                        0.0268    0.0010    0.9368 ^ u_mbist.fail_seen[7]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                                 -0.1051    0.8488   library hold time
                                            0.1293   slack (MET)
