Jhansi-MWT integration notes
============================

Jhansi-MWT is delivered as one hard block, ``mwt``, for the storage DPU on ASAP7, one instance per storage pipeline.
It is a near-square block with 20 SRAM macros inside, signal pins on M4 and M5 and supply pins on its M8 and M9
mesh. These notes give what the chip must provide around it. Ports and registers are defined in the Jhansi-MWT
interface manual and the block's behaviour in the Jhansi-MWT specification.

The tables included from ``doc/handoff`` are written by ``make handoff`` from the final database, netlist and
parasitics of one run and from that run's sign-off output. Each table names its generator and its run. The tables
come from run release-1.4b, the block's current release; a figure in the text names the run that it comes from.

Outline and pins
----------------

.. include:: handoff/outline.rst

The abstract view obstructs every layer from M1 to M9 over the whole outline, so the chip places no cell and routes
no wire over the block. Every row and macro of the block lies inside the core area. The database itself holds no
placement blockage or routing obstruction.

Each signal pin is one shape at the outline, on M4 on the east and west edges and on M5 on the north and south
edges. The table below gives each bus by edge, with the first and last pin along that edge, measured from the lower
left corner. The bits of a bus are not in order along the edge, because the pins were placed next to the registers
behind them. The centre of every pin, one line each, is in ``doc/handoff/pins.csv``, which is written with the table.

.. include:: handoff/pins.rst

Clocks
------

=============  ===========  ======================================================================================
Clock          Frequency    Source
=============  ===========  ======================================================================================
``clk``        850 MHz      Core clock of the storage pipeline.
``axi_clk``    425 MHz      ``clk`` divided by two outside the block, rising on every second rising edge of
                            ``clk``.
=============  ===========  ======================================================================================

The block's constraints define ``axi_clk`` on its own port as a clock generated from the ``clk`` port by division
by two, with no latency of its own. Inside the block the ``axi_clk`` tree is built to the mean insertion delay of the
``clk`` tree, so the chip must deliver both clocks to the block's pins with the same insertion delay, within the
window given below. Both clock pins sit together on the north edge, at the north end of the first logic channel.

Insertion delay
~~~~~~~~~~~~~~~

The insertion delay is taken from the clock pin to the clock pin of every register, midway between the early and
the late arrival under the 5% derates of the constraints. It was measured on the final database with the extracted
parasitics of each corner, one corner in each timing session. The SRAM macros are clocked about 40 ps ahead of the
registers that drive them and are left out.

.. include:: handoff/clock_latency.rst

Skew between the clock pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In functional operation the chip must deliver ``axi_clk`` at its pin no more than 50 ps earlier or later than
``clk`` at its pin, at every corner.

A skew between the two pins reaches only the paths between the two clocks, because the port budgets of each clock
are counted from the mean arrival at that clock's own registers. When ``axi_clk`` arrives later than ``clk`` by some
delay, the setup slack of the paths from ``clk`` to ``axi_clk`` grows by that delay and their hold slack shrinks by
it. The paths from ``axi_clk`` to ``clk`` move the other way. A path from a ``clk`` register to an output timed on
``axi_clk``, or from an input timed on ``axi_clk`` to a ``clk`` register, moves in the same way, because its port
delay counts from an ``axi_clk`` register inside the block. Such port paths are therefore counted as crossings,
although on the release-1.0 layout no crossing path starts or ends at a port.

The functional constraints carry the window as an inter-clock uncertainty on every path between the two clocks, in
both directions. It is 85 ps for setup and 58 ps for hold, which is the clocks' own 35 ps and 8 ps plus the 50 ps
window, because OpenSTA uses an inter-clock uncertainty in place of the clock's own rather than on top of it. Sign-off
thus times every crossing at both ends of the window, and the flow repairs hold against the same margin.

The block tolerates a late ``axi_clk`` up to the smaller of the hold slack from ``clk`` to ``axi_clk`` and the setup
slack from ``axi_clk`` to ``clk``, each taken with the clocks' own uncertainty, and an early one up to the smaller of
the other two. ``make handoff`` measures these limits by taking the inter-clock uncertainty out in its own session,
so each limit is the window of the constraints plus the slack left under it. Each limit is then applied as a source
latency on ``axi_clk`` in the same session, and the worst slack of the crossing paths must come out at zero, which
shows that the slacks move one for one with the skew.

