Clock tree at 150 MHz
=====================

The tree of ``clk`` hangs below the root buffer at the core's centre and
is balanced by the builder on its own estimate of the clock wire. At
6.667 ns the flow's layout had its register sinks spread over 174 ps at
the slow corner and 109 ps at the typical one, against an aim of 150 ps
at the slow corner. The builder had priced the clock wire with the
platform's values, while the routed clock nets extract at a third of
that resistance or less. The builder now takes the extracted figures by
layer and a tighter skew limit, and the spread is 140 ps at the slow
corner.

Every skew and advance in this record is read by the project's clock
check on the final database with the flow's own extraction
(``6_final.spef``, written by the final stage with the platform's
extraction rules) for both corners, not with sign-off's::

    make check-clock CHECK_THREADS=4 CHECKS_DIR=build/checks_flowspef \
        CLOCK_SPEF="CHECK_SPEF_SLOW=build/flow/6_final.spef CHECK_SPEF_TYPICAL=build/flow/6_final.spef"

The extraction has one rules model, so the typical corner is timed on the
same wires with the typical cells.

Clock wire as extracted
-----------------------

The figures were taken from the routed layout of the design before the
change. The routed length of each clock net on each layer and its via
count were summed from the final DEF, and its resistance and
capacitance from the flow's extraction. A least-squares fit over the
1,443 clock nets, with a term for each via layer, gives the resistance
of each layer to 0.13 ohm rms against a mean of 92 ohm a net, and each
via at 2.0 ohm, which is the platform's own via value. Capacitance
counts the coupling to neighbours and scatters more (2.2 fF rms against
a mean of 15.4 fF).

.. list-table::
   :header-rows: 1

   * - Layer
     - Share of clock wire
     - Extracted (ohm/um)
     - Extracted (fF/um)
     - Platform (ohm/um)
     - Platform (fF/um)
   * - Metal1
     - 2.4%
     - 0.686
     - 0.090
     - 8.55
     - 0.000
   * - Metal2
     - 21.7%
     - 0.439
     - 0.137
     - 2.54
     - 0.169
   * - Metal3
     - 21.9%
     - 0.439
     - 0.134
     - 1.54
     - 0.183
   * - Metal4
     - 26.9%
     - 0.440
     - 0.102
     - 0.63
     - 0.166
   * - Metal5
     - 27.1%
     - 0.440
     - 0.114
     - 0.68
     - 0.086

With its vias, the whole clock network comes to 0.72 ohm and 0.122 fF a
micron. The leaf nets run 69% on Metal2 and Metal3 and climb to every
pin, and come to 0.84 ohm and 0.130 fF. The nets above them run 82% on
Metal4 and Metal5 and come to 0.60 ohm and 0.112 fF.

What the builder takes
----------------------

Given by ``set_wire_rc -clock``, the extracted values changed nothing:
the builder made the same tree of 1,351 buffers with its own skew of
101.9 ps, as run 47 found. Given by ``set_layer_rc``, they were taken,
and the tree changed (own skew 125.9 ps, latency 1.87 to 1.99 ns instead
of 1.97 to 2.07 ns). The placement estimate of data nets does not use
the layer values: the placed database reads +0.1507 ns of setup and the
same hold with and without them. The clock stage therefore sets the
layers before the tree and keeps them to its end, and needs no command
of the router's own.

Probing the estimate on the final database showed how it prices clock
nets. The nets above the leaves are priced on Metal2 and Metal3 (46% and
54%), although they are routed on Metal4 and Metal5, and their
estimated length is 0.89 of the routed one. The leaf nets are priced by
the signal wire figure of ``set_wire_rc``, 2.07 ohm and 0.173 fF a
micron, and no layer value reaches them.

Tries
-----

With the layer figures alone (try 1) the estimate follows the routed
tree far better. Per register sink, after the common offset is taken
out, it missed the routed arrival by 27.4 ps (standard deviation,
correlation 0.55) before and by 15.5 ps (0.84) after, and the spread fell
to 146 ps. Final setup fell by 0.08 ns, on the CORDIC vectoring path from
stage 2 into stage 3. Its required time moved by 12 ps, but its data path
came out 0.19 ns slower, on the same cells placed apart by legalization
around the new tree buffers.

