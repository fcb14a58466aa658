Jhansi-MWT implementation flow
==============================

The block is implemented by a make-driven flow of Yosys, OpenROAD and KLayout stages on the ASAP7 PDK installed under
``$FLOW_HOME/platforms/asap7``. Each stage runs in a tool session of its own, reads the database of the stage before
it and writes its own, so any stage can be run again from its predecessor's result. The top-level ``Makefile``
includes ``flow/flow.mk`` (technology set-up to placement), ``flow/backend.mk`` (clock trees to hand-off views) and
``scripts/checks/checks.mk`` (CI, the project's own checks and the full run). Block settings are in
``flow/mwt/config.mk``, block scripts in ``flow/mwt/`` and stage scripts in ``flow/scripts/``. The stages time the
block with ``flow/mwt/constraints/mwt_flow.sdc``, the functional constraints with ``scan_en`` left free. Sign-off is
the machine's ``signoff`` command with ``signoff/mwt.toml`` and is not part of the flow.

Everything the flow writes is under ``build/``: the technology set-up in ``build/tech``, the block in
``build/mwt`` and the own checks in ``build/checks``. No file of the PDK is kept in the repository.

Technology set-up
-----------------

``flow/tech/make_tech.py`` builds the technology set-up from the installed PDK at build time (``make tech``). It
writes the following into ``build/tech``:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - File
     - Contents
   * - ``lib/ss``, ``lib/tt``, ``lib/ff``
     - The PDK's NLDM Liberty files of five cell groups in three Vt flavours, one folder per corner, with
       ``dont_use : true`` added to every don't-use cell but the hold-repair delay cells
   * - ``tech.tcl``
     - The set-up that every stage sources: LEF, GDS and Liberty paths per corner and per Vt, corner conditions,
       cell roles, don't-use patterns, routing layers and the path of ``rc.tcl``
   * - ``rc.tcl``
     - Layer, via and wire resistance and capacitance for the estimates before extraction
   * - ``dont_use.txt``
     - Every cell marked don't-use in the Liberty files
   * - ``tech.mk``
     - The same settings as make variables. No makefile of the flow includes it.

PDK files read
~~~~~~~~~~~~~~

The set-up reads only the files below, and it stops when one of them is missing.

.. list-table::
   :header-rows: 1
   :widths: 65 35

   * - PDK file (under ``platforms/asap7``)
     - Use
   * - ``lib/NLDM/asap7sc7p5t_GROUP_VT_CORNER_nldm_DATE.lib`` or ``.lib.gz``, for the groups ``AO``, ``OA`` and
       ``SIMPLE`` (211120), ``INVBUF`` (220122) and ``SEQ`` (220123), the flavours ``LVT``, ``SLVT`` and ``RVT``
       and the corners ``SS``, ``TT`` and ``FF``
     - Standard-cell timing, 45 files
   * - ``lib/NLDM/fakeram_256x64.lib``, ``fakeram_256x128.lib``, ``fakeregfile_64x64.lib``
     - Macro timing, typical only, used at every corner
   * - ``lef/asap7_tech_1x_201209.lef``
     - Technology LEF
   * - ``lef/asap7sc7p5t_28_{L,SL,R}_1x_220121a.lef``
     - Cell abstracts
   * - ``lef/fakeram_256x64.lef``, ``fakeram_256x128.lef``, ``fakeregfile_64x64.lef``
     - Macro abstracts
   * - ``gds/asap7sc7p5t_28_{L,SL,R}_220121a.gds``
     - Cell layouts for the GDS stage
   * - ``setRC.tcl``
     - Layer, via and wire RC

The SRAM-flavour cell libraries and the PDK's extra flop libraries (``DFFHQNV2X`` and the like) are not read. The
corner conditions are taken from the LVT sequential library of each corner: SS 0.63 V 100 C, TT 0.70 V 25 C and
FF 0.77 V 0 C. The stage scripts load SS and FF. TT is used by the hand-off views and the own checks. Three more
PDK files are read by the stages directly: the floorplan stage sources ``openRoad/make_tracks.tcl``, extraction
reads ``rcx_patterns.rules`` (see Parasitics) and the GDS stage reads ``KLayout/asap7.lyt``.

Cells and Vt flavours
~~~~~~~~~~~~~~~~~~~~~

Three Vt flavours are loaded at every corner, LVT (suffix ``L``) first, then SLVT (``SL``) and RVT (``R``).
Synthesis maps to LVT alone unless ``SYNTH_VT`` adds another flavour. SLVT and RVT cells are open to the repair
commands of the later stages, and the clock trees use LVT buffers only (Jhansi-MWT specification, Clock trees).
The fixed cell roles are:

====================  ==================================================================
Role                  Cell
====================  ==================================================================
Placement site        ``asap7sc7p5t``
Tie high, tie low     ``TIEHIx1_ASAP7_75t_L``, ``TIELOx1_ASAP7_75t_L``
Tap and end cap       ``TAPCELL_ASAP7_75t_L``
Scan flop             ``SDFHx1_ASAP7_75t_L``
Clock gate            ``ICGx1_ASAP7_75t_L``
Fill                  ``FILLERxp5``, ``FILLER`` and ``DECAPx1`` to ``DECAPx10`` in every Vt
====================  ==================================================================

The don't-use patterns are:

========================================================  ==========================================================
Pattern                                                   Reason
========================================================  ==========================================================
``*x1p*_ASAP7*``, ``*xp*_ASAP7*``                         Weak cells, kept out to ease congestion
``DFFHQx4_*``, ``DFFLQ*``, ``SDFL*``, ``SDFHx4_*``        Q-output and negative-edge flops, which have no scan twin
``DFFASRHQNx1_*``                                         Reserved for the reset synchronizers, to which synthesis
                                                          maps by name
``DHLx*``, ``DLLx*``                                      Latches. The clock gate is the only latch in the block.
``ICGx*DC_*``                                             Clock gate variants that duplicate ``ICGx1`` to ``ICGx5``
========================================================  ==========================================================

In the set-up of fifth-pass these patterns marked 255 of the 606 cells, 85 in each Vt. The set-up stops when a
pattern matches no cell, and when ``DFFHQNx1``, ``SDFHx1``, ``ICGx1`` or ``BUFx4`` (LVT) is missing or would become
don't-use.

The delay cells ``HB1xp67`` to ``HB4xp67`` (``hold_cells`` in ``tech.tcl``, pattern ``HB*xp67_ASAP7*``) fall under
``*xp*_ASAP7*`` in every session, but their Liberty entries carry no ``dont_use``, since OpenROAD cannot lift a
Liberty mark in a session. Each stage's hold repair (``repair_hold`` in ``backend.tcl``) lifts the session's mark
for itself alone and sets it again. The resizer then takes the buffer with the most delay for its area,
``HB4xp67_ASAP7_75t_R``: about 35 ps at FF against 14 ps for ``BUFx2_ASAP7_75t_R``, for 1.4 times its area, where
port inputs had taken chains of five and six ``BUFx2``. The set-up then marks 243 cells, and stops when a hold-cell
pattern matches no barred cell.

Routing layers
~~~~~~~~~~~~~~

Signals route on M2 to M7 and clocks on M4 to M7. M8 and M9 carry only the supply mesh and the block's supply pins
(Jhansi-MWT specification, Floorplan). ``tech.tcl`` names these limits (``min_routing_layer``,
``max_routing_layer``, ``min_clock_routing_layer`` and ``power_layers``), and the global route, detailed route
and ECO stages apply them with ``set_routing_layers``. Block pins are placed on M4 and M5.

Parasitics
~~~~~~~~~~

``rc.tcl`` holds the values that placement, clock tree and global-route estimates use:

- resistance and capacitance per micron of M1 to M7, from the PDK's ``setRC.tcl`` with the layers of the committed
  fit (below) put in their place,
- via resistance of V1 to V6, from ``setRC.tcl``,
- the PDK's signal wire RC for estimates before routing,
- M5's values for clock wires, in place of the PDK's clock wire figure of 51 ohm/um, because the trunks of the
  tree are routed on M4 and M5.

Nothing is written for M8 and M9, for which ``setRC.tcl`` has no layer values either, and the PDK's V7 and V8
resistances are left out, since no signal reaches those layers. The set-up makes no change to the resistance of
M8 or M9.

Extraction uses the PDK's OpenRCX rules file, ``rcx_patterns.rules``, as it is. The set-up neither copies nor
changes it, and the ECO and finish stages read it from the PDK through ``tech_platform``. The file has a single
process corner (model index 0), so one extraction is written as the SS, TT and FF SPEF files, which are identical,
and the corners differ only in their cell libraries.

The set-up stops when ``setRC.tcl`` lacks a layer from M1 to M7, a via from V1 to V6 or the signal wire, and when
the fit file has a line that it cannot parse or lacks a layer.

Per-layer RC fit
~~~~~~~~~~~~~~~~

The M1 to M7 values in ``rc.tcl`` come from ``flow/tech/rc_fit.tcl``, which ``flow/tech/rc_fit.py`` wrote from
the global route and the extracted layout of run trial-1.1b and which is committed with its generator. The
capacitance is fitted to what ``estimate_parasitics -global_routing`` reads, the global route's per-layer lengths
of the 2,000 longest nets of ``5_1_grt.odb``, against their capacitance in the TT SPEF, by least absolute relative
error, with no via term, because ``estimate_parasitics`` carries none. Resistance per micron is fitted over the
routed two-pin nets after the PDK's via resistances are taken off. A layer with too little length keeps the PDK's
value, which left M1 unchanged. These values serve the estimates of placement and of the clock tree stage, and the
resistance of the global-route estimate.

Global-route occupancy fit
~~~~~~~~~~~~~~~~~~~~~~~~~~

Coupling to the wires on the neighbouring tracks is a large share of a wire's capacitance, so one value per micron
of each layer estimates a wire among sparse routing high and one in a full channel low. Every estimate of the
global-route stage therefore charges each net, per micron of each layer, a base value plus a value for each other
net that shares its gcells on that layer (``estimate_global_route`` in ``flow/scripts/global_estimate.tcl``):

- ``estimate_parasitics -global_routing`` writes its estimate as a SPEF file for each corner;
- ``write_route_usage`` writes each net's global-route length per layer, as ``estimate_parasitics`` reads it
  (with the pin stubs), and its guides, the gcells of its route on each layer;
- ``flow/scripts/route_occupancy.py`` counts, for each net and layer, the mean number of other nets in the net's
  gcells on that layer, and scales every capacitance of the net in the SPEF so that its total is the sum over the
  layers of length times (base + neighbour value times that count). A net with length on a layer where it has
  no gcell, such as a pin stub on M2 beside a route on M3, takes that layer's usage in all of its gcells.
  Resistance is left as ``estimate_parasitics`` gave it;
- the scaled SPEF is read back for both corners, and the stage's repairs, timing reports, ``grt_wns.txt`` and
  ``grt_net_caps.txt`` use it. Nets that a repair changes afterwards are estimated again by the resizer with the
  per-layer values until the stage's next estimate.

The two values per layer come from ``flow/tech/rc_occupancy.txt``, which ``flow/tech/rc_fit.py`` fitted on the same
2,000 nets and by the same measure as the per-layer fit, from the global route, its guides and the extraction of
run release-1.4. There it gives a mean absolute error of 7.00% in sample, against 10.10% for a per-layer fit of
the same nets; fitted on random halves of the sample and measured on the other halves, 7.72% against 10.16%. On
run release-1.4b, the first layout made with it, the correlation check read 7.22%. The
technology set-up copies the file into ``build/tech/rc_occupancy.txt``, which the global-route stage stamps, and
without it the stage estimates with the per-layer values alone and says so in its log. ``make signoff`` fits every
full run again into ``build/checks/rc_fit.tcl`` and ``build/checks/rc_occupancy.txt``, and a new fit replaces a
committed file only by hand. The diagnosis and the attempts behind both fits are in the record of run
rc-correlation. ``tests/flow/route_occupancy_test.py`` runs the script on a hand-made case in
``tests/cases/route_occupancy`` and on two bad inputs, in the flow checks of CI.

Stages
------

``make finish`` runs the stages in order up to the GDS, and ``make views`` adds the hand-off views. Every stage but
the GDS, which belongs to ``finish``, has a target of its own. The settings below are those of the repository, and
the margins are in ps.

.. list-table::
   :header-rows: 1
   :widths: 11 9 20 38 22

   * - Stage
     - Target
     - Scripts
     - Main settings
     - Stamped inputs besides the previous result
   * - Technology
     - ``tech``
     - ``flow/tech/make_tech.py``
     - Three corners, three Vt flavours, five cell groups, don't-use patterns, routing layers, RC (see
       Technology set-up).
     - ``make_tech.py``, ``flow/tech/rc_fit.tcl``, ``flow/tech/rc_occupancy.txt``, the output folder
   * - Synthesis
     - ``synth``
     - ``flow/scripts/synth.tcl`` (Yosys)
     - ``WINDOWS`` 16. Register arrays are mapped word by word and state encodings kept, so that flops keep
       their RTL names. Flops map to ``DFFHQNx1``, reset-synchronizer flops to ``DFFASRHQNx1``. ABC maps for
       delay at 1,176 ps (``SYNTH_PERIOD_PS``) with a ``BUFx2`` driver and a 3.898 fF load, LVT only
       (``SYNTH_VT``). Adders are mapped with ``lcu_kogge_stone.v`` of ``$FLOW_HOME/platforms/common``. Flops
       named after an output port take a ``_reg`` suffix. The design is sorted by name ahead of every step that
       maps or names by object order (see Repeatability).
     - RTL files of ``design.json``, ``synth.tcl``, ``tech.tcl``, ``TOP``, ``WINDOWS``
   * - Floorplan
     - ``floorplan``
     - ``flow/scripts/floorplan.tcl``, ``flow/mwt/floorplan.tcl``, ``pins.tcl``, ``pdn.tcl``,
       ``flow/scripts/scan.tcl`` (swap)
     - Square core at 52% utilization of cells and macros, at least 186 x 182 um, width on a 0.432 um grid and
       height on a 2.16 um grid, 2.16 um margin. Macro columns with 25 um port bands and channels shared 32 to 35,
       macros on the 0.048 um M4 pitch and stacked 0.096 um apart, vertical gaps of zero or at least 14 um. Pins
       on M4 and M5. Taps every 25 um, 2 um macro halo. One tie cell per load. Scan flops swapped in. Power grid
       of ``pdn.tcl``.
     - ``open.tcl``, the four block and stage scripts, the flow and functional SDC, ``tech.tcl``, ``scan.tcl``,
       the outline, macro, pin and tap settings of ``config.mk``
   * - Placement
     - ``place``
     - ``flow/scripts/place.tcl``, ``pins.tcl``, ``scan.tcl`` (stitch)
     - Ports buffered. Global placement at density 0.62 with one site of padding on each side, pins placed again
       on the result, then timing-driven global placement. 16 scan chains stitched by location, then spare
       cells in up to 52 clusters (see Spare cells). ``repair_design`` with signal fanout limited to 20 (see Fanout
       plan), detailed placement, mirroring. Setup is also reported in functional mode after the database is
       written.
     - ``open.tcl``, ``place.tcl``, ``spares.tcl``, ``pins.tcl``, both SDC files, ``tech.tcl``, ``scan.tcl``,
       density, padding, pin layers
   * - Clock trees
     - ``cts``
     - ``flow/scripts/cts.tcl``, ``flow/mwt/clock.tcl``, ``clock_report.tcl``, ``scan.tcl`` (reorder)
     - Clock gates planned first: a gate whose registers load it with at most 11.9 fF and spread over at most
       40 um drives them itself, sized from ``ICGx1`` to ``ICGx5`` for its load, and the other gates keep a tree.
       The builder gets only the port nets and those gates' nets, with LVT buffers ``BUFx4`` to ``BUFx12``, a
       ``BUFx12`` root, sink clustering, gate clock pins eight to a cluster within 40 um, no dummy loads, no
       obstruction awareness and no NDR. Gates with a tree are fed from an earlier tap by a ``BUFx12`` chain,
       and gates fed from one tap within 20 um of each other share one chain that ends in a buffer among them,
       started one stage up and moved to the tap within 25 um that measures best. ``BUFx2`` delay cells ahead of
       a gate or shared chain still more than 8 ps early. A delay ahead of the directly driven gates brings their
       registers to the free registers' mean. Clock wires broken at 60 um. Macro clock gates made ``ICGx5``
       beside their pins and clocked 60 ps ahead of the macro's input registers, measured and corrected over up
       to four passes, from a tap more than 20 um away by a feed chain that starts at the tap. ``axi_clk``
       balanced to ``clk`` within 10 ps. Registers that capture an input port aimed 25 ps ahead of their clock's
       mean, those that launch an output at the mean, within 15 ps, and any other register more than 45 ps from
       the mean, moved to a buffer within 30 um that brings it nearer. Clock nets of 8 sinks or more split when
       their estimated slew passes 42 ps, and nets of more than 20 sinks split too. Scan chains reordered by
       clock leaf and started at an early leaf (``scan.tcl``, reorder).
       Repair with setup margin 25 and hold margin 5.
     - ``cts.tcl``, ``clock.tcl``, ``clock_report.tcl``, ``scan.tcl``, ``open.tcl``, ``backend.tcl``, both SDC
       files, ``tech.tcl``, the check scripts
       ``common.tcl`` and ``endpoint_slacks.tcl``, both margins, padding
   * - Global route
     - ``grt``
     - ``flow/scripts/grt.tcl``
     - Capacity adjustment 0.5 on M2, 0.35 on M3 and 0.25 on M4 to M7, 100 congestion iterations.
       ``repair_design`` with 30% slew and 20% capacitance margin, then repair with setup margin 40 and hold
       margin 10, each followed by an incremental global route. Every estimate charges each net for the other
       nets in its gcells (Global-route occupancy fit).
     - ``grt.tcl``, ``global_estimate.tcl``, ``route_occupancy.py``, ``open.tcl``, ``backend.tcl``, both SDC files,
       ``tech.tcl``, ``rc_occupancy.txt``, both margins
   * - Detailed route
     - ``route``
     - ``flow/scripts/route.tcl``
     - At most 64 iterations on 8 router threads (``ROUTE_THREADS``), then fill.
     - ``route.tcl``, ``open.tcl``, ``backend.tcl``, both SDC files, ``tech.tcl``, router threads
   * - ECO
     - ``eco``
     - ``flow/mwt/eco.tcl``
     - Extraction of the routed database in a child session, then nothing more when setup at SS is at least
       zero, hold at SS and FF at least 12 ps and no pin over or within 5% of a slew, capacitance or fanout limit
       at SS. Otherwise drivers near a limit are swapped to the SLVT twin of the same footprint, and inside an
       incremental global route ``repair_design`` with 5% margin, setup repair with margin 0 and hold repair with
       margin 12 follow. A last hold round then puts one ``BUFx2`` (``eco_hold_*``) in front of the load pin of
       each endpoint still under the margin, judged on the extracted wires where its worst path is unchanged,
       wherever setup at SS has 80 ps of room. Unchanged cells stay locked while the new ones are legalized. Only
       the nets whose pins, cells or guides changed lose their wires and are routed again, then fill, and
       extraction for the figures. A DRT-1231 stop or router violations send the nets named back to the router,
       three routes for each cause, except that the ECO takes no second route after a stop. When that route
       fails, a child session reads the placed database, destroys every wire and routes the whole design as the
       route stage routes it, with the same retries, then fills, writes and extracts it; violations left after
       that are an error (runs trial-1.4b and release-1.4b).
     - ``eco.tcl``, ``reroute.tcl``, ``open.tcl``, ``backend.tcl``, both SDC files, ``tech.tcl``, hold margin, router threads
   * - Finish
     - ``finish``
     - ``flow/scripts/finish.tcl``
     - Database, DEF and netlist written ahead of extraction, the netlist without fill, tap and decap cells.
       OpenRCX with the PDK's rules, written as the SS, TT and FF SPEF.
     - ``finish.tcl``, ``open.tcl``, ``backend.tcl``, both SDC files, ``tech.tcl``
   * - GDS
     - ``finish``
     - ``flow/scripts/gds.py`` (KLayout)
     - The DEF with the PDK's cell layouts, cells kept as instances. Wire-end stubs of at most 9 nm that lie
       inside the extension of the point before them are dropped ahead of reading. The ``fakeram`` and
       ``fakeregfile`` macros stay empty cells, and any other empty cell fails the stage.
     - ``6_final.def``, ``gds.py``, ``tech.tcl``
   * - Views
     - ``views``
     - ``flow/scripts/views.tcl``
     - Abstract with the occupied layers blocked, an SDC per mode from ``write_sdc`` with the reason of every
       exception, a timing model at SS and FF from the functional view without ``set_driving_cell`` (one corner
       a session, source latency zero), the GDS, netlist and SPEF. Each view is read back, and the models' port
       timing is set beside the flat block's in ``views/port_timing.txt``.
     - the final database, netlist, GDS and SPEF files, the views scripts, both mode SDC files, ``tech.tcl``

