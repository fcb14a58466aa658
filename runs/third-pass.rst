third-pass: the M7 grid, with the ECO and GDS fixes
===================================================

``make signoff NUM_CORES=6`` on a clean checkout of commit 9969904 (the M7 grid) ran to the detailed route. It was
stopped in the ECO stage once second-pass had shown that the ECO stage dropped the router's patches, the checkout
was brought to commit 1f62306 (ECO and GDS fixes), and the same command went on from the ECO stage, the earlier
stages' content being unchanged.

Flow figures
------------

==========================  ============  ============  ============
Stage (SS unless noted)     Setup WNS     Hold WNS SS   Hold WNS FF
==========================  ============  ============  ============
Tree, after repair          +26.0 ps      +20.5 ps      +7.7 ps
Global route, repaired      +56.0 ps      +18.4 ps      +15.0 ps
Routed, extracted (flow)    +17.1 ps      +18.6 ps      -0.2 ps
After the ECO (flow)        +14.5 ps      +22.4 ps      +0.7 ps
==========================  ============  ============  ============

Hold at FF fell 15.2 ps between global route and the routed extraction. The ECO mended three endpoints with one
cell and, as it is written, routed all 76,370 signal nets again (31.6 minutes, 18.6 GB, 0 router violations).
Global-route repair now keeps 25 ps of hold margin (commit 65ec1f8).

Sign-off
--------

``signoff run signoff/mwt.toml``: ``SIGNOFF FAIL``, 18 groups passed. Setup slack +14.5 ps at SS, hold slack
+0.7 ps at FF and +22.4 ps at SS; 75,540 placed cells. Each of routing, power, parasitics, slack and electrical
failed only on its pending row, under which nothing failed any more. The router's patches were kept: sign-off's
routing check found no violation. The kit's deck found no marker beyond those of stock blocks on the new grid
(43,108 stock markers, not judged). The misses::

    FAIL  clocks       slew/func/TT: 70.686 ps (at most 60), rdesc1_data[118]_reg/CLK; 40 of 14220 pins over
    OPEN  ir           drop/VDD: 3.3183 % (at most 2), 23.2 mV at u_queue0.u_high.u_macro (181.172, 197.568)
                       drop/VSS: 3.2607 % (at most 2), 22.8 mV at u_queue0.u_high.u_macro
    OPEN  drc          gds/wires: 1 wires, vias or pins of the database are missing from the GDS: on M2 at
                       64.984 45.477 um
    OPEN  record       runs/signoff.csv has no row for mwt

Own checks: scan_chains, netlist_reset, slvt_share (0.24%), outline (58.5%), stage_margins (largest miss 10.5 ps
against 23.5) and shift_hold (+0.7 ps with ``scan_en`` free) passed; rc_correlation failed on the capacitance
(mean absolute error 12.78%, mean signed error -1.17%) and passed on WNS (41.5 ps apart, limit 58.8).

- Clock slew: this run predates the clock-net split of commit 65ec1f8.
- IR drop: 3.32%, the figure that the grid probe of grid-ir had given for this grid (variant A); commit 7250093
  adds M8 and M9 pairs every 10.8 um and a grid over the queue register files.
- GDS: the stub rule of commit 1f62306 also dropped the end point of a path that was the stub alone,
  ``NEW M2 ( 64980 45477 ) ( 64989 * 0 )``, and KLayout draws the single point that was left as nothing. Commit
  d3881f9 keeps such paths.
