first-pass: make signoff from a clean checkout
==============================================

``make signoff NUM_CORES=6`` ran on a clean checkout of commit 607a510 (the frozen RTL, the flow before the fixes
of commit 5b54dc8). It stopped twice, and each time it was continued with the same command after one step by hand:

- The ECO stage failed after its incremental route (``Error: checkConnectivity break, net scan_in[8]``). The stage
  was skipped by copying ``5_route.odb`` to ``5_2_eco.odb``, so the sign-off judged the routed database without an
  ECO.
- The GDS writer failed (``RuntimeError: Cannot determine format from filename in Layout.write``). The sign-off ran
  without a GDS, so its ``drc`` and ``lvs`` items could not run. The GDS was then written with the fixed
  ``flow/scripts/gds.py`` of commit 5b54dc8, and ``signoff run --only drc,lvs`` ran on it.

Both faults are fixed in commit 5b54dc8 together with the causes of the misses below. That commit has run through
placement in CI only, not through the whole sign-off.

Flow figures
------------

==========================  ============  ============  ============
Stage (SS unless noted)     Setup WNS     Hold WNS SS   Hold WNS FF
==========================  ============  ============  ============
Tree, after repair          +26.5 ps      +13.2 ps      -5.0 ps
Global route, repaired      +21.8 ps      +5.1 ps       +5.0 ps
Routed, extracted           +53.6 ps      -2.7 ps       -4.1 ps
==========================  ============  ============  ============

Global route had no overflow. Detailed route took 38 minutes (six threads) and left 5 M4 spacing markers, each at
the top edge of a fakeram macro with another stacked directly on it (``u_bitmap.bank[1].u_ram.u_macro`` against
``u_bitmap.bank[0].rdata[0]`` at 60.596, 169.704 um, and four more). Stacked macros now stand 0.096 um apart.

Sign-off
--------

``signoff run signoff/mwt.toml`` (``build/signoff``): 19 groups passed, among them design, bench, coverage,
mutants, gatesim, equiv, rtl, structure, crossings, size, placement, macros, grid, corners, clocks, sdc,
constrained, exceptions and goals. ``signoff run --only drc,lvs`` on the GDS: lvs passed (7 of 7, macros taken
as their LEF pins), and drc failed on two rules that stock blocks do not break::

    FAIL  drc          3 of 5 items passed, 1620 s
            fail rule/M6.W.2: 152 of 'Max. vertical width of M6 : 640nm' at (88.86, 112.26) in mwt, (94.26, 112.26) ...
            fail rule/V7.M7.EN.1: 19 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...

The markers lie where the M5 straps (5.4 um pitch) cross the M8 stripes (y = 112.26 um is an M8 stripe), that is,
at the grid's M5 to M8 via stacks. No fix has been tried yet. The other misses, each listed in
``signoff/pending``::

    FAIL  routing      rules/Metal_Spacing/M4: 5 in build/signoff/routing/violations.txt
    FAIL  parasitics   SS: 539 of 78811 loaded nets have no or partial parasitics: rdesc0_data[0], ...
    ERROR power        the parasitics do not fit the layout (pin s_axi_rdata[22]:8 not found)
    ERROR ir           the parasitics do not fit the layout (pin s_axi_rdata[22]:8 not found)
    FAIL  slack        hold/func/FF: -0.004115 ns, u_owt.write_data[57]/QN to u_owt.g_bank[1].u_macro.u_macro/wd_in[57]
    FAIL  slack        hold/func/SS: -0.002677 ns, u_map.o_word[46]/QN to u_overlap.cmp_entry[46]/D
    FAIL  electrical   slew/func/SS: 48 pins over; worst place8677/A 0.3416 ns (at most 0.32)
    ERROR record       runs/signoff.csv has no row for mwt: run once with --record, and commit it

The parasitics, power and IR misses have one cause. Flops that drive an output port were named after the port
(``rdesc0_data[5]``), so the SPEF node ``rdesc0_data[5]:10`` of the flop's output net reads as a node of the port,
and the 539 nets of such flops got no parasitics. Synthesis now gives these flops a ``_reg`` suffix. The slew miss
comes from global-route estimates that were shorter than the routed wires. Global-route repair now keeps 20% margin
on slew and capacitance. The hold misses are what the ECO stage was to mend.

Main figures of the sign-off run:

=============================  =================
Figure                         first-pass
=============================  =================
Setup slack, SS                +53.6 ps
Hold slack, SS / FF            -2.7 / -4.1 ps
Clock latency, SS              437 ps
Clock skew                     111 ps
Clock slew                     47 ps
Port register skew             32 ps
Synthesized cells              61,992
Placed cells                   77,974
Registers                      14,220
Core                           208.224 x 209.520 um
Utilization                    58.9%
Wire length                    693,866 um
=============================  =================

Of the 77,974 placed cells, about 8,900 are hold buffers, 6,540 of them on shift paths between flops of different
clock gates. Scan chains are now stitched by clock group, which is expected to remove most of them. The cell count
stays above the planned 50,000 because the outstanding-write table's scoreboard alone is 6,144 flops with 1,024
clock gates and two read trees (the specification's size section).

The project's own checks ran after the sign-off. Their verdicts are in the README's table.

Per-layer RC fit
----------------

``make rc-fit`` fitted the resistance and capacitance per unit length of M1 to M7 to the OpenRCX extraction of this
run (72,994 nets, 41,732 of them two-pin). The result is committed as ``flow/tech/rc_fit.tcl``, written by
``flow/tech/rc_fit.py``, and the technology set-up uses it from the next run on::

    layer    share       R fit       R kit       C fit       C kit
    M1       0.00%  7.0417e-02  7.0417e-02  1.0000e-10  1.0000e-10
    M2      15.10%  3.0250e-02  4.6231e-02  1.2746e-01  1.8454e-01
    M3      33.02%  3.1447e-02  3.6325e-02  1.5258e-01  1.5396e-01
    M4      19.48%  1.8230e-02  2.0308e-02  1.8301e-01  1.8943e-01
    M5      19.86%  1.9022e-02  1.9301e-02  1.7786e-01  1.7159e-01
    M6       9.73%  1.1930e-02  1.1862e-02  1.5977e-01  1.7615e-01
    M7       2.80%  1.2537e-02  1.2531e-02  1.5837e-01  1.4703e-01
    summed absolute error: C 11.8 %, R 0.6 %

M2 carries 31% less capacitance per micron than the kit's figure, which is most of the 13.25% mean error of the
global-route estimate in the RC correlation check. The correlation has not been measured with the fit yet.
