Run trial-1.3: macro clock gating, the tree plan and the flow's buffers
======================================================================

Release 1.2's RTL with its sticky ``REPLICA_STALLED`` and with every macro clock pin gated in its wrapper was taken
through the flow to global route in ten tries, each from a snapshot of the repository with the flow changes named
below, at six threads. Three of them are runs of their own: trial-1.3a (try 1), trial-1.3b (try 6) and trial-1.3c
(try 9). The cell counts are ``scripts/checks/cell_kinds.tcl`` and the hold counts the first line of
``scripts/checks/hold_classes.tcl``, both on the global-route database. Release-1.2's global-route database is
the reference.

=====  =================================================  ======  =====  ======  =====  ======  =======  =========
Try    Change against the one before                      Placed  Hold   Macro   Data   Repair  Setup    Clock
                                                          cells   bufs   hold    hold   bufs    at SS    spread SS
=====  =================================================  ======  =====  ======  =====  ======  =======  =========
1.2    release-1.2 (reference)                            70,094  3,942  391     2,919  5,481  \-       147.2
1      gated RTL, macro gates hung as the buffers were    71,300  5,103  642     3,798  5,555  +67.2    112.4
2      macro taps measured again after the tree's edits,  \-      4,657  472     3,530  \-     +63.0    118.3
       scan chains rotated to an early leaf
4      macro target 60 ps kept on the best tap, shared    \-      3,707  213     2,781  \-     +41.0    131.1
       feeds one stage up and retuned, port and outlying
       registers aligned
5      signal fanout limit 28                             69,165  3,596  118     2,703  5,009  +71.5    111.2
6      shared-feed retune within 25 um, kept on the best  68,835  3,168  12      2,570  5,004  +82.9    113.9
       tap
9      delay cells ahead of early gates; hold margin 5    67,040  1,347  7       1,324  5,014  +100.9   113.8
       ps at the tree stage and the global route
10     try 9 with 10 ps at the global route, and          66,953  1,435  \-      \-     4,853  +40.3    \-
       placement buffer trees that no limit needs
       removed (dropped)
=====  =================================================  ======  =====  ======  =====  ======  =======  =========

Setup is the global-route stage's last figure, and the clock spread the tree stage's (latest less earliest register
at SS, estimated). A dash is a figure that was not counted.

Macro clocks
------------

With the gate in the wrapper, the tree plan takes each macro's gates off the clock net for the build, makes them
``ICGx5`` beside the pins that they drive, and hangs them on the tap estimated to clock the macro ahead of its input
registers. In try 1 the leads ranged from 20 ps late (``u_queue0.u_high``, clocked 37.4 ps after its registers at a
target of 40 ahead) to 124 ps early, and the macro-input hold buffers rose from 391 to 642. The estimate misses the
gate's delay at its real slew and the tree's later edits. Measuring each macro after every pass, counting lateness
three times, aiming at 60 ps and keeping each macro on the tap that measured best gave leads of 44 to 89 ps at SS in
try 4, and 7 macro hold buffers in try 9. The worst clock slew of the estimate is 71 ps at an ``ICGx5`` output at SS.

Hold buffers on data pins
-------------------------

``hold_classes.tcl`` at FF on release-1.2's final layout put the 2,969 hold buffers on data pins in these main
classes: gated branch to gated branch 755 (skew median 54.7 ps), port to ungated 739 (29.5 ps), gated branch to
macro 601, ungated to gated branch 254 (56.4 ps), port to ``axi_clk`` 225 and ungated to ``axi_clk`` 119. The gated
to gated transfers are wide register copies between pipeline gates with no logic between them, for example
``u_map.o_word`` to ``u_overlap.cmp_*`` (63 ps at SS in try 4), ``u_map.a_fields`` to ``u_map.r_fields`` and
``u_queue0.held_data`` to ``rdesc0_data``, so every bit takes a buffer when the capture gate is late. The gates on
shared feeds ended 30.2 ps (SS) later than the entry registers, because a shared chain ends in a buffer of its own.

Of the buffers of try 6 at FF (estimated parasitics), about 900 sat on paths whose slack without them was already
positive: they served the 15 ps hold margin of the tree and global-route stages alone. A margin of 5 ps in both
(try 9) left 1,183 hold buffers after the tree stage, where try 6 had 2,996. The routed and extracted layout loses
12 to 15 ps of hold at FF against the global route, which the ECO stage mends to 10 ps on extracted parasitics, so
the flow's settings take 5 ps at the tree stage and 10 ps at the global route.

Repair buffers
--------------

``repair_classes.tcl`` on release-1.2's final layout found 3,820 of the 5,483 repair buffers on fanout trees and
1,478 on setup rebuffering, all placed by the timing-driven global placement, which keeps its resizer's changes and
had replaced 3,907 of the 3,930 synthesis buffers with 5,298 of its own. Global route and the ECO placed 140.

