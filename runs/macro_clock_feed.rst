Macro clock feed and tree root
==============================

The clock check of run 21's layout failed on skew. With sign-off's
slow-corner parasitics the register sinks of ``clk`` spread over 485 ps,
against the 300 ps that the project's check allows and the 150 ps that the
tree was built for. The tree builder itself reported 114 ps::

    [INFO CTS-0901]  Latency 1917.2 - 2031.4 ps, skew 114.2 ps, largest slew at a register 84.7 ps

The databases saved inside the clock stage showed where the skew came
from. Right after the tree the sinks spread over 114 ps (1.917 to
2.031 ns). After the macro clock pins were hung on the tree they spread
over 465 ps, and repair did not change that. Each macro's buffer stood at
the macro's clock pins and took its input from a net of the tree's second
level, so each of those nets gained 500 to 1,234 um of wire and up to six
loads. The FFT engine's registers kept their arrivals (1.93 to 2.05 ns),
and most of the others came 0.1 to 0.36 ns later.

The clock stage now feeds each macro through two buffers. The first
stands beside the driver of the tap, so the tree's net gains only a
short stub and one input, and the second stands at the macro's clock
pins. Macros within 250 um of each other share the first buffer. A tap is
picked by the arrival that it would give at the pins, with 0.25 ns for
the two buffers and 0.3 ns a millimetre for the trunk wire. The trunks'
measured arrivals then correct each pick once, because the estimate was
up to 0.15 ns off.

The tree's root also moved. It stood at the ``clk`` port on the west
edge, and the first branch point was at (448, 706) um. A buffer at the
port now drives a trunk to a root buffer at the centre of the core, and
the tree is built from there. This added about 0.2 ns of insertion delay,
which the port budgets follow, since the constraints are read again after
the tree.

Run 23 is the rebuilt layout, with an advance of 0.85 ns asked. Run 22 is
run 20's flow rebuilt on this machine, which gave the same figures. Skew
and advance are from the project's clock check on the flow's own
extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 22
     - Run 23
   * - Register skew at the tree stage, slow (ps)
     - 465
     - 143
   * - Register skew after routing, slow (ps)
     - 440
     - 195
   * - Register skew after routing, typical (ps)
     - 279
     - 123
   * - Mean register arrival after routing, slow (ns)
     - 1.88
     - 1.93
   * - Macro clock advance after routing, slow (ns)
     - 0.62 to 0.80
     - 0.69 to 0.90
   * - Setup WNS, final stage (ns)
     - +0.50
     - +0.65
   * - Hold WNS, final stage (ns)
     - +0.07
     - +0.07
   * - Global route overflow (gcell edges)
     - 1
     - 1
   * - Router markers
     - 0
     - 0

An advance of 0.9 ns was tried first, and the weight memory's clock pin
came 1.004 ns ahead after routing, just over the check's 1.0 ns. With
0.85 ns every macro pin lies inside the window with at least 87 ps to
spare.

Skew after routing is still above the tree's 150 ps aim. Its spread was
not traced further.
