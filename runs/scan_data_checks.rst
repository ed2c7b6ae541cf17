Scan data checks in mission mode
================================

With ``scan_en`` held at 0 the scan flops still check ``SCD`` against the
clock, because the kit's setup arc on ``SCD`` is conditioned on ``CLK``
and ``RESET_B`` as well as ``SCE`` and the hold arc has no condition. The
chains are stitched by location and pass between the ``clk`` and
``reg_clk`` registers, so the mission mode timed them as crossings::

    max_delay/setup group reg_clk
    u_regport.hold_wdata[9]$_DFFE_PP_/SCD (sg13g2_sdfrbpq_1)  199.04  200.33   -1.29 (VIOLATED)
    max_delay/setup group clk
    u_deskew.u_fft.gen_level[0].u_butterfly.out_data[28]$_DFF_P_/SCD (sg13g2_sdfrbpq_2) 7339.75 7340.34   -0.59 (VIOLATED)

A false path to every ``SCD`` pin was tried first. It removed the paths
but left each pin as an unconstrained endpoint, which the timer's own
setup check reported (5,896 endpoints). The mission and self-test modes
now disable the ``CLK`` to ``SCD`` check arcs of the scan flops, so the
pins are no endpoints there and are timed in the shift mode only.

.. list-table::
   :header-rows: 1

   * - Run
     - SCD in mission mode
     - WNS (ns)
     - TNS (ns)
     - Unconstrained endpoints
   * - 3
     - checked
     - -1.29
     - -7.34
     - 0
   * - trial
     - false path
     - not read
     - not read
     - 5,896
   * - 4
     - check arcs disabled
     - +0.56
     - 0.00
     - 0

Sign-off's early run then failed ``constrained`` on 27 endpoints in every
mode. The scan shift constraints held ``bist_mode`` at 0, and the timer
folds the self-test controller's clock gate (enable
``bist_mode & ~done_q``) to a constant when its enable is 0, even with
``SCE`` free, so that controller's registers were unclocked in shift. The
shift mode now leaves ``bist_mode`` free, and ``constrained`` passes 26 of
26 items. In mission mode the same gate stops the controller's 65
registers, which the timer reports as unclocked. Sign-off accepts that,
because those registers are timed in the shift and self-test modes. A gate
enable taken from a register (``bist_mode`` registered first) would keep
them clocked in every mode.

The early run could not read the first DEF at all, because the layout had
been made with the kit's own technology LEF, whose via rules differ from
the platform LEF that sign-off uses::

    [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
    [ERROR ODB-0421] DEF parser returns an error!

Synthesis and layout now read the platform's technology and cell LEF.
