release-1.3: macro clock gating, the HB delay cells and release 1.2's change in the RTL
=======================================================================================

``make signoff NUM_CORES=6`` on a clean clone of commit 0a85d3e with an empty build folder and an empty ``HOME``
(``/var/cache/mwt-signoff-21``, cores 0 to 12). One commit was made to the checkout while it ran, 69e566e, the
record of run trial-1.3e (``runs/trial-1.3.rst`` and ``runs/README.rst``), which no stage reads. After make signoff
had ended, ``signoff run signoff/mwt.toml --record`` on the run's files wrote ``runs/signoff.csv``; the rows were
committed (bf837ac) and the clone advanced to that commit, then ``signoff run signoff/mwt.toml --release``,
``make views`` and ``make handoff HANDOFF_RUN=release-1.3`` on the same files. The advance also brought commit
594d010 (the RC check's wording when no net is left, and its self-test case), which neither the release run nor
``make views`` nor ``make handoff`` reads; ``make checks-selftest`` was run again at that commit on the run's files.

Release 1.3 is what make builds from the repository: release 1.2's RTL with the sticky, write-1-to-clear
``REPLICA_STALLED`` in the RTL rather than in metal, every macro clock pin gated in its memory wrapper, and the flow
of release 1.2 with these changes:

- the tree plan: macro gates as ``ICGx5`` beside their pins and 60 ps ahead of the macro's input registers, shared
  gate feeds one stage up, delay cells ahead of early gates, input-port registers aimed 25 ps early, scan chains
  started at an early leaf (runs trial-1.3a to trial-1.3c);
- a signal fanout limit of 28, hold margins of 5 ps at the tree stage and 10 ps at the global route, and 12 ps in
  the ECO stage;
- hold repair with the kit's ``HB1xp67`` to ``HB4xp67`` delay cells, which every other repair keeps out (run
  trial-1.3e);
- the stages after the tree read the SDC on their estimated wires, and the ECO on its extraction, so that the port
  budgets count from a register chosen on the wires, as sign-off's is (run trial-1.3e);
- the ECO's new cells legalized with a site of padding, and the reroute loop with three routes for each cause
  (run trial-1.3d).

Verdicts
--------

