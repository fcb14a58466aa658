release-1.4: six faults of release 1.3 mended in the RTL
========================================================

``make signoff NUM_CORES=6`` on a clean clone of commit 271816a with an empty build folder and an empty ``HOME``
(``/var/cache/mwt-signoff-23``, cores 0 to 12, 2 h 07 min). While the flow was writing the views, the clone was
advanced to d9cc438, which adds the tests, documents and run records of the release and the ``make unit`` step and
changes no stamped input (the RTL, the flow scripts, the constraints and the technology files are those of 271816a),
so that the sign-off branch ran the release's bench. After make signoff had ended, ``signoff run signoff/mwt.toml
--record`` on the run's files wrote ``runs/signoff.csv`` (committed as 0cb9927), and at that commit
``signoff run signoff/mwt.toml --release``, ``make views`` and ``make handoff HANDOFF_RUN=release-1.4`` ran on the
same files.

Release 1.4 is release 1.3's flow on RTL that mends six faults (``doc/design_review.rst``, section Faults of release
1.3): a FAILED parent whose rejection a retirement walk entered marks its regions, a parent waiting in the fan-out
register sends nothing to a port retired meanwhile, the replica queue's bypass takes an output register that empties
in the same cycle, the age counter passes an ``AGE_LIMIT`` of FFFFF, the AXI half sees the core reset only through
``init_busy`` and its own synchronizer, and the core sees an AXI reset only through ``req``. The first make signoff
of the change, trial-1.4a, was stopped at the tree stage (``runs/trial-1.4.rst``).

Verdicts
--------

make signoff, as it printed at its end::

    PASS flow to GDS and views
    SIGNOFF FAIL mwt (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels (build/signoff)
    PASS macro-duty, in build/checks/macro_duty.txt
    PASS check-scan-chains, check-netlist-reset, check-slvt-share, check-outline, check-clock-slew   (one line each)
    FAIL check-rc-correlation
    PASS check-stage-margins
    PASS check-shift-hold
    PASS rc-fit, recorded in build/checks/rc_fit.tcl
    PASS unit benches, in build/unit
    PASS checks-selftest
    PASS views-selftest
    PASS eco-selftest

The record check compared with release 1.3's rows and printed ``fail power_mw: 68.605, recorded as 75.332 (within
1.51)``. The record run printed ``SIGNOFF PASS mwt: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
levels, record``, and the release run (``--release -v``, in ``build/signoff-release``)::

    SIGNOFF PASS mwt: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

``record`` passed 16 of 16 items against the rows just written, and ``faults`` caught the read-only bit
(``caught by bench:run/test=stall,sticky_stall,retire_written``). The goals as it printed them::

    pass bench_parents_per_kcycle: 335 (at least 250)
    pass die_area_um2: 45450 (at most 45451)
    pass power_mw: 68.605 (at most 95)
    pass placed_cells: 67456 (at most 67500)

``make views`` had nothing left to build, and ``make handoff`` wrote the tables in ``doc/handoff`` and
``runs/layout.png``

The RC correlation check, one of the two flow results, failed::

    capacitance: 1999 nets compared, 0 gone and 1 rebuilt since global route
    capacitance: mean absolute error 10.19 % (limit 10.0 %), mean signed error +1.85 %
    wns: global route 35.9 ps, extracted 32.8 ps, apart 3.1 ps (limit 58.8 ps)
    FAIL: capacitance mean absolute error 10.19 % over 10.0 %

The worst nets are estimated about twice their extraction (``scan_out[4]``, 133 um, 23.6 fF against 11.8 fF;
``net7847``, 115.5 um, 20.6 against 11.3). The run's own fit (``make rc-fit``, per-layer capacitance fitted on this
layout's global route and extraction) reaches only 10.10% in sample, against 10.18% before it, so a new fit in
``flow/tech/rc_fit.tcl`` cannot bring the next run under the limit. The causes are those found in
``runs/rc-correlation.rst``: the per-um error follows the neighbour occupancy, which no per-layer value follows, and
the global route's pin stubs lengthen the nets of many pins. The check stays in ``signoff/pending``. Stage margins
passed (``largest miss of the target 0.0 ps``).

Before and after
----------------

Sign-off's figures (``report.json``) unless noted; cells by ``scripts/checks/cell_kinds.tcl`` and hold and repair
buffers by ``make buffer-classes`` on the final database. Power is at TT at the bench workload.

