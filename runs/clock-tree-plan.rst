clock-tree-plan: clock trees built from their sinks
===================================================

Of the 1,098 clock gates of mwt, 1,024 drive six registers each (the outstanding-write table's entries) and 74
drive 28 to 182 registers spread over up to 190 um. The old tree put a tree of BUFx12 below every gate, with
fanout-1 delay buffers on the trunk to balance those branches against the free registers, and 697 dummy loads.

The stage now plans the gates before the build. A gate whose load at the slow corner is at most 11.9 fF and
whose sinks lie within 40 um drives them itself, sized for its load, so the 1,024 entry gates are ICGx2. The
other 74 gates keep a tree. The builder is given only the two clock port nets and those 74 gate nets
(``clock_tree_synthesis -clk_nets``), with ``-dont_use_dummy_load`` and clusters of at most eight gate clock pins
within 40 um. After the build, ``flow/mwt/clock.tcl`` runs these steps in order:

1. The builder balances the entry gates' clock pins against the free registers, so the entry registers come out
   early. Delay buffers (``entry_delay_clk_*``) are inserted in front of the root buffer of the gates' tree until
   the two means are within 8 ps.
2. Each of the 74 tree gates whose registers end more than 10 ps from the clock's mean is fed from a BUFx12 of
   its own, hung on the buffer of the ungated tree whose arrival brings the gate's registers nearest the mean.
   Each pass corrects every candidate by the error of the gate's present feed. A gate that no buffer within
   100 um can bring into the window looks up to 200 um away, and a feed longer than 60 um is a chain of BUFx12
   spaced evenly along the line to the gate. At most six passes are run.
3. Each macro is hung on the buffer of the ungated tree, at any level, that is estimated to clock it 40 ps ahead
   of the mean of its input registers.
4. Long clock wires are broken, ``axi_clk`` is delayed to the mean of ``clk``, and a register on a port path
   more than 20 ps from its clock's mean moves to a buffer of its own branch within 30 um that has fewer than
   20 sinks.
5. Clock nets whose sinks see more than 42 ps of estimated slew at SS, or that have more than 20 sinks, are
   split.
6. The tree gates are sized again for what they drive after the split.

The flow constraints' ``set_max_fanout 20`` reaches the clock nets in OpenSTA, so steps 4 and 5 keep every clock
net at 20 sinks or fewer. The stage then legalizes, reorders the scan chains by clock leaf
(``flow/scripts/scan.tcl``, step ``reorder``) and repairs setup and hold. It stops with an error when the scan
script is missing.

Why the steps changed
---------------------

A first trial on release-1.0's placement, with the earlier forms of steps 2 and 3 and without steps 1 and 6 or
the fanout limit, cut the clock buffers from 4,715 to 1,538 and the clock power from 8.26 to 7.29 mW, but failed
three limits:

* The worst clock slew at TT was 106.8 ps. The port register alignment had put the 128 ``rdesc2_data``
  registers on the first net below ``u_queue2.u_out_gate``, and the split then hung four copies of that net's
  buffer on the gate, which had been sized ICGx1 for one buffer. The fanout limit now stops the alignment from
  gathering more than 20 registers on a net, and step 6 sizes the gate for the copies.
* 146 port registers lay more than 30 ps from the mean, nearly all ``rdesc2_data``, up to 120 ps late. Their gate
  and the ingress slot gates found no early enough buffer within 100 um, and later passes chose the same buffer
  again because the estimate leaves out the gate's own tree. With the correction and the wider reach of step 2,
  the means of ``u_queue2``'s gates lie between 394.0 and 425.5 ps and the ingress slots' at 363.9 ps, against a
  clock mean of 396.4 ps (``full3``). The 74 tree gates lie between 347.0 and 432.3 ps.
* Hold at FF after repair was +11.5 ps against +14.0 ps. The entry registers arrived 38 ps ahead of the free
  ones (323 against 361 ps at SS). Step 1 closes this gap when it runs (18.4 ps, then -0.8 ps after one
  BUFx2), but it does not hold to the end of the stage (see below).

Two hazards turned up in the runs below. ``repair_clock_nets`` puts its repeaters beside the driver, so a net
that stays long adds one more repeater on every call. Called after every feed pass, it stacked eight repeaters
on a leaf of ``u_overlap.cmp_clk`` and made ten registers 185 ps late (``full1``), so the feeds now carry their own
chains and ``repair_clock_nets`` runs only twice. Also, once the tree gates were fed from the trunk their
registers were no longer late, and the leaves of the ungated tree could not clock the macros ahead of them. The
macros came out up to 46 ps behind their input registers (``full2``) and the hold buffers on macro inputs rose
from 407 to 1,460, so step 3 now takes buffers at every level.

Runs
----

Every run starts from the placement of the trial build at commit 1e5339a
(``/var/cache/mwt-signoff-10/build/mwt/3_place.odb``, new netlist with spare cells and the fanout limit) and runs
``flow/scripts/cts.tcl`` with ``openroad -threads 4``, the makefiles' settings (``CTS_SETUP_MARGIN=25``,
``CTS_HOLD_MARGIN=15``, ``PLACE_PAD=1``), that build's ``tech.tcl`` and ``SCAN_SCRIPT=flow/scripts/scan.tcl``.

