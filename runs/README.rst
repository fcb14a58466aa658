Implementation runs
===================

Every run that decided something about the flow or the floorplan has a row here and a record of its own beside
this file. Times are in ps at the slow corner (SS, 0.63 V, 100 C) against the flow's constraints, with ideal clocks
before the tree and propagated clocks after it. Hold is the worse of the slow and fast corners. Cells are placed
standard cells without taps, fill and macros. A dash means that the stage does not yet give the figure.

====================  ==========  =========  ======  ======  ========  ========  =====  ===========  ======
Run                   Date        Stage      WNS     TNS     Hold WNS  Overflow  DRC    Core (um2)   Cells
====================  ==========  =========  ======  ======  ========  ========  =====  ===========  ======
place-w16             2026-12-25  place      +85.1   0       \-        \-        \-     \-           66,427
abc-sizing            2026-12-25  place      +65.1   0       \-        \-        \-     43,718       65,963
place-func            2026-12-25  place      +68.8   0       \-        \-        \-     43,627       63,703
route-pins            2026-12-25  route      +11.3   0       +5.2      0         \-     43,627       \-
cts-tree              2026-12-25  grt        +14.4   0       +5.3      0         \-     43,627       78,047
pass1                 2026-12-25  finish     +64.0   0       -6.7      0         5      43,627       77,588
first-pass            2026-12-25  sign-off   +53.6   0       -4.1      0         176    43,627       77,974
second-pass           2026-12-25  sign-off   +14.7   0       +2.4      0         57400  43,627       75,597
grid-ir               2026-12-25  grid       \-      \-      \-        \-        \-     43,627       \-
third-pass            2026-12-25  sign-off   +14.5   0       +0.7      0         1      43,627       75,540
fourth-pass           2026-12-25  grt        \-      \-      \-        \-        \-     43,627       \-
fifth-pass            2026-12-25  sign-off   +22.8   0       +0.1      0         0      43,627       75,518
rc-correlation        2026-12-25  grt        +44.1   0       \-        0         \-     43,627       \-
eco-incremental       2026-12-25  eco        +22.8   0       +5.0      \-        0      43,627       \-
sixth-pass            2026-12-25  sign-off   +43.3   0       +4.5      0         0      43,627       75,812
release-1.0           2026-12-25  sign-off   +38.3   0       +6.4      0         0      43,627       76,073
rebuild-determinism   2026-12-26  place      -27.1   -2458   \-        \-        \-     43,627       64,497
scan-leaf-order       2026-12-26  grt        +45.3   0       +15.0     0         \-     43,627       \-
clock-tree-plan       2026-12-26  cts        +35.8   0       +12.6     \-        \-     43,627       \-
liberty-derates       2026-12-26  views      \-      \-      \-        \-        \-     43,627       \-
trial-1.1a            2026-12-26  sign-off   +75.2   0       +3.2      0         0      43,627       76,320
trial-1.1b            2026-12-26  sign-off   +61.0   0       +2.7      0         0      43,627       71,490
eco-margin            2026-12-26  eco        +61.0   0       +7.4      \-        0      43,627       \-
macro-feeds           2026-12-26  cts        +28.9   0       +10.7     \-        \-     43,627       \-
trial-1.1c            2026-12-26  eco        +63.4   0       +4.4      0         3      43,627       \-
release-1.1           2026-12-26  sign-off   +66.2   0       +4.4      0         0      43,627       70,145
eco-hold-round        2026-12-26  sign-off   +66.2   0       +8.4      0         0      43,627       \-
base-1.2-trial        2026-12-26  sign-off   +66.2   0       +8.4      0         0      43,627       70,147
eco-trials            2026-12-26  sign-off   +66.2   0       +8.4      \-        0      43,627       70,147
release-1.2           2026-12-26  sign-off   +66.2   0       +8.4      0         0      43,627       70,147
views-output-hold     2026-12-26  views      \-      \-      \-        \-        \-     43,627       \-
trial-1.3a            2026-12-26  grt        +67.2   0       +15.0     \-        \-     43,627       71,300
trial-1.3b            2026-12-26  grt        +82.9   0       +14.6     \-        \-     43,627       68,835
trial-1.3c            2026-12-26  grt        +100.9  0       +4.9      \-        \-     43,627       67,040
trial-1.3d            2026-12-27  eco        +132.3  0       -3.5      \-        25     43,627       67,352
trial-1.3e            2026-12-27  sign-off   +26.4   0       +12.0     0         0      43,627       66,975
release-1.3           2026-12-27  sign-off   +39.1   0       +11.5     0         0      43,627       66,928
trial-1.4a            2026-12-27  place      \-      \-      \-        \-        \-     43,627       64,386
release-1.4           2026-12-27  sign-off   +29.6   0       +11.7     0         0      43,627       67,456
trial-1.4b            2026-12-27  eco        +40.7   0       +2.2      0         92     43,627       \-
release-1.4b          2026-12-27  sign-off   +42.8   0       +10.6     0         0      43,627       67,429
====================  ==========  =========  ======  ======  ========  ========  =====  ===========  ======

