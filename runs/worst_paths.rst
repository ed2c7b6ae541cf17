Worst timing paths of run 24
============================

Run 24 signed off the routed layout of run 23 at 135 MHz (7.407 ns) with
every slack positive. This record takes its five worst setup paths at the
slow corner (1.08 V, 125 C) in the ``func`` and ``bist`` modes and its
five worst hold paths at the fast corner (1.32 V, -40 C), and gives what
limits each of them. The tables at the end were written by
``flow/worst_paths.py`` from run 24's reports::

    python3 flow/worst_paths.py build/signoff/pnc

The sign-off command reports one path per endpoint and five paths per path
group. A mode's ``setup.rpt`` therefore holds 20 paths (groups
``asynchronous``, ``path delay``, ``clk`` and ``reg_clk``) and its
``hold.rpt`` 15. Those are too few to rank a mode on their own, but the
five worst endpoints of a mode always have their paths among them. The
script ranks the endpoints by the slack that ``sta.tsv`` lists for each
(9,778 setup endpoints in ``func`` and 9,988 in ``bist``) and takes each
path's rows from the report, where the slack must agree with ``sta.tsv``
to the report's four digits. Hold is ranked per mode because the reports
are written per mode, and ``func`` and ``bist`` give the same five hold
paths.

The times include the 5% derates. The launch and capture clocks are the
clock arrivals at the launching and capturing pins, taken from their own
clock edge, so a capture clock earlier than the launch clock costs setup
slack and gives hold slack. The report leaves out input pins, so the step
of a cell row includes the wire into that cell, and the cell's load tells
a long wire.

Setup at the slow corner
------------------------

The four worst setup endpoints of both modes, and the fifth of ``func``,
are bits 22, 23, 24, 26 and 27 of the level 0 butterfly's ``out_data``
(bit 25 is sixth), all launched by
``u_deskew.u_fft.u_delay128.read_capture[16]``. Each path is 25 or 26
cells long, and its last cell, an ``sg13g2_nand3_1`` (the library's only
size of that gate), drives one flop through 450 to 590 um of route. In the
final DEF the drivers sit in a row at y 915 um, the flops 170 to 210 um
further south, and every one of the five routes detours east to x 754 to
764 um. That one cell
takes 1.02 to 1.30 ns and leaves a slew of 1.2 to 1.6 ns at the flop's D
pin, which raises the flop's setup time to 0.61 to 0.66 ns, against
0.33 ns at a slew of 0.08 ns on ``u_regport.hold_wdata[2]`` in the same
report. The slew is within the library's limit of 2.51 ns and the paths
meet, so the repair had no cause to touch these nets. The capture flops
are clocked through the engine's clock gate (``u_deskew.u_fft.u_clock_gate``)
and see the clock 0.27 to 0.31 ns before the launching flop on the
ungated tree.
The level 0 butterfly's ``out_data``, with one cell driving a long wire,
was named at placement too (Placement timing of the full RTL).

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
     - -0.236
   * - library setup time at a slew of 1.58 ns
     - -0.662
   * - clock to output of ``read_capture[16]``
     - -0.488
   * - 24 cells up to ``_063423_``
     - -4.060
   * - ``_063466_`` (``sg13g2_nand3_1``, 117 fF, 556 um of route)
     - -1.299
   * - wire into the D pin
     - -0.033
   * - slack
     - +0.407

The fifth path of ``bist`` ends at the ``bist_done`` port, which is not
timed in ``func``, where ``bist_mode`` is held at 0. The BIST
controller's ``done_q`` drives 103 fF itself, and two ``sg13g2_inv_1``
cells (``rebuffer7675`` and ``rebuffer7676``) then drive 169 and 135 fF
for 1.09 and 1.21 ns. The flop is placed at (1380, 1100) um, the
inverters at x 946 and 81 um, and the pin at y 88 um on the west edge,
so the chain covers about 2.4 mm. The output delay takes 2.963 ns, 0.4 of the
period.

