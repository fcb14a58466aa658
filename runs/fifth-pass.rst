fifth-pass: make signoff with the new grid, the clock-net split and the GDS fixes
==================================================================================

``make signoff NUM_CORES=6`` on a clean checkout of commit 7250093, with the synthesized netlist of third-pass,
whose inputs were unchanged, ran through the tree as fourth-pass. That run was stopped in its global-route hold
repair; the checkout was brought to commit b3e1974 (global-route hold margin back to 15 ps, and the GDS stub rule
of commit d3881f9), and the same command went on from the global route. Every stage from the floorplan on, and
the whole sign-off, therefore ran on the content of commit b3e1974. ``signoff run signoff/mwt.toml --record`` ran
beside it on the same files (``build/signoff-record``) and wrote ``runs/signoff.csv``.

Flow figures
------------

==========================  ============  ============  ============
Stage (SS unless noted)     Setup WNS     Hold WNS SS   Hold WNS FF
==========================  ============  ============  ============
Tree, after repair          +26.0 ps      +20.5 ps      +7.7 ps
Global route, repaired      +62.1 ps      +24.8 ps      +15.0 ps
Routed, extracted (flow)    +22.8 ps      +22.0 ps      +0.1 ps
==========================  ============  ============  ============

The tree split 9 clock nets (worst estimated clock slew after the split 65.3 ps, at a split buffer's input).
Stage times: floorplan 1.4 min, place 9.5 min, tree 15.8 min, global route 7.2 min, detailed route 38.1 min (0
router violations, 17.2 GB), ECO 2.7 min (``eco: nothing to mend, setup 22.8 ps, hold 0.12 ps``; the routed
database copied as it was), finish 3.1 min.

Sign-off
--------

``signoff run signoff/mwt.toml``: ``SIGNOFF FAIL``, 20 groups passed. Setup slack +22.8 ps at SS and hold slack
+0.12 ps at FF (+22.0 ps at SS), in both modes; port skew 34.9 ps; clock slew 38.1 ps at TT; 75,518 placed cells;
static IR drop 0.82% (5.8 mV); no routing violation; no DRC marker beyond the 49,290 in rules that stock blocks
break; LVS passed. Routing, power, IR, DRC, parasitics and slack failed only on their pending rows, under which
nothing failed any more, and record failed since no ``runs/signoff.csv`` was committed yet. The one miss::

    OPEN  electrical   slew/func/SS: 1 pins over; worst u_csr.stored_valid/SI 0.3224 ns (at most 0.32)
                       slew/shift/SS: 1 pins over; worst u_csr.stored_valid/SI 0.3224 ns (at most 0.32)

The ECO stage repairs setup and hold only, so it left this pin. Mending it on the routed database, for instance
by a faster threshold flavour of the same footprint for its driver, which needs no new routing, was not tried.

Own checks
----------

scan_chains (16 chains of 101 to 941 flops shift), netlist_reset (576 samples), slvt_share (0.24% of 75,518
cells), outline (aspect 0.994, 58.5% routed), stage_margins (largest miss of the post-CTS target 2.2 ps against
23.5) and shift_hold (+0.1 ps at FF and +22.0 ps at SS with ``scan_en`` free, 14,216 scan registers, none
unclocked) passed; clock_slew had nothing to judge (worst 65.9 ps over every mode and corner; no SDC limits the
clock path). rc_correlation failed on the capacitance and passed on WNS::

    capacitance: mean absolute error 12.25 % (limit 10.0 %), mean signed error -1.83 %
    wns: global route 62.1 ps, extracted 22.8 ps, apart 39.3 ps (limit 58.8 ps)

The per-layer fit from this run's extraction (``build/checks/rc_fit.tcl``) differs from the committed fit of
first-pass by at most 7% (M2's capacitance, 0.136 against 0.127 fF/um), and ends at 11.0% summed absolute error
itself, so it was not applied: no per-layer constant brings the mean absolute error under 10% on this layout.
