Jhansi-MWT specification
========================

Jhansi-MWT is the mirrored-write fan-out and consistency tracker of the storage DPU. It takes host write descriptors
on a credit link, holds any write that overlaps a resync copy in flight, looks up the volume's replica set, sends one
descriptor to each of two or three replica ports, merges their acknowledgements into one host completion, and
records in a dirty-region bitmap every region that some replica missed. A resync scanner walks the bitmap and issues
copy descriptors. The block is one flat level, ``mwt``, in Verilog, implemented on ASAP7 at 850 MHz (SS, 0.63 V,
100 C, 5% OCV). Ports, fields and registers are defined in the Jhansi-MWT interface manual.

Sizes
-----

========================  ===========  ==============================================================
Quantity                  Value        Notes
========================  ===========  ==============================================================
Volumes                   512          9-bit volume number
Regions per volume        256          131,072 regions, bitmap index {volume, region}
Parent slots              1,024        11-bit allocation and reclaim pointers
Replica ports             3            a volume uses two or three
Queue depth               64           per replica port
Ingress credits           8            8-entry descriptor FIFO
Windows                   ``WINDOWS``  parameter of ``mwt``, 16 to 48, set after trial synthesis
Holding queue             4            entries
Scan chains               16
========================  ===========  ==============================================================

Write path
----------

A write moves one stage a cycle when nothing stalls it. The stages and their registers are:

=====  =======================  ======================  ==================================================
Cycle  Stage                    Unit                    Register at the end of the cycle
=====  =======================  ======================  ==================================================
1      acceptance               ``mwt_ingress``         input register beside the west pins
2      map address              ``mwt_map``             map address register beside the map macros
3      map read                 ``mwt_map``             macro output
4      map output               ``mwt_map``             map output register
5      region                   ``mwt_overlap``         start region, span and error status
6      compare                  ``mwt_overlap``         one hit bit per window and region
7      decision                 ``mwt_overlap``         commit into the fan-out register, slot taken
8      queue output             ``mwt_replica_queue``   east output register, ``rdescN_valid`` rises
=====  =======================  ======================  ==================================================

A descriptor accepted at the clock edge that ends cycle 1 is therefore presented on every replica port that it uses
after the edge that ends cycle 8, with no spare cycle. The ingress FIFO is bypassed when it is empty, and the replica
queue is bypassed into its output register when it is empty. Fan-out loads the output register from the fan-out
register directly.

Stalls
~~~~~~

Only these conditions stall the write path:

- The decision stage cannot commit because the fan-out register is full and does not empty in this cycle, or because
  the outstanding-write table holds 1,024 parents.
- The decision stage must hold a write and the holding queue is full.
- The fan-out register waits until every queue that the parent needs has room.

A stall at the decision stage holds the compare and region stages. The map unit starts a macro read only when a
register is sure to take the data, because the macro output lasts one cycle. It counts the entries in its output
register and its two-entry skid buffer together with the reads in flight, and starts a read only while that count
is below three. The same rule holds for every macro read in the block (map, table records, bitmap and queues), and
it fixes which cycles are free for register accesses and the scanner.

Region stage
~~~~~~~~~~~~

The region stage computes from the LBA, the length and the entry's shift:

- start region ``s = lba >> shift`` and end region ``e = (lba + length - 1) >> shift``, with the sum taken to 49 bits;
- the error status, in the order UNMAPPED (entry not valid), LENGTH_ZERO, RANGE (the sum carries out of 48 bits, or
  ``e > 255``), SPAN (``e - s > 1``);
- the bitmap index ``{volume, s[7:0]}`` and the span flag ``e != s``.

An error write is never held and never compared. It commits in its turn, takes a slot and completes with its status.

Overlap check and commit
~~~~~~~~~~~~~~~~~~~~~~~~

Each window holds a 17-bit region index, a state (free, barrier, ready, issued), a generation bit and the allocation
pointer saved when it opened. The compare stage registers one hit bit per window for each of the write's two
regions. The decision stage reduces the hit bits and compares the write's regions with those of the writes in the
holding queue.

- A write with no hit and no older held write on its regions commits. It takes the slot given by the allocation
  pointer, whose top bit is the slot's generation, and the pointer advances.
