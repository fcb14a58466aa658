second-pass: make signoff from a clean checkout of commit bda03bd
=================================================================

``make signoff NUM_CORES=6`` ran without a stop on a clean checkout of commit bda03bd, which holds the fixes of
commit 5b54dc8 (GDS format, ECO reroute, stacked-macro spacing, ``_reg`` suffix on port-named flops, global-route
slew margin, scan chains by clock group) and the RC fit of commit c999617. It was the first run of those fixes
beyond placement. The power grid still had the M5 to M8 via stacks of first-pass.

Flow figures
------------

==========================  ============  ============  ============
Stage (SS unless noted)     Setup WNS     Hold WNS SS   Hold WNS FF
==========================  ============  ============  ============
Tree, after repair          +26.0 ps      +20.5 ps      +7.7 ps
Global route, repaired      +35.4 ps      +17.8 ps      +14.7 ps
Routed, extracted (flow)    +14.7 ps      +16.5 ps      +2.4 ps
==========================  ============  ============  ============

Stage times: place 7.1 min, tree 10.5 min, global route 5.6 min, detailed route 29.3 min (0 router violations,
16.8 GB), ECO 1.9 min (nothing to mend), finish 2.1 min. 75,597 placed cells, about 2,400 fewer than first-pass,
since chains stitched by clock group need fewer hold buffers on shift paths.

Sign-off
--------

``signoff run signoff/mwt.toml``: ``SIGNOFF FAIL``, 18 groups passed. Setup slack +14.7 ps at SS and hold slack
+2.4 ps at FF, in both modes; port skew 34.7 ps; 75,597 placed cells. The parasitics, power and electrical items
that failed in first-pass passed, and so did the slack: each of those groups failed only on its pending row, which
no longer had a miss under it. The misses were::

    FAIL  lvs          gds/wires: 24 wires, vias or pins of the database are missing from the GDS: on M2 at
                       142.494 15.777 um, ...
    FAIL  clocks       slew/func/TT: 63.612 ps (at most 60), rdesc1_data[125]_reg/CLK; 26 of 14220 pins over
    OPEN  ir           drop/VDD: 2.9289 % (at most 2), 20.5 mV at u_queue0.u_high.u_macro (181.172, 197.568)
    OPEN  routing      rules/Corner_Spacing/M3: 4536 ..., and 17 more rules;
                       note: no wire has a patch: extract_parasitics drops them, so write the database and the
                       DEF before it
    OPEN  drc          rule/M6.W.2: 158, rule/V7.M7.EN.1: 20, rule/V1.M2.EN.2: 22585, rule/M3.S.6: 1585, ...

Own checks: scan_chains, netlist_reset, slvt_share (0.24%), outline (58.5%), stage_margins (largest miss 10.3 ps
against 23.5) and shift_hold (+2.4 ps with ``scan_en`` free, 0 unclocked) passed; rc_correlation failed on the
capacitance (mean absolute error 12.51%, mean signed error -1.45%) and passed on WNS (20.7 ps apart).

Diagnosis and fixes
-------------------

- Routing and most DRC markers: the ECO stage, finding nothing to mend, wrote its database after
  ``extract_parasitics``, which drops the router's patches. The router had ended with no violation; sign-off
  found 32,783. The ECO stage now copies the routed database when nothing needs mending, and writes the database
  ahead of the second extraction after a repair (commit 1f62306).
- LVS: KLayout's DEF reader joined 24 wire-end stubs of 3 nm without extension, ``( 142500 * ) ( 142497 * 0 )``,
  into their paths and ended each path without extension, 6 nm short of the database's wire (its warning:
  ``Joining path (or parts of it) because of short-edged begin or end segments``). ``flow/scripts/gds.py`` now
  drops such stubs, which lie inside the extension of the point before them (commit 1f62306); on this run's DEF
  the M2 shape at 142.494 15.777 um then reaches 142.491 um, as in the database.
- M6.W.2 and V7.M7.EN.1: the grid's M5 to M8 via stacks, as in first-pass; the grid of commit 9969904 steps
  through M7 straps instead.
- Clock slew: the port-register alignment had gathered 60 sinks, among them the 26 failing ``rdesc1`` port
  registers, on one leaf of the ``u_queue1`` output clock gate. Its placement estimate was 49.6 ps at SS; routed,
  it was 70.8 ps at SS and 63.6 ps at TT. The tree now splits a clock net whose estimated slew passes 42 ps
  (commit 65ec1f8).
- IR drop: the worst node lies on the queue macros of the north-east corner; judged again on the new grid.
- RC correlation: the worst nets are long straight wires on one layer with few neighbours, whose extracted
  capacitance per micron is about half the global-route figure (``rdesc1_valid``: 89.4 um, 13.65 fF estimated,
  6.75 fF extracted). The per-layer fit ends at 11.0% summed absolute error on this run, so no per-layer constant
  brings the mean absolute error under 10%.