make signoff, as it printed at its end::

    PASS flow to GDS and views
    SIGNOFF FAIL mwt (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels (build/signoff)
    PASS macro-duty, in build/checks/macro_duty.txt
    PASS check-scan-chains, check-netlist-reset, check-slvt-share, check-outline, check-clock-slew,
         check-rc-correlation, check-stage-margins, check-shift-hold   (one line each)
    PASS rc-fit, recorded in build/checks/rc_fit.tcl
    FAIL checks-selftest
    PASS views-selftest
    PASS eco-selftest
    make signoff failed: signoff checks-selftest

``checks-selftest`` failed on one of its own cases, the one added with the RC check's rule for rebuilt nets
(commit 0a85d3e). Its bad input marked every net as rebuilt, and the check failed as it must, but on its
earlier branch, ``FAIL: no net of build/checks/selftest/grt_net_rebuilt.txt is in the final layout``, not with
the words that the case expects (``nets could not be compared``), so the case counted as not seen to fail. Every
other case of the step failed on its bad input as it must, the new ``gate_enables`` case among them (``FAIL: 26
macro clock gate enables without a timed setup and hold path``). Commit 594d010 gives that branch the same words
and makes the case's input mark a fifth of the nets; run on this run's files, the check then printed ``FAIL: 403
of 2000 nets could not be compared``, and ``make checks-selftest`` at that commit on the same files printed
``PASS: checks selftest, every own check failed on its bad input`` (the case: ``FAIL: 403 of 2000 nets could not be compared``). The make signoff of the release is therefore not clean on this step; its layout, sign-off and own
checks are unaffected, since the step only feeds each check a bad input.

The record check compared with release 1.2's rows of ``runs/signoff.csv`` and printed::

    FAIL  record       14 of 16 items passed, 0 s
            fail power_mw: 75.332, recorded as 125.71 (within 2.51)
            fail setup_slack_ns: 0.039116, recorded as 0.066185 (within 0.0235)

The record run (``--record``) printed ``SIGNOFF PASS mwt: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record``, and the release run (``--release -v``, in
``build/signoff-release``)::

    SIGNOFF PASS mwt: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

``record`` passed 16 of 16 items against the rows just written, and ``faults`` caught the read-only bit.

Goals and the ``[[fault]]`` as the release run printed them::

    PASS  goals        4 of 4 items passed, 0 s
            pass bench_parents_per_kcycle: 332 (at least 250)
            pass die_area_um2: 45450 (at most 45451)
            pass power_mw: 75.332 (at most 95)
            pass placed_cells: 66928 (at most 67500)
    PASS  faults       1 of 1 items passed, 134 s
            pass replica_stalled_read_only: caught by bench:run/test=stall,sticky_stall: BENCH FAIL: read of 00c
            gave 00000045, expected 00000043 under mask fffffffb (cycle 1924, test stall, seed 1)

``make views`` had nothing left to build (make signoff had written and read back every view at 06:47), and ``make
handoff`` wrote the tables in ``doc/handoff`` and ``runs/layout.png``.

Before and after
----------------

Sign-off's figures (``report.json``) unless noted. Power is at TT at the bench workload. Cells are counted by
``scripts/checks/cell_kinds.tcl`` on the final database against the floorplan netlist (release-1.2 is its base
layout, whose counts equal the ECO's), and hold buffers by ``scripts/checks/hold_classes.tcl``.

======================================  =============  =============  =============
Figure                                  release-1.2    trial-1.3e     release-1.3
======================================  =============  =============  =============
Placed cells (no taps, fill or macros)  70,147         66,975         66,928
Logic (synthesized and scan cells)      55,949         55,890         55,890
Clock gates                             1,098          1,124          1,124
Clock tree buffers                      1,553          1,583          1,583
Hold buffers                            3,993          1,276          1,229
Hold buffers on scan shift paths        633            91             92
Hold buffers on macro inputs            391            0              0
Hold buffers on other data pins         2,969          1,185          1,137
Repair buffers                          5,483          5,020          5,020
Port buffers                            863            863            863
Spare cells (with their ties)           561            572            572
Tie cells                               647            647            647
Cell area (um2)                         10,437         10,276         10,272
Utilization                             56.6%          56.2%          56.2%
Wire length (um)                        714,932        711,618        711,454
Setup WNS at SS                         +66.2 ps       +26.4 ps       +39.1 ps
Setup WNS at FF                         +235.9 ps      +212.9 ps      +222.1 ps
Hold WNS at SS                          +13.1 ps       +26.8 ps       +19.6 ps
Hold WNS at FF                          +8.4 ps        +12.0 ps       +11.5 ps
``clk`` insertion at SS / FF            376.0 / 223.5  384.8 / 228.4  385.2 / 228.7
``axi_clk`` insertion at SS / FF        384.3 / 228.8  384.1 / 229.0  384.1 / 229.0
Clock skew, sign-off                    141.6 ps       119.1 ps       118.5 ps
Port register skew                      35.2 ps        48.7 ps        49.8 ps
Clock slew at TT                        42.3 ps        43.0 ps        43.4 ps
Static IR drop                          0.82%          0.75%          0.75%
RC correlation, capacitance MAE         9.80%          10.61%         9.76%
DRC beyond stock markers / router       0 / 0          0 / 0          0 / 0
Parents per 1,000 cycles (bench)        332            332            332
======================================  =============  =============  =============

Release-1.2's row is its base layout (the ECO changed no cell count); its RC figure is that of its ECO's layout as
recorded. Trial-1.3e's RC figure compares the 2,000 nets without leaving out rebuilt ones. The clock gates rise by
26, the macro gates of the wrappers. The logic count (59 fewer) and the spare cells (11 more) were not traced
further.

Power by part
-------------

============================  ===========  ===========
Part (sign-off, TT)           release-1.2  release-1.3
============================  ===========  ===========
Total at the workload         125.71 mW    75.33 mW
Macros (Liberty and assumed)  112.11 mW    61.69 mW
Clock                         7.06 mW      7.15 mW
Sequential                    3.79 mW      3.80 mW
Combinational                 2.75 mW      2.69 mW
Leakage                       2.68 mW      2.68 mW
Internal                      67.77 mW     17.45 mW
Switching                     5.27 mW      5.20 mW
============================  ===========  ===========

Clock, sequential, combinational and macros make the total. Internal, switching and leakage power split all but the
50.0 mW that the configuration assumes for the macros (2.5 mW each).

The macros' Liberty power puts all of each macro's power on its clock pins, so it follows the clock-enable duty
(``make macro-duty``, enabled clock edges over ``clk`` edges on the bench workload, from sign-off's activity):

==================  =====  =========  ==================  =========  ==================
Macro kind          Count  Duty, 1.2  Liberty power, 1.2  Duty, 1.3  Liberty power, 1.3
==================  =====  =========  ==================  =========  ==================
fakeram_256x128     4      100%       9.682 mW            12.5%      1.679 mW
fakeram_256x64      10     100%       24.170 mW           4.8%       2.384 mW
fakeregfile_64x64   6      100%       28.261 mW           24.8%      7.629 mW
All macros          20                62.113 mW                      11.691 mW
==================  =====  =========  ==================  =========  ==================

Of the 256x64 macros, the bitmap's eight are enabled on 2.2% of the cycles and the map's two on 18.5% and 11.2%.
The table macros (``u_owt``) are enabled on 12.5% of the cycles, and the register files of the three replica
queues on 24.8% (write and read clocks together). The power goal of at most 95 mW is met. Of sign-off's 61.69 mW of
macro power, 50.0 mW is the 2.5 mW a macro that the configuration assumes on top of the Liberty power
(``power.macro_mw``), which the gates do not change.

Macro clocks and the gate enables
---------------------------------

The tree stage measured each macro clock against its input registers after its last pass (placement estimate,
macro clock less the registers' mean, ps; negative is ahead), with a target of at least 40 ps ahead and an aim of
60 ps:

==================================  ===============  ===============
Macro                               SS (ps)          FF (ps)
==================================  ===============  ===============
``u_bitmap.bank[0]`` to ``[7]``     -61.7 to -78.9   -41.4 to -48.9
``u_map.u_bank0``, ``u_bank1``      -60.1, -57.1     -38.8, -36.6
``u_owt.g_bank[0]`` to ``[3]``      -49.9 to -63.8   -33.9 to -43.1
``u_queue0`` low and high           -76.2, -59.4     -41.9, -33.9
``u_queue1`` low and high           -74.8, -66.3     -46.9, -40.7
``u_queue2`` low and high           -99.1, -109.6    -60.0, -67.7
==================================  ===============  ===============

Every macro is clocked at least 49.9 ps ahead of its input registers at SS (the tree stage's log,
``build/mwt/logs/cts.log``), through its gate; the worst clock slew of the estimate is 71.0 ps at
``u_map.u_bank1.u_clock_gate.u_icg/GCLK``. No hold buffer sits on a macro input in the final layout (391 in
release-1.2).

Worst slack at the enables (``ENA``) of the 26 macro clock gates (``scripts/checks/gate_enables.tcl``, functional
constraints, extracted layout):

======  ==============================================  ==============================================
Corner  Setup                                           Hold
======  ==============================================  ==============================================
SS      +702.5 ps at ``u_queue0.u_high.u_write_gate``      +186.2 ps at ``u_queue0.u_low.u_read_gate``
FF      +909.7 ps at ``u_queue0.u_high.u_write_gate``      +100.5 ps at ``u_queue0.u_low.u_read_gate``
======  ==============================================  ==============================================

Hold buffers by class
---------------------

At FF, functional and shift constraints together (the flow's SDC with ``scan_en`` free), by the clock branches of
launch and capture. Release-1.2's classes are in the second block. ``bare`` is the hold slack less the chain's own
cell delays.

Release-1.3 at FF: 1,229 hold buffers, 92 on shift paths, none on macro inputs, 1,137 on data pins::

    launch       capture      buffers endpoints  chains skew_median    skew_p90 slack_median bare_median bare_fail
    gated_tree   gated_tree       565       892     565        34.0        46.2        42.3         4.1       121
    port         ungated          216       256     159        32.5        41.5        26.4       -30.3       155
    ungated      gated_tree        82       624      82        48.2        51.9        44.5         5.6        11
    port         axi_clk           71        65      71        26.0        29.0        31.9        -9.9        49
    ungated      axi_clk           66       205      60        46.4        47.6        33.9       -53.9        60
    gated_tree   macro             65        65      65        -7.8        -7.1        47.1         9.7         0
    ungated      macro             38        56      38        -0.9         5.0        44.5         7.5        11
    axi_clk      ungated           25       104      25        26.0        29.4        31.1        -6.5        17
    ungated      ungated            5        10       5        33.0        33.6        53.3        10.5         0
    gated_tree   ungated            3         3       3        30.2        30.3        42.2         1.7         1
    port         gate_direct        1       603       1        45.5        45.5        11.2       -23.0         1

Release-1.2 at FF: 3,993 hold buffers, 633 on shift paths, 391 on macro inputs, 2,969 on data pins::

    launch       capture      buffers endpoints  chains skew_median    skew_p90 slack_median bare_median bare_fail
    gated_tree   gated_tree       755      1228     519        54.7        61.0        21.7       -24.0       420
    port         ungated          739       804     203        29.5        42.0        21.2       -30.3       194
    gated_tree   macro            601       799     463         4.2        12.9        22.4        -6.2       283
    ungated      gated_tree       254      1125     236        56.4        62.6        24.5        -3.0       136
    port         axi_clk          225        65      94        27.9        28.4        20.4       -17.7        92
    ungated      macro            224       188     133        13.2        26.1        18.7       -19.6       106
    ungated      axi_clk          119        54      72        42.0        44.8        17.5       -42.3        70
    axi_clk      ungated           24       205      21        12.3        12.8        19.9         4.7         1
    gated_tree   ungated           19        19      19        22.9        24.6        22.6         6.9         0
    ungated      ungated            9        10       9        34.7        35.0        25.8         3.9         0

A chain is now one buffer on almost every endpoint (565 buffers on 565 chains between gated branches, where
release-1.2 had 755 on 519), because each ``HB4xp67`` gives about 35 ps at FF. The port classes fell from 964 to
287 buffers: the port registers' skew is about the same (29.5 ps median at FF in release-1.2, 32.5 ps now), and
the paths need about 30 ps of delay, one ``HB4xp67``.
The gated branch to gated branch class is the largest left: wide copies between pipeline gates (``u_map.o_word``
to ``u_overlap.cmp_*``, ``u_map.a_fields`` to ``r_fields``, ``u_queue*.held_data`` to ``rdesc*_data``) with a
capture gate 34 ps later at FF, where every bit takes a buffer. At SS the same classes hold, with larger skews
(55.5 ps median between gated branches).

Repair buffers by class
-----------------------

``scripts/checks/repair_classes.tcl``, by the repair that placed them:

========================  ================  =======
Repair                    Reason            Buffers
========================  ================  =======
placement rebuffer        fanout            3,313
placement rebuffer        setup             1,446
global-route repair       slew, wire split  127
global-route repair       slew              54
placement repair_design   slew, wire split  47
placement repair_design   slew              33
========================  ================  =======

By unit: ``u_owt`` 2,756, nets across units 1,119, ``u_bitmap`` 310, ``u_map`` 207, ``u_overlap`` 142, the top 128,
the rest under 100 each. The ECO placed none.

Release-1.2 had 5,483: 3,820 on fanout trees and 1,478 on setup rebuffering from the timing-driven placement, 140
from the global route and the ECO. No signal net of 30 pins or more is left.

Timing
------

Sign-off's worst paths (functional mode; the shift mode's hold is the same figure):

======  ======  =========  ============================================================================
Corner  Check   Slack      Path
======  ======  =========  ============================================================================
SS      setup   +39.1 ps   ``wr_desc[39]`` to ``u_ingress.arrival[79]``, through two ``HB4xp67`` (223 ps)
SS      hold    +19.6 ps   ``scan_in[10]`` to ``u_queue1.held_data[70]/SI``, the first flop of its chain
FF      setup   +222.1 ps  ``wr_desc[4]`` to ``u_ingress.arrival[108]``
FF      hold    +11.5 ps   ``s_axi_wdata[4]`` to ``u_csr.w_data[4]`` (``axi_clk``)
======  ======  =========  ============================================================================

Setup at SS lost 27.1 ps against release-1.2 (+66.2 ps). The worst paths are the write ingress's input ports into
``u_ingress.arrival``, which the tree stage and the global route gave two ``HB4xp67`` each for hold at FF (one
each stage). They count from sign-off's port reference, a gated register of ``u_owt`` clocked at 415.4 ps (SS,
late), against 352.1 ps (early) at ``u_ingress.arrival[79]``: the registers that capture an input port are aimed 25 ps
ahead of the mean, so the input budget of 765 ps leaves 411 ps less that skew for the chain. In trial-1.3e the
ECO, timing the ports from a reference chosen on bare cells, had added a second cell on paths that met hold, which
left +26.4 ps; with the SDC read on the stage's wires the ECO added 298 cells, and the worst path's two cells are
the tree stage's (``hold12707``) and the global route's (``hold13528``).

RC correlation and stage margins
--------------------------------

``rc_correlation`` (own check, SS)::

    capacitance: 1996 nets compared, 0 gone and 4 rebuilt since global route
      rebuilt: scan_in[5], scan_in[11], scan_in[15], _004074_
    capacitance: mean absolute error 9.76 % (limit 10.0 %), mean signed error +1.43 %
    wns: global route 37.2 ps, extracted 42.0 ps, apart 4.8 ps (limit 58.8 ps)
    PASS: rc_correlation, capacitance 9.76 % apart, WNS 4.8 ps apart

The four rebuilt nets are port nets that the ECO cut with a hold buffer beside the port; estimated as the global
route had them, they read +169% to +467% against the short nets left after the ECO. Counted in, the 2,000 nets read
10.38% (signed +2.07%). The layer values are those fitted on trial-1.1b (``flow/tech/rc_fit.tcl``), so the check
is out of sample. The run's own refit (``make rc-fit``, in sample, with the rebuilt nets in) reached 10.36%, and was
not taken.

``stage_margins`` (own check)::

    endpoints: 47052 compared, 47052 met the post-CTS target of 25.0 ps
    loss after the tree: median -1.4 ps, largest 193.7 ps at u_owt.write_data[59]/SI
    worst final slack: 42.0 ps
    PASS: stage_margins, largest miss of the target 0.0 ps (limit 23.5 ps)

The own checks read the layout with the flow's constraints (``scan_en`` free), so their worst slack (+42.0 ps)
differs from sign-off's functional figure (+39.1 ps) by the port reference that each session chooses.

IR drop, layout and run times
-----------------------------

Static IR drop 0.75% (5.27 mV, sign-off ``ir``), against 0.82% in release-1.2. The layout picture
(``runs/layout.png``, from ``make handoff``) is release-1.3's.

Stage times (seconds, six threads, ``build/mwt/logs/*.time``): synthesis 100, floorplan 88, placement 515, tree
1,492, global route 424, detailed route 1,537, ECO 1,031, finish 137, GDS 13; about 89 minutes to GDS. make signoff took 152 minutes: 88 to the final layout, 16 for the views, and 48 for sign-off (14), the own checks, the RC fit and the three self-tests.
The machine also ran CI on a clean clone of 69e566e (6 cores, 21.9 minutes, 5 passed) during the tree and route
stages.

Against the release's goals
---------------------------

=======================================  ==================  =============  ======================
Goal (release 1.3)                       Bar                 release-1.3    Met
=======================================  ==================  =============  ======================
Power at the workload (sign-off goal)    at most 95 mW       75.33 mW       yes
Placed cells (sign-off goal)             at most 67,500      66,928         yes
Hold buffers on data pins                at most 1,500       1,137          yes
Repair buffers                           at most 4,500       5,020          no, in signoff/pending
Signal nets of 30 pins or more           none                0              yes
Clock skew, sign-off                     at most 100 ps      118.5 ps       no, in signoff/pending
Clock power                              at most 7.06 mW     7.15 mW        no, in signoff/pending
Setup at SS                              at least +30 ps     +39.1 ps       yes
Hold at FF                               at least +8.4 ps    +11.5 ps       yes
Hold at SS against release 1.0           at least +24.3 ps   +19.6 ps       no, in signoff/pending
Macro clocks ahead of input registers    at least 40 ps      49.9 to 109.6  yes (tree-stage estimate)
RC correlation, capacitance              at most 10%         9.76%          yes
Stage margins                            miss at most 23.5   0.0 ps         yes
=======================================  ==================  =============  ======================

Not run or not judged: the macro leads are the tree stage's placement estimate, not extracted; the hold classes
use the flow's constraints at one corner each; the gate-enable slacks are the project's own record.
