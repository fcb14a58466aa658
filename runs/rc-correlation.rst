rc-correlation: global-route capacitance against extraction
============================================================

The correlation check compares the global-route estimate of wire capacitance on the 2,000 longest nets with
OpenRCX's extraction of the final layout. On fifth-pass it failed on capacitance and passed on WNS::

    capacitance: mean absolute error 12.25 % (limit 10.0 %), mean signed error -1.83 %
    wns: global route 62.1 ps, extracted 22.8 ps, apart 39.3 ps (limit 58.8 ps)

This run made no new layout. It read the routed databases of fifth-pass and of third-pass, an earlier layout of
nearly the same design, whose check gives 12.78% and 41.5 ps. For each it wrote the net geometry of the global route
(``5_1_grt.odb``) and of the detailed route with its extraction, re-estimated ``5_1_grt.odb`` with candidate layer
values and ran the check on the result against the final layout, and rerouted ``5_1_grt.odb`` globally with other M2
adjustments. The outputs are in ``/var/cache/mwt-h-rc``.

What the estimate consumes
--------------------------

``estimate_parasitics -global_routing`` gives each net the sum of its global-route length per layer times the
layer's capacitance, exactly (within 4e-6 of it on every one of 76,351 nets). It carries no via term. ``set_layer_rc
-via`` accepts a capacitance, but 1 pF per via left the estimate of ``net6907`` at 53.02 fF. The earlier fit
regressed the detailed route's lengths of every net, weighted by absolute capacitance, with a via term that was then
dropped, so its figures were not fitted to what the estimate reads.

Where the error comes from
--------------------------

Each net's relative error splits into a route part, from the global route's lengths differing from the routed ones
at the flow's layer values, and a per-um part, which remains with the routed lengths. Over the 2,000 nets of
fifth-pass the mean absolute route part is 3.0% and the per-um part 11.0%. The table splits the nets of fifth-pass
(errors in %, signed means for the parts), with the count and mean absolute error of third-pass in the columns
marked 3rd. Neighbour occupancy is the share of the three tracks on each side of a net's preferred-direction wire,
on the same layer, that carry another wire. A net's length on another layer is half the summed difference of its
layer shares between the two routes.

====================================  ======  ======  =======  =======  =======  =========  =========
Split                                   Nets     MAE   Signed    Route   Per um   Nets 3rd    MAE 3rd
====================================  ======  ======  =======  =======  =======  =========  =========
**Routed length over macros**
none                                    1555    12.3     -3.1     +3.0     -6.1       1559       12.8
up to 10%                                 54     9.2     -1.3     +0.3     -1.6         57        8.2
10 to 30%                                207    10.0     +1.9     +0.9     +1.0        207       10.9
over 30%                                 184    15.4     +4.9     +0.7     +4.2        177       16.1
**Main layer in the global route**
M2                                       155    26.8    +17.4    +27.7    -10.3        149       28.1
M3                                       474    11.5     -7.2     +0.6     -7.8        462       11.7
M4                                       226     8.7     -7.6     -0.2     -7.4        238        8.6
M5                                       654    10.6     -0.1     +0.3     -0.4        658       11.5
M6                                       324    12.0     -2.2     +0.4     -2.6        324       12.2
M7                                       167    12.5     -2.6     +0.4     -3.0        169       14.2
**Neighbour occupancy**
under 0.36                               482    16.1     +9.1     +2.0     +7.2        491       17.3
0.36 to 0.47                             531     9.3     +0.5     +3.0     -2.5        502       10.3
0.47 to 0.54                             471    10.6     -5.4     +3.4     -8.9        499       10.2
over 0.54                                516    13.3    -11.1     +1.5    -12.6        508       13.4
**Global-route over routed length**
under 0.97                                 4    11.6    -11.6     -5.3     -6.2         17       12.6
0.97 to 1.03                            1699    11.1     -3.3     +0.1     -3.4       1656       11.6
1.03 to 1.10                             176    11.7     -8.3     +1.7    -10.0        199       11.2
over 1.10                                121    29.4    +28.6    +37.4     -8.8        128       29.9
**Length on another layer**
under 10%                               1709    10.9     -2.9     +0.3     -3.1       1024       11.9
10 to 20%                                188    12.9    -10.5     +1.4    -11.8        474       10.7
20 to 35%                                 49    25.6    +22.4    +30.8     -8.4        227       12.4
over 35%                                  54    39.8    +39.8    +50.3    -10.5        275       20.0
**Pins**
2                                        383    13.3     +2.0     +0.4     +1.6        382       15.5
3 to 9                                   870    10.3     -2.3     +0.2     -2.5        870       10.6
10 to 29                                 434    10.3     -8.1     -0.0     -8.1        435        9.9
30 or more                               313    19.0     +3.5    +14.6    -11.1        313       19.4
All                                     2000    12.2     -1.8     +2.5     -4.3       2000       12.8
====================================  ======  ======  =======  =======  =======  =========  =========