=========================================  ==========================================================
Run                                        Contents
=========================================  ==========================================================
``/var/cache/mwt-h-tree2/before``          the trial build's own CTS stage, copied: the old
                                           ``clock.tcl`` and ``cts.tcl`` of commit 1e5339a, which
                                           has no scan reorder step
``/var/cache/mwt-h-tree2/full1``           steps 1 to 6, with ``repair_clock_nets`` after every feed
                                           pass and macros on leaves only (18.5 minutes)
``/var/cache/mwt-h-tree2/full2``           feed chains added
``/var/cache/mwt-h-tree2/full3``           macros on buffers of every level, the files as they
                                           stand (15.3 minutes)
=========================================  ==========================================================

A fourth run (``full4``) also let the port register alignment look up to 60 um away. It moved the same 72 and
47 registers as ``full3`` and ended with the same setup and hold WNS at SS and FF, so that change was dropped.

The figures were measured on each run's ``4_cts.odb`` with the scratch script
``/var/cache/mwt-h-tree2/work/measure.tcl`` (the one used for the first trial, pointed at the trial build's
``tech.tcl``): one session per corner (SS, TT, FF) with the flow's constraints, propagated clocks and
``estimate_parasitics -placement``, none from a routed layout. Clock slew is the worst slew on any pin of the
clock network. Clock power is the Clock group of ``report_power -corner tt`` with the activity of sign-off's
workload simulation for release-1.0 applied by name to the clock gates and ports, and each gate's or port's
value given to the buffers below it. Hold buffers were counted by class with ``scripts/checks/hold_classes.tcl``.

Results
-------

==================================  =========================  =========================
Figure                              before (old tree)          full3
==================================  =========================  =========================
Clock buffers                       4,736                      1,581
Dummy loads                         697                        0
Fanout-1 buffers                    87                         159
Clock nets over 20 sinks            6                          0
Clock gates                         1,098 ICGx1                1,024 ICGx2, 74 ICGx1
Insertion at SS, mean (min, max)    415.2 (352.1, 494.0) ps    396.4 (315.9, 499.2) ps
Skew at SS (max less min)           141.9 ps                   183.3 ps
Insertion at TT, mean (min, max)    310.5 (263.5, 376.7) ps    290.6 (234.4, 370.9) ps
Insertion at FF, mean (min, max)    250.2 (212.1, 309.3) ps    230.2 (187.6, 297.7) ps
Worst clock slew, SS / TT / FF      81.1 / 53.8 / 44.3 ps      71.2 / 48.9 / 44.3 ps
Port registers over 30 ps at SS     0 of 786                   64 of 786
Macro less its registers, SS        -82.4 to +9.1 ps           -158.5 to +10.4 ps
Clock power at TT (workload)        8.24 mW                    7.46 mW
Setup WNS at SS after repair        +36.2 ps                   +35.8 ps
Hold WNS at SS / FF after repair    +20.8 / +13.6 ps           +14.2 / +12.6 ps
Hold buffers inserted               5,888                      4,931
==================================  =========================  =========================