Three changes were tried and dropped. Keeping none of the placement's resizer changes
(``-keep_resize_below_overflow 0``, try 3) left setup at -351.6 ps after placement, with weak drivers on large
loads, and was stopped. Adding ``repair_timing`` to the placement stage on top of it (try 8) met -8.0 ps, but the
synthesis buffers came back as logic: 67,159 placed cells after placement against 63,963, so it was stopped too.
Removing, after placement, the placement's buffer trees whose sinks stay within the limit, whose driver has 100 ps of
setup slack and whose nets load it with under 30 fF (try 10, on try 9's settings with a global-route hold margin of
10 ps) took out 684 buffers, of which repair_design put back 203 more than before. The tree stage then met setup
with 25.5 ps where try 9 had 75.4, and global-route repair added 495 buffers to reach its margin, so the global route
ended with 4,853 repair buffers against try 9's 5,014 at +40.3 ps of setup against +100.9. The trees that it removed
had their slack with ideal clocks only. The fanout limit of 28 (try 5), which keeps every net below 30 pins, is the
one change kept, and it cut the repair buffers to about 5,000.

Routed try
----------

Try 9 was routed and taken through the ECO stage (hold margins 5 ps at the tree stage and the global route). The
routed layout read hold at -26.6 ps at SS and -14.4 ps at FF on the ECO stage's extraction, with 568 endpoints under
the ECO's 10 ps margin. The ECO added 545 cells, and the hold buffers rose from 1,347 to 1,891. After it: setup +127.9 ps, hold +6.8
ps at SS and +7.7 ps at FF on the stage's own extraction, 67,585 placed cells and 1,891 hold buffers (1,831 on data
pins, 53 on shift paths, 7 on macro inputs). The hold left below the margin at both corners and the ECO's share of the
buffers led to the global-route margin of 10 ps of the flow's settings.

Run trial-1.3d
--------------

``make signoff`` on a clean checkout of commit e0974b9 (the flow's settings: 5 ps at the tree stage, 10 ps at the
global route) at six threads, in its own folder, stopped in the ECO stage. At global route it had 67,352 placed cells,
1,659 hold buffers (1,607 on data pins, 45 on shift paths, 7 on macro inputs), 5,014 repair buffers and +100.9 ps of
setup, with hold at +13.0 ps (SS) and +9.7 ps (FF). Routed and extracted, setup was +132.3 ps and hold -3.5 ps (SS) and
-2.6 ps (FF). The ECO added 323 cells and rerouted 647 nets, and the router then stopped twice with DRT-1231 on one
untouched net each, which used two of the stage's three routes, so it failed with 25 violations (16 shorts on M2
and M3, 4 cut spacing, 4 recheck, 1 metal spacing). The reroute loop now gives each cause three routes of its own
(commit b32b7c2). With that script alone changed, the ECO stage was run again in the same folder: the two DRT-1231
stops recurred, and the 25 violations stayed through two more routes of their 35 nets, so the stage failed again and
the run was stopped before finish, views and sign-off.

The violations lie in small boxes (about 0.03 x 0.02 um) between a new net of the ECO (``net14xxx``) and a
neighbouring net. Eight of the first ten are at the east and west core edges (x near 209.3 to 209.9 um and 4.5 um),
among the port buffers, the hold buffers of port paths, the edge taps and the fill of the routed layout; the others
are among registers and fill in the core. The ECO session legalized its new cells with no padding, while the tree
stage legalizes every cell with a site on each side, so new hold buffers abutted locked cells. With the ECO stage
legalizing its new cells with that padding (commit 86f116f), the stage was run once more on the same routed database
in a copy of the folder: one DRT-1231 stop, then no violation, 323 cells added and 648 nets routed again in 883 s.
On the stage's extraction setup was +124.2 ps and hold +17.9 ps (SS) and +9.4 ps (FF). The layout then had 67,675
placed cells, 1,981 hold buffers (1,916 on data pins, 58 on shift paths, 7 on macro inputs) and 5,015 repair buffers.

In that copy, ``make finish`` and ``signoff run signoff/mwt.toml`` (views, own checks and self-tests not run) printed
``SIGNOFF FAIL mwt (not signed off): 27 passed; failed: goals, record; not applicable: lock, frozen, antenna,
rebuilt, levels``. The lock was not applicable because the copy stands outside the project's folder. ``goals`` failed
on ``placed_cells`` (67,675 against at most 67,500), and ``record`` on ``power_mw`` against release-1.2's row; every
other group passed, among them equivalence, bench, mutants, coverage, the read-only ``REPLICA_STALLED`` fault, slack,
clocks, electrical, routing, DRC and LVS. Sign-off's figures against release-1.2:

===============================  ===========  ==================================
Figure                           release-1.2  trial-1.3d, ECO with padded cells
===============================  ===========  ==================================
Power at the workload            125.71 mW    75.35 mW (goal at most 95)
Macros' Liberty power            62.1 mW      11.69 mW
Clock power                      7.06 mW      7.15 mW
Clock skew                       141.6 ps     112.7 ps
Clock insertion                  \-           385.9 ps
Port register skew               35.2 ps      45.5 ps
Setup at SS                      +66.2 ps     +89.7 ps
Hold at SS, at FF                +12.7, +8.4  +20.5, +7.4 ps
Placed cells                     70,147       67,675
===============================  ===========  ==================================

