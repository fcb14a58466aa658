abc-sizing: mapping without ABC's buffering and sizing
======================================================

Synthesis maps with ABC's delay script, which ends with ``buffer``, ``upsize`` and ``dnsize``. These steps add most
of the synthesized buffers, and placement repairs fanout, slew and timing again with OpenROAD. This run took them out
of the script (``+strash;dch,-f;map,-B,0.9,-D,1176;topo;stime,-p``) and placed the result with the same floorplan,
settings and constraints as place-w16, to see whether OpenROAD's repair alone gives fewer cells at the same timing.

``repair_design`` then inserted the buffers itself::

    [INFO RSZ-0039] Resized 678 instances.
    [INFO RSZ-0038] Inserted 3642 buffers in 839 nets.
    detailed placement: slow-corner setup WNS 65.1 ps, TNS 0.0 ps

=====================  ===========  =============
Figure                 place-w16    abc-sizing
=====================  ===========  =============
Synthesized cells      64,691       60,540
Synthesized buffers    4,301        89
Placed cells           66,427       65,963
Placed buffers         5,400        5,005
Cell area (um2)        10,094       10,123
Setup WNS (ps)         +85.1        +65.1
=====================  ===========  =============

Without ABC's steps the placed design had 464 fewer cells (0.7%), 29 um2 more cell area and 20 ps less slack,
because OpenROAD buffers for slew and capacitance without regard to the critical paths. The script keeps ABC's
buffering and sizing. Both runs are on the same RTL, and the abc-sizing run placed with one thread. Its core was
208.7 x 209.5 um. The core of place-w16 was not kept, and its RTL gave 209 to 211 um a side.