Neighbour occupancy drives the per-um part (correlation -0.62). Coupling to neighbours is a large share of a wire's
capacitance, so the sparsest quarter of the nets is estimated 7% high on this part and the densest quarter 13% low.
At the extreme, the worst net of fifth-pass, ``rdesc1_valid``, runs 86.6 um on M3 in both routes and extracts 6.75
fF against an estimate of 13.6 fF. Wire over the macros is sparse M5 to M7 and sits high for the same reason. No
per-layer value can follow occupancy, and the estimate takes nothing else.

The route part comes from length, not from the choice of layer. The table gives the mean absolute error of the
fifth-pass nets with lengths taken from either route, at the flow's layer values and with layer values refitted to
each set of lengths as in the first attempt below.

============================================  =============  ========
Lengths                                       Flow's values  Refitted
============================================  =============  ========
global route (what the flow estimates)        12.25          10.71
global-route length, routed layer split       12.37          11.43
routed length, global-route layer split       11.82          8.73
routed lengths                                11.01          8.67
============================================  =============  ========

Moving the global route's length onto the routed layers gains nothing. Of the route part, 93% (80% of its absolute
sum) is in the 313 nets of 30 pins or more, whose global route is 22.5% longer than the routed wire, with 0.57 um of
extra M2 per pin. ``net10162`` has 53 pins and 60.9 um of M2 in the global route against 9.2 um routed, while its M3
agrees (31.9 and 31.7 um). Without these nets a refit reaches 9.52% on the rest.

Attempt 1: layer capacitance fitted to the global route
-------------------------------------------------------

``flow/tech/rc_fit.py`` now fits each layer's capacitance to the global route's length per layer of the 2,000
longest global-route nets, against their extracted capacitance, by least absolute relative error, the check's
measure. The fit has no via or pin term, because the estimate drops them. Resistance is fitted as before on two-pin
routed nets. ``make rc-fit`` writes both net geometries, from ``5_1_grt.odb`` and from the final layout.
``flow/tech/rc_fit.tcl`` was generated from fifth-pass, and both layouts were re-estimated with it.

====================  ==========  ==========  ==========  ==========
Check                 fifth-pass  with fit    third-pass  with fit
====================  ==========  ==========  ==========  ==========
Capacitance MAE       12.25%      10.71%      12.78%      11.33%
Mean signed error     -1.83%      +0.44%      -1.17%      +1.04%
Global-route WNS      62.1 ps     44.1 ps     56.0 ps     37.6 ps
Extracted WNS         22.8 ps     22.8 ps     14.5 ps     14.5 ps
WNS apart             39.3 ps     21.3 ps     41.5 ps     23.1 ps
====================  ==========  ==========  ==========  ==========

The attempt misses the 10% limit in sample (10.71%) and out of sample (11.33%). The same fit made on third-pass
differs by at most 3.9% per layer (M6) and gives 11.27% there and 10.78% on fifth-pass. The global-route WNS comes
18 ps closer to the extracted one on both layouts, so the global-route repairs will see less slack than before. The
capacitance per um of each layer, in fF/um:

=====  ========  ========  ==============
Layer  Previous  Fitted    Routed lengths
=====  ========  ========  ==============
M2     0.1275    0.0861    0.1797
M3     0.1526    0.1862    0.1592
M4     0.1830    0.2081    0.2069
M5     0.1779    0.1726    0.1747
M6     0.1598    0.1600    0.1610
M7     0.1584    0.1555    0.1554
=====  ========  ========  ==============

