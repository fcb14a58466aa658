release-1.1: the closing run of release 1.1
===========================================

``make signoff NUM_CORES=6`` on a clean clone of commit f3c843c with an empty build folder and an empty ``HOME``
(``/var/cache/mwt-signoff-15``). Release 1.1 is commit f3c843c. After make signoff,
``signoff run signoff/mwt.toml --record`` ran in a run of its own on the same files (``build/signoff-record``) and
wrote ``runs/signoff.csv``, then ``signoff run signoff/mwt.toml --release`` (``build/signoff-release``), then
``make views`` and ``make handoff HANDOFF_RUN=release-1.1``. The RTL, the testbench and the reference model are
those of release 1.0. Only the flow and the constraints changed.

What changed since release 1.0
------------------------------

- Clock trees planned from their sinks (run clock-tree-plan): 1,024 entry gates sized ``ICGx2`` drive their six
  registers, the builder gets only the port nets and 74 gate nets, no dummy loads, and late gates are fed from
  earlier taps.
- Gates fed from one tap within 20 um of each other share one feed chain, which ends in a buffer among them. In
  trial-1.1b, 11 feed ``BUFx12`` stood side by side at one tap and made the block's lowest supply point.
- A macro whose tap lies more than 20 um away is fed through a chain that starts at the tap, so that the trunk no
  longer carries the wire to the macro.
- Scan chains reordered by clock leaf after the tree (run scan-leaf-order).
- Signal fanout limited to 20 (flow document, Fanout plan), spare cells in up to 52 clusters (flow document, Spare
  cells), a 50 ps window between ``clk`` and ``axi_clk`` as inter-clock uncertainty at both corners, and Liberty
  models that carry the block's derates (run liberty-derates).
- The ECO stage mends hold up to 10 ps instead of 2 ps (section ECO margin below).
- The capacitance estimate of the global route uses the values refitted on trial-1.1b (run rc-correlation,
  attempt 4).

Runs toward the release
-----------------------