.. list-table::
   :header-rows: 1

   * - Path (setup, slow corner)
     - Slack (ns)
     - Limit
   * - ``func`` 1 to 5 and ``bist`` 1 to 4, ``out_data`` bits 22, 23,
       24, 26 and 27
     - +0.407 to +0.625
     - wire, a size 1 gate on about 0.5 mm of route (1.02 to 1.30 ns and
       0.3 ns of extra setup time), then the 25 or 26 cells of logic, then
       0.20 to 0.24 ns of skew from the engine's gated clock
   * - ``bist`` 5, ``bist_done``
     - +0.606
     - wire, 2.4 mm driven by the flop and two ``sg13g2_inv_1`` cells

Hold at the fast corner
-----------------------

The five worst hold paths run from a register in a macro's channel into
the macro: the BIST address of history banks 2 and 3 and of ring 1, and
data bit 17 of output reorder bank 1. Each has no cell or one buffer, and
its data arrives 0.15 to 0.24 ns after the launch clock. The macro's
library hold time is 0.29 to 0.34 ns, and the macro clock arrives 0.19 to
0.23 ns before the register clock, because the macro clock pins are taken
early (Macro clock advance). The limit is the macro's input hold time
against a register's clock to output, and the skew works for hold here.
Without the advance these paths would miss by about 0.16 ns.

.. list-table::
   :header-rows: 1

   * - Path (hold, fast corner, ``func`` and ``bist``)
     - Slack (ns)
     - Limit
   * - 1 to 5, register into ``A_BIST_ADDR``, ``B_BIST_ADDR`` or ``A_DIN``
     - +0.068 to +0.078
     - macro input hold time (0.29 to 0.34 ns), covered by the macro clock
       advance (0.19 to 0.23 ns) and 0.13 to 0.15 ns of clock to output

The planned critical paths
--------------------------

The engine's twiddle multipliers and the bank rotation from the history
memories into the Farrow interpolator were expected to be the critical
paths. Neither is among the five worst. The twiddle products come
closest, with +0.668 ns at
``gen_level[3].gen_twiddle.u_twiddle.product_q[30]`` launched from the
table register ``u_rom.entry_q[1]``, 9th of 9,778 endpoints in
``func`` and 10th of 9,988 in ``bist``, 0.26 ns behind the worst path.
The bank rotation has 4.30 ns to spare at ``u_history.tap_oldest[1]``,
launched from the select register ``rotation_late[0]``, with the bank
outputs registered ahead of the 4:1 multiplexer. The Farrow's own
arithmetic has +0.754 ns (``u_farrow.op_next[19]``, 24th). The three units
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

Next steps
----------

On the worst path the first change to try is a buffer behind each
``sg13g2_nand3_1`` that drives ``out_data`` bits 22 to 27, placed at the
driver, or else the flops placed beside their drivers. Either should take
back most of the 1.0 to 1.3 ns of the long nets and about 0.3 ns of setup
time. Because these paths meet, the repair acts on them only when it is
given a setup margin (``setup_margin`` is 0), or else an ECO on the
signed-off database inserts the buffers. Bringing the engine's gated clock
branch level with the ungated tree would then give back up to 0.24 ns on
the paths from the ungated tree into the engine, at the cost of those
leaving it. The hold paths need nothing while the macro clock advance
stays.

Not checked
-----------

No timer was run for this record, and every timing figure is read from
run 24's reports. The twiddle and bank rotation paths are not in ``setup.rpt``,
whose ``clk`` group holds only butterfly paths, so only their slacks were
read and their cells were not. Cell positions and route lengths were read
from run 24's final DEF. The hold paths lie below the 0.1 ns margin of
the flow's hold repair (``hold_margin``), and why they were left there was
not looked into.

The script exits with 1 and a message on a missing report, a report with
no path, a row it cannot read, a row whose delay and time do not add up,
and a slack that disagrees with ``sta.tsv``. The three reports under
``tests/cases/worst_paths`` (cut short, without a path, and with a
garbled row) were each seen to make it fail.

Tables from the script
----------------------