The clock tree stage follows the Jhansi-MWT specification, Clock trees, the floorplan follows its Floorplan
section, and the views are listed in the Jhansi-MWT integration notes, Hand-off views.

Fanout plan
~~~~~~~~~~~

Signal nets are limited to 28 loads by ``set_max_fanout 28`` in the flow SDC, so the ``repair_design`` runs of
placement, global route and ECO build a buffer tree for every larger net. Without a limit, ``repair_design`` buffers
only for slew and capacitance, and in release-1.0 it left 635 signal nets of 30 pins or more, 305 of them in the
``scan_en`` tree. The global route charges these nets an M2 stub for every pin, which is most of its length error
(record of run rc-correlation). Sign-off's mode constraints set no fanout limit.

The limit is the largest that keeps every buffered net, its driver included, below the 30 pins at which the global
route's stubs take over. The input capacitances of the usual loads at SS are:

==============================  ===========
Load pin                        Capacitance
==============================  ===========
``SDFHx1`` ``SE``               1.05 fF
``SDFHx1`` ``D``                0.53 fF
``ICGx1`` ``ENA``               0.41 fF
``NAND2x1``, ``NOR2x1`` ``A``   0.96 fF
``AND2x2`` ``A``                0.46 fF
``AO22x1`` ``A1``               0.36 fF
==============================  ===========

