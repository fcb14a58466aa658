cts-tree: clock trees, macro clocks and port registers
======================================================

The tree stage took several runs, each stopped by one fault. They are listed in order, with the figures at the
slow corner (SS) unless said otherwise.

Constraints. The first run timed ``scan_en`` with a multicycle path of 4 for setup and 3 for hold. With no ``-end``
the hold multiple counted in periods of the launching clock, so paths into ``axi_clk`` registers got a hold
requirement three ``clk`` periods late (``-3442.94 slack (VIOLATED)``). The exception was dropped altogether (see
place-func). The second run stopped at the constraints check after the tree: every timing update warns that
``axi_clk`` has no path from ``clk`` (``STA-1062``), which is expected for a clock generated on its own port and
which sign-off's ``constrained`` check accepts. The flow's check now leaves that warning out.

Macro clocks. The macros are taken off the clock before the tree is built and hung on it afterwards. The first
attempt looked for the registers that drive each macro's inputs among the inputs' direct drivers, but placement had
put buffers and inverters in between, so no register was found and every macro went onto the ``clk`` port net::

    28  779.51 2334.31 1897.21 1897.21 ^ clk (in)
    -1568.31   slack (VIOLATED)

The registers are now traced through buffers and inverters. The macros' clock pins take 25 fF each, and a leaf
buffer that drove them over a long wire gave the macro 111 ps of slew and 48 ps of wire delay at the fast corner.
Each macro now has a BUFx12 of its own beside its clock pins, fed from the leaf whose arrival, with the wire, comes
nearest to 40 ps before the mean arrival of its input registers. A second pass corrects that target by the lead
that the first one gave. The macro inputs need 50 ps of hold, so the macro is clocked ahead of its registers (the
specification's text asks for 30 ps after, which makes that hold worse). The read side keeps its hold with the
macro's 218 ps clock to output.

``axi_clk``. Its tree of 103 registers came out about 300 ps earlier than that of ``clk``. A chain of BUFx12 cells at
its root brings its mean to within 10 ps of that of ``clk``.

Clock slew. The tree builder moved some trunk buffers out of the macro columns, up to 110 um from their loads
(``clkbuf_5_14__f_clk_regs`` at x = 83 um driving leaves at x = 150 to 198 um). At the typical corner 228 clock
pins then had more than 60 ps of slew, 143 of them register clock pins (up to 95 ps, on gated leaves whose flops
lie far apart). Tighter clustering (12 sinks, 25 um, 40 um between buffers) left 112 register pins over the limit.
Building without obstruction awareness left 11 pins over 60 ps, the worst the root buffer's input at 98 ps, and
``repair_clock_nets -max_wire_length 60`` with LVT buffers then left none. The flow does both.

Port registers. The registers on port paths must stay within 30 ps of their clock's mean arrival. Each one outside
20 ps now moves to the buffer of its own branch (the same clock gate, or none) within 30 um whose arrival brings it
nearest the mean.

==========================================  ===============  ================
Figure (after repair at SS and FF)          first full tree  present flow
==========================================  ===============  ================
Setup WNS, SS (ps)                          +7.7             +40.5
Hold WNS, SS / FF (ps)                      +12.4 / +1.7     +21.8 / +1.8
clk register latency at SS (ps)             396 to 515       400 to 484
clk register latency at FF (ps)             240 to 324       243 to 290
Register clock pins over 60 ps at TT        143              0
Port register pins over 30 ps from mean     596 of 1,572     0 of 1,572
==========================================  ===============  ================

The present-flow column is a trial of the tree stage on the placement of place-func. The port-register figures of
the first tree were measured after its global route, and those of the trial before and after the alignment step
(53 pins before it).

The same flow then ran from the floorplan with the aligned register files (RTL of 10:05). After the tree it had
+31.1 ps of setup slack and +11.0 / +2.7 ps of hold, and after global route and its repair +14.4 ps of setup and
+21.4 / +5.3 ps of hold, with no overflow. The design then held 78,047 cells, of which 18,814 were buffers: the tree,
about 8,900 hold buffers and the repairs. Of the hold buffers, chains ending on a scan input (SI) account for 6,540,
because consecutive flops of a chain often hang on different clock branches. The chains are now stitched with the
flops of each clock gate, and the ungated ones, kept together.
