release-1.4b: release 1.4 laid out with the occupancy estimate
==============================================================

``make signoff NUM_CORES=6`` on a clean clone of commit 5bffe8b with an empty build folder and an empty ``HOME``
(``/var/cache/mwt-signoff-24``, cores 0 to 14). Its RTL, bench and constraints are release 1.4's (commit 271816a);
its flow adds the occupancy estimate of the global-route stage (flow document, Global-route occupancy fit). The
flow stopped in its ECO stage on the router violations that trial-1.4b had met (``runs/trial-1.4b.rst``) and was
stopped by hand during the ECO's second try. Twice the clone was advanced, with the ECO's route as the only stamped
input changed, and ``make signoff`` was run again in the same folder; each time every stage before the ECO kept its
stamp and started nothing:

- at bc8ac2f, the ECO routed the whole design again in the same session when its incremental route failed; that
  route ended with the same 92 violations and the run was stopped by hand;
- at a3633fb, the ECO routes the whole design in a child session from its placed database. This ECO stage and every
  step after it are those of the run's results.

The ECO stage took 1,466 s: the incremental route stopped on DRT-1231 (``u_owt.g_entry[241].pending[2]/SE``), as
in trial-1.4b, and the child session's route of the whole design ended with no violation. After the ECO the
stage's own extraction read setup +41.1 ps at SS and hold +21.5 ps at SS and +10.6 ps at FF.

Once the flow had written the views, ``signoff run signoff/mwt.toml --record`` ran on the run's files while make
signoff's sign-off branch was still running, and wrote ``runs/signoff.csv`` (committed as 5e89f69). At that commit
``signoff run signoff/mwt.toml --release``, ``make views`` and ``make handoff HANDOFF_RUN=release-1.4b`` ran on
the same files.

Verdicts
--------

make signoff at a3633fb, as it printed at its end (1 h 38 min in that folder, from the ECO stage on)::

    PASS flow to GDS and views
    SIGNOFF PASS mwt: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels (build/signoff)
    PASS macro-duty, in build/checks/macro_duty.txt
    PASS check-scan-chains
    PASS check-netlist-reset
    PASS check-slvt-share
    PASS check-outline
    PASS check-clock-slew
    PASS check-rc-correlation
    PASS check-stage-margins
    PASS check-shift-hold
    PASS rc-fit, recorded in build/checks/rc_fit.tcl
    PASS unit benches, in build/unit
    PASS checks-selftest
    PASS views-selftest
    PASS eco-selftest
    make signoff passed

Its sign-off step read ``runs/signoff.csv`` after the record run had written release-1.4b's rows into the checkout,
so its ``record`` check compared the layout with its own figures. The record run printed ``SIGNOFF PASS mwt: 28
passed; not applicable: lock, frozen, antenna, rebuilt, levels, record``, and the release run (``--release -v``, in
``build/signoff-release``)::

    SIGNOFF PASS mwt: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

``record`` passed 16 of 16 items against the rows just written. The goals as the release run printed them::

    pass bench_parents_per_kcycle: 335 (at least 250)
    pass die_area_um2: 45450 (at most 45451)
    pass power_mw: 68.609 (at most 95)
    pass placed_cells: 67429 (at most 67500)

``make views`` had nothing left to build, and ``make handoff`` wrote the tables in ``doc/handoff`` and
``runs/layout.png``. Stage margins passed (``largest miss of the target 0.0 ps``; the median loss after the tree
was 3.1 ps).

The RC correlation check, one of the two flow results, passed out of sample, with the occupancy fit that was made
on release-1.4's nets::

    capacitance: 2000 nets compared, 0 gone and 0 rebuilt since global route
    capacitance: mean absolute error 7.22 % (limit 10.0 %), mean signed error -1.23 %
    wns: global route 40.9 ps, extracted 47.9 ps, apart 7.0 ps (limit 58.8 ps)
    PASS: rc_correlation, capacitance 7.22 % apart, WNS 7.0 ps apart

Before and after
----------------

Sign-off's figures (``report.json`` of the record run) unless noted; cells by ``scripts/checks/cell_kinds.tcl`` and
hold and repair buffers by ``make buffer-classes`` on the final database. Power is at TT at the bench workload.

