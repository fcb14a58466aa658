trial-1.1: two full runs toward release 1.1
============================================

Two trial runs took the changes toward release 1.1 through ``make signoff`` from clean checkouts with empty build
folders, at ``NUM_CORES=6`` under an empty environment. They are trials, not the release: release 1.1 is built once
the folder-independent rebuild has landed (run rebuild-determinism).

- trial-1.1a, ``/var/cache/mwt-signoff-10``: commit 1e5339a, with the deterministic synthesis, the 50 ps clock
  crossing window, the fanout limit of 20 and the spare cells, and the tree and scan order of release 1.0. It
  stopped in the ECO stage on a fanout report line with a blank slack column (``clkbuf_3_2_0_u_map.read_clk/Y 20
  21 (VIOLATED)``). ``flow/mwt/eco.tcl`` of commit 44e007d, which reads such lines and leaves clock nets out of the
  fanout count, was then checked out in that folder, and ``make signoff`` ran again from the ECO stage. Every other
  stage ran on the content of 1e5339a.
- trial-1.1b, ``/var/cache/mwt-signoff-11``: commit 9c012ff, which adds the Liberty derate correction of the views,
  the ECO fix, the clock trees by plan and the scan chains ordered by clock leaf.

Results
-------

Figures from sign-off's ``report.json`` of each run, and from the project's scripts where named. Power is at TT at
the bench workload. Release-1.0's own figures are in the first column.

======================================  ============  ===========  ===========
Figure                                  release-1.0   trial-1.1a   trial-1.1b
======================================  ============  ===========  ===========
Sign-off verdict                        PASS          FAIL,        FAIL,
                                                      record       record
Synthesized cells (with macros)         62,014        60,956       60,956
Placed cells (no taps, fill or macros)  76,073        76,320       71,490
Cell area (um2)                         11,313        11,407       10,541
Clock buffers after the tree [1]_       4,715         4,736        1,581
Hold buffers, all                       6,795         6,250        5,306
Hold buffers on scan shift paths        3,472         3,340        819
Hold buffers on macro inputs            492           407          576
Hold buffers on other data pins         2,831         2,503        3,911
Spare and tie cells                     0             561          561
Setup WNS at SS (ps)                    +38.3         +75.2        +61.0
Hold WNS at FF / SS (ps)                +6.4 / +24.3  +3.2 / +4.9  +2.7 / +4.0
Shift hold at FF (ps)                   +6.4          +5.9         +5.3
clk insertion at SS / FF (ps)           429 / 260     418 / 253    399 / 232
Clock skew, sign-off (ps)               99.9          135.5        188.2
Clock slew at TT (ps)                   42.8          39.8         40.1
Port register skew (ps)                 45.5          40.2         54.0
Power at the workload (mW)              126.80        126.89       126.15
Clock power (mW)                        8.24          8.23         7.46
Leakage (mW)                            2.70          2.70         2.68
IR drop                                 0.83%         0.82%        1.19%
Wire length (um)                        707,565       724,491      720,744
Signal nets of 30 pins or more          635           0            0
RC correlation, capacitance MAE         10.87%        10.64%       10.32%
DRC beyond stock markers / router       0 / 0         0 / 0        0 / 0
======================================  ============  ===========  ===========

.. [1] Every buffer and inverter reached from the clock ports on the tree stage's database (``4_cts.odb``), macro
   feeds, the ``axi_clk`` delay chain and split copies included, counted by one script for all three runs (run
   clock-tree-plan). Dummy loads are not in the count: 713 in release-1.0, 697 in trial-1.1a and none in trial-1.1b.

Trial-1.1a
~~~~~~~~~~

Sign-off gave ``SIGNOFF FAIL mwt (not signed off): 27 passed; failed: record``. Every group that judges the layout
passed, and ``record`` failed because the figures moved from those of release 1.0 in ``runs/signoff.csv``::

    fail setup_slack_ns: 0.075177, recorded as 0.038271 (within 0.0235)
    fail wire_length_um: 7.2449e+05, recorded as 7.0756e+05 (within 1.42e+04)

The own checks passed except ``rc_correlation`` (10.64% against 10%). The ECO stage's retry after DRT-1231 ran for
the first time (``eco: DRT-1231 on 1 nets, routing again: net13701``) and routed clean. The fanout limit left no
signal net of 30 pins or more, and setup rose to +75.2 ps. Placed cells, cell area and power rose a little, from
the spare cells and the fanout trees, since this run kept release 1.0's clock tree and scan order.

Trial-1.1b
~~~~~~~~~~

Sign-off gave ``SIGNOFF FAIL mwt (not signed off): 27 passed; failed: record``, again only because the figures
moved::

    fail cell_area_um2: 10541, recorded as 11313 (within 226)

Every own check passed except ``rc_correlation`` (10.32%), and ``make checks-selftest`` and ``make views-selftest``
passed, the latter with the four new cases of the derate correction. In ``views/port_timing.txt`` the corrected
models read within 2.0 ps of the flat block for setup at every functional data input at SS and within 7.5 ps at
every functional data output. The scan ports keep more: ``scan_in`` 5.9 ps pessimistic and ``scan_out`` 11.4 ps
optimistic for setup.

The planned tree and the leaf order took the clock buffers from 4,736 to 1,581, the hold buffers on shift paths
from 3,340 to 819, the placed cells to 71,490 and clock power to 7.46 mW. Clock slew at TT stayed at 40.1 ps and
port register skew passed at 54.0 ps, 8.5 ps wider than in release 1.0. The ECO stage found hold at -3.7 ps after
routing and added 10 buffers.

What went the wrong way, and why:

- Hold at SS fell from +24.3 ps to +4.0 ps, and at FF from +6.4 ps to +2.7 ps. The worst hold paths at FF are now
  the crossings from ``u_csr.ack_rdata`` to ``s_axi_rdata``, which the 50 ps window holds to 58 ps of hold
  uncertainty and which the ECO repairs to its 2 ps margin. At SS the worst are the read paths of
  ``u_map.u_bank1.u_macro`` into ``maps_rdata`` (+4.0 ps), whose macro the new tree clocks further ahead of its
  registers than the old one (the macro lead now spreads from 158 ps ahead to 10 ps behind the 40 ps target). Hold
  at SS already fell to +4.9 ps in trial-1.1a with the old tree, where the crossings and the new netlist were the
  only changes, so the window and the ECO's 2 ps margin explain most of it.
- Hold buffers on data pins rose from 2,831 to 3,911: the crossing window asks for 50 ps more hold on about 60
  crossing endpoints, and the planned tree has more skew (188 ps at SS against 100 ps), since the gates that drive
  their registers directly are balanced by delays and feeds rather than by the builder.
- IR drop rose from 0.83% to 1.19% (limit 2%). The lowest VDD in sign-off's ``ir/VDD.voltage.csv`` is at
  ``gate_clock_45`` and ``gate_clock_48`` (0.6916 V at x 63.3 um, y 79.1 um), and 11 of the tree's ``BUFx12`` gate
  feeds (``gate_clock_34`` to ``gate_clock_58``) stand within 6 x 4 um there, all hung on one tap. In release-1.0
  the lowest points were at the macros' supply pins (0.6943 V). Feeds that share a tap should share a buffer or
  spread along the row.

Not checked in these runs: the integration tables (``make handoff``) were not regenerated, so the clock window
table of the integration notes is still release-1.0's; the specification's Size and Clock trees sections still give
release 1.0's figures.