The tables and report lines below were written by ``flow/worst_paths.py``
from run 24's reports.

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
     - +0.4074
     - 25
     - 8.121
     - 2.242
     - 1.931
     - 1.299 at ``_063466_`` (sg13g2_nand3_1, 116.7 fF, fanout 1)
   * - 2
     - ``u_deskew.u_fft.u_delay128.read_capture[16]$_DFF_P_``
     - ``u_deskew.u_fft.gen_level[0].u_butterfly.out_data[24]$_DFF_P_/D``
     - +0.4547
     - 26
     - 8.101
     - 2.242
     - 1.931
     - 1.129 at ``_063469_`` (sg13g2_nand3_1, 98.9 fF, fanout 1)
   * - 3
     - ``u_deskew.u_fft.u_delay128.read_capture[16]$_DFF_P_``
     - ``u_deskew.u_fft.gen_level[0].u_butterfly.out_data[27]$_DFF_P_/D``
     - +0.5109
     - 26
     - 8.093
     - 2.242
     - 1.972
     - 1.125 at ``_063480_`` (sg13g2_nand3_1, 99.3 fF, fanout 1)
   * - 4
     - ``u_deskew.u_fft.u_delay128.read_capture[16]$_DFF_P_``
     - ``u_deskew.u_fft.gen_level[0].u_butterfly.out_data[22]$_DFF_P_/D``
     - +0.5421
     - 25
     - 8.003
     - 2.242
     - 1.931
     - 1.181 at ``_063463_`` (sg13g2_nand3_1, 105.7 fF, fanout 1)
   * - 5
     - ``u_deskew.u_fft.u_delay128.read_capture[16]$_DFF_P_``
     - ``u_deskew.u_fft.gen_level[0].u_butterfly.out_data[26]$_DFF_P_/D``
     - +0.6246
     - 26
     - 7.995
     - 2.242
     - 1.972
     - 1.023 at ``_063476_`` (sg13g2_nand3_1, 89.9 fF, fanout 1)

Ranked by the slack of each of the 9778 endpoints that ``sta.tsv`` lists for
max delay, with each path taken from ``setup.rpt``, which holds 20 paths (5 in
asynchronous, 5 in path delay, 5 in clk, 5 in reg_clk).

Path 1 of ``func`` setup, group clk::

                        0.0775    0.0033    2.2417 ^ u_deskew.u_fft.u_delay128.read_capture[16]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
         7   40.3603    0.1501    0.4878    2.7295 v u_deskew.u_fft.u_delay128.read_capture[16]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
         1  116.6986    1.5834    1.2989    8.0883 v _063466_/Y (sg13g2_nand3_1)
                        1.5842    0.0325    8.1208 v u_deskew.u_fft.gen_level[0].u_butterfly.out_data[23]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                        0.0584    0.0016    9.3378 ^ u_deskew.u_fft.gen_level[0].u_butterfly.out_data[23]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.6622    8.5282   library setup time
                                            0.4074   slack (MET)

Path 2 of ``func`` setup, group clk::

                        0.0775    0.0033    2.2417 ^ u_deskew.u_fft.u_delay128.read_capture[16]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
         7   40.3603    0.1501    0.4878    2.7295 v u_deskew.u_fft.u_delay128.read_capture[16]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
         1   98.8894    1.3453    1.1286    8.0796 v _063469_/Y (sg13g2_nand3_1)
                        1.3458    0.0214    8.1009 v u_deskew.u_fft.gen_level[0].u_butterfly.out_data[24]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                        0.0584    0.0017    9.3379 ^ u_deskew.u_fft.gen_level[0].u_butterfly.out_data[24]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.6348    8.5556   library setup time
                                            0.4547   slack (MET)

Path 3 of ``func`` setup, group clk::

                        0.0775    0.0033    2.2417 ^ u_deskew.u_fft.u_delay128.read_capture[16]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
         7   40.3603    0.1501    0.4878    2.7295 v u_deskew.u_fft.u_delay128.read_capture[16]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
         1   99.2511    1.3500    1.1255    8.0716 v _063480_/Y (sg13g2_nand3_1)
                        1.3504    0.0211    8.0927 v u_deskew.u_fft.gen_level[0].u_butterfly.out_data[27]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                        0.0818    0.0013    9.3785 ^ u_deskew.u_fft.gen_level[0].u_butterfly.out_data[27]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.6274    8.6036   library setup time
                                            0.5109   slack (MET)

