trial-1.4b: the occupancy estimate on release-1.4's tree database
=================================================================

The run took a copy of release-1.4's build folder (make signoff of 271816a) and ran ``make finish`` with the flow of
commit 5bffe8b, in which every estimate of the global-route stage charges each net for the other nets in its
gcells (flow document, Global-route occupancy fit). The stages up to the clock tree kept their stamps, so the
global route started from release-1.4's own ``4_cts.odb``; the global route, the detailed route and the ECO ran
again with six threads (eight router threads). The run stopped in its ECO stage. The folder is
``/var/cache/mwt-trial-occ``.

The fit
-------

``flow/tech/rc_fit.py`` fitted a base value and a value per other net for each layer on the 2,000 longest nets of
release-1.4's global route (``5_1_grt.odb``, its guides written by ``write_route_usage``) against the TT SPEF of
its final layout. Checked against the same nets, mean absolute error in %:

==========================================  =========  ==============================
Estimate                                    In sample  Fitted on half, other half
==========================================  =========  ==============================
release-1.4's estimate (trial-1.1b's fit)   10.18      \-
per-layer values fitted on release-1.4      10.10      10.16 (10 random halves)
per-layer values and occupancy              7.00       7.72 (10 random halves, first
                                                       form of the count)
==========================================  =========  ==============================

The held-out figure was measured on a first form of the count, in which a net's length on a layer without its
own gcells there (pin stubs on M2) took no neighbours; that form reached 7.57% in sample. The committed form gives
such length the layer's usage in all of the net's gcells. The values per layer (fF/um; the mean count is weighted by
length over the sample):

=====  ==========  =========  ==========
Layer  Base        Neighbour  Mean count
=====  ==========  =========  ==========
M2     0.1005      0.0129     6.2
M3     0.0904      0.0087     7.5
M4     0.1304      0.0146     4.7
M5     0.1088      0.0148     4.5
M6     0.1137      0.0307     1.6
M7     0.1452      0.0164     1.6
=====  ==========  =========  ==========

Over all 68,859 routed nets of the trial's global route the scale that the estimate applies to a net has a
median of 0.999, and a quartile range of 0.921 to 1.070.

Global route
------------

The stage took 376 s (release-1.4 347 s). Its four estimates each scaled 67,734 to 67,922 nets.

==================================  ==========  ===========
Global-route stage                  release-1.4  trial-1.4b
==================================  ==========  ===========
setup WNS at SS before repair, ps   +25.5       +38.9
hold WNS at SS / FF before repair   +5.8 / +1.0  -6.0 / -5.1
slew repairs: pins found, buffers   160, 173    145, 188
hold buffers inserted               412         31
setup WNS at SS after repair, ps    +35.9       +40.9
hold WNS at SS / FF after repair    +13.6 / +10.0  +16.5 / +7.9
==================================  ==========  ===========

Against release-1.4's extraction, on the 1,947 of the 2,000 longest nets that kept their name and terminals, the
repaired estimate reads 7.14% mean absolute error, where release-1.4's own estimate reads 9.91% on the same nets.
That extraction is of release-1.4's wires, not of the trial's, so the figure is a preview, not the check.

ECO
---

The detailed route ended with no violation (1,044 s). At the ECO the routed layout read setup +40.7 ps at SS and
hold +2.2 ps at FF. The ECO inserted 141 hold buffers (190 cells with the others) and routed 380 nets again. The
first route stopped on DRT-1231 (``u_owt.g_entry[241].pending[2]/SE`` without an access point, on ``net11568``,
a net that the ECO had not touched); at that point 92 violations had appeared. The two further routes, each of the
nets named in the violations, ended with the same 92: 61 shorts, 24 end-of-line keep-outs, three end-of-line
spacings, three metal spacings and one cut short, on M2 (30), M3 (43), M4 (1), M6 (17) and V2 (1). The stage
stopped as it must (``eco: 92 router violations remain after 3 detailed routes``).

Of the 71 distinct places, most lie within 10 um of a new hold cell. The 17 on M6 lie on one track at 4 um steps
(the router's worker tiles), where the new net ``net14005`` runs along the wire of ``u_map.o_word[35]_reg``, which
the ECO had left routed; both have M6 guides in the same gcell row. A route of the same 380 nets and ``net11568`` in a
fresh session from the ECO's placed database reached 93 violations at the same point of its first pass, so the
stop on the pin did not cause them. A detailed route of every net of that database, from no wire, in a fresh
session, ended with no violation after 1,431 s on seven threads (``RESULT failed=0 violations=0``), as the route
stage's route does.

The ECO stage therefore routes the whole design again when its incremental route fails. The first form of that
(commit bc8ac2f) routed it in the same session, and in release-1.4b's first ECO that route also ended with the same
92 violations, so the route of the whole design now runs in a child session from the placed database. The script
and the database of the fresh-session routes are in ``/var/cache/mwt-rc5``.