A mean of 0.7 fF a load is assumed. The placed cells average 0.15 um2, so at a density of 0.62 each takes about
0.25 um2. The scan flops, the densest sinks of a large net, then have about 1.1 um2 each, and the sinks of the large
nets of the outstanding-write table about 2 um2. A Steiner tree over a cluster of such sinks needs at most about 1
um of wire a sink, or 0.17 fF at the flow's estimate of 0.173 fF/um, which makes 0.9 fF a load. With about 2.5 fF
for the 15 um of wire from the buffer into its cluster, 28 loads make 27.7 fF, which a ``BUFx6f`` (LVT) drives with
a transition of about 59 ps at SS, inside a budget of 75 ps for one stage. A ``BUFx4`` would take about 87 ps, so
repair uses the larger buffer on the full clusters. Releases 1.1 and 1.2 limited nets to 20 loads, the most that a
``BUFx4`` drives within the budget, and their fanout trees held 3,820 of the 5,483 repair buffers of release-1.2.

Clock nets are not repaired by ``repair_design``, and the tree plan holds them to 20 sinks. The ECO stage counts
a fanout miss among its limit misses, and any miss starts its repair.

The list of nets of 30 pins or more is written by ``scripts/checks/high_fanout_nets.tcl``. With ``GEOMETRY=global``
it reads ``5_1_grt.odb`` and gives the global-route length of each net, and with ``ROUTED_ODB`` also the routed
length from ``6_final.odb``. With ``GEOMETRY=placed`` it gives the half-perimeter of a placed database. Clock nets
are left out, and each net is assigned to the root of its buffer tree (``scan_en``, a reset synchronizer, a
register or other logic). It also counts the nets of 30 pins or more among the 2,000 longest nets, ranked as the
global-route stage ranks them. It fails when its input has no global route, or when more than a tenth of the nets
have no routed wire.