Path 4 of ``func`` setup, group clk::

                        0.0775    0.0033    2.2417 ^ u_deskew.u_fft.u_delay128.read_capture[16]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
         7   40.3603    0.1501    0.4878    2.7295 v u_deskew.u_fft.u_delay128.read_capture[16]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
         1  105.6725    1.4370    1.1805    7.9730 v _063463_/Y (sg13g2_nand3_1)
                        1.4378    0.0303    8.0033 v u_deskew.u_fft.gen_level[0].u_butterfly.out_data[22]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                        0.0585    0.0020    9.3382 ^ u_deskew.u_fft.gen_level[0].u_butterfly.out_data[22]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.6454    8.5454   library setup time
                                            0.5421   slack (MET)

Path 5 of ``func`` setup, group clk::

                        0.0775    0.0033    2.2417 ^ u_deskew.u_fft.u_delay128.read_capture[16]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
         7   40.3603    0.1501    0.4878    2.7295 v u_deskew.u_fft.u_delay128.read_capture[16]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
         1   89.9000    1.2271    1.0234    7.9728 v _063476_/Y (sg13g2_nand3_1)
                        1.2277    0.0226    7.9954 v u_deskew.u_fft.gen_level[0].u_butterfly.out_data[26]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                        0.0818    0.0016    9.3788 ^ u_deskew.u_fft.gen_level[0].u_butterfly.out_data[26]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.6113    8.6201   library setup time
                                            0.6246   slack (MET)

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
     - +4.3026
     - 5206 of 9778
   * - Farrow interpolator
     - 460
     - ``u_phase_path.u_farrow.op_next[19]$_DFF_P_/D``
     - +0.7536
     - 24 of 9778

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
     - +0.4074
     - 25
     - 8.121
     - 2.242
     - 1.931
     - 1.299 at ``_063466_`` (sg13g2_nand3_1, 116.7 fF, fanout 1)
   * - 2
     - ``u_deskew.u_fft.u_delay128.read_capture[16]$_DFF_P_``
     - ``u_deskew.u_fft.gen_level[0].u_butterfly.out_data[24]$_DFF_P_/D``
     - +0.4547
     - 26
     - 8.101
     - 2.242
     - 1.931
     - 1.129 at ``_063469_`` (sg13g2_nand3_1, 98.9 fF, fanout 1)
   * - 3
     - ``u_deskew.u_fft.u_delay128.read_capture[16]$_DFF_P_``
     - ``u_deskew.u_fft.gen_level[0].u_butterfly.out_data[27]$_DFF_P_/D``
     - +0.5109
     - 26
     - 8.093
     - 2.242
     - 1.972
     - 1.125 at ``_063480_`` (sg13g2_nand3_1, 99.3 fF, fanout 1)
   * - 4
     - ``u_deskew.u_fft.u_delay128.read_capture[16]$_DFF_P_``
     - ``u_deskew.u_fft.gen_level[0].u_butterfly.out_data[22]$_DFF_P_/D``
     - +0.5421
     - 25
     - 8.003
     - 2.242
     - 1.931
     - 1.181 at ``_063463_`` (sg13g2_nand3_1, 105.7 fF, fanout 1)
   * - 5
     - ``u_mbist.done_q$_DFFE_PP0P_``
     - ``bist_done``
     - +0.6060
     - 3
     - 5.759
     - 2.192
     - 2.143
     - 1.212 at ``rebuffer7676`` (sg13g2_inv_1, 134.6 fF, fanout 1)

Ranked by the slack of each of the 9988 endpoints that ``sta.tsv`` lists for
max delay, with each path taken from ``setup.rpt``, which holds 20 paths (5 in
asynchronous, 5 in path delay, 5 in clk, 5 in reg_clk).

Path 1 of ``bist`` setup, group clk::

                        0.0775    0.0033    2.2417 ^ u_deskew.u_fft.u_delay128.read_capture[16]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
         7   40.3603    0.1501    0.4878    2.7295 v u_deskew.u_fft.u_delay128.read_capture[16]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
         1  116.6986    1.5834    1.2989    8.0883 v _063466_/Y (sg13g2_nand3_1)
                        1.5842    0.0325    8.1208 v u_deskew.u_fft.gen_level[0].u_butterfly.out_data[23]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                        0.0584    0.0016    9.3378 ^ u_deskew.u_fft.gen_level[0].u_butterfly.out_data[23]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.6622    8.5282   library setup time
                                            0.4074   slack (MET)

