Clock skew trace
================

Run 24 signed off the layout of run 23 with the register sinks of ``clk``
spread over 207 ps at the slow corner, against the tree's aim of 150 ps,
and with a fast-corner hold slack of +0.068 ns. The spread was traced on
that layout with the project's clock check (arrivals of every register
clock pin on sign-off's extracted parasitics, derates off) and with the
chain of clock cells above each sink, read from the final database. The
tree's own arrivals on estimated wires come from the same check on the
database after the tree (``5_cts``).

Where the spread comes from
---------------------------

Every register of ``clk`` hangs below the root buffer at the centre. The
test clock multiplexer is not on their path, and the macros' own feed
buffers drive only the macro clock pins. The builder mixed three depths
below the root and balanced them with wire on estimated parasitics.
Routed, the shallow branches come out early and the gated ones late.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Where
     - Mean arrival after routing (ns)
     - From the mean (ps)
   * - six levels, ungated
     - 139
     - north strip and the far west
     - 1.987
     - -54
   * - seven levels, ungated
     - 2,199
     - whole core
     - 2.035
     - -6
   * - seven levels, behind a clock gate
     - 3,549
     - whole core
     - 2.040
     - -1
   * - eight levels, behind a clock gate
     - 967
     - centre and east
     - 2.066
     - +25
   * - all
     - 6,854
     -
     - 2.041
     - 0

The earliest sinks (the north strip's sample registers, 1.932 ns) hang on
a branch that runs 1.2 mm north from the root, 0.3 mm west and back
0.45 mm east, with one buffer fewer than the rest. The latest (the delay
line's capture registers in the channel between ``u_delay128`` and
``u_delay64``, 2.139 ns)
hang on a branch that enters the channel, leaves it south of
``u_delay64`` and enters it again. On estimated wires the whole tree
spread over 149 ps (standard deviation 24.7 ps), routed over 207 ps
(29.2 ps). By region the means moved little (north strip -29 ps, west
pair channels +17 ps), so the spread grows branch by branch, where the
routed wire of a branch differs from its estimate, and not in one region.

What was tried
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Tree's own skew (ps)
     - Routed skew, slow (ps)
     - Result
   * - 23
     - tree limit 150 ps
     - 145
     - 195 (flow's extraction), 207 (sign-off's)
     - kept
   * - 25
     - tree limit 90 ps
     - 97
     - 227
     - deeper tree, wider once routed
   * - 26
     - run 25 with every clock net at twice the spacing
     - 97
     - 205
     - global routing left 5 gcell edges over
   * - 32
     - run 23 with at most 300 um between two clock cells
     - 121
     - not routed
     - 25 levels and 3.4 ns of latency, and global routing left 2 edges
       over
   * - 25 and 27
     - the router's own repair of the routed tree, judged by skew
     - 
     - 227 to 178, and 195 to 195
     - not kept: no gain on the second layout

Routed skews in this table are read on the flow's own extraction, which
gave 195 ps where sign-off's gave 207 ps on the same layout. The router's
repair judges a clock by all its sinks, so it counted the macros, which
are fed 0.85 ns early on purpose, as 950 ps of skew and kept a round only
once.

Outcome
-------

Run 32 aimed at the early branches' long wires, which the estimate gets
least right, but the limit on distance buffered every long run of the
tree, not only those. The tree stays as built in run 23. The specification now gives the
builder's 150 ps as the limit on estimated wires and 210 ps at the slow
corner as the routed aim, with this trace as its derivation (Clock tree).
Hold at the fast corner was +0.068 ns on 262 hold cells, and its five
worst paths end on macro inputs (runs record Worst timing paths), whose
hold the macro clock advance covers, not on register pairs that the skew
sets. The hold margin was then raised by repair on the routed database
(runs record Hold margin), which leaves the tree as it is.

Not done: branch-by-branch balancing on extracted wires with the flow's
own commands, which would need a delay cell on each early leaf net and a
reroute of those nets.