- Otherwise the write enters the holding queue. Entries keep their own hit bits, which are updated every cycle.
- A held write commits when its hit bits are clear and no older held write shares a region with it. Held writes
  commit ahead of the write in the decision stage, at most one commit a cycle.

A window that opens in cycle t is compared in cycle t+1 with the writes in the region, compare and decision stages
and in the holding queue, and sets their hit bits. A write that commits in cycle t is a prior write of that window,
and the allocation pointer saved by the window already counts its slot. A window that closes clears its hit bits
in every stage in the same cycle.

Windows and copies
~~~~~~~~~~~~~~~~~~

The scanner reads bitmap words in order, one word at a time, and for each set bit reads the volume's map entry. It
skips a region of a volume that is not valid. Otherwise it asks the overlap unit to open a window on the region. The
overlap unit refuses when no window is free, when a window is open on the region, or when a held write waits for the
region, and the scanner then moves on and returns to the region on a later pass. An open window waits in state
barrier until the reclaim pointer equals its saved pointer, which means that every write that committed before the
window opened has completed to the host. It then becomes ready, and the scanner issues the copy on ``rsy_copy``.

A successful copy-done makes the scanner clear the region's bit, wait until the clear has been written to its macro,
and then close the window. A failed copy-done closes the window and leaves the bit set. A window's generation bit
flips every time it opens.

Return path
-----------

The fan-out unit writes the parent's 128-bit record and initializes its scoreboard entry in the commit cycle. The
scoreboard entry is held in flops and has a 3-bit mask of ports still pending, a 3-bit mask of ports that rejected,
a flag for any acceptance and the slot's generation. A port that is retired at commit is counted as rejected.

Acknowledgements pass a two-entry skid buffer per port. One merge pipeline takes one acknowledgement a cycle,
choosing the ports in turn, and updates the scoreboard. It forwards its own result to a following acknowledgement of
the same slot.

The reclaim pointer walks the slots in order. When the slot at the read pointer has nothing pending, the table reads
its record and passes it, with the accepted and rejected masks, to the completion unit. A parent with status
PARTIAL first sends its one or two regions to the bitmap as a set, and the completion is presented only after the
bitmap reports that the set reached its macro. The reclaim pointer advances when the host takes the completion.

An age counter counts the cycles in which the table is not empty and the reclaim pointer does not move. When it
exceeds ``AGE_LIMIT`` the table raises ``STATUS.REPLICA_STALLED``.

The table holds 1,024 parents. At the sustained rate of one parent every four cycles this covers a replica round
trip of up to about 4,000 cycles, from commit to the last acknowledgement. A longer round trip lowers the rate in
proportion.

Bitmap
------

The 131,072 bits are 2,048 words of 64 bits in eight 256-word banks. Word ``w = {volume, region[7:6]}``, bank
``w[2:0]``, macro address ``w[10:3]``, bit ``region[5:0]``. The four words of one volume lie in four banks at one
address, so a volume command writes them in one cycle.

The bitmap controller serves sets from the completion unit, clears from the scanner, scan reads from the scanner,
volume commands and the initialization walk. Sets and clears are read-modify-write. Accesses to one word are applied
in the order set, clear, scan read, with forwarding between accesses that are in flight on the same word, so no set
is lost to a clear or a scan read.

Register access and commands
----------------------------

``mwt_csr`` has an AXI4-Lite half on ``axi_clk`` and a register half on ``clk``. Every access to a core register is
passed from one half to the other by a level handshake: the AXI half raises a request with address, data and strobes
and holds it until the register half raises its acknowledgement with the read data and response, which it holds
until the request falls. The two clocks are synchronous and these paths are timed in one core period. The AXI half
answers SLVERR without a request while the core is in reset or in its walk, and it abandons a pending request with
SLVERR when the core enters reset.

The register half runs the commands. Map reads and writes go through the map unit's register port, which uses
cycles in which no lookup is started. ``INVALIDATE`` writes the entry with valid clear, then waits until neither the
map unit nor the overlap unit holds a write of the volume, then saves the allocation pointer, and finishes when the
reclaim pointer equals it and no window of the volume is open.

Clocks, resets and scan
-----------------------

``clk`` clocks every unit and every macro. ``axi_clk`` clocks only the AXI half of ``mwt_csr``. Each reset goes
through ``mwt_reset_sync``, which asserts its output at once and releases it after two edges of its clock. Those two
flops are the only ones with an asynchronous clear and stay off the scan chains. Every other flop is reset
synchronously or not at all.