Path 2 of ``bist`` setup, group clk::

                        0.0775    0.0033    2.2417 ^ u_deskew.u_fft.u_delay128.read_capture[16]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
         7   40.3603    0.1501    0.4878    2.7295 v u_deskew.u_fft.u_delay128.read_capture[16]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
         1   98.8894    1.3453    1.1286    8.0796 v _063469_/Y (sg13g2_nand3_1)
                        1.3458    0.0214    8.1009 v u_deskew.u_fft.gen_level[0].u_butterfly.out_data[24]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                        0.0584    0.0017    9.3379 ^ u_deskew.u_fft.gen_level[0].u_butterfly.out_data[24]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.6348    8.5556   library setup time
                                            0.4547   slack (MET)

Path 3 of ``bist`` setup, group clk::

                        0.0775    0.0033    2.2417 ^ u_deskew.u_fft.u_delay128.read_capture[16]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
         7   40.3603    0.1501    0.4878    2.7295 v u_deskew.u_fft.u_delay128.read_capture[16]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
         1   99.2511    1.3500    1.1255    8.0716 v _063480_/Y (sg13g2_nand3_1)
                        1.3504    0.0211    8.0927 v u_deskew.u_fft.gen_level[0].u_butterfly.out_data[27]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                        0.0818    0.0013    9.3785 ^ u_deskew.u_fft.gen_level[0].u_butterfly.out_data[27]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.6274    8.6036   library setup time
                                            0.5109   slack (MET)

Path 4 of ``bist`` setup, group clk::

                        0.0775    0.0033    2.2417 ^ u_deskew.u_fft.u_delay128.read_capture[16]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
         7   40.3603    0.1501    0.4878    2.7295 v u_deskew.u_fft.u_delay128.read_capture[16]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
         1  105.6725    1.4370    1.1805    7.9730 v _063463_/Y (sg13g2_nand3_1)
                        1.4378    0.0303    8.0033 v u_deskew.u_fft.gen_level[0].u_butterfly.out_data[22]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                        0.0585    0.0020    9.3382 ^ u_deskew.u_fft.gen_level[0].u_butterfly.out_data[22]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.6454    8.5454   library setup time
                                            0.5421   slack (MET)

Path 5 of ``bist`` setup, group clk::

                        0.0721    0.0016    2.1925 ^ u_mbist.done_q$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
         5  102.9345    0.6550    0.7902    2.9827 ^ u_mbist.done_q$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
         1  134.6059    0.9502    1.2120    5.2896 ^ rebuffer7676/Y (sg13g2_inv_1)
                        0.1679    0.0014    5.7586 ^ bist_done (out)
                        0.0709    0.0028    9.5496 ^ u_deskew.u_out_reorder.output_memories.u_outro0.port_a_capture[5]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 -2.9628    6.3646   output external delay
                                            0.6060   slack (MET)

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
     - +4.3026
     - 5249 of 9988
   * - Farrow interpolator
     - 460
     - ``u_phase_path.u_farrow.op_next[19]$_DFF_P_/D``
     - +0.7536
     - 25 of 9988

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
     - ``u_phase_path.u_history.u_hist_bank2.bist_addr[1]$_DFF_PP0_``
     - ``u_phase_path.u_history.u_hist_bank2.u_mem/A_BIST_ADDR[1]``
     - +0.0682
     - 0
     - 0.969
     - 0.820
     - 0.588
     - 0.148 at ``u_phase_path.u_history.u_hist_bank2.bist_addr[1]$_DFF_PP0_`` (sg13g2_sdfrbpq_1, 15.7 fF, fanout 2)
   * - 2
     - ``u_deskew.u_out_reorder.output_memories.u_outro1.write_data_q[17]$_DFFE_PP0P_``
     - ``u_deskew.u_out_reorder.output_memories.u_outro1.u_mem/A_DIN[17]``
     - +0.0719
     - 1
     - 1.013
     - 0.776
     - 0.582
     - 0.141 at ``u_deskew.u_out_reorder.output_memories.u_outro1.write_data_q[17]$_DFFE_PP0P_`` (sg13g2_sdfrbpq_1, 11.9 fF, fanout 2)
   * - 3
     - ``u_phase_path.u_history.u_hist_bank3.bist_addr[3]$_DFF_PP0_``
     - ``u_phase_path.u_history.u_hist_bank3.u_mem/A_BIST_ADDR[3]``
     - +0.0745
     - 1
     - 1.005
     - 0.823
     - 0.589
     - 0.130 at ``u_phase_path.u_history.u_hist_bank3.bist_addr[3]$_DFF_PP0_`` (sg13g2_sdfrbpq_1, 7.0 fF, fanout 2)
   * - 4
     - ``u_phase_path.u_history.u_hist_bank3.bist_addr[1]$_DFF_PP0_``
     - ``u_phase_path.u_history.u_hist_bank3.u_mem/A_BIST_ADDR[1]``
     - +0.0750
     - 0
     - 0.973
     - 0.820
     - 0.589
     - 0.151 at ``u_phase_path.u_history.u_hist_bank3.bist_addr[1]$_DFF_PP0_`` (sg13g2_sdfrbpq_1, 17.3 fF, fanout 3)
   * - 5
     - ``u_deskew.u_ring.u_ring1.bist_addr[0]$_DFF_PP0_``
     - ``u_deskew.u_ring.u_ring1.u_mem/B_BIST_ADDR[0]``
     - +0.0783
     - 0
     - 0.968
     - 0.819
     - 0.589
     - 0.149 at ``u_deskew.u_ring.u_ring1.bist_addr[0]$_DFF_PP0_`` (sg13g2_sdfrbpq_1, 16.3 fF, fanout 3)