.. include:: handoff/clock_crossings.rst

.. include:: handoff/clock_skew.rst

In run release-1.1 the block tolerates ``axi_clk`` up to 58.8 ps later and 66.7 ps earlier than ``clk`` at FF, and
128.0 ps and 127.9 ps at SS, so the 50 ps window holds at both corners. Both FF limits are set by hold, the late one
on ``s_axi_rdata[24]_reg`` (8.8 ps left under the window) and the early one on ``age_limit[5]`` (16.7 ps). Run
release-1.0, timed before the window was in the constraints, tolerated only 20.3 ps late and 33.4 ps early at FF.

In shift mode the window is not applied. The tester drives both clock ports in phase at 100 MHz, and the skew
between them at the block's pins is set by the tester and the chip's test clock path, not by the functional
divider. No scan chain crosses between the clocks, since chain 15 holds every ``axi_clk`` flop. The crossing paths
that shift mode still times end at the data pins of scan flops, which take their scan input while ``scan_en`` is
high, and at one clock gate enable, which the test enable overrides. A hold margin on them would not protect the
shift.

Resets
------

``rst_n`` (core) and ``axi_rst_n`` (register slave) are active low, may be asserted asynchronously and are released
through a two-flop synchronizer inside the block. ``rst_n`` must stay low for at least 4 cycles of ``clk`` and
``axi_rst_n`` for at least 4 cycles of ``axi_clk``. They may be asserted alone or together. The constraints bound
each reset input to one period of its own clock from the pin to the synchronizer.

After ``rst_n`` is released the block clears its memories in an initialization walk of 256 cycles. The register
slave answers SLVERR to every core register until ``CORE_STATE`` reads 1. The bitmap is lost, and
``STATUS.RESYNC_REQUIRED`` is set. Software then maps each volume again:

1. Wait until ``CORE_STATE`` reads 1.
2. For each volume, write ``MAP_VOLUME`` and the entry into ``MAP_DATA_LO`` and ``MAP_DATA_HI``, then run
   ``BITMAP_SET`` and ``MAP_WRITE``.
3. Set ``CONTROL.SCAN_ENABLE`` so that the scanner copies every region, and clear ``STATUS.RESYNC_REQUIRED``.

An AXI4-Lite reset alone loses only the access in flight.

Link reset contract
~~~~~~~~~~~~~~~~~~~

A core reset of the block is a reset of every link around it, because the block forgets every descriptor, parent,
window and credit. The write sender, the three replicas and the resync engine must drop their link state with it, as
the specification sets out (section Resets). The simplest way is to take ``wr_link_up`` as the link state of all
five partners. It falls at the first ``clk`` edge of a core reset and rises after the walk.

- The write sender sets its credit count to zero while ``wr_link_up`` is low, and resubmits every write that had no
  completion.
- A replica drops every descriptor received before the reset and sends no acknowledgement for it.
- The resync engine drops every copy received before the reset and sends no copy-done for it.

The write sender and the resync engine are reset only together with the block's core, because the block cannot
return lost credits or forget a copy on its own. A replica can be reset alone. It is first taken out of service with
``PORT_RETIRE``, and returned with ``PORT_RESTORE`` once its link has been reset. The regions that it missed, and
those of writes that it may have written without acknowledging them, are then copied.

Write sender (west)
-------------------

The submission block sits across the die, and the link is unpipelined. Every ``wr_`` pin has its register inside the
block within a few microns of the pin, and the chip has 765 ps of the period for each direction.

The sender keeps a credit count, which is zero while ``wr_link_up`` is low. The count rises by one in every cycle
in which ``wr_credit`` is high, and the first 8 credits come in the 8 cycles that follow the rise of ``wr_link_up``.
It falls by one in each cycle in which the sender drives ``wr_valid``, which the sender does only with a count above
zero and while ``wr_link_up`` is high. A credit may be spent from the cycle in which ``wr_credit`` is high, so a
descriptor may be driven in the same cycle as the credit that it uses.

The FIFO drains into the map lookup at up to three descriptors in four cycles, and credits return as descriptors
leave it. The sustained rate at triple replication is one parent every four cycles. A sender that drives
``wr_valid`` without a credit overflows the block's FIFO.

Replicas (east)
---------------

