pass1: first pass to GDS
========================

The first full pass ran ``make finish NUM_CORES=8`` on the RTL of 10:47, with the register files on the M4 track
pitch and the reworked clock trees. Placement met timing with +134 ps, the tree stage left +72.4 ps of setup and
+14.6 / +4.5 ps of hold (SS / FF) after repair, and global route had no overflow and +33.4 ps of setup after repair.
Detailed route took 31 minutes on 8 threads and stopped at 5 markers, which the later iterations did not remove::

    violation type: Metal Spacing
        srcs: inst:u_bitmap.bank\[3\].u_ram.u_macro net:u_bitmap.bank\[2\].rdata\[0\]
        bbox = (60.5840, 44.1600) - (60.6080, 44.2080) on Layer M4

All five lie where two fakeram macros abut in a column: the lowest pin of the upper macro (``rd_out[0]``) is too
close to the M4 shapes of the lower one. Stacked macros now stand two M4 tracks (0.096 um) apart.

Extraction then gave +64.0 ps of setup and -0.5 / -6.7 ps of hold (SS / FF, 109 endpoints). The ECO stage inserted
49 hold buffers and routed their nets with an incremental global route, and the detailed route then broke 8,755
connections (``Error: checkConnectivity break, net scan_in[1]``), because the incremental global route wrote no new
guides for the changed nets (``DRT-0245 skipped writing guide updates to database``). The ECO stage now routes all
signal nets again from a fresh global route after its repairs, and the hold margins of the tree and global-route
repairs went from 10 and 5 ps to 15 ps, so that routing is less likely to leave a hold miss for it.

The GDS was streamed from the routed database without the ECO, to run sign-off on it (build/signoff-flow).

=========================  ===========
Figure                     pass1
=========================  ===========
Cells                      77,588
Buffers                    18,503
RVT / SLVT cells           8,919 / 200
Cell area (um2)            11,414
clk latency at SS (ps)     378 to 469
Router markers             5
=========================  ===========