Ranked by the slack of each of the 9731 endpoints that ``sta.tsv`` lists for
min delay, with each path taken from ``hold.rpt``, which holds 15 paths (5 in
asynchronous, 5 in clk, 5 in reg_clk).

Path 1 of ``func`` hold, group clk::

                        0.0314    0.0011    0.8198 ^ u_phase_path.u_history.u_hist_bank2.bist_addr[1]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
         2   15.7211    0.0531    0.1476    0.9675 ^ u_phase_path.u_history.u_hist_bank2.bist_addr[1]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                        0.0709    0.0011    0.9686 ^ u_phase_path.u_history.u_hist_bank2.u_mem/A_BIST_ADDR[1] (RM_IHPSG13_2P_256x16_c2_bm_bist)
                        0.0230    0.0010    0.5882 ^ u_phase_path.u_history.u_hist_bank2.u_mem/A_BIST_CLK (RM_IHPSG13_2P_256x16_c2_bm_bist)
                                  0.2951    0.9004   library hold time
                                            0.0682   slack (MET)

Path 2 of ``func`` hold, group clk::

                        0.0343    0.0008    0.7759 ^ u_deskew.u_out_reorder.output_memories.u_outro1.write_data_q[17]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
         2   11.8683    0.0434    0.1407    0.9166 ^ u_deskew.u_out_reorder.output_memories.u_outro1.write_data_q[17]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
                        0.0766    0.0107    1.0131 ^ u_deskew.u_out_reorder.output_memories.u_outro1.u_mem/A_DIN[17] (RM_IHPSG13_2P_256x32_c2_bm_bist)
                        0.0295    0.0012    0.5824 ^ u_deskew.u_out_reorder.output_memories.u_outro1.u_mem/A_CLK (RM_IHPSG13_2P_256x32_c2_bm_bist)
                                  0.3417    0.9412   library hold time
                                            0.0719   slack (MET)

Path 3 of ``func`` hold, group clk::

                        0.0338    0.0027    0.8228 ^ u_phase_path.u_history.u_hist_bank3.bist_addr[3]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
         2    6.9992    0.0318    0.1303    0.9531 ^ u_phase_path.u_history.u_hist_bank3.bist_addr[3]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                        0.0377    0.0002    1.0046 ^ u_phase_path.u_history.u_hist_bank3.u_mem/A_BIST_ADDR[3] (RM_IHPSG13_2P_256x16_c2_bm_bist)
                        0.0235    0.0011    0.5891 ^ u_phase_path.u_history.u_hist_bank3.u_mem/A_BIST_CLK (RM_IHPSG13_2P_256x16_c2_bm_bist)
                                  0.3240    0.9302   library hold time
                                            0.0745   slack (MET)