=====================================  ==================================================================
Run                                    Outcome
=====================================  ==================================================================
``/var/cache/mwt-signoff-12``          commit 5698f1a (trial-1.1b's flow), stopped by hand in the tree
                                       stage once the ECO margin had been tried
``/var/cache/mwt-signoff-13``          commit 13fbb1c (shared feeds, ECO margin), stopped in the tree
                                       stage once the macro feed chains had been tried
``/var/cache/mwt-signoff-14``          commit 2a3da19 (macro feed chains, shared feeds without the end
                                       buffer), run trial-1.1c, stopped in the views step: the ECO's
                                       reroute ended with 3 router violations
``/var/cache/mwt-signoff-15``          commit f3c843c, run release-1.1
=====================================  ==================================================================

ECO margin
~~~~~~~~~~

The ECO stage of trial-1.1b's routed database was run again in a copy of that build with ``ECO_HOLD_MARGIN=8``
(``/var/cache/mwt-exp-eco``). It found 34 endpoints under the margin, added 6 hold buffers (33 cells in all) and
rerouted 67 nets with no violation::

      ss setup wns     61.0 ps tns        0.0 ps  hold wns     -3.7 ps tns       -3.7 ps   (routed)
      ff setup wns    240.0 ps tns        0.0 ps  hold wns     -1.4 ps tns       -3.6 ps
      ss setup wns     61.0 ps tns        0.0 ps  hold wns     15.1 ps tns        0.0 ps   (after the ECO)
      ff setup wns    240.0 ps tns        0.0 ps  hold wns      7.4 ps tns        0.0 ps

With a 2 ps margin, trial-1.1b had signed off at +2.7 ps hold at FF, so the flow now uses 10 ps.

Macro feeds
~~~~~~~~~~~

The tree stage was run on trial-1.1b's placement with the shared feeds and the macro feed chains
(``/var/cache/mwt-exp-cts``). Against trial-1.1b's own tree stage on the same placement:

======================================  ==================  ==================
Tree stage, placement estimates         trial-1.1b          macro feed chains
======================================  ==================  ==================
Macro less its registers, SS            -158.5 to +10.4 ps  -115.6 to -20.9 ps
``clk`` insertion at SS, mean (spread)  396.4 (183.3) ps    367.7 (136.5) ps
Clock buffers                           1,581               1,524
Port registers moved by the alignment   72, then 47         6, then 1
Hold buffers inserted by the stage      4,931               4,125
Setup WNS at SS after repair            +35.8 ps            +28.9 ps
Hold WNS at SS / FF after repair        +14.2 / +12.6 ps    +31.6 / +10.7 ps
Worst clock slew, SS                    71.2 ps             72.9 ps
======================================  ==================  ==================

Its worst clock slew sat at ``clock_split_1/A``. Nine ingress slot gates shared a feed whose last stage stood
40 um short of them (84 ps of slew at SS), and the split then hung a copy of that stage 110 um from the feed's
first buffer. The shared chain now ends in a buffer among the gates (commit f3c843c), and the worst estimated
clock slew at the tree stage of release-1.1 is 65.1 ps at SS, at the output of a macro's own buffer.

Trial-1.1c, with the macro feed chains but without that end buffer, passed the tree stage at +39.6 ps setup, +34.9
and +10.3 ps hold, and reached 0 violations in the detailed route. Its ECO added 43 cells, and the reroute of 88
nets ended with 3 router violations. It was stopped there, and release-1.1 went on.

Flow figures
------------

==========================  ============  ============  ============  ============
Stage (SS unless noted)     Setup WNS     Hold WNS SS   Hold WNS FF   release-1.0
==========================  ============  ============  ============  ============
Tree, after repair          +26.9 ps      +31.6 ps      +13.0 ps      +28.2 / +21.9 / +14.0
Global route, repaired      +42.2 ps      +18.6 ps      +14.0 ps      +46.3 / +32.6 / +13.2
Routed, extracted (flow)    +66.1 ps      +8.8 ps       +0.6 ps       +38.3 / +24.3 / +6.4
After the ECO (flow)        +66.2 ps      +22.0 ps      +4.4 ps       nothing to mend
==========================  ============  ============  ============  ============

The ECO found hold under its 10 ps margin at 61 endpoints, inserted 15 hold buffers (51 cells in all), and
rerouted 104 nets with 0 router violations::

    eco: setup 66.079919314177 ps, hold 0.6427081089555031 ps, 0 limit misses, 0 pins within 5% of a limit
    eco: 51 cells added, 0 resized, 0 swapped, 0 removed; 104 nets to route again (2 for new guides alone)

It left hold at +4.4 ps at FF, under its own margin, without a warning from ``repair_timing``. Stage times:
synthesis 1.6 min, floorplan 1.7, place 10.5, tree 17.0, global route 5.7, detailed route 26.4, ECO 15.0, finish
2.0.

Sign-off
--------

The sign-off step of make signoff::

    PASS  slack        42 of 42 items passed, 684 s
    PASS  clocks       16 of 16 items passed, 1154 s
    PASS  drc          3 of 3 items passed, 1272 s
    FAIL  record       14 of 16 items passed, 0 s
            fail cell_area_um2: 10437, recorded as 11313 (within 226)
            fail setup_slack_ns: 0.066183, recorded as 0.038271 (within 0.0235)
    SIGNOFF FAIL mwt (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every group that judges the layout passed. ``record`` failed because the figures moved from those of release 1.0
in ``runs/signoff.csv``, as expected before the record run.

Record, release and views
-------------------------

Before the record run the checkout was brought from f3c843c to commit 3967166. Its two commits change the flow
document and ``signoff/pending`` (the RC row removed, the two hold rows of the section below added), neither of
them read by a stage, so every stage ran on the content of both commits. Release 1.1 is commit 3967166.

``signoff run signoff/mwt.toml --record`` (``build/signoff-record``) ended::

    SIGNOFF PASS mwt: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and changed six figures of ``runs/signoff.csv``: cell area 11,312.6 to 10,436.9 um2, hold slack 0.006434 to
0.004375 ns, power 126.795 to 125.713 mW, setup slack 0.038271 to 0.066183 ns, synthesized cells 62,014 to 60,956
and wire length 707,565 to 714,931 um.

``signoff run signoff/mwt.toml --release`` (``build/signoff-release``), with that record in place, ended::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mwt: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``make views`` then had nothing to build and printed nothing. ``make handoff HANDOFF_RUN=release-1.1`` wrote the
integration tables of ``doc/handoff`` and ``runs/layout.png``. The block tolerates ``axi_clk`` up to 58.8 ps later
and 66.7 ps earlier than ``clk`` at FF (128.0 and 127.9 ps at SS), against 20.3 and 33.4 ps at FF in release-1.0.

Own checks
----------

::

    PASS: scan_chains, 16 chains of 101 to 941 flops shift (14216 flops, ...)
    PASS: netlist_reset, no control output unknown in 576 samples
    PASS: slvt_share, 0.02 % of 70145 cells (limit 28.0 %)
    PASS: outline, core aspect 0.994, utilization 56.6 %
    PASS: clock_slew has nothing to judge, since no SDC sets set_max_transition -clock_path (worst 65.4 ps over every mode and corner)
    PASS: rc_correlation, capacitance 9.81 % apart, WNS 24.0 ps apart
    PASS: stage_margins, largest miss of the target 0.0 ps (limit 23.5 ps)
    PASS: shift_hold, worst hold slack 4.4 ps at ss and ff with scan_en free
    PASS rc-fit, recorded in build/checks/rc_fit.tcl
    PASS checks-selftest
    PASS views-selftest

Every own check passes. The RC correlation passes out of sample for the first time, at 9.81% against 10%
(run rc-correlation, attempt 4), with the WNS part 24.0 ps apart. The self-tests ran on the layout of this run, the
new case of ``cell_kinds.tcl`` among them (``FAIL: cells that fit no kind: 1, selftest_stray``). make signoff ended
``make signoff failed: signoff``, on the ``record`` group of its sign-off step alone.


Before and after
----------------

Figures of sign-off's ``report.json`` unless noted. Power is at TT at the bench workload. Cells are counted by
``make cell-kinds`` (``scripts/checks/cell_kinds.tcl``) on each run's final database, against its floorplan
netlist, and hold buffers by class with ``scripts/checks/hold_classes.tcl``.

======================================  =============  =============  =============
Figure                                  release-1.0    trial-1.1b     release-1.1
======================================  =============  =============  =============
Placed cells (no taps, fill or macros)  76,073         71,490         70,145
Logic (synthesized and scan cells)      57,054         55,949         55,949
Clock gates                             1,098          1,098          1,098
Clock tree buffers                      4,715          1,581          1,553
Dummy loads                             731            0              0
Hold buffers                            6,795          5,306          3,993
Hold buffers on scan shift paths        3,472          819            633
Hold buffers on macro inputs            492            576            391
Hold buffers on other data pins         2,831          3,911          2,969
Repair buffers                          4,170          5,485          5,481
Port buffers                            863            863            863
Spare cells (with their ties)           0              561            561
Tie cells                               647            647            647
Cell area (um2)                         11,313         10,541         10,437
Utilization                             58.6%          56.8%          56.6%
Wire length (um)                        707,565        720,744        714,931
Setup WNS at SS                         +38.3 ps       +61.0 ps       +66.2 ps
Setup WNS at FF                         +243.5 ps      +236.5 ps      +235.9 ps
Hold WNS at SS                          +24.3 ps       +4.0 ps        +13.1 ps
Hold WNS at FF                          +6.4 ps        +2.7 ps        +4.4 ps
Shift hold at FF, sign-off              +6.4 ps        +5.3 ps        +4.4 ps
``clk`` insertion at SS / FF            428.6 / 260.3  399.1 / 231.9  376.0 / 223.5
``axi_clk`` insertion at SS / FF        440.2 / 261.2  389.0 / 232.5  384.3 / 228.8
Clock skew, sign-off                    99.9 ps        188.2 ps       141.6 ps
Port register skew                      45.5 ps        54.0 ps        35.2 ps
Clock slew at TT                        42.8 ps        40.1 ps        42.3 ps
Power at the workload                   126.80 mW      126.15 mW      125.71 mW
Power, clock                            8.24 mW        7.46 mW        7.06 mW
Power, sequential                       3.73 mW        3.78 mW        3.79 mW
Power, combinational                    2.71 mW        2.79 mW        2.75 mW
Power, macros                           112.11 mW      112.11 mW      112.11 mW
Leakage                                 2.70 mW        2.68 mW        2.68 mW
Static IR drop                          0.83%          1.19%          0.82%
Crossing window at FF, late / early     20.3 / 33.4    \-             58.8 / 66.7
Crossing window at SS, late / early     52.6 / 91.3    \-             128.0 / 127.9
Signal nets of 30 pins or more          635            0              0
RC correlation, capacitance MAE         10.87%         10.32%         9.81%
DRC beyond stock markers / router       0 / 0          0 / 0          0 / 0
Parents per 1,000 cycles (bench)        332            332            332
======================================  =============  =============  =============

Against the targets of the release: clock buffers 1,553 against at most 2,285 (half of the 4,571 of the
rebuilt release 1.0), hold buffers on shift paths 633 against at most 1,703, clock power 7.06 mW against less than
8.3 mW, insertion at SS 376.0 ps against 428.6 ps, fewer placed cells (70,145 against 76,073) and less power
(125.71 mW against 126.80 mW). No signal net of 30 pins or more is left (``scripts/checks/high_fanout_nets.tcl``
on the global route, ``0 of the 2000 longest nets have 30 pins or more``).

The count of clock tree buffers takes every buffer reached from the clock ports, with the gate and macro feeds, the
``axi_clk`` delay chain and the split copies. It gives release-1.0 4,715 where its own record counted 4,571, and
731 dummy loads where the tree walk counted 713, because 18 ``CKINVDC`` dummy loads are not buffers and the walk
passes them by.

Clock trees before and after
----------------------------

Measured on each run's tree-stage database (``4_cts.odb``) with placement estimates, one session per corner with
the flow's constraints and wires on M5, by the measurement script of run clock-tree-plan. That script is now
``scripts/checks/clock_tree_figures.tcl`` (``make clock-tree-figures``), which gives the same figures on both
databases. Its tree table is ``write_clock_tree_table`` of ``flow/mwt/clock_report.tcl``. Clock power is the Clock
group of ``report_power`` at TT with the activity of sign-off's workload simulation of release-1.0. The routed
figures are in the table above.

======================================  =====================  =====================
Tree stage, placement estimates         release-1.0            release-1.1
======================================  =====================  =====================
Clock buffers, dummy loads              4,715, 713             1,553, 0
Buffers at levels 1 to 8                56                     143
Buffers at levels 9 to 12               777                    1,381
Buffers at levels 13 to 19              3,882                  29
Buffers driving 1 load                  87                     100
Buffers driving 2 or 3 loads            3,283                  181
Buffers driving 4 to 7 loads            576                    562
Buffers driving 8 to 15 loads           697                    659
Buffers driving 16 to 31 loads          71                     51
Clock nets over 20 sinks                5                      0
``clk`` insertion at SS, mean (spread)  426.4 (100.0) ps       375.1 (147.2) ps
``clk`` insertion at TT, mean (spread)  318.8 (73.1) ps        277.6 (112.5) ps
``clk`` insertion at FF, mean (spread)  257.0 (58.1) ps        221.7 (92.8) ps
Worst clock slew at SS / TT / FF        83.1 / 55.8 / 42.4 ps  65.1 / 47.9 / 45.8 ps
Port registers over 30 ps at SS         1 of 786               21 of 786
Clock power at TT                       8.26 mW                7.12 mW
======================================  =====================  =====================

The deep levels of release-1.0 were the trees below each of the 1,024 entry gates, each a ``BUFx12`` driving two or
three registers. In release 1.1 those gates drive their registers directly, and the remaining buffers sit in the
trunk and in the 74 gated trees. The spread of insertion rose, since the gated branches are balanced by feeds and
delays instead of by the builder. The routed port register skew is 35.2 ps against 45.5 ps.

Hold lost against release 1.0
-----------------------------

Hold at SS fell from +24.3 ps to +13.1 ps, a loss of 11.2 ps. The worst path is the scan input
``scan_in[12]`` into ``u_owt.g_entry[81].pending[1]/SI``, the first flop of its chain. Its clock arrives at
388.9 ps, 39.9 ps after ``u_owt.g_entry[549].rejected[0]/CLK``, the register that the port delays count from
(``-reference_pin``), and the scan input path holds 13.1 ps. In release-1.0 the worst SS hold path was also a scan
input (``scan_in[6]``, +24.3 ps). The leaf order now decides which flop is first on each chain, and the ECO mends
hold to its 10 ps margin, so scan inputs whose first flop is clocked late end near the margin.

Hold at FF fell from +6.4 ps to +4.4 ps, a loss of 2.0 ps, under the 5 ps that asks for a cause. The worst path
is the macro input ``u_bitmap.bank[4].addr_q[4]`` into ``u_bitmap.bank[4].u_ram.u_macro/addr_in[4]``: the macro is
clocked 25 ps after that register at FF, although the tree stage put it 13.5 ps ahead of the mean of its input
registers. The ECO's hold repair stopped at +4.4 ps, short of its 10 ps margin, and gave no warning. The crossings
into ``s_axi_rdata`` hold +8.8 ps at FF with the 50 ps window.

A last hold round (eco-hold-round)
----------------------------------

The routed database of release-1.1 was taken through the ECO stage again in a copy of the build
(``/var/cache/mwt-h-hold/run``), with a last hold round added to ``flow/mwt/eco.tcl`` after the commit of the
release. Replaying the stage showed why ``repair_timing`` had stopped short. Setup at SS had +861 ps of room on the
macro path and +600 ps on ``s_axi_rdata[24]``, and no limit was reached. Once the repair had touched a net, it timed
that net on estimated wires. The flop output net of ``u_bitmap.bank[4].addr_q[4]`` went from 4.09 fF extracted to
6.03 fF estimated, which lifted the macro path to +11.26 ps in the repair's view with no cell added. The
extraction after routing then put it back at +4.37 ps.

The round records every endpoint under the margin on the extracted wires before the repair. After
``repair_timing -hold`` it puts one ``BUFx2_ASAP7_75t_R`` in front of the load pin of each endpoint still under the
margin, either in the repair's view or on the extracted wires where its worst path is unchanged. A cell goes in only
where setup at SS has 80 ps of room, and it is taken out again when setup falls under 30 ps. The cells and nets are
named ``eco_hold_*``. In the copy, the round added two cells, at ``s_axi_rdata[24]_reg/D`` (hold at FF +8.9 ps
before) and at ``u_bitmap.bank[4].u_ram.u_macro/addr_in[4]`` (+4.4 ps before). The stage ended at +10.0 ps hold at
FF and +22.0 ps at SS, and its reroute of 108 nets ended with 0 router violations. After ``make finish``,
``signoff run signoff/mwt.toml --only timing`` passed its 8 timing groups with hold +8.4 ps at FF and +13.1 ps at
SS. Both of the worst paths are scan inputs (``scan_in[13]`` at FF, ``scan_in[12]`` at SS), which the flow's
constraints time above 12 ps. Only the timing groups were run on that copy, so the round is in the flow for the
next release and is not part of release 1.1.

What failed or went unchecked
-----------------------------

- Hold at SS and FF is below release 1.0's, with the causes above.
- Clock skew, as sign-off measures it, is 141.6 ps against 99.9 ps in release-1.0: the gated branches are balanced
  by feeds and delays rather than by the builder.
- Hold buffers on other data pins rose from 2,831 to 2,969.
- The tree's placement estimate broke the flow's own 42 ps rule at SS (65.1 ps at ``macro_clock_19/Y``), while
  routed clock slew at TT passed at 42.3 ps.
- Only release-1.0, trial-1.1b and this run were counted with ``cell_kinds.tcl`` and ``hold_classes.tcl``. The
  base figures of the targets (4,571 clock buffers and 3,407 hold buffers on shift paths, from a rebuild of commit
  0a75233) were counted on another layout by another method, which this record did not repeat.