After the core reset is released, the map unit walks the 256 addresses of every map and bitmap macro and writes
zero. ``wr_link_up`` rises after the walk, and the ingress unit then returns 8 credits, one a cycle.

Clock gates are instances of ``mwt_clock_gate``, whose test enable is ``scan_en``. Every gate is enabled while the
core is in reset, so every flop sees the reset.

Memories
--------

======================  ===========  =========================  ==========================================
Store                   Size         Macros                     Wrapper
======================  ===========  =========================  ==========================================
Replica map             512 x 64     2 x fakeram_256x64         ``mwt_sram_256x64``, bank by volume bit 8
Replica queues          3 x 64 x 128 6 x fakeregfile_64x64      ``mwt_regfile_64x64``, two per queue
Outstanding-write table 1,024 x 128  4 x fakeram_256x128        ``mwt_sram_256x128``, by slot bits [1:0]
Dirty-region bitmap     131,072 bits 8 x fakeram_256x64         ``mwt_sram_256x64``
======================  ===========  =========================  ==========================================

The project's models of the three macros behave as follows. A write replaces the word. ``rd_out`` (``rdata_out``)
changes only at an edge with a read: a read returns the stored word, a write leaves the output unchanged, and an
idle cycle leaves it unchanged. On the register file a read and a write of one address at one edge return the old
word. The design never relies on the output of an idle or write cycle: every macro output is registered in the cycle
after its read and not used otherwise.

Every macro input is driven from a register placed beside the macro, and every macro output is registered before
logic, because the macro views are typical only (clock to output 218 ps). Figures that rest on these views are
estimates.

Wrappers
--------

=====================  =======================================================================================
Wrapper                Ports
=====================  =======================================================================================
``mwt_sram_256x64``    ``clk``, ``ce``, ``we``, ``addr[7:0]``, ``wdata[63:0]``, ``rdata[63:0]``
``mwt_sram_256x128``   ``clk``, ``ce``, ``we``, ``addr[7:0]``, ``wdata[127:0]``, ``rdata[127:0]``
``mwt_regfile_64x64``  ``clk``, ``wen``, ``waddr[5:0]``, ``wdata[63:0]``, ``ren``, ``raddr[5:0]``,
                       ``rdata[63:0]``. Both macro clocks are ``clk`` and every write mask bit is set.
``mwt_clock_gate``     ``clk``, ``enable``, ``test_enable``, ``gclk``. An instance of the kit's ICG cell.
``mwt_sync``           ``clk``, ``clear`` (asynchronous, active high), ``d``, ``q``. Parameter ``STAGES``.
``mwt_reset_sync``     ``clk``, ``rst_n``, ``rst`` (active high, asserted at once, released after two edges).
=====================  =======================================================================================

A read on a single-port macro is ``ce`` high with ``we`` low, and ``rdata`` holds the word after the next edge.

Resets
------

========================  ===================  ===============================================================
Reset                     Minimum length       What it does alone
========================  ===================  ===============================================================
``rst_n``                 4 cycles of ``clk``  Clears every core-domain flop, ends every transfer of the core
                                               ports, runs the initialization walk, and sets
                                               ``RESYNC_REQUIRED``. The AXI half abandons a pending core access
                                               with SLVERR.
``axi_rst_n``             4 cycles of          Clears the AXI half. A core access in flight is abandoned, and
                          ``axi_clk``          the register half drops its acknowledgement when the request
                                               falls.
========================  ===================  ===============================================================

The minimum lengths cover the two synchronizer edges, one edge at which every flop of the domain sees the reset,
and, for ``rst_n``, one ``axi_clk`` edge at which the AXI half sees the core in reset and drops its request. After
an AXI reset the AXI half raises no new request until the register half's acknowledgement is low.

Timing budgets
--------------

The core clock period is 1,176.5 ps, with 35 ps of setup and 8 ps of hold uncertainty and 5% derates on cells and
nets (10% on the macros, which have typical views only). Port delays count from the mean clock arrival at the port
registers, so the insertion delay of the tree does not enter the budgets, and every port register is placed beside
its pins.

