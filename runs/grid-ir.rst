grid-ir: power grid variants against static IR drop
===================================================

Sign-off's ``ir`` check failed on second-pass (grid of commit bda03bd: M5 to M8 via stacks) at 2.93% on VDD and
3.06% on VSS, against 2%, with the worst node on the queue register file ``u_queue0.u_high.u_macro``. The M7 grid of
commit 9969904, which removed the stacks for DRC, was then judged before a full run: the drop script that sign-off
wrote for second-pass (``build/signoff/ir/VDD.tcl``, the same instance powers, layer resistances and M9 sources)
was run by hand on the routed database of commit 9969904 (``5_route.odb``), with the supply wires deleted and the
grid rebuilt from each variant's ``pdn.tcl``. Signal wires and cells were those of that run in every variant. Only
VDD was solved.

=======  ==================================================================  ===========  ==========  ========
Variant  Grid                                                                Worst drop   Worst (%)   Average
=======  ==================================================================  ===========  ==========  ========
A        commit 9969904: M7 and M8/M9 pairs every 21.6 um                    23.2 mV      3.32        3.59 mV
B        M7, M8 and M9 every 10.8 um                                         15.8 mV      2.25        0.77 mV
C        B, and over each queue register file M5 every 1.08 um, M6 every     9.6 mV       1.37        0.68 mV
         2.7 um, joined to M7
D        A with M8 and M9 every 10.8 um, and the register-file grid of C     9.5 mV       1.36        1.40 mV
=======  ==================================================================  ===========  ==========  ========

In A the largest currents ran in the M7 strap beside the queue macros (3.1 mA over up to 10.8 um to the next M8
strap) and in the single core M5 strap at each queue macro's edge, which carried all of its 4.7 mW: the core grid
stops at the macro's halo, and the 8.36 um wide register file lies between two M5 straps. D keeps M7 at 21.6 um,
which leaves signal tracks on M7, and is in commit 7250093. The kit's deck, run on D's grid alone (M4 to M9 of the
floorplan), finds only the via-array and M8/M9 spacing markers that stock blocks also have (V4.M5.AUX.2 2,
V5.M6.AUX.2 8, V6.M7.AUX.2 28, V7.M8.AUX.2 147, M8.S.8 20, M9.S.8 19).
