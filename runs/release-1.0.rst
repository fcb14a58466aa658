release-1.0: the closing run and release 1.0
=============================================

``make signoff NUM_CORES=6`` on a clean checkout of commit dd38fd1 with an empty build folder and an empty
``HOME``. Before its sign-off step began, the checkout was brought to commit 817260f, whose two commits change only
``signoff/pending`` (the electrical row removed after sixth-pass) and the flow document, neither of them read by a
stage, so every stage ran on the content of both commits and sign-off on that of 817260f. Release 1.0 is commit
817260f. After make signoff, ``signoff run signoff/mwt.toml --record`` ran in a run of its own on the same files
(``build/signoff-record``) and wrote ``runs/signoff.csv``, then ``signoff run signoff/mwt.toml --release``
(``build/signoff-release``), then ``make views``.

The synthesized netlist differs from sixth-pass's although the inputs' content is the same: the technology set-up
holds the build folder's absolute path, and synthesis in another folder gave another netlist (62,014 cells against
62,000). sixth-pass and release-1.0 are therefore two layouts of the same content, and the RC fit of fifth-pass met
both as other layouts.

Cause and fix
-------------

The slew miss of fifth-pass (``u_csr.stored_valid/SI``, 322.4 ps against 320 ps at SS) was a 110 um scan hop that
the global route estimated at 18.3 fF and extraction gave 23.2 fF. Global-route repair now holds slew 30% under the
limit and aims at 40 ps of setup, and the ECO stage mends any pin over or within 5% of a slew or capacitance limit
and reroutes only the nets that it changes (sixth-pass, eco-incremental). The capacitance estimate is fitted on the
global route's lengths (rc-correlation), and the bench catches every mutant (mutants).

Flow figures
------------

==========================  ============  ============  ============
Stage (SS unless noted)     Setup WNS     Hold WNS SS   Hold WNS FF
==========================  ============  ============  ============
Tree, after repair          +28.2 ps      +21.9 ps      +14.0 ps
Global route, repaired      +46.3 ps      +32.6 ps      +13.2 ps
Routed, extracted (flow)    +38.3 ps      +24.3 ps      +6.4 ps
==========================  ============  ============  ============

The tree split 13 clock nets. Global-route repair found 110 slew violations at the 30% margin, inserted 122
buffers in 60 nets and resized 56 cells, upsized 3 cells for setup and added 271 hold buffers. The detailed route
ended with 0 violations, and the ECO stage found nothing to mend::

    eco: nothing to mend, setup 38.27127503797101 ps, hold 6.434186516912632 ps, no limit missed or within 5% of it

Stage times: synthesis 1.3 min, floorplan 1.3, place 8.0, tree 12.6, global route 6.2, detailed route 21.9, ECO
1.9, finish 2.2, views with their read-back 10.4, sign-off 24.7.

Slew at SS, the five worst pins of the routed and extracted block, before (fifth-pass) and after:

======================================  ========  ======================================  ========
fifth-pass                              Slew      release-1.0                             Slew
======================================  ========  ======================================  ========
``u_csr.stored_valid/SI``               322.4 ps  ``place9305/A``                         277.5 ps
``_094551_/A``                          314.2 ps  ``_060823_/A2``                         274.5 ps
``u_owt.g_entry[951].rejected[2]/QN``   314.1 ps  ``_060818_/A2``                         274.5 ps
``scan_in_buffer_4/A``                  310.3 ps  ``_060778_/A2``                         274.5 ps
``place7499/A``                         302.0 ps  ``_060794_/A2``                         274.3 ps
======================================  ========  ======================================  ========

Against the 320 ps limit, the five worst pins of fifth-pass had -2.4 to +18.0 ps of margin, and those of
release-1.0 have +42.5 to +45.7 ps.

Sign-off
--------

The sign-off step of make signoff::

    PASS  electrical   13 of 13 items passed, 423 s
    PASS  slack        42 of 42 items passed, 434 s
    PASS  drc          3 of 3 items passed, 1418 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mwt: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its record check compared with the record of fifth-pass, which stood in ``runs/signoff.csv`` until the record run.
``lock`` is not applicable in a checkout that has no locked copy beside it; ``signoff run --only lock`` passes in
the project's own checkout.