Run fanout-place placed the floorplan database of release-1.0 with this limit and the spare cells, on 4 threads.
No later stage was run on it, so its lengths are half-perimeters.

=============================  ===========  ==========================================  ======================
Layout                         Nets of 30+  Split by root                               30+ among the 2,000
                                                                                        longest
=============================  ===========  ==========================================  ======================
release-1.0, global route      635          scan enable 305, register 176, logic 147,   335
                                            reset 7
release-1.0, placement         637          scan enable 306, register 176, logic 147,   not comparable
                                            reset 8
fanout-place, placement        0            none                                        not comparable
=============================  ===========  ==========================================  ======================

On release-1.0 the 635 nets have 56,744 um of global route against 45,635 um routed (24% more), and the
``scan_en`` nets 62% more. The longest nets by half-perimeter at placement are mostly unbuffered clock nets, so that
count is not set beside the global-route one. In fanout-place no signal net has more than 20 loads.

The trees of ``scan_en``, of the reset after its synchronizer (``core_rst``), of the clock-gate enables of the
outstanding-write table and of its read select lines must be buffered by sink cluster. In fanout-place
``repair_design`` built them so, and no tree is placed by hand. Each tree was walked through its buffers and
inverters, and for each last-level buffer the distance to the centroid of its loads was set beside the loads' mean
distance from that centroid (the spread):