The builder then stood at 126 ps of its own against its limit of 150
ps, and it stops once its own skew is within the limit. Since its own
skew now carries into the routed tree, try 2 lowers the limit to 100 ps.
The builder reaches 99 ps with one level fewer (8 to 10), and gives the
same tree at 80 ps. Routed, the spread is 140 ps and setup is back
within 0.014 ns of the layout before.

Try 3 gave the leaf nets their own extracted figures (0.851 ohm and
0.130 fF a micron) through the signal wire figure while the tree is
built, and put the platform's figure back for the data nets after it.
The builder then left 143 ps of its own, the routed spread rose to
168 ps, and setup fell to +0.226 ns, so the leaves stay on the signal
figure.

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Register skew, slow (ps)
     - Register skew, typical (ps)
     - Macro advance, slow (ns)
     - Final setup (ns)
     - Final hold (ns)
     - Hold cells
   * - before
     - platform's estimate, limit 150 ps
     - 174
     - 109
     - 0.746 to 0.911
     - +0.383
     - +0.122
     - 689
   * - 
     - extracted values by ``set_wire_rc -clock``
     - same tree, not rebuilt
     - 
     - 
     - 
     - 
     - 
   * - 1
     - extracted values by layer, limit 150 ps
     - 146
     - 110
     - 0.688 to 0.984
     - +0.303
     - +0.113
     - 491
   * - 2
     - try 1 with a limit of 100 ps (kept)
     - 140
     - 100
     - 0.703 to 0.876
     - +0.369
     - +0.137
     - 689
   * - 3
     - try 2 with the leaf nets' extracted values
     - 168
     - 115
     - 0.699 to 0.981
     - +0.226
     - +0.139
     - 667

Setup and hold are the final stage's worst slacks on the flow's
extraction (``6_final_paths.rpt`` and ``6_final_hold.rpt``). Hold cells
are those in the final database. Placement is the same in every try, and
154 of the hold cells come from it.

Where the spread is left
------------------------

The register sinks of try 2, grouped by the cells above them below the
root buffer (a clock gate counted as one), arrive as below at the slow
corner, beside the builder's own estimate on the same database.

.. list-table::
   :header-rows: 1

   * - Cells above, gated
     - Sinks
     - Estimate, from its mean (ps)
     - Routed, from its mean (ps)
   * - five, no
     - 965
     - -23
     - -36
   * - five, yes
     - 104
     - +8
     - +20
   * - six, no
     - 1,374
     - -15
     - -18
   * - six, yes
     - 3,736
     - +8
     - +9
   * - seven, yes
     - 676
     - +16
     - +34

About half of the 70 ps between the group means is the builder's own
balance. Routing adds the rest, and moves the ungated groups earlier and
the gated ones later than the estimate. Before the change the groups
spread from -68 ps (five cells, no gate) to +74 ps (eight cells, no
gate). The clock gates' own delays match their estimate within about
10 ps, and the routed wires' own delays are within 2 ps of the estimate
on all but the longest nets. The rest of the error lies in the buffers'
delays, which follow the capacitance they drive: the estimate puts 8%
more capacitance than extraction on the nets above the leaves, and 25%
more on the leaves, which it still prices at the signal figure.

Without a sign-off run the plain ``make check-clock`` falls back on the
placement estimate with the platform's values. It reads try 2 at 171 ps
(101 ps before) with the macros 0.785 to 0.943 ns ahead, and passes. On tries 1
and 3 it failed the macro advance (1.078 and 1.090 ns), which the
flow's extraction put at 0.984 and 0.981 ns.

Not checked
-----------

The kept layout needed one antenna diode after detailed routing, which
the flow's own check places, and its final antenna check is clean. Its
clock check's bad cases still fail. Sign-off was not run on the new
layout, and its extraction read 12 ps
more skew than the flow's in run 23, so the slow corner may read just
over 150 ps there. Each try is one layout, and the setup loss of try 1
shows that a change of the tree moves the worst data path by up to
0.08 ns through placement alone. The specification still gives the
builder a limit of 150 ps (Clock tree).
