release-1.2: the base and its metal-only ECO
============================================

``make signoff NUM_CORES=6`` on a clean clone of commit f60c385 with an empty build folder and an empty ``HOME``
(``/var/cache/mwt-signoff-17``, cores 0 to 7). The checkout was advanced to 604b1a0 during the base's finish stage
and to 6a857d9 as the two branches of make signoff started. The commits between change the scan check and its
self-test case, the ECO's timing record script, two make targets that the run does not call, and documents. No
stamped input of any stage changed, and the scan check, its self-test and the timing record ran after the advance.

While the two branches ran, ``signoff run --record`` was run on the same files at ``mwt`` (once the base's files
existed) and at ``mwt_eco`` (once the ECO's existed), with the groups that give the main figures. The rows were
committed (75ca133) and the checkout advanced to it, so the record checks of make signoff's own sign-off runs,
which come last, compared against them. Then ``signoff run --release`` at both, and ``make eco-views`` and
``make eco-handoff HANDOFF_RUN=release-1.2``, on the same files.

Release 1.2 is the ECO's layout (``build/mwt_eco``). Its base is what make builds from the flow of release 1.1 with
three changes, and no RTL change:

- the ECO stage routes the nets that the router's violation report names again and fails when violations remain
  after its third route (trial-1.1c's reroute had ended with 3 and passed);
- the tree stage finds the root buffer of the entry delay by query (run eco-trials, section Tree stage of the base);
- the ECO stage's last hold round at the load pins (run eco-hold-round).

The change
----------

``STATUS.REPLICA_STALLED`` is sticky and write-1-to-clear (interface manual, section Register map). The RTL, bench
and reference-model changes are the patches in ``eco/``, applied to a copy under ``build/mwt_eco/src``. The bench
test ``sticky_stall`` runs after ``stall`` in one bench run, because sign-off takes at most twelve runs and the
design has twelve.

The base against release-1.1
----------------------------

Release-1.1's build folder is gone with the machine it ran on, so its databases could not be compared stage by
stage. The base's ECO stage printed the same first line as release-1.1's, to the last digit, which it computes from
the routed database before it changes anything::

    eco: setup 66.079919314177 ps, hold 0.6427081089555031 ps, 0 limit misses, 0 pins within 5% of a limit

The base was built twice, in two folders: run base-1.2-trial and this run. Every database, the final netlist and
the DEF are equal byte for byte. The SPEF files differ only in their date line, and the GDS files in 648 bytes,
which were not traced further. The ECO's final database is equal to the trial's as well (SHA-256 c00b0b36345d128e):

===================  =====================  ==========
File                 SHA-256 (first 16)     Both runs
===================  =====================  ==========
``1_synth.v``        ab06a488b1ef9183       equal
``2_floorplan.odb``  e67cbb7ef21ed1da       equal
``3_place.odb``      712f5e2e74462981       equal
``4_cts.odb``        9c3cfe795a76b1fe       equal
``5_1_grt.odb``      a0687afc49578bf5       equal
``5_route.odb``      6651d32802af5716       equal
``5_2_eco.odb``      94b2223f3a200d36       equal
``6_final.odb``      94b2223f3a200d36       equal
``6_final.def``      bcea3d710575a71b       equal
``6_final.v``        99b47d01041890fc       equal
===================  =====================  ==========

The base's ECO stage then adds its last hold round: 2 ``eco_hold_*`` buffers, on ``s_axi_rdata[24]_reg/D`` (8.9 ps
at FF) and on ``u_bitmap.bank[4].u_ram.u_macro/addr_in[4]`` (4.4 ps at FF), which release-1.1 had left under the
margin. 53 cells in all, 108 nets routed again, 0 router violations.

========================  ============  ============
Figure (sign-off)         release-1.1   base
========================  ============  ============
Placed cells              70,145        70,147
Setup at SS               +66.2 ps      +66.2 ps
Hold at FF                +4.4 ps       +8.4 ps
Hold at SS                +13.1 ps      +13.1 ps
Power at the workload     125.71 mW     125.71 mW
IR drop                   0.82%         0.82%
RC correlation            9.81%         9.81%
========================  ============  ============

Hold at FF now passes release 1.0's +6.4 ps, so its row left ``signoff/pending``. Its worst path is ``scan_in[13]``
into ``u_owt.g_entry[7].pending[2]``. Hold at SS keeps its row: the same path as in release-1.1, ``scan_in[12]``
into the first flop of its chain.

The ECO against the base
------------------------

``eco/plan.py`` found exactly the two registers of the change on 1,048,576 random patterns,
``u_csr.replica_stalled`` (new) and ``u_csr.ack_rdata[1]``. Of its eight plans, the smallest that passed its own
check and the SAT proof has 9 cells (one plan of that size failed the proof and was dropped). The patched cone cut
at base nets gave 17 cells and a plan that rebuilds three base cells 15; neither was proved, since a smaller plan
passed. The plan keeps the old data of ``u_csr.ack_rdata[1]`` and selects the new bit on a STATUS read:

============  ==========  ==============================================================  ====================
Cell          Spare       Inputs                                                          Output
============  ==========  ==============================================================  ====================
eco_cell_1    g40 ao_1    ``_029927_``, ``_025517_`` (AND)                                eco_net_1
eco_cell_2    g40 nand_1  eco_net_1, ``_025549_``                                         eco_net_2
eco_cell_3    g40 inv_1   ``eco_replica_stalled`` (QN)                                    eco_net_3
eco_cell_4    g40 ao_0    eco_net_2 and eco_net_3, ``_006532_`` and eco_net_3             eco_net_4
eco_cell_5    g40 inv_0   ``_004944_``                                                    eco_net_5
eco_cell_6    g41 ao_0    eco_net_4 and the core reset, eco_net_5 and the core reset      eco_net_6 (D)
eco_cell_7    g40 nand_0  ``_025578_``, ``_025574_``                                      eco_net_7
eco_cell_8    g30 ao_0    ``_025578_`` and ``_025574_``, ``_014767_`` (old data)           eco_net_8
eco_cell_9    g30 ao_1    eco_net_7 and eco_net_8, eco_net_3 and eco_net_8                eco_net_9 (new data)
============  ==========  ==============================================================  ====================

The register is ``spare_g40_flop_0`` at (20.547, 159.705) um. It keeps the spare's name, because sign-off's frozen
comparison counts a renamed instance as one cell removed and one added (run eco-trials), and sign-off's equivalence
pairs it with ``u_csr.replica_stalled``. It stays on its own leaf of the ungated ``clk`` tree,
``clknet_leaf_113_clk_regs``, whose buffer stands 2.1 um away, so the clock tree is unchanged. It is stitched into
chain 3 ahead of ``u_csr.ack_rdata[4]``, which is on the same leaf 4.8 um away, and takes its scan enable net.

Spares used, by kind and cluster (the integration notes list those left): flop 1 (``g40``), AO22 5 (``g40`` 2,
``g30`` 2, ``g41`` 1), NAND2 2 (``g40``), inverter 2 (``g40``), NOR2 none. ``g30`` stands 34 um below ``g40`` and
``g41`` 43 um to its right, because ``g40`` holds only two AO22 cells.

The patch connects 21 nets: the 10 new nets (the nine cells' outputs and the register's ``QN``), 9 base nets that
the plan reads or rewires (``_004944_``, ``_006532_``, ``_014767_``, ``_025517_``, ``_025549_``, ``_025574_``,
``_025578_``, ``_029927_`` and the core reset ``u_core_reset.u_sync.stage[1]_reg``), the scan chain net
``_004544_`` and the scan enable net ``net12893``. The four tie nets of the spares' clusters lose pins, so 25 nets
were routed again and no other. The goal is twice 21, 42. From ``eco/compare.py`` on the two DEFs::

    cells added 0
    cells removed 0
    cells resized 0
    cells moved 0
    nets reconnected 25
    nets rerouted 25, of them not reconnected 0
    special nets changed 0

Masks changed (shapes removed, added); M1, M6 to M9 and the vias V5 to V8 are unchanged apart from the ``VIA12``
shapes that the changed nets drop on M1 pins:

=======  =======  =====
Mask     Removed  Added
=======  =======  =====
M2       124      201
M3       105      187
M4       9        44
M5       0        16
V1       49       62
V2       137      279
V3       15       44
V4       0        32
=======  =======  =====

Scan chain lengths: chain 3 has 942 flops after the ECO and 941 before; chains 0 to 14 have 941 and chain 15 has
101 on both layouts. The shift simulation passes on all 16 chains of both.

Timing of the change's paths, from ``eco/timing.tcl`` on the extracted layouts in functional mode (ps):

================================  ==============  ==============  ==============  ==============
Path                              Setup SS base   Setup SS ECO    Hold FF base    Hold FF ECO
================================  ==============  ==============  ==============  ==============
to ``u_csr.replica_stalled`` D    \-              +174.2          \-              +146.4
from ``u_csr.replica_stalled``    \-              +649.9          \-              +19.6
to ``u_csr.ack_rdata[1]`` D       +276.8          +145.7          +27.2           +58.4
to ``u_csr.ack_rdata[4]`` SI      +1026.1         +1043.1         +21.6           +19.6
================================  ==============  ==============  ==============  ==============

Sign-off's figures of the whole block at SS and FF:

===============  ============  ============
Figure           base          ECO
===============  ============  ============
Setup at SS      +66.2 ps      +66.2 ps
Setup at FF      +235.9 ps     +235.9 ps
Hold at SS       +13.1 ps      +12.7 ps
Hold at FF       +8.4 ps       +8.4 ps
Wire length      714,932 um    715,852 um
Power            125.71 mW     125.71 mW
===============  ============  ============

Both are within 5 ps of the base, and no path of the change needed a fix.

Verdicts
--------

make signoff, as it printed at its end::

    PASS flow to GDS and views
    SIGNOFF PASS mwt: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults (build/signoff)
    PASS check-scan-chains, check-netlist-reset, check-slvt-share, check-outline, check-clock-slew,
         check-rc-correlation, check-stage-margins, check-shift-hold   (one line each)
    PASS rc-fit, recorded in build/checks/rc_fit.tcl
    PASS checks-selftest
    PASS views-selftest
    PASS ECO to GDS
    SIGNOFF PASS mwt_eco: 30 passed; not applicable: lock, antenna, rebuilt, levels (build/signoff_eco)
    PASS check-scan-chains (ECO layout), and the seven others (ECO layout)   (one line each)
    PASS eco-records in build/mwt_eco/reports
    make signoff passed

``lock`` has nothing to judge in a clone outside the project's own folder, as in release-1.1. The ECO's
``[[fault]]`` (the read-only bit planted in the patched copy) was caught: ``PASS faults 1 of 1 items passed``.
The record runs each printed ``N/A record 14 figures were written to runs/signoff.csv, not compared`` and
``SIGNOFF PARTIAL ... 12 passed``.

The release runs (``--release -v``, ``build/signoff-release-mwt`` and ``build/signoff-release-mwt_eco``)::

    SIGNOFF PASS mwt: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mwt_eco: 30 passed; not applicable: lock, antenna, rebuilt, levels

The ECO's ``[frozen]`` table, goals and fault as the release run printed them::

    PASS  frozen       14 of 14 items passed, 232 s
            pass base_layers: 0 changes
            pass ports: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass clock_tree: 0 changes
            pass layer/M6: 0 changes
            pass layer/M7: 0 changes
            pass layer/M8: 0 changes
            pass layer/M9: 0 changes
            pass layer/V5: 0 changes
            pass layer/V6: 0 changes
            pass layer/V7: 0 changes
            pass layer/V8: 0 changes
    PASS  goals        7 of 7 items passed, 0 s
            pass bench_parents_per_kcycle: 332 (at least 250)
            pass die_area_um2: 45450 (at most 45451)
            pass cells_added: 0 (at most 0)
            pass cells_removed: 0 (at most 0)
            pass cells_moved: 0 (at most 0)
            pass cells_resized: 0 (at most 0)
            pass nets_rerouted: 25 (at most 42)
    PASS  faults       1 of 1 items passed, 207 s
            pass replica_stalled_read_only: caught by bench:run/test=stall,sticky_stall: BENCH FAIL: read of 00c
            gave 00000045, expected 00000043 under mask fffffffb (cycle 1924, test stall, seed 1)

The ``[frozen]`` table needs no ``except``: the register's spare was a sink of the clock tree already. ``make
eco-views`` read back every view of the ECO's layout, and ``make eco-handoff`` wrote the tables in
``doc/handoff`` and ``runs/layout.png`` from it.

Not run or not judged: the ECO's timing of the change's paths is the project's own report, read once per corner;
its overall figures come from sign-off. The planner compares functional mode only, and the chain that takes the
new register is checked by the shift simulation. ``antenna`` has nothing to judge at either configuration, as in
release-1.1.

Run times
---------

Base stages: synthesis 2.8 min, floorplan 2.3, place 13.3, tree 20.4, global route 7.5, detailed route 18.6, ECO
11.1, finish 1.7. The machine also ran the ECO's trials and CI during these stages.

make signoff took 163 min. ECO branch: patched synthesis 1.7 min, plan 2.3, wiring and reroute 17.0 (9 min on an
idle machine in the trials), finish 2.1, GDS 0.3, sign-off at ``mwt_eco`` 37 min. The base's sign-off ran beside
it, its longest groups being ``mutants`` (29.5 min), ``drc`` (28.9) and ``rtl`` (24.5).