.. list-table::
   :header-rows: 1
   :widths: 28 8 14 14 18 18

   * - Tree (root)
     - Loads
     - Buffers, release-1.0 and fanout-place
     - Largest fanout, release-1.0 and fanout-place
     - Last-level buffer to its loads' centroid, and spread (um)
     - Last-level buffers beyond twice the spread plus 2 um
   * - ``scan_en``
     - 15314
     - 421, 1038
     - 77, 20
     - 3.7, 2.7
     - 7 of 583
   * - ``core_rst``
     - 741
     - 44, 62
     - 68, 20
     - 14.7, 9.1
     - 5 of 34
   * - ``u_owt.m3_set`` and ``u_owt.m3_clear``, six bits
     - 1025
     - 34 to 43, 67 to 71
     - 39 to 49, 20
     - 8.6 to 11.4, 6.6 to 8.6
     - 0 to 2 of 34 to 42
   * - Three update decodes of ``u_owt`` (``_029489_``, ``_026839_``, ``_026827_``)
     - 1026
     - 34 to 56, 65 to 74
     - 40 to 46, 20
     - 9.9 to 12.9, 6.8 to 8.6
     - 0 to 3 of 31 to 36

The last two columns are those of fanout-place. In release-1.0 the last-level buffers of ``scan_en`` stood 6.3 um from
their loads' centroid at a spread of 4.5 um, and those of ``core_rst`` 26.9 um at 9.8 um. The clock-gate enables of
the outstanding-write table are decoded from nets of 32 loads each. Four of them were measured, and they had 2 to 6
buffers in both layouts, because ``repair_design`` had already split them for slew in release-1.0. The read select
lines of the table could not be told apart by name in the flat netlist and were not measured.

Spare cells
~~~~~~~~~~~

The placement stage adds spare cells for late fixes in metal only (``flow/scripts/spares.tcl``). They are created
after the scan chains are stitched and ahead of ``repair_design``, in clusters of the following cells:

==============  ========================  =====  ==============
Kind            Cell                      Count  Inputs tied to
==============  ========================  =====  ==============
``inv``         ``INVx2_ASAP7_75t_L``     2      ``TIELO``
``nand``        ``NAND2x1_ASAP7_75t_L``   2      ``TIEHI``
``nor``         ``NOR2x1_ASAP7_75t_L``    2      ``TIELO``
``ao``          ``AO22x1_ASAP7_75t_L``    2      ``TIELO``
``flop``        ``SDFHx1_ASAP7_75t_L``    1      ``TIELO``
``tielo``       ``TIELOx1_ASAP7_75t_L``   1
``tiehi``       ``TIEHIx1_ASAP7_75t_L``   1
==============  ========================  =====  ==============

The library has no multiplexer, so a 2:1 multiplexer is made from an ``AO22x1`` and an inverter of the same
cluster. Each cluster is placed at the standard cell nearest its centre and legalized by detailed placement. There
is one cluster for each of a 6 x 6 grid over the core whose centre lies in the standard-cell area, and further
clusters at k-means centres of the units that are most likely to change: 8 over ``u_overlap``, 4 over
``u_completion`` and 4 over ``u_scanner``, so at most 52 clusters. In trial-1.1b 35 of the 36 grid cells took a
cluster, which made 51 clusters with 459 spares and 102 tie cells.

Cells are named ``spare_<cluster>_<kind>_<n>``, where the cluster is ``g<row><column>`` for the grid and
``ovl<n>``, ``cmp<n>`` or ``scn<n>`` for the units. Outputs are left open. The tie nets are
``spare_<cluster>_lo`` and ``spare_<cluster>_hi``. The ties, the tie nets and every spare except the flops are set
dont_touch. The spare flops are left free, because the clock tree builder stops on a dont_touch register
(ODB-0370). Their clock pin is on ``clk`` and the tree builder treats them as sinks. A flop with a tied clock is an
unclocked register, which ``check_constraints`` rejects in the placement and clock tree stages. The stage writes
``reports/spare_cells.txt`` with the name, cell, location and cluster of every spare, and it stops when a spare
created earlier in the stage is missing at that point.

Note the following about the spares:

- Scan stitching takes every ``SDFH`` register of the database, so the spares must be created after it.
- The chain checks of CI (``tests/floorplan/check_floorplan.tcl``) and of the final netlist
  (``tests/scan/run_scan.py``) leave the ``spare_`` flops out of the registers that must be on a chain, and fail
  when a spare flop is on one. In the final netlist a spare flop whose scan input is no longer tied has been taken
  by a metal fix, and it must be on a chain like any other register.
- ``global_connect`` skips dont_touch cells, so the spares get their supplies before dont_touch is set. The
  report stops on a spare without a supply.
