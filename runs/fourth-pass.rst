fourth-pass: global-route hold margin of 25 ps, stopped
=======================================================

``make signoff NUM_CORES=6`` on a clean checkout of commit 7250093 (M8 and M9 every 10.8 um, the queue register
files' grid, the clock-net split and a global-route hold margin of 25 ps), with the synthesized netlist of
third-pass, whose inputs were unchanged.

The tree split 9 clock nets, among them the two ``u_queue1`` output-gate leaves of 60 and 48 sinks that carried
the ``rdesc1`` port registers (``clock: clknet_4_13__leaf_u_queue1.out_clk split, 60 sinks, 48.3 ps at
rdesc1_data\[124\]_reg/CLK``). Placement took 9.5 minutes and the tree 15.8.

Global-route hold repair at 25 ps then found ``Found 13766 endpoints with hold violations``, most of them scan-in
pins of flops stitched side by side, whose shift paths have no logic. After 27 minutes it had inserted 2,412
buffers and its worst endpoint stood at +16.2 ps, with most endpoints still below the margin. The run was stopped
there. The margin went back to 15 ps, with which the stage took 5 to 6 minutes and the ECO stage
mends what extraction finds; the run went on from the global route with that setting as fifth-pass.
