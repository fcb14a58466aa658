scan-leaf-order: scan chains ordered by clock leaf
==================================================

The tree and global-route stages ran on release-1.0's placement database (``3_place.odb``) at 4 threads, with the
flow scripts of commit 0a75233 and two changes: ``scan.tcl`` has a ``reorder`` step, and ``cts.tcl`` sources it
(``set ::scan_step reorder``) right after the tree is built and legalized, ahead of the constraints of the built tree
and of timing repair. The stage settings were those of release-1.0 (setup margin 25 and 40 ps, hold margin 15 ps).
The clock trees came out the same as release-1.0's (clk latency 367.8 to 467.8 ps at SS, 222.8 to 280.9 ps at FF).
The tree stage ran a second time with a later text of the step, and gave the same ``scan.v`` byte for byte and the
same hold buffers. Detailed route, extraction and sign-off were not run.

Cause
-----

The chains are stitched after global placement, with the flops of one clock gate, or the ungated ones, kept
together. The tree then spreads each such group over many leaves, so on release-1.0 6,294 of the 14,216 shift paths
joined two leaves. Those paths carried nearly every shift hold buffer after the tree stage's repair:

========================================  =============  ============
Shift path after the tree, release-1.0    Paths          Hold buffers
========================================  =============  ============
Within one leaf                           7,906          51
Between leaves of one parent              4,224          1,387
Between other leaves                      2,070          1,755
From a scan input port                    16             10
========================================  =============  ============

A leaf is the clock net at the flop's clock pin, the output of a leaf buffer or of a clock gate. Its parent is the
net at the input of the cell that drives it.

Fix
---

The ``reorder`` step groups the scan flops of each clock by leaf and walks the tree depth first from the clock port.
The children of a net are taken in order of their flops' mean clock arrival at SS, latest first, so a hop between
two leaves of one parent is launched by the later one and its skew adds to the hold slack. The flops of one leaf
follow each other, nearest first. The ``clk`` walk is cut into chains 0 to 14 of 941 flops, and chain 15 is the
``axi_clk`` walk of 101 flops. Every flop's scan input is reconnected, the scan-in and scan-out buffers move to the
new chain ends and are legalized, and buffers that fed only the old links are removed (31 from placement's
``repair_design``). Spare flops, whose scan input and enable are tied, stay off the chains. ``scan_chains.txt`` and
``scan.v`` are written again.

A hop between leaves gets no cell of its own. The walk leaves 2,973 hops, most of them between siblings, and hold
repair buffers the rest as on any data path. A lock-up latch or a delay cell per hop would need cells that the
don't-use list bars, and a latch would add a clock sink after the tree.

Results
-------

Hold buffers by the pins that their buffer chain ends on (``scripts/checks/hold_classes.tcl``):

============================  =========  =========  =========  ===============  ===============
Class                         1.0 tree   1.0 grt    1.0 final  leaf-order tree  leaf-order grt
============================  =========  =========  =========  ===============  ===============
Scan inputs only              2,620      2,883      2,883      1,053            1,280
Scan input and a data pin     583        589        589        60               64
Macro inputs                  492        492        492        532              533
Other data pins               2,776      2,831      2,831      3,152            3,305
Total                         6,471      6,795      6,795      4,797            5,182
On shift paths                3,203      3,472      3,472      1,113            1,344
============================  =========  =========  =========  ===============  ===============

"1.0" is release-1.0's ``4_cts.odb``, ``5_1_grt.odb`` and ``6_final.odb``. A hold buffer whose chain reaches both
macro and other data pins counts as a macro one (32 on release-1.0's final layout).

After the tree stage's repair, the shift paths of the new order split as follows:

========================================  =============  ============
Shift path after the tree, leaf order     Paths          Hold buffers
========================================  =============  ============
Within one leaf                           11,227         129
Between leaves of one parent              1,758          261
Between other leaves                      1,215          716
From a scan input port                    16             7
========================================  =============  ============

The sum of flop-to-flop distances along the chains stayed at 48.3 mm, and hops longer than 50 um fell from 143 to
95 (longest 214.8 to 206.1 um). The global route's wirelength was 855,026 um against 858,115 um, with no overflow.

===============================  ===================  ===================
Stage (SS unless noted)          release-1.0          scan-leaf-order
===============================  ===================  ===================
Tree built, setup WNS            -61.7 ps             -83.4 ps
Tree repaired, setup WNS         +28.2 ps             +27.1 ps
Tree repaired, hold SS / FF      +21.9 / +14.0 ps     +34.7 / +13.8 ps
Global route repaired, setup     +46.3 ps             +45.3 ps
Global route repaired, hold      +32.6 / +13.2 ps     +16.7 / +15.0 ps
Hold buffers added at the tree   6,471                4,797
Hold buffers added at grt        271                  385
===============================  ===================  ===================

The worst path after the tree is built is the same in both runs (``port_retired[1]`` to
``u_map.u_skid1_gate.u_icg``), 21.7 ps worse with the new order and repaired in both. Global-route repair found 77
nets over the slew margin (60 on release-1.0).

Checks
------

The shift-hold check (``scripts/checks/shift_hold.tcl``, shift constraints, ``scan_en`` free, sign-off's OCV) ran on
estimated parasitics, since neither database is extracted:

===============  ==============  ==============  ==========  ===============
Database         Hold SS         Hold FF         Violations  Scan registers
===============  ==============  ==============  ==========  ===============
Tree stage       +20.9 ps        +13.8 ps        0           14,216
Global route     +27.7 ps        +14.3 ps        0           14,216
===============  ==============  ==============  ==========  ===============

The shift simulation (``tests/scan/run_scan.py``) traced and shifted all 16 chains of the netlists written from both
databases, 941 flops in chains 0 to 14 and 101 in chain 15, each clocked by its own clock alone, and passed.

The counting script fails, as it must, on a database without hold buffers (release-1.0's ``3_place.odb``) and on a
missing file.

Tree under redesign
-------------------

The tree stage also ran once on the same placement with the working copy's flow scripts of 01:55, whose clock-tree
script was then being redesigned (clock gates driving their registers). That tree is not final: its clk latency
spread was 175.6 ps at SS and its worst clock slew 160.2 ps. The step left 1,938 hops between leaves, and the stage's
repair added 5,881 hold buffers, of which 683 are on shift paths (577 on scan inputs only, 106 on a scan input and a
data pin), 1,036 on macro inputs and 4,162 on other data pins. Shift hold was +16.7 ps at SS and +12.7 ps at FF with
no violation, and the shift simulation of its netlist passed.

Not checked
-----------

The new order has not been routed, extracted or signed off, so the shift-hold figures above are estimates. The
clock slew and port-register skew are unchanged by the step, which touches no clock net, but were not measured on a
routed layout. The class of other data pins grew by 376 buffers at the tree stage, and global-route repair added
114 more hold buffers than on release-1.0.
