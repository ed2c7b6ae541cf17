Placement timing of the full RTL
================================

Run 7 is the full RTL at 1f2b5a9 (48,921 cells, 47,468 logic cells,
8,053 flops) on the 1,668 by 2,363 um core. After timing-driven placement
and repair, setup meets with 0.61 ns to spare at the slow corner with scan
flops, clock gates, 5% derates and 3% uncertainty, against a target of
-0.37 ns at this stage. The utilization is 50.9%. The eight chains hold
1,006 or 1,007 flops each. The placed netlist is proved equal to the RTL
with ``scan_en`` held at 0, and sign-off's early run passes ``sdc``,
``exceptions`` and ``constrained`` in all three modes.

To see which RTL paths are long, the stitched placement was timed again
after electrical repair only, before timing repair. It misses by 0.82 ns
(TNS -33.92 ns, 103 endpoints)::

    u_deskew.u_weight.u_weights.wdata_q[29]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)    6.85    7.66   -0.82 (VIOLATED)
    u_deskew.u_fft.u_delay64.read_capture[5]$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.76    7.40   -0.64 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Unit
     - Start
     - End
     - Cells
     - Slack (ns)
     - Cause
   * - ``pnc_weight`` (weight access)
     - ``u_fft.output_start``
     - ``u_weight.u_weights.wdata_q``, ``access_wen``, ``access_ren``
     - 12 to 13
     - -0.82
     - 4.5 ns in the first three cells, which drive the engine's output
       start across the south band to the weight macro at its east end
   * - ``pnc_fft`` (``u_delay64``)
     - ``u_mem`` (``B_DOUT``, ``A_DOUT``)
     - ``read_capture``, ``port_a_capture``
     - 2
     - -0.64
     - 5.46 ns clock to output, then 1.2 to 1.3 ns in the bypass gate,
       whose capture register was placed away from the pins
   * - ``pnc_fft`` (level 0 butterfly)
     - ``gen_level[0].u_butterfly.gen_marker[0].gen_held.held``
     - ``gen_level[0].u_butterfly.out_data``
     - 30
     - -0.38
     - add, scaling and saturation in one cycle, with 1.26 ns in one cell
       that drives a long wire
   * - ``pnc_farrow`` into ``pnc_rotator``
     - ``u_farrow.h_value[0]``
     - ``u_rotator.start_z``
     - 37
     - -0.30
     - the angle difference and the rotator's start angle in one cycle
   * - ``pnc_farrow``
     - ``u_farrow.sum_save``
     - ``u_farrow.h_value``
     - 38
     - -0.06
     - one Horner step (product, shift and add) in one cycle

The synthesis estimate, which counts no repair, names the same arithmetic
at 29 to 37 levels of logic: the rotator and vectoring CORDIC stages
(``g_stage[2].stage_state``, 33 levels), the twiddle products
(``gen_level[3].gen_twiddle.u_twiddle.product_common``, 35 to 37 levels)
and the weighting's ``real_low`` (31 levels), all about 1 ns short by its
wire model. These exceed the budget of 20 to 25 levels a cycle and are the
paths to shorten first, since setup reads about 0.6 ns worse at global
routing than at placement. The weight access path wants a local copy of
the engine's output start beside the weight wrapper, or a grant decided
one cycle earlier.

The equivalence target was seen to fail once: a copy of the placed netlist
with one AND gate turned into an OR gave no proof, which the target counts
as a failure (``tools/logs/equivalence.txt``).

Hold was read with ideal clocks only (-0.48 ns, TNS -124.04 ns, most of it
at macro inputs) and is not judged before the clock tree. The clock tree,
routing, hold repair and every post-route check have not been run.