The last column is the same fit on the routed lengths. M2's fitted value is half of it because the fit absorbs the
global route's extra M2 on high-fanout nets. The lower M2 value also acts on short nets. Over all nets the estimate's
total capacitance against extraction moves from 1.126 to 1.057 for nets under 10 um, from 0.993 to 1.049 for 10 to
40 um and from 0.974 to 1.001 above 40 um. The resistance values changed by at most 0.16% from the committed ones.

Attempt 2: M2 adjustment following the detailed router
------------------------------------------------------

The global route puts 11.7% of the sampled length on M2, the detailed route 6.8%. ``5_1_grt.odb`` was routed again
with the global-route stage's settings and a larger M2 adjustment, and its 2,000 longest nets were compared with the
same extraction (third-pass at 0.5 and 0.8 only). At 0.5 the new route gives 12.53% against the check's 12.25%,
because the flow's own route was made incrementally around its repairs.

=============  =============  =============  =====================  ======  =================
M2 adjustment  Flow's values  Flow's values  Refitted, fifth-pass   M2 fit  Length on another
               fifth-pass     third-pass     (third-pass)           fF/um   layer, fifth-pass
=============  =============  =============  =====================  ======  =================
0.5 (now)      12.53%         12.55%         10.98% (11.27%)        0.085   15.6%
0.65           12.29%         \-             10.28% (\-)            0.054   17.1%
0.8            12.34%         12.46%         9.81% (10.32%)         0.011   21.2%
=============  =============  =============  =====================  ======  =================

A larger adjustment moves M2 length to M6 and M7 rather than to M3 and M4, where the detailed router puts it, so the
layer mismatch grows. The refitted figure improves only as the fit drives M2's capacitance towards zero, which
discards the global route's remaining M2 length, and it still misses out of sample. The extraction compared is of a
detailed route that followed the old guides. No change of the layer adjustments is justified, and none is proposed.

Attempt 3: the global route's extra length on nets of many pins
---------------------------------------------------------------

``5_1_grt.odb`` of fifth-pass was routed again globally in a separate session with the global-route stage's routing
layers and layer adjustments and the layer values of ``flow/tech/rc_fit.tcl``, once as the stage runs it and once with
each setting examined. Each route was estimated with ``estimate_parasitics -global_routing``, its 2,000 longest nets
were written as the stage writes them, and the project check was run on them against the final layout and SS SPEF of
fifth-pass. The per-layer lengths of the same nets were compared with their routed lengths. That detailed route
followed the guides of fifth-pass's own global route, not of these routes, so the comparison is approximate. The
outputs are in ``/var/cache/mwt-h-rc3``.

The length the estimate reads is more than the route's tree. ``grt::route_layer_lengths`` adds to the segments
between gcell centres (0.57 um apart) one stub for every pin, on M2 for the M1 pins of the standard cells. The stubs
are not in the route segments. On the nets of 30 pins or more they carry all of the extra length, and without them
the global route of these nets is 4.4% shorter than the routed wire, close to the 5.0% of the smaller nets. The
lengths of the 314 nets of 30 pins or more in the sample of the default route, in um, with the same nets in the route
made with ``set_routing_alpha 0``:

=====  ============  ==========  ==============  ======
Layer  Global route  Pin stubs   Alpha 0 route   Routed
=====  ============  ==========  ==============  ======
M2     15,507        6,035       15,812          7,786
M3     14,530        0           13,801          15,591
M4     3,391         0           3,639           5,226
M5     125           0           95              192
M6     222           0           224             226
Total  33,775        6,035       33,571          29,021
=====  ============  ==========  ==============  ======

The stubs come to 0.45 um of M2 per pin on these nets and 0.31 um on the smaller ones. On nets of narrow pins a net's
stubs are close to the distance from each pin's centre to the centre of its gcell (``net9229``, 92 pins, 28.7 um of stubs
against 27.8 um). The scan-enable nets, whose ``SE`` pins are bars about 1 um long, are charged more than that
(``net10210``, 77 pins, 53.0 um against 22.4 um). The detailed route of such a net uses less M2 than the tree alone
(``net10162``, 53 pins, 9.2 um routed against 14.8 um in the tree and 46.0 um of stubs).