Each replica port is a valid/ready pair for 128-bit descriptors out and 64-bit acknowledgements in, with 530 ps
and 470 ps for the chip. A replica returns exactly one acknowledgement for each descriptor, on the same port,
echoing its slot and generation bit. It sets the rejected bit when it did not write the data, and acknowledges a
descriptor as accepted only after writing its data.

Acknowledgements may come in any order. The block sustains one parent every four cycles while the round trip from
the parent's commit to the host taking its completion stays under about 4,000 cycles (1,024 parent slots at four
cycles each). A longer round trip lowers the rate in proportion, and a replica that stops acknowledging stops every
volume after about 1,024 parents until it is retired. ``STATUS.REPLICA_STALLED`` reports a table that has not
completed a parent for ``AGE_LIMIT`` cycles.

Resync engine (south)
---------------------

The copy port is valid/ready for 128-bit copy descriptors, and the copy-done port carries the window id, its
generation bit and a status, with 590 ps for the chip. A copy names a region of 2^shift blocks of one volume, with
the volume's ports and their targets. The resync engine chooses the replica that holds the current data and copies
the region to the others. It returns exactly one copy-done for each copy, echoing the window id and generation bit,
with status 0 only when every replica of the volume now holds the same data. At most ``WINDOWS`` (16 in this
block) copies are outstanding.
A failed copy is retried by the block on a later pass of its scanner.

Host completion (south)
-----------------------

The completion port is valid/ready for 64-bit completions, with 470 ps for the chip. Completions come in commit
order, one for each write that the block accepted, including writes that end in an error status. A host that holds
``cpl_ready`` low stops reclaim, and the block stops accepting writes once 1,024 parents are outstanding.

Register slave (north)
----------------------

The AXI4-Lite slave runs on ``axi_clk`` with 12 address bits and 32-bit data, and the chip has 1,180 ps of the
2,353 ps period. Its pins lie on the north edge beside the clock pins, together with ``rst_n`` and ``axi_rst_n``.

Port budgets
------------

Budgets are the chip's share of the period at each pin, counted from the mean clock arrival at the block's port
registers, for input and output alike. The block's timing models carry its own share. The constraints assume a
``BUFx4_ASAP7_75t_L`` driving each input and a 4 fF load on each output.

============================  =====  ===========  ========  =====================================
Ports                         Edge   Clock        Budget    Pins
============================  =====  ===========  ========  =====================================
``wr_*``                      west   ``clk``      765 ps    along the west edge
``rdesc*``                    east   ``clk``      530 ps    along the east edge
``rack*``                     east   ``clk``      470 ps    along the east edge
``rsy_*``                     south  ``clk``      590 ps    south end of the first logic channel
``cpl_*``                     south  ``clk``      470 ps    south end of the second logic channel
``s_axi_*``                   north  ``axi_clk``  1,180 ps  north end of the first logic channel
``rst_n``                     north  ``clk``      590 ps    beside ``s_axi_*``
``axi_rst_n``                 north  ``axi_clk``  590 ps    beside ``s_axi_*``
``scan_*`` of chains 0 to 14  north  ``clk``      590 ps    north end of the second logic channel
``scan_*`` of chain 15        north  ``axi_clk``  590 ps    north end of the second logic channel
============================  =====  ===========  ========  =====================================

In shift mode every port has 5 ns of the 10 ns period.

Port timing of the views
~~~~~~~~~~~~~~~~~~~~~~~~

The timing models of the views carry the block's own share of each port path at the slow and fast corners.
``views/port_timing.txt``, written and read back by ``make views``, gives for every port group the worst setup and
hold slack of the flat block (final netlist, that corner's SPEF, the SDC view of the functional mode, whose port
delays are the budgets above) beside the same slack computed through the Liberty model under a one-instance top.
In run release-1.1 every port group meets its budget in the flat block at both corners. The tightest are the
``wr_desc`` inputs for setup (+82.8 ps at SS) and the ``scan_in`` inputs for hold (+8.4 ps at FF).

In release-1.0 the models read more slack than the flat block at every data port: 25 to 43 ps for setup and 27 to 49
ps for hold at SS, and 13 to 30 ps and 15 to 28 ps at FF. The cause is that ``write_timing_model`` drops the block's
5% derates (run liberty-derates). The clock uncertainty is not part of it, since the model's constraints apply it as
the flat block does. ``make views`` therefore times every port of the flat netlist with and without the derates and
adds the difference to the setup and hold arcs of each input in the written model, at both corners. On release-1.0's
files the corrected models came within 3.4 ps of the flat block at every data input (run liberty-derates).