The DRC count of first-pass is the router's 5 markers and the sign-off deck's 171; that of second-pass is sign-off's
routing check (32,783, the router's patches lost after extraction) and its deck (24,617); that of third-pass is one
wire missing from the GDS. fourth-pass was stopped in its global-route hold repair. The sign-off figures of
fifth-pass were recorded in signoff.csv by ``signoff run signoff/mwt.toml --record`` until release-1.0 replaced them. The RTL freeze and its outline are
in rtl-freeze.

The row of rc-correlation is fifth-pass's repaired global route estimated again with the fit on the global route's
lengths, and that of eco-incremental is fifth-pass's routed database after the incremental ECO stage with a 5 ps
hold margin. sixth-pass was the trial of the closing run, and its sign-off failed only on a pending row with nothing
under it. release-1.0 is the closing run and release 1.0; its sign-off figures stood in signoff.csv, written by
``signoff run signoff/mwt.toml --record`` on its files, until release-1.1 replaced them.

eco-margin, macro-feeds and eco-hold-round are stages run again on copies of a finished build, and are recorded in
release-1.1 with trial-1.1c. eco-margin is trial-1.1b's routed database through the ECO stage with an 8 ps hold
margin, and macro-feeds is the tree stage on trial-1.1b's placement with the macro feed chains. eco-hold-round is
release-1.1's routed database through the ECO stage with its last hold round, then finish and sign-off's timing
groups only. The DRC count of trial-1.1c is the router's, after the ECO's reroute. release-1.1 is the closing run
and release 1.1; its sign-off figures are in signoff.csv.

base-1.2-trial is the trial of release 1.2's base, whose databases equal release-1.2's byte for byte through the
final database, and eco-trials are the metal-only ECO's trials on it. release-1.2 is the closing run of release 1.2.
Its row gives the ECO's layout, whose base has the same figures except hold at SS (+13.1 ps on the base, +12.7 ps
after the ECO); the worse hold of the two corners is at FF in both.

views-output-hold wrote the hand-off views again from copies of release-1.2's final files with the corrected output
arcs, and traced the GDS difference between two builds. trial-1.3a to trial-1.3c are tries of release 1.3's gated
RTL and tree plan to global route (runs/trial-1.3.rst); their overflow was not read. trial-1.3d is make signoff on
those settings, stopped in the ECO stage by 25 router violations; its row gives the routed layout before the ECO,
with the ECO's violations and the cells of the global route. Its ECO stage, run again on the same routed database with
the new cells padded, routed with no violation (67,675 placed cells after it).

trial-1.3e is make signoff of commit d9aa4b8 (hold repair with the HB delay cells, ECO hold margin 12 ps). It met the
placed-cell and power goals but read +26.4 ps of setup at SS, from a port reference chosen on bare cells, and its
RC check failed on five nets that the ECO had rebuilt; its row gives sign-off's figures.

release-1.3 is make signoff of commit 0a85d3e and release 1.3; its sign-off figures are in signoff.csv.

trial-1.4a is make signoff of commit 115b37c, release 1.4's first RTL, stopped at the tree stage after its
synthesis gave 617 more cells than release 1.3's RTL; its row gives the placement log's cell count, and
runs/trial-1.4.rst the synthesis of each change. release-1.4 is make signoff of commit 271816a and release 1.4; its
sign-off figures are in signoff.csv. trial-1.4b is make finish of commit 5bffe8b, the occupancy estimate, on a copy
of release-1.4's build folder from the global route on; its timing is the routed layout's at the start of the
ECO, and its DRC count the 92 router violations at which its ECO stopped. release-1.4b is make signoff of commit
5bffe8b, resumed at its ECO stage at a3633fb, and release 1.4; its sign-off figures are in signoff.csv.