Path 4 of ``func`` hold, group clk::

                        0.0318    0.0010    0.8201 ^ u_phase_path.u_history.u_hist_bank3.bist_addr[1]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
         3   17.3416    0.0574    0.1514    0.9715 ^ u_phase_path.u_history.u_hist_bank3.bist_addr[1]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                        0.0765    0.0010    0.9725 ^ u_phase_path.u_history.u_hist_bank3.u_mem/A_BIST_ADDR[1] (RM_IHPSG13_2P_256x16_c2_bm_bist)
                        0.0235    0.0011    0.5891 ^ u_phase_path.u_history.u_hist_bank3.u_mem/A_BIST_CLK (RM_IHPSG13_2P_256x16_c2_bm_bist)
                                  0.2913    0.8974   library hold time
                                            0.0750   slack (MET)

Path 5 of ``func`` hold, group clk::

                        0.0304    0.0010    0.8189 ^ u_deskew.u_ring.u_ring1.bist_addr[0]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
         3   16.2506    0.0545    0.1487    0.9676 ^ u_deskew.u_ring.u_ring1.bist_addr[0]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                        0.0727    0.0008    0.9684 ^ u_deskew.u_ring.u_ring1.u_mem/B_BIST_ADDR[0] (RM_IHPSG13_2P_256x32_c2_bm_bist)
                        0.0237    0.0021    0.5886 ^ u_deskew.u_ring.u_ring1.u_mem/B_BIST_CLK (RM_IHPSG13_2P_256x32_c2_bm_bist)
                                  0.2944    0.8901   library hold time
                                            0.0783   slack (MET)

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
     - ``u_phase_path.u_history.u_hist_bank2.bist_addr[1]$_DFF_PP0_``
     - ``u_phase_path.u_history.u_hist_bank2.u_mem/A_BIST_ADDR[1]``
     - +0.0682
     - 0
     - 0.969
     - 0.820
     - 0.588
     - 0.148 at ``u_phase_path.u_history.u_hist_bank2.bist_addr[1]$_DFF_PP0_`` (sg13g2_sdfrbpq_1, 15.7 fF, fanout 2)
   * - 2
     - ``u_deskew.u_out_reorder.output_memories.u_outro1.write_data_q[17]$_DFFE_PP0P_``
     - ``u_deskew.u_out_reorder.output_memories.u_outro1.u_mem/A_DIN[17]``
     - +0.0719
     - 1
     - 1.013
     - 0.776
     - 0.582
     - 0.141 at ``u_deskew.u_out_reorder.output_memories.u_outro1.write_data_q[17]$_DFFE_PP0P_`` (sg13g2_sdfrbpq_1, 11.9 fF, fanout 2)
   * - 3
     - ``u_phase_path.u_history.u_hist_bank3.bist_addr[3]$_DFF_PP0_``
     - ``u_phase_path.u_history.u_hist_bank3.u_mem/A_BIST_ADDR[3]``
     - +0.0745
     - 1
     - 1.005
     - 0.823
     - 0.589
     - 0.130 at ``u_phase_path.u_history.u_hist_bank3.bist_addr[3]$_DFF_PP0_`` (sg13g2_sdfrbpq_1, 7.0 fF, fanout 2)
   * - 4
     - ``u_phase_path.u_history.u_hist_bank3.bist_addr[1]$_DFF_PP0_``
     - ``u_phase_path.u_history.u_hist_bank3.u_mem/A_BIST_ADDR[1]``
     - +0.0750
     - 0
     - 0.973
     - 0.820
     - 0.589
     - 0.151 at ``u_phase_path.u_history.u_hist_bank3.bist_addr[1]$_DFF_PP0_`` (sg13g2_sdfrbpq_1, 17.3 fF, fanout 3)
   * - 5
     - ``u_deskew.u_ring.u_ring1.bist_addr[0]$_DFF_PP0_``
     - ``u_deskew.u_ring.u_ring1.u_mem/B_BIST_ADDR[0]``
     - +0.0783
     - 0
     - 0.968
     - 0.819
     - 0.589
     - 0.149 at ``u_deskew.u_ring.u_ring1.bist_addr[0]$_DFF_PP0_`` (sg13g2_sdfrbpq_1, 16.3 fF, fanout 3)