==========  ==========  ===========  ===============================================================
Ports       Edge        Outside      Left inside the block (period less outside less uncertainty)
==========  ==========  ===========  ===============================================================
``wr_``     west        765 ps       376 ps: input buffer, wire and setup, or clock to output and wire
``rdesc``   east        530 ps       611 ps, which also carries ``rdescN_ready`` to the hold select
                                     of 129 output flops
``rack``    east        470 ps       671 ps
``cpl_``    south       470 ps       671 ps
``rsy_``    south       590 ps       551 ps
``s_axi_``  north       1,180 ps     1,138 ps of the 2,353 ps ``axi_clk`` period
==========  ==========  ===========  ===============================================================

A macro read costs 218 ps clock to output, 240 ps with the derate, into a register that is placed beside the macro,
which leaves about 850 ps of the period. Macro inputs need 50 ps of setup and 50 ps of hold at every corner. The
hold is met by clocking each macro about 30 ps after its input registers, which the registered read path can afford,
and by hold buffers where that is not enough.

Size
----

The estimate at 32 windows is 13,500 flops and 42,000 synthesized cells: the outstanding-write table 16,000 (its
scoreboard alone is 6,144 flops), the overlap unit and holding queue 8,000 (about 200 cells a window), the ingress
5,500, fan-out and queues 4,500, the register block 3,000, bitmap and scanner 3,700 and the rest 1,300. Repair, clock
and hold buffers bring it to about 50,000 placed cells. The window count is set within 16 to 48 after trial
synthesis to come nearest 50,000 placed cells, without padding the design or cutting its function.

The cell area is about 9,000 um2 and the macro area 14,045 um2 (ten 16.72 x 42 um, four 16.72 x 84 um and six
8.36 x 28 um macros), so 52% utilization gives a core of about 210 x 210 um. The outline is fixed from the measured
area at RTL freeze.

Floorplan
---------

Every macro has its signal pins on one long edge on M4 and blocks M1 to M4, so signals cross macros on M5 to M7.
Macros stand in columns flush with the north and south core edges, in back-to-back pairs whose pin edges face outward
into logic channels that run north to south. Orientation is R0 (pins west) or MY (pins east). Vertical gaps between
macros are zero or at least 14 um, so that every row gets taps. From west to east:

==========  ===========  ==================================================================================
Band        Width (um)   Contents
==========  ===========  ==================================================================================
west band   25           ingress registers and FIFO, map address and output registers, region stage
pair A      33.4         map x2 at mid-height, pins west; bitmap x4, pins east
channel 1   32           overlap unit, holding queue, bitmap controller, scanner; ``rsy_`` pins at its
                         south end, the register block and ``s_axi_`` pins at its north end
pair B      33.4         bitmap x4, pins west; table records x2, pins east
channel 2   35           fan-out, scoreboard and acknowledgement merge, completion; ``cpl_`` pins at its
                         south end
pair C      25.1         table records x2, pins west; queues x6, pins east
east band   25           queue control, ``rdesc`` and ``rack`` port registers
==========  ===========  ==================================================================================

``clk`` and ``axi_clk`` enter at the north end of channel 1. The power grid has M1 and M2 followpins, straps on M5
and M6 (M7 only for via stacks) and a mesh on M8 and M9 that carries the block's supply pins. Static IR drop is at
most 2% per rail with 2.5 mW in each macro. Signals and clocks route on M2 to M7.

Clock trees
-----------

One tree is built from each clock port with LVT buffers, and clock wires are estimated on M5. Macro clock pins join
the register tree, each about 30 ps after its input registers. The ``axi_clk`` tree is built to the insertion delay
of the ``clk`` tree, and registers on port paths stay within 30 ps of the mean arrival. Clock slew is at most 60 ps
at the typical corner, which is about 90 ps at the slow corner for LVT buffers.

Scan
----

About 13,500 flops are swapped for scan flops after synthesis and stitched by location after global placement into
16 chains of about 850. No chain mixes ``clk`` and ``axi_clk``, and none ends on a synchronizer's first stage. The
kit's scan flop has only an inverted output, so chains invert between stages. Sign-off times shift mode with
``scan_en`` held at 1. The flow's own shift constraints leave ``scan_en`` free, because the timer passes no edge
through a clock gate whose test enable is held at 1 and would leave gated registers untimed.