A clock-to-output arc is written from the late arrival at the port and has one table for early and late paths. Up to
release 1.2 the FF model took the late arrival less the early derate effect, so it read up to 24.1 ps more output hold
slack than the flat block (``rsy_copy_data[16]``). Early and late arrivals differ even without derates (26.3 ps at
that port at FF), because the kit's Liberty gives each input pin a capacitance range whose minimum is on average 24%
below its maximum, and min timing takes the minimum. ``make views`` moves each clock-to-output arc by the written
model's excess over the flat block, in setup for ``mwt_ss.lib`` and in hold for ``mwt_ff.lib``, and it fails when a
delivered model reads more than 0.1 ps above the flat block on that check at any output. Output setup must be timed
with the SS model and output hold with the FF model. Both then equal the flat block at the port loads of the SDC view,
and at other loads the arc follows the block's output driver. Output hold read from the SS model, or setup from the FF
model, is optimistic. The two reset inputs differ by 226 to 377 ps in release-1.1, because their bound is a
``set_max_delay`` that ignores clock latency, which the models cannot carry.

Power
-----

Supply pins and mesh
~~~~~~~~~~~~~~~~~~~~

The block's supply pins are the straps of its M8 and M9 mesh, which the chip grid connects to from above. Signals
stay on M7 and below. M8 runs east to west and M9 north to south, each in pairs of a VDD and a VSS strap, and every
strap is a pin of the abstract over its whole length.

.. include:: handoff/supply.rst

The straps end at the core area, so no supply pin reaches the outline. The chip grid must therefore land on the pins
from above the block, either with straps of its own on the same layer, pitch and offsets, or through vias from a
layer above M9. Every strap of both nets must be connected, because the IR drop below assumes each M9 pin at the
ideal rail.

Power and IR drop
~~~~~~~~~~~~~~~~~

Sign-off computes power at the typical corner on the final layout with its extracted parasitics, from the switching
activity that it records in the bench's workload test. That test runs without cell delays, so glitch power is not
included.
The SRAM macros count with their Liberty power and, on top of it, 2.5 mW for each macro, the project's assumption for
an active SRAM macro.

.. include:: handoff/power.rst

Static IR drop is solved on the block's own grid at the typical corner with the same power, every M9 supply pin
being held at the ideal rail. The drop of the chip grid adds to that of the block, and the two share a budget of 2%
per rail. The chip must keep the drop at the block's M9 pins within the share that the block leaves, which is the
last column below. The block is signed off against the whole 2% on its own, so a later run can leave the chip a
smaller share, and the table is regenerated with every run.

.. include:: handoff/ir_drop.rst

Scan
----

The block has 16 scan chains between ``scan_in[N]`` and ``scan_out[N]``. Chain 15 holds the ``axi_clk`` flops and
chains 0 to 14 the ``clk`` flops. The kit's scan flop has only an inverted output, so each chain inverts at every
stage. The table is traced through the final netlist.

.. include:: handoff/scan.rst

In shift mode ``scan_en`` is high, and the tester drives both clock ports in phase at up to 100 MHz. A load takes as
many shift cycles as the longest chain has flops. ``scan_en`` must be low in functional operation, and it may change
only while the tester holds both clocks between shift and capture. Sign-off times the shift mode at SS and FF together with the functional mode, and the project's scan check
shifted data through every chain of the release-1.1 netlist in simulation.

Spare cells
-----------

Spare cells are placed for metal-only fixes, in up to 52 clusters: one for each cell of a 6 x 6 grid over the core
whose centre lies in the standard-cell area, and 16 more over the units most likely to change (8 over ``u_overlap``, 4 over ``u_completion`` and 4 over
``u_scanner``). Each spare is named ``spare_<cluster>_<kind>_<n>``, its outputs are open and its inputs are tied to
its cluster's own tie cells. The placement stage lists every spare with its location in ``spare_cells.txt``. The
kit has no multiplexer cell, so a multiplexer is made from an AO22 cell and an inverter.