Each macro's clock-enable duty on the workload (``scripts/checks/macro_duty.py`` on that run's activity) and Liberty
power: the four 256x128 table macros 12.5% and 1.68 mW together, the ten 256x64 macros (map and bitmap) 4.8% on
average and 2.38 mW, and the six register files 24.8% and 7.63 mW.


Run trial-1.3e
--------------

``make signoff`` on a clean checkout of commit d9aa4b8 at six threads, in its own folder, beside a second
``make signoff`` of commit 24c40cf, which differs from e0974b9's flow only by the ECO's padding and which listed the
placed-cell goal in ``signoff/pending``. The second run was stopped in its ECO stage: its placement equalled
trial-1.3d's byte for byte, and a release run (``--release``) fails on any open item, so it could not have been
released.

Commit d9aa4b8 lets hold repair take the kit's delay cells. The ``*xp*`` cells are barred in every session, and
a Liberty ``dont_use`` mark cannot be lifted in one, so the technology view leaves ``HB1xp67`` to ``HB4xp67``
unmarked in its Liberty files and each stage's hold repair lifts the session's mark for itself alone. Run on
trial-1.3d's global-route database with a 12 ps margin and the mark lifted, the resizer took ``HB4xp67_R`` for all
318 buffers, where it took ``BUFx2_R`` before: about 35 ps at FF (RVT) against 14 ps, for 1.4 times the area. The
commit also raised the ECO's hold margin from 10 to 12 ps, since trial-1.3d read +7.4 ps at FF at sign-off after
its ECO had reached +9.4 ps on its own extraction.

===========================  ============  ============
Figure                       trial-1.3d    trial-1.3e
===========================  ============  ============
Hold buffers after the tree  1,183         634
Hold buffers, global route   1,659         940
Placed cells, global route   67,352        66,639
Setup at SS, global route    +100.9 ps     +52.4 ps
Cells added by the ECO       323           336
Placed cells, final          67,675        66,975
Hold buffers, final          1,981         1,276
Hold buffers on data pins    1,916         1,185
Repair buffers               5,015         5,020
===========================  ============  ============

Sign-off (``signoff run`` in make signoff)::

    SIGNOFF FAIL mwt (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels

``goals`` passed (``placed_cells`` 66,975, ``power_mw`` 75.33), and ``record`` failed on ``power_mw`` (75.33
against 125.71) and ``setup_slack_ns`` (0.026366 against 0.066185). Hold was +12.0 ps at FF and +26.8 ps at SS,
clock skew 119.1 ps, clock power 7.15 mW. Two results kept the run from release:

- Setup at SS was +26.4 ps, under the +30 ps that release 1.3 keeps. The worst paths are input ports into
  ``u_ingress.arrival``, ``wr_desc[117]`` to ``arrival[21]`` first, each through two ``HB4xp67`` (231 ps at SS).
  The second was put by the ECO. The stages read the SDC before any wire was estimated, so ``at_mean_arrival``
  chose its port reference on bare cells: ``u_map.skid0[0]``, which extraction clocks 26 ps earlier than sign-off's
  ``u_map.skid0[105]`` at SS. The ECO thus timed input setup 26 ps better than sign-off (+52.5 ps against +26.4 ps
  on the same path) and input hold at FF worse, and mended hold on paths that met it. With the extraction read
  ahead of the SDC, the routed database gave ``arrival[21]`` +148.5 ps of setup and +17.4 ps of hold at FF, over
  the ECO's margin with one ``HB4xp67``. Commit 0a85d3e makes the stages after the tree estimate their wires (the
  ECO reads its extraction) before the SDC.
- The own check ``rc_correlation`` failed: ``FAIL: capacitance mean absolute error 10.61 % over 10.0 %``. Five of
  the 2,000 nets had been rebuilt by the ECO under their names (``scan_in[5]``, ``[10]``, ``[11]``, ``[15]`` and
  ``_004074_``, each now ending at a new hold buffer beside its port), and the global route had estimated each at
  three to five times its extracted capacitance (+324% on average). On the 1,995 others the error is 9.83% (signed
  +1.41%). A refit of the layer values on this run's nets (``make rc-fit``, in sample) reached only 10.60%, so the
  fit was kept; the check now leaves out nets whose terminals changed after global route (commit 0a85d3e).

Every other own check passed (stage margins: all 47,052 endpoints that met the post-tree target still meet it;
worst final slack +26.8 ps), as did the RC fit, ``checks-selftest``, ``views-selftest`` and ``eco-selftest``.
make signoff ended ``make signoff failed: signoff own-checks`` after 127 minutes.

After these tries
-----------------

Run release-1.3 (``runs/release-1.3.rst``) is make signoff of commit 0a85d3e, trial-1.3e's flow with the SDC read
on each stage's wires and the RC check's rule for rebuilt nets. Its goals and the targets that it missed are
listed there.
