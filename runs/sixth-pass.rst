sixth-pass: the global-route RC fit and margins, trial of the closing run
==========================================================================

``make signoff NUM_CORES=6`` on a clean checkout of commit c14fc6c with an empty build folder: the capacitance fit
on the global route's lengths (runs/rc-correlation.rst), the global-route repair with a 30% slew margin and a 40 ps
setup margin, and the stamps that cover ``rc.tcl``. Before its ECO stage started, the checkout was brought to
commit dd38fd1, which adds the incremental ECO stage, the stand-alone views and the bench's new checks. No input of
the stages up to the detailed route differs between the two commits. The views step of that make failed, because
make had read the old views rules before the checkout changed, and ``make views`` was then run on its own in the
same checkout. It read every view back.

Cause and fix
-------------

fifth-pass left one pin over its slew limit, ``u_csr.stored_valid/SI`` at 322.4 ps against 320 ps at SS. Its net
is a 110 um scan hop from ``u_owt.g_entry[951].rejected[2]``, an SDFHx1 at (133, 147) um, to the SI pin at (46, 124)
um, with an inverter beside the driver. The global route estimated it at 18.3 fF of wire and 252.9 ps, just under
the 256 ps that the 20% slew margin allowed, and extraction gave 23.2 fF and 322.4 ps. Global-route repair now
holds slew 30% under the limit. On fifth-pass's tree database that buffered 39 nets instead of 32 and resized a
launch flop of the worst path to an RVT cell, which left 38.7 ps at the global route, so repair there now aims at
40 ps. The ECO stage also mends any pin over or within 5% of a slew or capacitance limit (runs/eco-incremental.rst).

Flow figures
------------

==========================  ============  ============  ============
Stage (SS unless noted)     Setup WNS     Hold WNS SS   Hold WNS FF
==========================  ============  ============  ============
Tree, after repair          +33.0 ps      +25.2 ps      +9.3 ps
Global route, repaired      +42.8 ps      +23.4 ps      +14.2 ps
Routed, extracted (flow)    +43.3 ps      +20.0 ps      +4.5 ps
==========================  ============  ============  ============

Global-route repair found 90 slew violations at the 30% margin, inserted 99 buffers in 50 nets and resized 44
cells, swapped one cell's threshold for setup, and added 2 hold buffers. The ECO stage found nothing to mend::

    eco: nothing to mend, setup 43.34910208569909 ps, hold 4.529071562231479 ps, no limit missed or within 5% of it

Stage times: synthesis 2.1 min, floorplan 1.5, place 9.8, tree 11.7, global route 7.9, detailed route 25.5 (0
router violations), ECO 2.1, finish 2.3.

Slew at SS, the five worst pins of the routed and extracted block:

======================================  ========  ======================================  ========
fifth-pass                              Slew      sixth-pass                              Slew
======================================  ========  ======================================  ========
``u_csr.stored_valid/SI``               322.4 ps  ``place8625/A``                         287.1 ps
``_094551_/A``                          314.2 ps  ``place8623/A``                         286.5 ps
``u_owt.g_entry[951].rejected[2]/QN``   314.1 ps  ``_094092_/A``                          283.8 ps
``scan_in_buffer_4/A``                  310.3 ps  ``place8622/A``                         283.7 ps
``place7499/A``                         302.0 ps  ``_094658_/B1``                         281.8 ps
======================================  ========  ======================================  ========

Sign-off
--------

``signoff run signoff/mwt.toml``: ``SIGNOFF FAIL``, 27 groups passed and one failed, ``electrical``, whose only
failing item was the pending row with nothing under it::

    FAIL  electrical   13 of 14 items passed, 296 s
            fail pending/*: nothing fails under the pending row mwt:electrical: remove the row
    PASS  record       16 of 16 items passed, 0 s

The row was then removed. Setup slack +43.3 ps at SS and hold slack +4.5 ps at FF, both modes; clock slew 39.5 ps
at TT, port register skew 33.4 ps, static IR drop 0.93% (6.5 mV), power 126.8 mW, 0 DRC markers beyond the 49,379
that stock blocks give, LVS passing, 75,812 placed cells, 712,932 um of wire.

Own checks of make signoff: scan chains, four-state reset, SLVT share 0.26%, outline and shift hold (+4.5 ps at SS and FF with ``scan_en`` free) pass, and stage
margins pass with no endpoint below the 25 ps post-tree target. The RC correlation fails on capacitance at 10.67%
mean absolute error (+0.72% signed) against 10%, and its WNS part gives 42.8 ps at the global route against 43.3 ps
extracted, 0.5 ps apart. The clock-slew check had nothing to judge (no SDC sets a clock-path transition), and
sign-off's ``clocks`` group judged clock slew.

The RC fit of this run (``make rc-fit``) gives M2 0.089 fF/um against the committed 0.086, and 10.67% with its own
values, so a refit on this layout would not bring the capacitance under 10%.

What was not run
----------------

No record was written from this run: ``runs/signoff.csv`` is written from the closing run, release-1.0.
