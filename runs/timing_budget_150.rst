Timing budget of the 150 MHz grade
==================================

At 6.667 ns every path loses 0.718 ns against release 1.2 (0.740 ns of
period, less 0.022 ns of uncertainty), so every endpoint with less than
+1.02 ns of setup slack in release 1.2's sign-off misses the placed aim of
+0.3 ns. Release 1.2's sign-off (run 60, ``func`` and ``bist`` at the slow
corner, the endpoint slacks that the sign-off command writes with each
timing run) has 56 such endpoints in each of the two modes, the same 56 in
both. No port path, sample-rate select, Farrow register or bank rotation
register is among them. The worst input path, ``wd_valid`` to the
``wd_ready`` register, had +1.855 ns, and the worst output path
(``wd_ready``) +2.178 ns.

.. list-table:: Endpoints under +1.02 ns in release 1.2's sign-off, by unit
   :header-rows: 1

   * - Unit
     - Endpoint registers (start registers)
     - Endpoints
     - Worst (ns)
   * - weighting
     - ``real_low`` (``x_q``), ``imag_high`` and ``imag_low``
       (``w_difference``), ``real_high`` (``x_q``), ``common_low``
       (``x_sum``): the byte products; ``scaled_i`` (``common_low``): the
       complex sums
     - 12
     - +0.764
   * - twiddle multipliers, levels 1, 3 and 5
     - ``product_i`` (``sample_i``, ``u_rom.entry_q``) and
       ``product_common`` (``sample_sum``): the 16 by 17 products
     - 13
     - +0.799
   * - butterflies, levels 0, 3 and 5
     - level 0 ``out_data`` (``gen_marker[0].held``, ``input_data``);
       level 5 ``out_data`` and its register delay line (``count``);
       level 3 ``out_data`` (``count``)
     - 11
     - +0.890
   * - rotator
     - ``start_z`` (``u_farrow.h_value``): the offset's product by 21,845;
       ``g_stage[1]``, ``[2]`` and ``[5]`` (the stage before), and
       ``rotated_data``: the CORDIC iteration pairs
     - 14
     - +0.880
   * - vectoring CORDIC
     - ``g_stage[1]``, ``[2]`` and ``[3]`` (the stage before): the
       iteration pairs
     - 5
     - +0.947
   * - window delay
     - ``product_sum`` (``product_phase``): the sweep step's product
     - 2
     - +0.972

The list was read from run 60's ``timing/func/slow_1p08V_125C/sta.tsv``
and ``timing/bist/slow_1p08V_125C/sta.tsv`` (rows of kind ``slack``, setup,
under 1.02 ns). The fix chosen for each unit, and the placed slack that it
gave, are in the section below.

Fixes and placed slack
----------------------

The fixes are described in the runs record Layout of release 2.0 (section
RTL). None moves a unit's latency. Placed slack at the slow corner, with
ideal clocks, the macro clock pins at the tree's planned advance, scan
flops, clock gates, 5% derates and 0.200 ns of uncertainty, on run 69's
placement (the release RTL and flow), worst endpoint of each unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.2's sign-off, at 7.407 ns
     - Fix
     - Placed at 6.667 ns (run 69)
   * - weighting
     - +0.764
     - rounding sums from the byte products, the carry split over two
       stages
     - +0.78
   * - twiddle multipliers
     - +0.799
     - none
     - +0.69
   * - butterflies
     - +0.890
     - combine and swap selects a cycle ahead; the delay pair's channel
       widened for level 0
     - +0.85 (register delay lines +0.83)
   * - rotator
     - +0.880
     - three copies of each stage's direction bit
     - +0.81
   * - vectoring CORDIC
     - +0.947
     - three copies of each stage's direction bit
     - +0.79
   * - window delay
     - +0.972
     - ``wd_valid`` as the last select of ``wd_ready``
     - +0.85
   * - Farrow interpolator
     - over +1.02
     - none
     - +0.60

The block's worst placed slack is +0.60 ns, on the Farrow interpolator,
against the aim of +0.3 ns. At sign-off (run 71) the worst setup slack is
+0.642 ns, on the level 3 twiddle product, and ``wd_valid`` into the
``wd_ready`` register has +1.232 ns.