Ranked by the slack of each of the 9941 endpoints that ``sta.tsv`` lists for
min delay, with each path taken from ``hold.rpt``, which holds 15 paths (5 in
asynchronous, 5 in clk, 5 in reg_clk).

Path 1 of ``bist`` hold, group clk::

                        0.0314    0.0011    0.8198 ^ u_phase_path.u_history.u_hist_bank2.bist_addr[1]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
         2   15.7211    0.0531    0.1476    0.9675 ^ u_phase_path.u_history.u_hist_bank2.bist_addr[1]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                        0.0709    0.0011    0.9686 ^ u_phase_path.u_history.u_hist_bank2.u_mem/A_BIST_ADDR[1] (RM_IHPSG13_2P_256x16_c2_bm_bist)
                        0.0230    0.0010    0.5882 ^ u_phase_path.u_history.u_hist_bank2.u_mem/A_BIST_CLK (RM_IHPSG13_2P_256x16_c2_bm_bist)
                                  0.2951    0.9004   library hold time
                                            0.0682   slack (MET)

Path 2 of ``bist`` hold, group clk::

                        0.0343    0.0008    0.7759 ^ u_deskew.u_out_reorder.output_memories.u_outro1.write_data_q[17]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
         2   11.8683    0.0434    0.1407    0.9166 ^ u_deskew.u_out_reorder.output_memories.u_outro1.write_data_q[17]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
                        0.0766    0.0107    1.0131 ^ u_deskew.u_out_reorder.output_memories.u_outro1.u_mem/A_DIN[17] (RM_IHPSG13_2P_256x32_c2_bm_bist)
                        0.0295    0.0012    0.5824 ^ u_deskew.u_out_reorder.output_memories.u_outro1.u_mem/A_CLK (RM_IHPSG13_2P_256x32_c2_bm_bist)
                                  0.3417    0.9412   library hold time
                                            0.0719   slack (MET)

Path 3 of ``bist`` hold, group clk::

                        0.0338    0.0027    0.8228 ^ u_phase_path.u_history.u_hist_bank3.bist_addr[3]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
         2    6.9992    0.0318    0.1303    0.9531 ^ u_phase_path.u_history.u_hist_bank3.bist_addr[3]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                        0.0377    0.0002    1.0046 ^ u_phase_path.u_history.u_hist_bank3.u_mem/A_BIST_ADDR[3] (RM_IHPSG13_2P_256x16_c2_bm_bist)
                        0.0235    0.0011    0.5891 ^ u_phase_path.u_history.u_hist_bank3.u_mem/A_BIST_CLK (RM_IHPSG13_2P_256x16_c2_bm_bist)
                                  0.3240    0.9302   library hold time
                                            0.0745   slack (MET)

Path 4 of ``bist`` hold, group clk::

                        0.0318    0.0010    0.8201 ^ u_phase_path.u_history.u_hist_bank3.bist_addr[1]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
         3   17.3416    0.0574    0.1514    0.9715 ^ u_phase_path.u_history.u_hist_bank3.bist_addr[1]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                        0.0765    0.0010    0.9725 ^ u_phase_path.u_history.u_hist_bank3.u_mem/A_BIST_ADDR[1] (RM_IHPSG13_2P_256x16_c2_bm_bist)
                        0.0235    0.0011    0.5891 ^ u_phase_path.u_history.u_hist_bank3.u_mem/A_BIST_CLK (RM_IHPSG13_2P_256x16_c2_bm_bist)
                                  0.2913    0.8974   library hold time
                                            0.0750   slack (MET)

Path 5 of ``bist`` hold, group clk::

                        0.0304    0.0010    0.8189 ^ u_deskew.u_ring.u_ring1.bist_addr[0]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
         3   16.2506    0.0545    0.1487    0.9676 ^ u_deskew.u_ring.u_ring1.bist_addr[0]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                        0.0727    0.0008    0.9684 ^ u_deskew.u_ring.u_ring1.u_mem/B_BIST_ADDR[0] (RM_IHPSG13_2P_256x32_c2_bm_bist)
                        0.0237    0.0021    0.5886 ^ u_deskew.u_ring.u_ring1.u_mem/B_BIST_CLK (RM_IHPSG13_2P_256x32_c2_bm_bist)
                                  0.2944    0.8901   library hold time
                                            0.0783   slack (MET)