======================================  =============  =============  =============
Figure                                  release-1.3    release-1.4    release-1.4b
======================================  =============  =============  =============
Synthesized cells                       60,916         61,255         61,255
Placed cells (no taps, fill or macros)  66,928         67,456         67,429
Logic (synthesized and scan cells)      55,890         56,216         56,216
Clock gates                             1,124          1,124          1,124
Clock tree buffers                      1,583          1,592          1,592
Hold buffers                            1,229          1,548          1,506
Hold buffers on scan shift paths        92             108            107
Hold buffers on other data pins         1,137          1,440          1,399
Repair buffers                          5,020          4,894          4,909
Setup WNS at SS                         +39.1 ps       +29.6 ps       +42.8 ps
Setup WNS at FF                         +222.1 ps      +217.0 ps      +255.4 ps
Hold WNS at SS                          +19.6 ps       +22.7 ps       +21.5 ps
Hold WNS at FF                          +11.5 ps       +11.7 ps       +10.6 ps
Power at the workload                   75.33 mW       68.61 mW       68.61 mW
Macros (Liberty and 2.5 mW each)        61.69 mW       54.85 mW       54.85 mW
Clock                                   7.15 mW        6.73 mW        6.74 mW
Leakage                                 2.68 mW        2.68 mW        2.68 mW
Clock skew                              118.5 ps       129.1 ps       129.6 ps
Port register skew (clk, SS)            49.8 ps        49.7 ps        48.8 ps
Clock slew at TT                        43.4 ps        59.5 ps        42.5 ps
IR drop                                 0.75%          0.52%          0.52%
RC correlation, capacitance             9.76%          10.19%         7.22%
RC correlation, WNS apart               \-             3.1 ps         7.0 ps
Rate at triple replication (workload)   332            335            335
Wire length (um)                        711,454        722,111        722,107
======================================  =============  =============  =============

The stages up to the tree are release-1.4's flow on the same RTL; the placement differs from release-1.4's in the
orientation of two cells, and the tree stage's cell counts are the same. From the global route on the estimate
differs. The global route's hold repair inserted 31 buffers (release-1.4 412), because the estimate's scaled clock
and data wires moved the hold slacks at the start of the stage (SS +5.8 to -6.0 ps, FF +1.0 to -5.1 ps) and fewer
endpoints ended under the 10 ps margin. The ECO stage added 190 cells for hold, 141 of them from its repair. The
child session's route of the whole design replaced every wire of the detailed route stage; sign-off's clock slew at
TT came out at 42.5 ps, where release-1.4's routed trees gave 59.5 ps. The hold buffers on data pins are counted by
``make buffer-classes`` (1,397 chained and 2 at macro inputs).

Repair buffers, by the repair that placed them: placement rebuffering for fanout 3,216 and for setup 1,459, the
global route's repair_design 188, the placement's 45, and one from the ECO's hold round. By unit, ``u_owt`` has
2,624 and nets across units 1,156.

Sign-off's worst paths:

======  ======  =========  ==========================================================================
Corner  Check   Slack      Path
======  ======  =========  ==========================================================================
SS      setup   +42.8 ps   ``rdesc2_ready`` to ``u_queue2.count[5]``
SS      hold    +21.5 ps   ``u_ingress.arrival[111]`` to ``u_ingress.slot[6].word[111]``
FF      setup   +255.4 ps  ``wr_desc[74]`` to ``u_ingress.arrival[50]``
FF      hold    +10.6 ps   ``u_ingress.arrival[8]`` to ``u_map.a_fields[8]``
======  ======  =========  ==========================================================================

Stage times (seconds, six threads): synthesis 68, floorplan 66, placement 324, tree 946, global route 426, detailed
route 1,135, ECO 1,466 (the run at a3633fb), finish 113. The detailed route and the ECO shared the machine with
trial-1.4b's route and with a fresh-session route of the whole design.

Bench and tests
---------------

The RTL and the bench are those of release-1.4. Sign-off's bench passed all twelve runs (41.2 s of simulation in the
record run, which shared the machine with make signoff's sign-off branch), coverage 99.9% of lines and 99.6% of
branches, and mutants 30 of 30 and 19 of 20 in control logic, with release-1.4's survivor
(``'~(req & req_write)' stuck at 1`` in ``u_csr.write_waiting``, which release 1.4 cannot reach). ``make unit``
passed every unit bench.

The run's own RC fit (``make rc-fit``, in sample) reached 7.11% with occupancy and 10.16% with per-layer values
alone; the committed fit, made on release-1.4, gave this layout 7.22%.

Not run or not judged: the reset crossing of ``mwt_csr`` is not judged by sign-off, which takes ``clk`` and
``axi_clk`` as one domain (``signoff/pending``); the power figure has no back-pressure on the replica ports; the
macro views are typical only.
