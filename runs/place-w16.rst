place-w16: first placement at 16 windows
========================================

The overlap unit's window count was set to 16 before this run. The first synthesis at 32 windows gave 71,877 cells
(15,217 flops, 1,122 clock gates, 5,547 buffers and 11,145 inverters) against a planned size of about 50,000 placed
cells. The count cannot come nearer the plan within the allowed range of 16 to 48 windows, so 16 is the setting
that comes nearest, and the window count is the only sizing parameter left to choose. The size is not brought down
further by cutting function.

At 16 windows synthesis gave 64,691 cells, of which 14,620 are flops, 1,106 clock gates, 4,301 buffers and 10,312
inverters. The kit's flop with a scan twin has only an inverted output. Yosys maps each register to it with an
inverter behind, and ABC can absorb an inversion at a gate's output but not at an input, so about 6,300 of the
inverters stay between a flop and its logic.

Two faults stopped the first attempts, and both were fixed in the floorplan stage:

- ``repair_tie_fanout`` placed its 675 new tie cells at their loads' origin while nothing else was placed, off the
  rows. ``check_power_grid`` then failed (``PSM-0069``, ``Unconnected instance ... at (2.241um, 74.346um)``). The
  ties are now left unplaced for global placement.
- The scan script defined its procedures but never ran them, so no flop was swapped. It now runs the swap in the
  floorplan stage and the stitch after timing-driven global placement. The stitch then stopped repair with
  ``EST-0104 inconsistent parasitics state``, because the chains' nets were new to the estimator, and parasitics are
  now estimated again before ``repair_design``.

Result of ``make place NUM_CORES=8`` (the tool's lines)::

    global placement: slow-corner setup WNS 0.0 ps, TNS 0.0 ps
    scan: 14615 flops in 16 chains, rows of 3487 dbu
    detailed placement: slow-corner setup WNS 0.0 ps, TNS 0.0 ps
    Design area 24341 um^2 55% utilization.

The report clamped positive slack to zero at the time. The worst path at detailed placement had +85.1 ps of slack,
from ``u_overlap.held_valid[0]`` to the map unit's skid buffer (``u_map.skid0[25]``). There were no slew,
capacitance or fanout violations.

==========================  ===========  ==========
Figure                      Synthesis    Placement
==========================  ===========  ==========
Cells                       64,691       66,427
Flops                       14,620       14,620
Clock gates                 1,106        1,106
Buffers                     4,301        5,400
Inverters                   10,312       10,312
Ties                        2            659
Cell area (um2)             9,047        10,094
==========================  ===========  ==========

The floorplan report of this run was overwritten by the next one, so its core is not in the table. The core is
sized from the synthesized area, and the runs before and after it gave 209 to 211 um a side. Chains 0 to 14 hold
970 or 971 clk flops each and chain 15 the 101 axi_clk flops.