- The repair commands of the later stages (``repair_design``, ``repair_timing`` and the ECO's Vt swap) leave
  dont_touch cells alone. The spare flops are not dont_touch, but they lie on no timed path, so repair has no
  reason to resize them. No stage runs ``remove_buffers`` or ``eliminate_dead_logic``, either of which could strip
  unloaded cells. The count of spares is checked only in the placement stage. In trial-1.1b the final layout held
  all 561 spare and tie cells that placement listed.

Metal-only ECO
~~~~~~~~~~~~~~

A late logic fix is made on the base's final database without touching its base layers. The scripts are a library
in ``flow/eco``, whose make files the top-level ``Makefile`` includes, and a change is described by its patches,
its sign-off configuration and the registers that it must touch. The scripts are:

=========================  ==========================================================================================
Script                     Function
=========================  ==========================================================================================
``plan.py``                Simulates the base's final netlist and the patched netlist with the same random register
                           states and inputs, finds the registers whose next state differs, maps their new logic
                           onto the spare kinds and proves the result
``apply.tcl``              Wires the plan on free spares of the base's final database and routes the changed nets
``compare.py``             Lists the cells and nets whose place, master, pins or wires differ between two DEFs, with
                           the shapes removed and added per layer
``timing.tcl``             Slack of the change's paths and of the whole block at one corner and mode of a layout
``relocate.py``            Points the file lists of the patched copy's ``design.json`` at the copy
``eco.mk``, ``metal.mk``   The make targets below
``selftest.sh``            The self-test, with ``selftest_layout.tcl``, which builds its routed base
=========================  ==========================================================================================

The spare kinds are the inverter, NAND2, NOR2 and AO22 of the spare clusters and the ``SDFHx1`` flop (see Spare
cells). ``plan.py`` tries several ways to cut the logic, drops every one that needs more spares of a kind than the
base holds free (data inputs tied and outputs open), and keeps the smallest that passes both its own check (the
base with the plan applied against the patched netlist on fresh patterns) and a SAT proof of the changed registers'
D functions. It stops when the registers that differ are not exactly those of ``ECO_EXPECT``. A new register
stores what the patched register stores, so that sign-off's equivalence pairs them, and the logic that reads it
takes the complement from its ``QN``. The plan format holds at most one new register.

``apply.tcl`` takes the free spares nearest to the pins that the plan reads, lifts their don't-touch mark for the
edit, disconnects their tied inputs and connects the plan. The new register keeps the spare's name and its own leaf
of the ungated clock tree, and it is stitched into the chain ahead of the nearest chain flop of the same clock,
preferring one on the same leaf. Only the nets whose connections changed lose their wires. They get guides from an
incremental global route limited to ``ECO_TOP_LAYER``, and the detailed router routes them with the retries of the
base's ECO stage. The stage fails when no free spare of a needed kind is left, and when the global route rewrites the
guides of any other net. The register keeps the spare's name because sign-off's frozen comparison counts a renamed
instance as one cell removed and one added.

Settings
^^^^^^^^

A change is pointed at by the following make variables. The first three have no default, and every ECO target
stops with a message naming the missing ones.

====================  ======================  =======================================================================
Variable              Default                 Meaning
====================  ======================  =======================================================================
``ECO_PATCHES``       none                    Patches to the RTL, bench, reference model and ``design.json``, applied
                                              in order with ``patch -p1``
``ECO_CONFIG``        none                    The change's sign-off configuration
``ECO_EXPECT``        none                    Every register that the change must touch, new ones included, by
                                              instance name without escapes (``u_csr.ack_rdata[1]``)
``ECO_DIR``           ``build/mwt_eco``       Patched copy, databases, logs and records of the change
``ECO_TOP_LAYER``     ``M5``                  Highest layer of the changed nets
``ECO_OUT``           ``build/signoff_eco_``  Sign-off folder of ``eco-bench``
                      ``bench``
``ECO_SIGNOFF_OUT``   ``build/signoff_eco``   Sign-off folder that ``eco-handoff`` reads
====================  ======================  =======================================================================

The change's configuration is modelled on ``signoff/mwt.toml``, with the same ``include`` of the locked limits,
modes, macros, ``[[inserted]]`` table and waivers, and with these differences:

- ``design`` is ``build/mwt_eco/src/design.json`` and ``[files]`` names ``1_synth.v``, ``6_final.odb`` and
  ``6_final.gds`` in ``ECO_DIR``.
- A ``[[fault]]`` patch plants the behaviour before the change in the patched copy, and the patched bench must
  catch it (``fails = "bench"``).
- A ``[frozen]`` table holds the base. ``start`` is ``build/mwt/6_final.odb``, ``keep`` lists ``base_layers``,
  ``ports``, ``pins``, ``pin_order``, ``outline`` and ``clock_tree``, ``layers`` lists every layer above
  ``ECO_TOP_LAYER`` with its vias (``M6`` to ``M9`` and ``V5`` to ``V8`` for ``M5``), and ``reason`` says why.
- ``[[goal]]`` tables set ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` to a ``max``
  of 0, and ``nets_rerouted`` to a ``max`` of twice the nets that the plan connects.

Targets
^^^^^^^

===================  ==================================================================================================
Target               Function
===================  ==================================================================================================
``eco-src``          Copies ``rtl``, ``tb``, ``model`` and ``design.json`` to ``ECO_DIR/src`` and applies
                     ``ECO_PATCHES``. A hunk that needs an offset or fuzz fails, so every patch must match the
                     locked file exactly.
``eco-bench``        ``signoff run`` on ``ECO_CONFIG`` with the lock, design and bench groups
``eco-synth``        The patched RTL synthesized by the base's script, settings and technology set-up
                     (``ECO_DIR/1_synth.v``)
``eco-plan``         ``plan.py`` on the base's final netlist and ``1_synth.v`` (``plan.json``, ``plan.txt``)
``eco-apply``        ``apply.tcl`` on the base's ``6_final.odb`` (``5_2_eco.odb``, ``metal_eco.txt``,
                     ``change_pins.txt``)
``eco-finish``       The base's finish and GDS steps on the result
``eco-flow``         The base to its GDS (``make finish``), then ``eco-finish``
``eco-records``      ``compare.py`` on the two final DEFs (``reports/compare.txt``) and ``timing.tcl`` at SS and FF
                     in both modes on each layout (``reports/timing_*.txt``)
``eco-views``,       Hand-off views, tables and layout picture from the change's final files
``eco-handoff``
``signoff-eco``      The change to its GDS, ``signoff run`` on ``ECO_CONFIG`` (``build/signoff_eco``), the own checks
                     on its layout (``build/checks_eco``) and ``eco-records``, with a summary of the verdicts
===================  ==================================================================================================

Release 1.2
^^^^^^^^^^^

Release 1.2 is rebuilt from its commit (4d6e200), where ``eco/`` holds its patches and scripts and
``signoff/mwt_eco.toml`` its configuration, and where ``make signoff`` runs the ECO beside the base. Its change has
since been folded into the RTL, bench, reference model and ``design.json``, so the repository's base includes it.
Its ``ECO_EXPECT`` was ``u_csr.replica_stalled u_csr.ack_rdata[1]``. Its fault patch,
``tests/faults/replica_stalled_read_only.patch``, is kept as a ``[[fault]]`` of ``signoff/mwt.toml``.

Self-test
^^^^^^^^^

``make eco-selftest`` runs the library on the small cases of ``tests/cases/eco`` in ``build/eco_selftest``. The
base (``base.v``) has three scan registers on one chain behind a clock buffer and one spare cluster named as the
placement stage names it. The patched netlist (``patched.v``) adds a sticky register that a status register reads
in place of the stall flag. The self-test writes its own technology set-up with ``flow/tech/make_tech.py`` and
reads the SS Liberty from it. It places and routes the base on a 12.96 um die with the flow's procs and marks the
spares as the placement stage does. A good case must pass with its result line, and a bad input must fail with an
error that names the fault.

=================  ====================================================  ============================================
Case               Input                                                 Expected result
=================  ====================================================  ============================================
``plan_good``      ``base.v``, ``patched.v``, both registers expected    Plan found, checked and proven (4 cells)
``plan_swap``      As above with ``--plant-swap``                        Self-check finds a register that differs
``plan_expect``    Only the status register expected                     Registers are not the expected ones
``plan_spares``    ``base.v`` without its NAND2, NOR2 and AO22 spares    No alternative fits the free spares
``compare_*``      ``base.def`` against itself, against ``changed.def``  No difference, then one cell moved, two nets
                   and against a DEF without nets                        reconnected, three rerouted with their
                                                                         shapes, then no NETS section
``apply``          The good plan on the routed base                      No router violation, no cell added, removed,
                                                                         moved or resized, only the connected nets
                                                                         rerouted and no shape above M5
``apply_spares``   The good plan with four AO22 cells more               No free AO22 spare left
=================  ====================================================  ============================================

A missing tool, case or Liberty file, a step that ends with an error or exceeds 600 s, and a report line that is
absent all fail the self-test. The whole test takes about a minute on two cores. It does not run ``timing.tcl``,
``relocate.py`` or the make targets of a change, which need a full base.

Content stamps
~~~~~~~~~~~~~~

A stage reruns when the content of its inputs changes, not their dates. Each stage has a stamp in
``build/mwt/stamps`` (``0_tech.hash`` to ``6_final.hash``, ``6_final_gds.hash`` and ``views.hash``) that holds the
SHA-256 of every stamped input, the previous stage's result among them, and a line with the stage's settings. Make
evaluates every stamp on each call. A stamp is rewritten only when its content differs, and the stage's output
depends on the stamp alone, so a touched file reruns nothing and an edited one reruns its stage. A later stage
reruns in turn when the result that it reads has changed. A stamped input that is missing fails the stamp.
Databases are written to a temporary file and renamed, and make deletes the output of a recipe that fails.

Note the following limits of the stamps:

- The stages hash ``tech.tcl``, ``rc.tcl`` and ``dont_use.txt``, so a new fit or cell list reruns every stage.
  The marked Liberty files are not hashed. They follow from ``make_tech.py`` and the kit, and a change of the
  script changes ``tech.tcl`` only if it changes a path or a list.
- PDK files, the adder map of synthesis, ``FLOW_HOME``, ``SYNTH_VT`` and ``SYNTH_PERIOD_PS`` are not stamped.
- ``tech.tcl`` names the marked Liberty files and ``rc.tcl`` from the folder that it is sourced from, and the kit's
  files by their absolute paths. A build folder copied to another place reads its own copy of the set-up.

Repeatability
~~~~~~~~~~~~~

Two builds of one commit give the same netlist and the same databases through placement, byte for byte, in
folders of any path at one thread count (run rebuild-determinism). Two things had to change for it. Yosys runs
``opt_clean`` on a thread pool and keeps some objects in sets ordered by heap address, so the order of objects,
which abc maps by and ``techmap`` and ``insbuf`` number by, changed from run to run, and abc's result with it.
Synthesis therefore sorts the design by name (``sort``) after flattening, after the fine synthesis, and ahead of the
reset-synchronizer map, abc, tie and buffer insertion and ``write_verilog``, and the reset-synchronizer map names its
wire and inverters after the flop. The technology set-up names its own files relative to ``tech.tcl``, so that
every checkout passes the tools the same strings. Two builds of release 1.2's base in two folders at six threads
gave equal databases through the final one, and equal final netlists and DEFs (run release-1.2). Their SPEF files
differ in the date line, and their GDS files in the write times of the BGNLIB record and of each of the 107 BGNSTR
records (648 bytes), which KLayout writes by default. The GDS step now writes no time stamps, and two streams of
release 1.2's final DEF then gave equal files.

Threads
~~~~~~~

Every OpenROAD stage runs with ``-threads`` set to ``NUM_CORES`` (8 by default, and 6 in runs first-pass to
fifth-pass). The detailed router of the route and ECO stages runs on ``ROUTE_THREADS`` (8) whatever ``NUM_CORES``
is, because a fixed thread count keeps its result the same from run to run. The views and the endpoint-slack step
of the clock tree stage run without a thread setting, and the floorplan checks of CI use 2 threads
(``CHECK_THREADS``).

Databases, logs and reports
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every stage writes its log to ``build/mwt/logs/STAGE.log``, with the elapsed time and peak memory in
``STAGE.time``, and its reports to ``build/mwt/reports``.

===============  ==============================================  ===============================================
Stage            Written in ``build/mwt``                        Reports
===============  ==============================================  ===============================================
Synthesis        ``1_synth.v``                                   ``synth_units.txt``, ``synth_check.txt``,
                                                                 ``synth_stat.txt``
Floorplan        ``2_floorplan.odb``, and                        ``floorplan_size.txt``, ``macros.txt``
                 ``2_floorplan-failed.odb`` when the grid fails
Placement        ``3_place.odb``, ``3_place.def``, ``scan.v``    ``place_timing.txt``, ``place_legality.rpt``,
                                                                 ``place_drv.rpt``, ``place_cells.txt``,
                                                                 ``place.png``, ``scan_chains.txt``
Clock trees      ``4_cts.odb``                                   ``cts.txt``, ``cts_endpoint_slacks.txt``
Global route     ``5_1_grt.odb``                                 ``grt.txt``, ``grt_wns.txt``,
                                                                 ``grt_net_caps.txt`` (2,000 longest nets), three
                                                                 ``grt_congestion*.rpt``
Detailed route   ``5_route.odb``                                 ``route.txt``, ``route_drc.rpt``
ECO              ``5_2_eco.odb``, ``eco/eco.spef``               ``eco.txt``, and after a repair
                                                                 ``eco_congestion.rpt`` and ``eco_drc.rpt``
Finish           ``6_final.odb``, ``.def``, ``.v``,              ``finish.txt``
                 ``6_final_{ss,tt,ff}.spef``
GDS              ``6_final.gds``                                 ``logs/gds.log``
Views            ``views/``                                      ``logs/views_*.log``
===============  ==============================================  ===============================================

Full run and CI
~~~~~~~~~~~~~~~

``make test``, which CI runs, covers sign-off's early groups, the flow to placement with its constraint and supply
checks, ``signoff run --early`` on the placed database and the floorplan checks. ``make signoff`` runs the flow to
the GDS and the views, then the base branch. It runs the ``signoff`` command in every mode and group
(``build/signoff``), the own checks, the RC fit, and the self-tests of the own checks, of the views' read-back and
of the ECO library. No failure stops the rest, the branch logs to ``build/checks/signoff_base.out``, and
``build/checks/signoff_summary.txt`` lists every verdict. A metal-only ECO is signed off on its own with
``make signoff-eco`` and its settings.

Note that ``make -n`` still runs every recipe line that calls ``$(MAKE)``, and the recipes of ``make signoff`` and
``make ci`` are single shell lines, so a dry run of them runs the sign-off steps. They can be listed safely with
``make -n signoff MAKE="echo make" SIGNOFF="echo signoff" CHECK_DIR=build/dry``.

Correlation record
------------------

Three figures show how well the estimates ahead of detailed routing predict the extracted layout, all at SS. The
``rc_correlation`` check compares the global-route wire capacitance of the 2,000 longest nets with the extracted
one, taking the global route as the estimate, and gives the mean absolute and mean signed error. The global-route
stage writes each net's terminals beside its capacitance (a CRC-32 of its sorted pin names), and a net that a later
stage rebuilt under the same name, such as a port net whose load the ECO moved behind a new hold buffer, is left
out of the comparison and named; the check fails when more than a tenth of the nets are gone or rebuilt. In the
first release-1.3 run five such nets (four ``scan_in`` nets and one other), each estimated three to five times its
extracted capacitance, took the error from 9.83% on the 1,995 others to 10.61%. It also compares
the setup WNS after global-route repair with the extracted WNS of the final layout. The ``stage_margins`` check
takes every endpoint that met the post-CTS setup target of 25 ps (the clock tree stage's setup margin) and gives
the largest amount by which its extracted slack falls below that target. The limits are 10% mean absolute error,
58.8 ps between the two WNS figures (5% of the period) and 23.5 ps below the target.

Every figure below is taken as written in the run's record, and none was measured again. A blank cell is a figure
that the record does not give. Run fourth-pass stopped in its global-route repair and has none. Runs pass1 and
first-pass used the PDK's layer values, second-pass to fifth-pass the fit of first-pass, sixth-pass to trial-1.1b
the global-route fit of fifth-pass, and release-1.1 to release-1.4 that of trial-1.1b. Runs after release-1.4 add
the occupancy fit of release-1.4 to the global-route estimate.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 12 12 12 12 14

   * - Run
     - Layer R and C
     - Capacitance, mean absolute error
     - Capacitance, mean signed error
     - Setup WNS, global route
     - Setup WNS, extracted
     - WNS apart (limit 58.8 ps)
     - Largest miss of the post-CTS target (limit 23.5 ps)
   * - pass1
     - PDK
     -
     -
     - +33.4 ps
     - +64.0 ps
     -
     -
   * - first-pass
     - PDK
     - 13.25%
     -
     - +21.8 ps
     - +53.6 ps
     -
     -
   * - second-pass
     - first-pass fit
     - 12.51%
     - -1.45%
     - +35.4 ps
     - +14.7 ps
     - 20.7 ps
     - 10.3 ps
   * - third-pass
     - first-pass fit
     - 12.78%
     - -1.17%
     - +56.0 ps
     - +14.5 ps
     - 41.5 ps
     - 10.5 ps
   * - fifth-pass
     - first-pass fit
     - 12.25%
     - -1.83%
     - +62.1 ps
     - +22.8 ps
     - 39.3 ps
     - 2.2 ps
   * - sixth-pass
     - fifth-pass global-route fit
     - 10.67%
     - +0.72%
     - +42.8 ps
     - +43.3 ps
     - 0.5 ps
     - 0.0 ps
   * - release-1.0
     - fifth-pass global-route fit
     - 10.87%
     - +1.28%
     - +46.3 ps
     - +38.3 ps
     - 8.0 ps
     - 0.0 ps

The extracted WNS of pass1 was taken before its ECO stage failed, and that of first-pass on the routed database
without an ECO. The extracted WNS of third-pass is after its ECO, and fifth-pass's ECO found nothing to mend. The
worst nets of the capacitance comparison are long straight wires with few neighbours, whose extracted capacitance
per micron is about half the global-route figure. On the layouts of second-pass and fifth-pass no per-layer
constant brings the mean absolute error under 10%. The fit on the global route's lengths, from sixth-pass on, brings
the two WNS figures within 8 ps and the capacitance error to 10.7 to 10.9%, and the refit of either later layout
gives the same, so the capacitance part stays open (record rc-correlation).