==================================  ===========================  ===========================
Figure                              fifth-pass                   release-1.0
==================================  ===========================  ===========================
Setup slack at SS, both modes       +22.8 ps                     +38.3 ps
Hold slack at FF, at SS             +0.1 ps, +22.0 ps            +6.4 ps, +24.3 ps
Worst slew at SS                    322.4 ps (over 320 ps)       277.5 ps
Clock slew at TT                    38.1 ps                      42.8 ps
Port register skew                  34.9 ps                      45.5 ps
Static IR drop                      0.82%                        0.83% (5.8 mV)
Power at TT, leakage                126.8 mW                     126.8 mW, 2.70 mW
DRC markers beyond a stock block's  0 (49,290 stock)             0 (49,544 stock)
Placed cells, synthesized cells     75,518, 62,000               76,073, 62,014
Wire length                         712,558 um                   707,565 um
Mutants caught                      28 of 30, 19 of 20           30 of 30, 20 of 20
==================================  ===========================  ===========================

Own checks
----------

::

    PASS: scan_chains, 16 chains of 101 to 941 flops shift (14216 flops, ...)
    PASS: netlist_reset, no control output unknown in 576 samples
    PASS: slvt_share, 0.31 % of 76073 cells (limit 28.0 %)
    PASS: outline, core aspect 0.994, utilization 58.6 %
    PASS: clock_slew has nothing to judge, since no SDC sets set_max_transition -clock_path (worst 83.7 ps over every mode and corner)
    capacitance: mean absolute error 10.87 % (limit 10.0 %), mean signed error +1.28 %
    wns: global route 46.3 ps, extracted 38.3 ps, apart 8.0 ps (limit 58.8 ps)
    FAIL: capacitance mean absolute error 10.87 % over 10.0 %
    PASS: stage_margins, largest miss of the target 0.0 ps (limit 23.5 ps)
    PASS: shift_hold, worst hold slack 6.4 ps at ss and ff with scan_en free

The RC correlation's capacitance part is the one miss, listed in ``signoff/pending``. The fit of this layout
(``make rc-fit``) gives 10.78% with its own values, so no refit of the per-layer figures would bring it under 10%
(runs/rc-correlation.rst). Both flow results measured on this run: the WNS estimate at the global route lies 8.0 ps
from the extracted WNS, and no endpoint that met the post-tree target of 25 ps lost it (largest miss 0.0 ps).

Record, release and views
-------------------------

``signoff run signoff/mwt.toml --record`` (``build/signoff-record``) ended::

    SIGNOFF PASS mwt: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and changed six figures of ``runs/signoff.csv`` (setup slack 0.022828 to 0.038271 ns, hold slack 0.00012 to
0.006434 ns, cell area, power, synthesized cells and wire length). ``signoff run signoff/mwt.toml --release``
(``build/signoff-release``), with that record in place, ended::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mwt: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``make views`` then had nothing to build.

The views step of make signoff read back every view (``views: every view read back, port timing in
build/mwt/views/port_timing.txt``), and its ``views-selftest`` rejected each bad input. The models read 25 to 43 ps more setup slack and 27 to 49 ps
more hold slack than the flat block at the SS data ports, about the block's clock uncertainty and derates that the
models leave out.

What failed or went unchecked
-----------------------------

- The capacitance part of the RC correlation fails (10.87% against 10%), after the three attempts of
  rc-correlation. The block is therefore not signed off, although the sign-off command passes.
- The ECO stage found nothing to mend, so its repair path ran only in eco-incremental, on fifth-pass's database.
- The checkout was brought forward once during the run, as described above.
- make signoff ended with ``make signoff failed: signoff own-checks``. The own checks failed on the RC
  correlation, as listed. The word ``signoff`` was wrong: the summary test compared the whole verdict line with
  ``SIGNOFF PASS`` and so counted the passing sign-off as a failure. Its summary line reads
  ``SIGNOFF PASS mwt: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults``. The test now
  takes the start of the line (commit 1a34395, after the release commit).
- The own clock-slew check has nothing to judge, since the SDC sets no clock-path transition; sign-off's ``clocks``
  group judged clock slew at TT (42.8 ps against 60 ps).
