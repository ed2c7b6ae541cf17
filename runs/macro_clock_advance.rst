Macro clock advance
===================

The first clock tree took the macros' clock pins as ordinary sinks. The
tree reached the registers at 2.11 to 2.22 ns (skew 111 ps), and the
macro inputs then missed hold by up to 1 ns, since the macros' input hold
at the slow corner is up to 1.07 ns against a channel register's 0.3 ns
clock to output. Hold repair inserted 4,188 cells, most of them in chains
on the registered macro inputs (``tools/logs/macro_clock_advance.txt``).

The hold cells also load the nets that the observe registers read, and the
worst setup path became ``u_ring0.bist_data`` into ``u_ring0.observe_q``
with 0.05 ns to spare.

The clock stage now takes the macros' clock pins off the clock before the
tree is built. After the tree, each macro gets one buffer beside its pins,
driven from the tree buffer whose slow-corner arrival is nearest the
registers' mean arrival less the advance. Four advances were tried.

.. list-table::
   :header-rows: 1

   * - Run
     - Advance asked (ns)
     - Hold cells
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Utilization
   * - 8
     - none
     - 4,188
     - +0.05
     - +0.10
     - 53.0%
   * - 9
     - 0.8
     - 2,373
     - +0.50
     - +0.10
     - 52.6%
   * - 10
     - 1.3
     - 189
     - +0.62
     - +0.10
     - 52.1%
   * - 11
     - 1.8
     - 8,502
     - -0.11
     - -0.99
     - 54.0%

Hold WNS is measured against the 0.1 ns margin of the repair. With 1.8 ns
hold still fails by 0.99 ns after 8,502 cells. Its failing ends were not
looked at, but a macro clocked that early leaves its outputs' capture
registers the least hold time. At 256 points the flow kept 1.3 ns
(the 128-point RTL was tuned again, see transform_length_128.rst). In run
10 the registers' mean arrival is 2.45 ns at the slow corner and 1.21 ns
at the fast one, and the macro clock pins see 1.14 to 1.50 ns and 0.58 to
0.85 ns, so the advance that results is 1.0 to 1.3 ns at the slow corner
and 0.4 to 0.6 ns at the fast one, against the 0.8 ns that the
specification plans.

All thirteen macros were hung on one tree net (``clknet_leaf_0_clk``),
because its arrival came nearest the target and the distance term was
small. Its long wire was left to the repair, and its slew and the skew
between the macros are to be checked after routing. The clock reaches the
engine's clock gate 1.4 ns before its last register, which costs the
gating check 1.7 ns of skew without failing it. These runs used
estimated wires on placed cells: routing, extraction and sign-off timing
have not been run on them.
