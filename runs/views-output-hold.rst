Run views-output-hold: output hold of the FF model, and the GDS difference between two builds
==========================================================================================

Release 1.2's FF timing model read up to 24.1 ps more output hold slack than the flat block
(``rsy_copy_data[16]``), unexplained since release 1.0, and two builds of one commit gave GDS files 648 bytes apart.
Both were traced on the final files of release-1.2 and of its trial build base-1.2-trial, and the views were written
again from copies of release-1.2's final database, netlist, GDS and SPEF with the changed scripts (``make views``
with the build folder pointed at the copies, 1,330 s on two cores).

Output hold at FF
-----------------

The model is optimistic. ``write_timing_model`` builds each clock-to-output arc from the late arrival at the port, at
FF as at SS. Early and late arrivals differ even without derates, because the kit's Liberty gives each input pin a
capacitance range and min timing takes its low end (on average 24% below the high end in the FF libraries). The
views took only the early derate effect off the late arc, so the arc stayed late by that spread. Three outputs at FF,
in ps, with a required time of 216.20 each:

===================  ============  ============  ============  =========  ===========  ==========  ==================
Output               Flat early,   Flat early,   Flat late,    Raw model  Model as     Flat hold   Model hold slack
                     derated       no derate     no derate     arrival    released     slack       (model less flat)
===================  ============  ============  ============  =========  ===========  ==========  ==================
``rsy_copy_data[16]``  303.97      319.97        346.31        344.11     328.11       87.77       111.91 (+24.14)
``rsy_copy_data[15]``  270.14      284.36        293.61        290.79     276.57       53.94       60.37 (+6.43)
``scan_out[0]``        373.69      393.36        405.84        387.21     367.54       157.48      151.34 (-6.15)
===================  ============  ============  ============  =========  ===========  ==========  ==================

At ``rsy_copy_data[16]`` the difference is the 26.34 ps between late and early arrival, less the 2.20 ps by which the
raw model's arc lies below the flat late arrival (the model is written without the clock's driving cell). At
``rsy_copy_data[16]_reg/QN`` (fanout 19) the load is 11.32 fF early and 17.22 fF late, and the delay 57.5 ps against
70.8 ps. ``scan_out[0]``, whose output wire is long, was not traced further.

The views now move each clock-to-output arc by the written model's excess over the flat block on the check of its
corner (setup in ``mwt_ss.lib``, hold in ``mwt_ff.lib``), and the model step fails when a delivered model reads more
than 0.1 ps above the flat block at any output. Input arcs keep their derate offsets.

=============================================  ==========================  ==========================
Figure (release-1.2's final files)             Views as released           Views written again
=============================================  ==========================  ==========================
FF output hold, model less flat, per group     +3.5 to +9.0 ps             0.0 ps
FF output hold, worst port                     +24.1 ps                    within 0.0001 ps
SS output setup, model less flat, per group    +3.7 to +13.1 ps            0.0 ps
=============================================  ==========================  ==========================

Everything else that ``make views`` wrote (the raw models, SDC views, LEF and the flat, derate and raw-model tables)
was byte-equal to release-1.2's. ``make views-selftest`` rejected 13 of 13 bad inputs, among them a raw FF model
delivered as the corrected one and an output missing from the raw model's table. Not done: inputs keep the derate
offsets alone (``scan_in[10]`` hold at FF reads 9.6 ps optimistic in the model), the offset is one per port at its
worst edge, and only the functional SDC's port loads are compared.

GDS difference
--------------

A record-level reader compared the two GDS files of release-1.2 and base-1.2-trial. Both have 106,430,106 bytes and
11,770,517 records, and exactly 108 records differ: the BGNLIB record and the 107 BGNSTR records. Each holds the write
time (16:17:37 against 18:36:16), whose hour, minute and second appear twice a record, so 6 bytes x 108 = 648 bytes.
Names, structure order, elements, properties and units are equal. KLayout writes time stamps by default. The GDS
step now sets ``gds2_write_timestamps`` off, and two streams of release-1.2's final DEF 11 s apart then gave equal
files. Whether tools outside the flow accept zero dates was not checked.