======================================  =============  =============
Figure                                  release-1.3    release-1.4
======================================  =============  =============
Synthesized cells                       60,916         61,255
Placed cells (no taps, fill or macros)  66,928         67,456
Logic (synthesized and scan cells)      55,890         56,216
Clock gates                             1,124          1,124
Clock tree buffers                      1,583          1,592
Hold buffers                            1,229          1,548
Hold buffers on scan shift paths        92             108
Hold buffers on other data pins         1,137          1,440
Repair buffers                          5,020          4,894
Setup WNS at SS                         +39.1 ps       +29.6 ps
Setup WNS at FF                         +222.1 ps      +217.0 ps
Hold WNS at SS                          +19.6 ps       +22.7 ps
Hold WNS at FF                          +11.5 ps       +11.7 ps
Power at the workload                   75.33 mW       68.61 mW
Macros (Liberty and 2.5 mW each)        61.69 mW       54.85 mW
Clock                                   7.15 mW        6.73 mW
Leakage                                 2.68 mW        2.68 mW
Clock skew                              118.5 ps       129.1 ps
Port register skew (clk, SS)            49.8 ps        49.7 ps
Clock slew at TT                        43.4 ps        59.5 ps
IR drop                                 0.75%          0.52%
RC correlation, capacitance             9.76%          10.19%
Rate at triple replication (workload)   332            335
Wire length (um)                        711,454        722,111
======================================  =============  =============

The 339 more synthesized cells are the mends (``runs/trial-1.4.rst``). The macros draw 6.8 mW less because the
queue bypass now takes every descriptor of the workload, whose replicas are always ready: the register files' clock
duty fell to 0.0% (``build/checks/macro_duty.txt``), so the power figure says nothing of a port under
back-pressure. The global route's hold repair inserted 412 buffers and the ECO stage added 209 cells for hold, one
of them at a load pin, and left no endpoint under its 12 ps margin. Sign-off's clock slew at TT, 59.5 ps at
``u_owt.g_entry[230].rejected[1]/CLK``, passes its 60 ps limit by 0.5 ps.

Sign-off's worst paths:

======  ======  =========  ==========================================================================
Corner  Check   Slack      Path
======  ======  =========  ==========================================================================
SS      setup   +29.6 ps   ``wr_desc[29]`` to ``u_ingress.arrival[69]``
SS      hold    +22.7 ps   ``u_overlap.win_open_region[14]`` to ``u_overlap.window[4].region[14]``
FF      setup   +217.0 ps  ``wr_desc[29]`` to ``u_ingress.arrival[69]``
FF      hold    +11.7 ps   ``u_map.skid1[21]`` to ``u_map.skid1[105]/SI``
======  ======  =========  ==========================================================================

Repair buffers, by the repair that placed them: placement rebuffering for fanout 3,216 and for setup 1,459, the
global route's repair_design 173, the placement's 45, and one from the ECO's hold round. By unit, ``u_owt`` has
2,614 and nets across units 1,155.

Stage times (seconds, six threads): synthesis 65, floorplan 62, placement 371, tree 959, global route 347, detailed
route 1,089, ECO 684, finish 112.

Bench and tests
---------------

Sign-off's bench passed all twelve runs (21.4 s of simulation), coverage 99.9% of lines and 99.6% of branches, and
mutants 30 of 30 and 19 of 20 in control logic. The survivor is ``'~(req & req_write)' stuck at 1`` in
``u_csr.write_waiting``. That term only matters while the AXI half sees the core busy with the core's
acknowledgement high, which release 1.4 cannot reach: the core reset clears the acknowledgement at the same edge at
which it sets ``init_busy``, and no access starts during the walk. ``make unit`` passed every unit bench, among them
``csr_reset_tb`` and ``tb_return`` with ``AGE_LIMIT`` at FFFFF.

Not run or not judged: the macro leads are the tree stage's placement estimates (50.7 to 87.5 ps ahead of the input
registers at SS); the reset crossing of the mend in ``mwt_csr`` is not judged by sign-off, which takes ``clk`` and
``axi_clk`` as one domain (``signoff/pending``); the power figure has no back-pressure on the replica ports.

Run release-1.4b lays out the same RTL again with the global-route occupancy estimate, and its RC correlation
passes (``runs/release-1.4b.rst``).