=======  ==========================  ===========  ======================================
Kind     Cell                        Per cluster  Inputs
=======  ==========================  ===========  ======================================
inv      ``INVx2_ASAP7_75t_L``       2            tied low
nand     ``NAND2x1_ASAP7_75t_L``     2            tied high
nor      ``NOR2x1_ASAP7_75t_L``      2            tied low
ao       ``AO22x1_ASAP7_75t_L``      2            tied low
flop     ``SDFHx1_ASAP7_75t_L``      1            D, SI and SE tied low, clock on ``clk``
tie      ``TIELOx1``, ``TIEHIx1``    1 each
=======  ==========================  ===========  ======================================

In release-1.1 the grid gave 35 clusters, so the layout holds 51 clusters with 459 spares and 102 tie cells (561
cells in all, the count of ``make cell-kinds``). Release 1.3's layout holds 572 spare and tie cells by the same
count, all free; the use by release 1.2 below is of release 1.1's layout.

Release 1.2 takes ten of them for the sticky ``REPLICA_STALLED`` (run release-1.2): the flop, two inverters, two
NAND2 and two AO22 cells of cluster ``g40`` at (20, 160) um, both AO22 cells of ``g30`` and one of ``g41``. The new
register keeps the spare's name, ``spare_g40_flop_0``, and sits on the scan chain ahead of ``u_csr.ack_rdata[4]``.
449 spares are left:

=======  ===========  ===========  ===================================
Kind     Release 1.1  Release 1.2  Used
=======  ===========  ===========  ===================================
inv      102          100          ``g40``: 2
nand     102          100          ``g40``: 2
nor      102          102
ao       102          97           ``g40``: 2, ``g30``: 2, ``g41``: 1
flop     51           50           ``g40``: 1
=======  ===========  ===========  ===================================

Cluster ``g40`` has no AO22, NAND2, inverter or flop left, so a further change near ``u_csr`` takes its cells
from the clusters around it.

Every spare except the flops is marked don't-touch, so that repair leaves it alone. The free spare flops are on no scan
chain, and they are clocked from the ``clk`` tree because a flop with a tied clock is an unclocked register to
timing. The tree builder stops on a don't-touch flop, so they are left unmarked.

Estimates
---------

The SRAM macros have typical timing views and abstract layouts only. The following figures are therefore estimates:

- every timing figure on a path through a macro, at SS and FF, including the timing models of the views, whose
  macro delays the constraints derate by 10%;
- the insertion delays and the skew window, as far as the macros' clock pins load the trees with their typical
  capacitance;
- the macros' power and leakage, and with them the block's power and IR drop, which add the assumed 2.5 mW per
  macro to the Liberty figures;
- the IR drop inside the macros, whose current is drawn only at their supply pins, and the layout, DRC and LVS
  inside them, since the GDS holds them as empty cells.

The kit has one extraction rule set, so the SS and FF parasitics come from one extraction, and the corners differ
only in the cells' Liberty views.

Hand-off views
--------------

``make finish`` writes the final layout of the routed block, and ``make views`` builds the other views from it. Every file is written
under ``build/mwt`` and none is kept in the repository.

=============================  ================================================================================
File                           Contents
=============================  ================================================================================
``views/mwt.gds``              Layout, a copy of ``6_final.gds``. The SRAM macros appear as empty cells to be
                               filled from the kit.
``views/mwt.lef``              Abstract: outline, signal and supply pins, and blockages over every layer in
                               use.
``views/mwt.v``                Final netlist with scan chains and clock trees, without physical-only cells.
``views/mwt_ss.spef``          Parasitics of the final layout for the slow corner.
``views/mwt_ff.spef``          Parasitics for the fast corner. The kit has one extraction rule set, so both
                               files hold the same values.
``views/mwt_ss.lib``           Timing model at the slow corner, from the extracted layout and the functional
                               SDC view without its driving cells.
``views/mwt_ff.lib``           Timing model at the fast corner, made in the same way.
``views/mwt_func.sdc``         Functional constraints as read on the final layout, written back as plain
                               commands. Port delays count from one register clock pin (``-reference_pin``),
                               and each exception carries the comment of its source line.
``views/mwt_shift.sdc``        Scan shift constraints, written in the same way.
``views/port_timing.txt``      Worst slack at each port group in the flat netlist beside the timing model, per
                               corner.
=============================  ================================================================================

The SRAM macros have typical timing views only, so every timing model of the block, and every figure derived from
it, is an estimate at the slow and fast corners. The README states the block's sign-off status and the run that the
views come from.