The Steiner trade-off acts on the tree only. Its default is 0.3, since a route with ``set_routing_alpha 0.3`` was
identical to the default one. Minimum wire length (0) shortened the whole global route by 0.4% (863,421 to 860,143
um). It moved the nets of 30 pins or more from M3 to M2 and M4, hardly shortened them (1.164 to 1.158 of the routed
length), left their stubs as they were and raised the error. It also cost 13.5 ps of setup slack at SS on the same
worst endpoint (``u_overlap.u_dec_gate.u_icg/ENA``). Guide tiles are not counted as length, because the lengths on M3
to M7 of these nets equal the centre-to-centre lengths of their segments, within 3 um in total per layer. In the
table each route is checked on its own 2,000 longest nets.

=============================  =========  ======  =========  ==========  =========  ======  ========
Global route (fitted values)   Check MAE  Signed  30+ pins   30+ global  30+ pins   SS WNS  Overflow
                               %          %       MAE %      / routed    stubs um   ps
=============================  =========  ======  =========  ==========  =========  ======  ========
as the stage runs it           11.04      +0.56   13.89      1.164       6,035      31.8    0
``set_routing_alpha 0``        11.39      -0.32   14.29      1.158       6,038      18.3    0
=============================  =========  ======  =========  ==========  =========  ======  ========

The attempt misses. The stubs follow from the pin positions and the gcell grid, and the global router's commands in
this OpenROAD build set neither, so no change to the global-route stage is proposed. The fresh route gives 11.04%
where the stage's own incremental route gives 10.71%. For scale, if the estimate left out the stubs of the nets of 30
pins or more, layer values refitted to that sample would reach 9.50% (7.86% on those nets). Leaving out every stub
would give 12.50%, because on the smaller nets the stubs stand for pin connections that the routed wire has. Both
figures are fitted and measured on the same sample and were not checked on third-pass. The WNS figures are fresh
global routes of the repaired netlist, without the stage's repairs run against them. The pin-stub breakdown was
computed from the route segments written by ``write_global_route_segments`` and from pin boxes read from
``5_1_grt.odb``, by scripts outside the repository. The pin-centre comparison covers only the 40 largest nets of
the sample and 137 of its nets of 3 to 9 pins.

Attempt 4: the fanout plan, and a refit
---------------------------------------

The flow now limits signal nets to 20 loads, so repair builds their trees by sink cluster. In trial-1.1a (run
trial-1.1, flow of commit 1e5339a) no signal net of 30 pins or more was left, against 635 in release-1.0, 335 of
them among the 2,000 longest. With the per-layer values of attempt 1, the check read 10.64% (release-1.0 10.87%),
with a mean signed error of -0.40%, and the WNS part 7.6 ps apart. The split by pin count
(``scripts/checks/rc_split.py``, global-route estimate at SS against the SS SPEF) shows where the error went:

==========  ========  =======  ==========  =========  ========  ===========
Pins        Nets 1.0  MAE 1.0  Signed 1.0  Nets 1.1a  MAE 1.1a  Signed 1.1a
==========  ========  =======  ==========  =========  ========  ===========
2           366       13.93    +2.33       434        16.12     -1.59
3 to 9      845       10.65    +2.49       1,082      10.40     +0.74
10 to 19    361       5.34     +0.99       425        6.07      -1.63
20 to 29    93        9.16     -5.63       59         7.78      -3.50
30 or more  335       14.48    -0.68       0          \-        \-
All         2,000     10.87    +1.28       2,000      10.64     -0.40
==========  ========  =======  ==========  =========  ========  ===========

The nets of many pins are gone from the sample, and the two-pin nets that took their place carry the largest error.
Refitted on trial-1.1a's own nets, the layer values reach 10.15% in sample (``make rc-fit``), still over the limit.

Trial-1.1b, with the planned clock trees and the leaf-ordered chains on top, read 10.32% (signed -0.87%) with the
same values, WNS 10.7 ps apart. Its split: two-pin nets 16.16% on 429 nets, 3 to 9 pins 10.01% on 1,093, 10 to 19
pins 5.39% on 424, 20 to 29 pins 8.86% on 54. Refitted on trial-1.1b's nets (``make rc-fit``), the values reach
9.66% in sample, with a mean signed error of +0.68%. That fit is now ``flow/tech/rc_fit.tcl``.

Release-1.1 (run release-1.1, commit f3c843c) is the first layout estimated with that fit, so its check is out of
sample. It passes at 9.81% mean absolute error, with a mean signed error of +1.03%, and the WNS part 24.0 ps apart
(global route +42.2 ps, extracted +66.2 ps)::

    PASS: rc_correlation, capacitance 9.81 % apart, WNS 24.0 ps apart