Insertion and skew are taken over the 14,168 register clock pins of ``clk``, macros aside. The buffer count takes
every buffer reached from the clock ports, so it includes the gate and macro feeds, the ``axi_clk`` delay chain
and the copies made by the split. The worst slews at SS and TT are at ``clkbuf_0_u_owt.g_entry[783].entry_clk/A``
(before) and at the input of the repeater ``wire13903`` (``full3``).

Hold buffers by the pins that their chains end on:

=================  ===========  =====  =====  =====
Class              before       full1  full2  full3
=================  ===========  =====  =====  =====
Scan shift         3,068        688    689    652
Macro inputs       407          1,511  1,460  575
Data               2,413        4,508  4,328  3,704
Total              5,888        6,707  6,477  4,931
=================  ===========  =====  =====  =====

The scan shift class fell because the scan chains are now reordered by clock leaf, which the before run does not
do. It does not measure the tree. The data class grew by 1,291 buffers.

``full1`` ended at +31.6 ps setup and +13.7 ps hold at FF and ``full2`` at +43.2 and +11.3 ps.

What passes and what fails
--------------------------

The tree meets the targets for buffer count (1,581, at most 2,285), clock power (7.46 mW, under 8.3 mW), mean
insertion at SS (396.4 ps, under about 430 ps), clock slew at TT (48.9 ps, within 60 ps) and fanout (no clock net
over 20 sinks). Setup after repair (+35.8 ps) is above release-1.0's +28.2 ps and 0.4 ps below the old tree on
the same placement.

It fails three:

* Port registers. 64 lie more than 30 ps from the mean at SS, 50 of them ``u_completion.cpl_word`` at 30 to 38 ps
  early. The others are single registers between -50 and +32 ps (``u_owt.m2_group[41]`` at -49.6 ps). The mean
  rose from 365.9 ps in ``full2`` to 396.4 ps in ``full3``. The macro feeds now hang on trunk nets with the
  whole wire to the macro, which most likely slowed the branches below those nets, and registers on other
  branches are early against the new mean. Sign-off's port register skew check has not been run on this
  tree.
* Hold at FF after repair. +12.6 ps, against +13.6 ps for the old tree on this placement and +14.0 ps in
  release-1.0. The worst paths start at ``u_overlap`` registers (``dec_tag[6]`` to ``u_bitmap.bank[3].out_q[2]``,
  then ``dec_tag[27]`` to ``dec_lba[41]``), and the repair stopped short of its 15 ps margin. The gap that step 1
  closed has reopened the other way. At the end of the stage the entry registers arrive at 404.1 ps and the free
  ones at 369.1 ps (SS, mean), most likely because the macro feeds of step 3 load the trunk of the gates' tree.
  On the old tree the two were 422.6 and 394.9 ps.
* Macro lead. Step 3 aims at 40 ps ahead, but the buffers of upper levels overshoot, so the macros end between
  158.5 ps ahead and 10.4 ps behind their input registers. Setup at SS still passes.

The estimate rule of 42 ps at SS is also broken (71.2 ps at the input of the repeater ``wire13903``). The old tree
broke it as well (81.1 ps).

The likely next fix is to place each macro's feed buffer at its tap with a chain to the macro, as step 2 does for
the gates, so that the trunk does not carry the macro wires, and to run step 1 again after step 3. Neither was
tried.

Not done
--------

No run went past the tree stage: no global or detailed route, no extraction and no sign-off run, so every figure
above is a placement estimate. The measurement script was later brought into the repository as
``scripts/checks/clock_tree_figures.tcl`` (run release-1.1), which is not part of the flow's stages.