==========  ====  =========  ===========  ===================
Pins        Nets  MAE        Mean signed  Share of abs. error
==========  ====  =========  ===========  ===================
2           432   15.09%     +2.23%       33.2%
3 to 9      1092  9.69%      +0.84%       53.9%
10 to 19    420   5.18%      +0.07%       11.1%
20 to 29    56    6.27%      +2.77%       1.8%
All         2000  9.81%      +1.03%
==========  ====  =========  ===========  ===================

The row of ``signoff/pending`` was removed. The margin is 0.19 points, and the two-pin nets still carry a third of
the error.

Attempt 5: the occupancy of the global route
--------------------------------------------

With the fit of attempt 4, release-1.3 read 9.76% and release-1.4 10.19% (mean signed +1.85%), and release-1.4's
own per-layer refit reached only 10.10% in sample. Its worst nets were again long wires with few neighbours:
``scan_out[4]``, 133.0 um, estimated at 23.6 fF and extracted at 11.8 fF, and ``net7847``, 115.5 um, 20.6 against
11.3 fF.

The global route knows how full each gcell is. Its guides, the gcells of each net's route on each layer, are in
``5_1_grt.odb``, so the number of other nets in a net's gcells on a layer is known when the stage estimates. The
estimate now charges each net, per um of each layer, a base value plus a value for each such other net (flow
document, Global-route occupancy fit). Fitted on release-1.4's 2,000 longest nets against its extraction, the two
values per layer reach 7.00% in sample, against 10.10% for the per-layer values; fitted on random halves and
measured on the other halves, 7.72% against 10.16%. The base values are 0.09 to 0.15 fF/um and each other net adds
0.009 to 0.031 fF/um. The fit is ``flow/tech/rc_occupancy.txt``; the per-layer values of ``flow/tech/rc_fit.tcl``
stay, for placement, the tree and the resistance.

On release-1.4's own tree database (run trial-1.4b) the global-route stage with the new estimate read 7.14% on the
1,947 of its 2,000 longest nets that kept their terminals, against release-1.4's extraction, where release-1.4's
estimate read 9.91% on the same nets. ``scan_out[4]`` came to 14.7 fF and ``net7847`` to 14.8 fF. The extraction
compared there is of release-1.4's wires, not of that route's.

Release-1.4b (make signoff of the same RTL with the occupancy estimate, its ECO routed in full) is the first layout
made with the estimate, and its check is out of sample: the fit was made on release-1.4's nets, and the repairs and
routes of release-1.4b differ from release-1.4's from the global route on::

    capacitance: 2000 nets compared, 0 gone and 0 rebuilt since global route
    capacitance: mean absolute error 7.22 % (limit 10.0 %), mean signed error -1.23 %
    wns: global route 40.9 ps, extracted 47.9 ps, apart 7.0 ps (limit 58.8 ps)
    PASS: rc_correlation, capacitance 7.22 % apart, WNS 7.0 ps apart

Its worst nets are now estimated at most half above their extraction (``u_fanout.lba[5]_reg``, 90.1 um, 16.4 fF
against 11.0 fF, +49.3%), where release-1.4's worst were twice theirs. The run's own refit (``make rc-fit``, in
sample) gives 7.11% with occupancy and 10.16% with per-layer values alone, and its values lie within 10% of the
committed ones on M3 to M7 (M2's base 0.078 against 0.100 fF/um, its neighbour value 0.0147 against 0.0129), so
the committed fit was kept.

Not done
--------

Attempts 1 to 3 missed the 10% limit, and attempt 4 passed out of sample by 0.19 points on release-1.1 and
missed on release-1.4. Attempt 5 passes out of sample at 7.22% on release-1.4b. The pin stubs that the global route
charges on nets of many pins are still in the estimate, and the fanout limit keeps such nets few. The occupancy
count takes every net whose guide covers a gcell on the layer, with no weight for the net's direction or track
within the gcell, and it was fitted on one layout only. The WNS figures of attempts 1 to 3 are re-estimates of
the repaired ``5_1_grt.odb``, so the global-route repairs are not in them. The splits of attempt 3 were computed
from the net geometry and the final DEF by scripts outside the repository, and those of attempt 4 by
``scripts/checks/rc_split.py``. Neighbour occupancy was sampled in 0.5 um steps on preferred-direction wire only.
