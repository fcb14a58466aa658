Jhansi-MWT specification
========================

Jhansi-MWT is the mirrored-write fan-out and consistency tracker of the storage DPU. It takes host write descriptors
on a credit link, holds any write that overlaps a resync copy in flight, looks up the volume's replica set, sends one
descriptor to each of two or three replica ports, merges their acknowledgements into one host completion, and
records in a dirty-region bitmap every region that some replica missed. A resync scanner walks the bitmap and issues
copy descriptors. The block is one flat level, ``mwt``, in Verilog, implemented on ASAP7 at 850 MHz (SS, 0.63 V,
100 C, 5% OCV). Ports, fields, registers and commands are defined in the Jhansi-MWT interface manual, and the
chip-level rules in the Jhansi-MWT integration notes.

Sizes
-----

========================  ===========  ==============================================================
Quantity                  Value        Notes
========================  ===========  ==============================================================
Volumes                   512          9-bit volume number
Regions per volume        256          131,072 regions, bitmap index {volume, region}
Parent slots              1,024        11-bit allocation and reclaim pointers
Replica ports             3            a volume uses two or three
Queue depth               64           per replica port. A stalled port holds 66 descriptors: the 64
                                       entries, the read register and the output register
Ingress credits           8            8-entry descriptor FIFO
Windows                   16           parameter ``WINDOWS`` of ``mwt``, allowed range 16 to 48
Holding queue             4            entries
Scan chains               16
========================  ===========  ==============================================================

Units
-----

Every unit is one module in its own file and runs on ``clk``, except the AXI4-Lite half of ``mwt_csr``.

=====================  ============================  ==================================================================
Module                 Instance                      Contents
=====================  ============================  ==================================================================
``mwt``                top                           ports, the two reset synchronizers, unit wiring, scan ports
``mwt_ingress``        ``u_ingress``                 input register, 8-entry descriptor FIFO, credit return, link state
``mwt_map``            ``u_map``                     replica map macros, lookup pipeline, register and scanner map
                                                     ports, initialization walk
``mwt_overlap``        ``u_overlap``                 region stage, window compare, decision and commit, holding queue,
                                                     window table, allocation pointer
``mwt_fanout``         ``u_fanout``                  fan-out register, parent record, replica descriptors
``mwt_replica_queue``  ``u_queue0`` to ``u_queue2``  64-entry queue and east output register of one replica port
``mwt_owt``            ``u_owt``                     record macros, scoreboard, acknowledgement merge, reclaim
                                                     pointer, age counter, retirement walk
``mwt_completion``     ``u_completion``              final status, bitmap set before completion, completion register
``mwt_bitmap``         ``u_bitmap``                  bitmap banks, read-modify-write pipeline, volume commands
``mwt_scanner``        ``u_scanner``                 bitmap walk, window requests, copy issue, copy-done handling
``mwt_csr``            ``u_csr``                     AXI4-Lite slave, registers, commands, event counters
=====================  ============================  ==================================================================

The wrappers ``mwt_sram_256x64``, ``mwt_sram_256x128``, ``mwt_regfile_64x64``, ``mwt_clock_gate``, ``mwt_sync`` and
``mwt_reset_sync`` hold every macro, clock gate and synchronizer.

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
5      region                   ``mwt_overlap``         region register: start region, span and carries
6      compare                  ``mwt_overlap``         compare register: one hit bit per window
7      decision                 ``mwt_overlap``         commit into the fan-out register, slot taken
8      queue output             ``mwt_replica_queue``   east output register, ``rdescN_valid`` rises
=====  =======================  ======================  ==================================================

A descriptor accepted at the clock edge that ends cycle 1 is presented on every replica port that it uses after the
edge that ends cycle 8, with no spare cycle. The ingress FIFO is bypassed when it is empty, and a replica queue that
is empty, with its output register free, is bypassed from the fan-out register into the output register. An output
register that the replica empties in the same cycle counts as free. In a back-to-back burst on an idle block with
every replica ready, the first descriptors of the eight writes are therefore presented 8, 8, 8, 9, 9, 9, 10 and 10
cycles after their ``wr_valid`` (see Stalls), on every port that each write uses.

Map lookups
~~~~~~~~~~~

A macro output lasts one cycle, so the map unit starts a read only when a register is sure to take the data. It
counts the lookups in the address register, in the macro read and in the output register with its two-entry skid
buffer, and starts a lookup only while that count is below three. Lookups are therefore limited to three in any four
cycles, and the fourth cycle is free for the register port and the scanner port. The same rule applies to the
table records and the bitmap. A replica queue has a rule of its own: it starts a read of its macro only while fewer
than two descriptors are in its read stages, its read register and its output register. A backlog therefore drains
at two descriptors in five cycles while the replica is ready, and the bypass covers a queue that is empty.

The register port (from ``mwt_csr``) has a request, a write flag, a volume and 64 bits of write data, and the
scanner port a request and a volume. An access is started in a cycle with no lookup start, the register port ahead of
the scanner port, and never during the initialization walk. The acknowledgement is a one-cycle pulse in the third
cycle after the start, and read data is valid with it. Read data changes only on a read of that port. The requester
lowers its request in the cycle after the acknowledgement, and a request still high then starts another access.
An access started before a register write of the same entry reads the old entry, and one started after it the new
entry.

Stalls
~~~~~~

Only these conditions stall the write path:

- The decision stage cannot commit because the fan-out register is full and does not empty in this cycle, or because
  the outstanding-write table holds 1,024 parents.
- The decision stage must hold a write and the holding queue is full.
- The fan-out register waits until every queue that the parent needs has room.

A stall at the decision stage holds the compare and region stages, and the map unit then stops starting lookups as
above. Apart from these, the limit of three lookups in four cycles holds every fourth write of a back-to-back burst
in the FIFO for one cycle.

Region stage
~~~~~~~~~~~~

The region stage computes the start region ``s = lba >> shift`` and the end region
``e = (lba + length - 1) >> shift`` from the LBA, the length and the entry's shift, with the sum taken to 49 bits.
It gives the bitmap index ``{volume, s[7:0]}``, the span flag ``e != s`` and the error status, checked in the order
UNMAPPED (entry not valid), LENGTH_ZERO, RANGE (the sum carries out of 48 bits, or ``e > 255``) and SPAN
(``e - s > 1``).

An error write is never held and never compared. It commits in its turn, takes a slot, sends no descriptor and
completes with its status.

Overlap check and commit
~~~~~~~~~~~~~~~~~~~~~~~~

Each window holds a 17-bit region index, a state (free, barrier, ready, issued), a generation bit and the allocation
pointer saved when it opened. The write in the region register is compared with every open window, and one hit bit
per window is registered in the compare register. The decision stage reduces the hit bits and compares the write's
regions with those of the writes in the holding queue.

- A write with no hit and no older held write on its regions commits. It takes the slot given by the allocation
  pointer, whose top bit is the slot's generation, and the pointer advances.
- Otherwise the write enters the holding queue. Each entry keeps its hit bits and a mask of the older entries that
  share a region with it.
- A held write commits when its hit bits are clear and no older held write shares a region with it. Held writes
  commit ahead of the write in the decision stage, the oldest eligible first, at most one commit a cycle.

A window that opens in cycle t sets its hit bit, at the edge that ends cycle t, in every write on its region that
at that edge enters the compare register, stays in it, or enters the holding queue. The decision stage in cycle
t+1 therefore holds such a write. A write that stays in the region register, or reaches it later, is compared with
the window there. A window is not opened while a held write covers its region, judged on the holding queue at the
start of the cycle.

A held write is eligible in cycle c when its hit bits and its mask of older entries were both clear at the edge that
ends cycle c-1. A window that closes in cycle t clears its hit bits at the edge that ends cycle t, and a held write
that commits in cycle t clears its bit in the masks of the younger entries at the same edge. In cycle c the oldest
eligible write commits when the fan-out register takes a commit and the table is not full. A held write released by
a window that closes in cycle t therefore commits in cycle t+1 when it is the oldest eligible write and the commit is
taken, and a younger write that waited only for it commits in cycle t+2 on the same conditions.

Windows and copies
~~~~~~~~~~~~~~~~~~

While ``CONTROL.SCAN_ENABLE`` is set, the scanner reads bitmap words in order, one word at a time. An empty word is
passed over with the read request held, and the scanner goes straight on to the next word. An empty word takes about
five cycles, so a pass over the 2,048 words takes about 10,300 cycles, and a dirty region can wait that long before
the scanner finds it. For a word with a set bit
the scanner reads the volume's map entry once, and skips the word when the volume is not valid. Otherwise it asks
the overlap unit to open a window on each set region of the word in turn, lowest first. The scanner alone opens and
closes windows, so it counts its own open windows and asks only while one of them is free, serving copy-dones and
copy issues meanwhile. The overlap unit refuses an opening only when no window is free, when a window is open on the
region, or when a held write covers the region. After a refusal the scanner moves on and finds the region again on a
later pass.

A window that opens in cycle t takes the lowest free window number, flips its generation bit, saves the allocation
pointer as it stands after the commits of cycle t, and enters state barrier. Every write that commits in cycle t+1
or later and covers the region waits for it. A write that commits in cycle t or earlier is a prior write.
The window becomes ready when the reclaim pointer equals its saved pointer, which means that every prior write has
completed to the host.

The scanner serves, in this order, a copy-done, then a ready window whose copy can be issued, then the bitmap walk.
To issue a copy it reads the volume's map entry for the shift, ports and targets, presents the copy on
``rsy_copy``, and marks the window issued. When the entry is no longer valid, because the volume was invalidated
after the window opened, the window closes without a copy and the bit stays set. The scanner keeps the word it
read while it waits for a window, so a window can also open after ``INVALIDATE`` has finished, or on a region whose
bit ``BITMAP_CLEAR`` cleared meanwhile. The first closes without a copy at issue. The second issues a copy that
is not needed, which is harmless, because the copy runs under its window like any other.

A successful copy-done makes the scanner clear the region's bit, wait until the clear has been written to its
macro, and then close the window. A failed copy-done closes the window and leaves the bit set. A successful
copy-done counts as failed when a port of the volume, taken from the entry read at issue, was retired at any time
while the copy was outstanding, because the retired replica may have missed the copy. A copy-done that matches no
issued window of the same generation is dropped.

Return path
-----------

The fan-out unit writes the parent's record and initializes its scoreboard entry in the cycle after the commit.
The scoreboard entry is held in flops and has a 3-bit mask of ports still pending and a 3-bit mask of ports that
rejected, which starts at zero. A port of the volume that is retired at commit, or by the time the record is
written, is not pending. It is kept in the parent's record (bits 70:68 of the macro word), and the table adds it to
the rejected mask when it passes the record to the completion unit.

Acknowledgements pass a two-entry skid buffer per port. One merge pipeline takes one acknowledgement a cycle,
choosing round robin among the three ports and the retirement walk, and writes the scoreboard three cycles later.
It forwards its own results to a following acknowledgement of the same slot. An acknowledgement counts only when its
slot lies between the reclaim pointer and the last written slot, with a matching generation, and its port is still
pending. It then clears the port's pending bit and, when the replica rejected, sets its rejected bit.

The table reads, in slot order, each record whose slot has nothing pending, and passes it with the masks to the
completion unit. A recorded error status (3 to 6) is kept. Otherwise the status is OK when no port rejected,
PARTIAL when some port accepted and some rejected, and FAILED when every port rejected.

A PARTIAL parent first sends its one or two regions to the bitmap as a set, and the completion is presented only
after the bitmap reports that the set reached its macro. A FAILED parent whose rejections all came from its replicas,
or from ports retired at its commit, sets no bit, because no replica holds the new data. A rejection that the
retirement walk enters is different: the descriptor may have reached the replica, which may hold the data without
having acknowledged it. A FAILED parent with such a rejection is marked like a PARTIAL one.

To find those parents the table saves the allocation pointer at the start of each walk and keeps the set of ports
walked since it last passed a saved pointer. A record that the table passes on before it reaches the pointer is
flagged when its rejected mask holds one of those ports that was not retired at its commit. The flag also covers a
parent whose replica had rejected before the walk, and, when walks of two ports overlap, a later parent that one of
those replicas rejected. Each such case costs a copy that was not needed. The reclaim pointer advances after the
host takes the completion.

An age counter counts the cycles since the last completion while the table is not empty. It has 21 bits and stops
at its maximum, so every ``AGE_LIMIT`` up to FFFFF can be passed. The table's stall flag
(``owt_stalled``) rises in the cycle after the count exceeds ``AGE_LIMIT`` and falls two cycles after the host takes
the next completion. In every cycle in which the flag is high, the register half sets ``STATUS.REPLICA_STALLED``,
which then stays set until a core reset or a write of 1 in a cycle in which the flag is low. Releases 1.0 and 1.1
read the flag itself as a read-only bit, which misses a stall that ends between two reads. Release 1.2 added the
sticky bit as a metal-only change on spare cells, and from release 1.3 on it is part of the RTL.

The table holds 1,024 parents. At the sustained rate of one parent every four cycles this covers a replica round
trip of up to about 4,000 cycles (1,024 x 4 = 4,096) from commit to the host taking the completion. A longer round
trip lowers the rate in proportion.

Bitmap
------

The 131,072 bits are 2,048 words of 64 bits in eight 256-word banks. Word ``w = {volume, region[7:6]}``, bank
``w[2:0]``, macro address ``w[10:3]``, bit ``region[5:0]``. The four words of one volume lie in four banks at one
address, so a volume command writes them in one cycle.

The bitmap controller serves the initialization walk, volume commands (``BITMAP_SET`` and ``BITMAP_CLEAR``), sets
from the completion unit, clears from the scanner and scan reads from the scanner, in that priority. A volume
command waits until the read-modify-write pipeline is empty and holds new accesses meanwhile. Sets and clears are
read-modify-write over three stages, one access a cycle. A clear or a scan read of the word that the set in the same
cycle addresses is taken with it, and the merged word is ``(old & ~clear) | set``, so a set and a clear of one bit
leave it set. A scan read returns the merged word. Forwarding between the last two writes and the next read keeps
accesses to one word in issue order, so no set is lost to a clear or a scan read. A set whose second region starts
the next word is split into two accesses. Each request is reported done after the edge that writes its macro.

Register access
---------------

``mwt_csr`` has an AXI4-Lite half on ``axi_clk`` and a register half on ``clk``. Every access to a core register is
passed from one half to the other by a level handshake. The AXI half raises a request with address, data and strobes
and holds it until the register half raises its acknowledgement with the read data and response, which the register
half holds until the request falls. The two clocks are synchronous and these paths are timed in one core period.
The AXI half answers ``ID``, ``CORE_STATE`` and unlisted addresses itself, and answers SLVERR without a request while
it sees the core in reset or in its walk. It abandons a pending request with SLVERR when it sees the core enter
reset. The core reset is asserted asynchronously, so the AXI half sees it only through registers: ``init_busy``,
which the reset sets at the first core edge, and a two-stage synchronizer of the core reset on ``axi_clk``. Every
``axi_clk`` register then takes the same view at an edge. The register half, in turn, sees an AXI4-Lite reset only
through the request flag, because the write data and strobes are loaded only by the W handshake and hold until the
request ends. When a read and a write wait together, the AXI half alternates between them.

The register half runs the commands through the map unit's register port, the bitmap controller and the table.
Their rules follow.

Consistency rules
-----------------

The overlap, completion, bitmap and scanner units keep these rules.

1. Writes are checked in arrival order. A write that overlaps an open window, or an older held write, is held until
   every overlapping window has closed and the older held writes on its regions have committed.
2. A window opened in cycle t is compared with every write that commits in cycle t+1 or later, wherever it waits.
   A write that commits in cycle t or earlier has taken its slot in that cycle and is a prior write.
3. A copy leaves the block only after every prior write of its window has completed to the host, which is when the
   reclaim pointer reaches the allocation pointer saved at window open.
4. The bitmap set of a PARTIAL parent, or of a FAILED parent with a rejection from a retirement walk, reaches its
   macro before that parent's completion is presented.
5. A copy-done that counts as successful clears the region bit in its macro before its window closes, and held
   writes are released only after that. A failed copy leaves the bit set and closes the window.
6. No region has two windows open.
7. Bitmap accesses to one word are applied in a fixed order, and no set is lost to a clear or a scan read.
8. An acknowledgement or copy-done counts once, only against a live slot or an issued window of the same
   generation.
9. A valid map entry's region shift and replica set do not change.
10. No window opens on a region that a held write covers, so a copy that keeps failing cannot starve that write.

Map changes
-----------

A map entry is written whole from the staging registers ``MAP_DATA_LO`` and ``MAP_DATA_HI`` by ``MAP_WRITE``, so a
lookup never sees half an entry. A valid entry is never rewritten. To change a volume's shift, replica set or targets,
software runs ``INVALIDATE``, prepares the volume's bitmap words with ``BITMAP_SET`` or ``BITMAP_CLEAR``, and then
writes the new entry with ``MAP_WRITE``.

``INVALIDATE`` proceeds in four steps:

1. The entry is written with its valid bit clear. Every lookup started after this write sees the volume unmapped.
2. The command waits until no write of the volume remains between its map read and its commit, that is, in the map
   pipeline, the region and compare registers or the holding queue. Such a write read the old entry and will still
   reach the replicas. Only writes that read a valid entry are counted, so a stream of writes that complete
   ``UNMAPPED`` cannot hold the command.
3. The allocation pointer is then saved.
4. The command finishes once the reclaim pointer has reached the saved pointer and no window of the volume is open.
   The pointer's arrival is latched, because other volumes' parents can move the pointer past the saved value
   while a window is still open.

The bitmap records the regions that one of the volume's replicas missed, so it is only meaningful for the replica set
that it was recorded against. A core reset clears it, and a new replica holds none of the data. ``MAP_WRITE`` is
therefore accepted only on a prepared volume. After ``BITMAP_SET``, which sets all 256 region bits of the volume,
any new entry is accepted. After ``BITMAP_CLEAR``, which clears them, only an entry with the same ports, shift and
targets as the stored one is accepted.

``BITMAP_SET`` is thus required before mapping a volume after a core reset and before mapping it with a changed
replica set, and the scanner then copies every region of the volume. ``BITMAP_CLEAR`` discards the volume's record
and states that every replica of the volume holds the same data, which the block cannot check. ``MAP_WRITE`` and
``INVALIDATE`` leave the entry unprepared.

Replica retirement
------------------

A replica that never acknowledges would hold the reclaim pointer, fill the table and stop every volume.
``PORT_RETIRE`` takes the port out of service. The port's queue and output register are emptied and stay empty. A
descriptor presented on the port is withdrawn without a transfer, since the replica no longer counts. New parents
count the port as rejected at commit. A retirement walk passes every live slot through the merge pipeline as a
rejection from that port, so every waiting parent completes as PARTIAL or FAILED and its regions are marked in the
bitmap (section Return path). A parent that waits in the fan-out register drops the port from the ports it still has
to send to, so no descriptor of a walked parent reaches the port, also after ``PORT_RESTORE``. The port's
acknowledgements are taken and dropped.

``PORT_RESTORE`` returns the port to service at once. Software restores a port only after the replica's link has been
reset, so that no acknowledgement of a retired descriptor arrives afterwards. The regions that the replica missed are
copied by the scanner.

Resets
------

``clk`` clocks every unit and every macro. ``axi_clk`` clocks only the AXI half of ``mwt_csr``. Each reset goes
through ``mwt_reset_sync``, which asserts its output at once and releases it after two edges of its clock. Those
flops are the only ones with an asynchronous clear and stay off the scan chains. An asynchronously asserted reset is
used as a synchronous reset only in its own domain, and reaches the other domain through a synchronizer or a
register (section Register access). Every other flop is reset
synchronously or not at all. A flop without a reset holds only data that a reset valid flag or pointer qualifies.
Every clock gate in front of a flop with a reset value is enabled while its domain is in reset. The gates of the
table's scoreboard entries, record write data and record output registers, and of the AXI half's write data and
strobes, whose flops have no reset, are not.

========================  ===================  ===============================================================
Reset                     Minimum length       What it does alone
========================  ===================  ===============================================================
``rst_n``                 4 cycles of ``clk``  Clears every core-domain flop, ends every transfer of the core
                                               ports, runs the initialization walk, and sets
                                               ``RESYNC_REQUIRED``. The AXI half abandons a pending core access
                                               with SLVERR.
``axi_rst_n``             4 cycles of          Clears the AXI half. A core access in flight is abandoned. A
                          ``axi_clk``          command already started in the core runs to its end, and its
                                               response is dropped.
========================  ===================  ===============================================================

The synchronizer keeps the internal reset high for at least two edges after the pin rises, and every flop of the
domain that has a reset value, including those behind clock gates, is reset at the first of them. The core's walk
then lasts 256 cycles, so the AXI half always sees the core in reset and drops a pending request. The minimum
lengths of four cycles add margin for the pulse width at the synchronizer's asynchronous clear. After an AXI reset
the AXI half raises no new request until the register half's acknowledgement is low.

After the core reset is released, the map unit walks the 256 addresses and writes zero into both map macros and all
eight bitmap banks through their input registers. The walk takes 256 cycles. Its last write reaches the macros one
cycle after ``init_busy`` falls, at the edge at which ``wr_link_up`` rises. The ingress unit then returns 8 credits
on 8 consecutive cycles, the first one cycle after ``wr_link_up`` rises, and afterwards one credit in the cycle
after each descriptor leaves the FIFO. A descriptor counts only if ``wr_link_up`` was high in the cycle in which the
sender drove it.

Link reset contract
~~~~~~~~~~~~~~~~~~~

A core reset loses every descriptor, parent, window and credit in the block, so it is also a reset of every link.
The partners must follow these rules:

- The write sender holds its credit count at zero while ``wr_link_up`` is low and sends nothing. When
  ``wr_link_up`` rises it counts the returned credits from zero. Writes that had no completion before the reset
  are lost and must be resubmitted.
- A replica drops every descriptor received before the reset and sends no acknowledgement for one.
- The resync engine drops every copy received before the reset and sends no copy-done for one.

The generation bits make a late return harmless when its slot or window has not been reused, but they cannot tell
two uses of one slot apart, so the contract is required. An AXI4-Lite reset alone is not a link reset.

Memories
--------

=======================  ============  =====================  ============================================
Store                    Size          Macros                 Wrapper
=======================  ============  =====================  ============================================
Replica map              512 x 64      2 x fakeram_256x64     ``mwt_sram_256x64``, bank by volume bit 8
Replica queues           3 x 64 x 128  6 x fakeregfile_64x64  ``mwt_regfile_64x64``, two per queue
Outstanding-write table  1,024 x 128   4 x fakeram_256x128    ``mwt_sram_256x128``, by slot bits [1:0]
Dirty-region bitmap      131,072 bits  8 x fakeram_256x64     ``mwt_sram_256x64``, bank by word bits [2:0]
=======================  ============  =====================  ============================================

The project's models of the three macros behave as follows. A write replaces the word. Contents are unknown (X)
until written. ``rd_out`` (``rdata_out``) changes only at an edge with a read: a read returns the stored word, and a
write or an idle cycle leaves the output unchanged. On the register file a read and a write of one address at one
edge return the old word. The design never relies on the output of an idle or write cycle: every macro output is
registered in the cycle after its read and not used otherwise.

Every macro input is driven directly from a register, and every macro output is registered before logic, because the
macro views are typical only (clock to output 218 ps). Figures that rest on these views are estimates. Address and
enable registers are placed beside their macros. Each store has one write data register for all of its macros,
because it writes at most one word a cycle. The eight bitmap banks and the four table record macros therefore share
one each, which is placed in the channel that the macros face.

Wrappers
--------

=====================  =======================================================================================
Wrapper                Ports
=====================  =======================================================================================
``mwt_sram_256x64``    ``clk``, ``test_enable``, ``ce``, ``we``, ``addr[7:0]``, ``wdata[63:0]``, ``rdata[63:0]``
``mwt_sram_256x128``   ``clk``, ``test_enable``, ``ce``, ``we``, ``addr[7:0]``, ``wdata[127:0]``,
                       ``rdata[127:0]``
``mwt_regfile_64x64``  ``clk``, ``test_enable``, ``wen``, ``waddr[5:0]``, ``wdata[63:0]``, ``ren``,
                       ``raddr[5:0]``, ``rdata[63:0]``. Every write mask bit is set.
``mwt_clock_gate``     ``clk``, ``enable``, ``test_enable``, ``gclk``. An instance of the kit's ICG cell.
``mwt_sync``           ``clk``, ``clear`` (asynchronous, active high), ``d``, ``q``. Parameter ``STAGES``.
``mwt_reset_sync``     ``clk``, ``rst_n``, ``rst`` (active high, asserted at once, released after two edges).
=====================  =======================================================================================

A read on a single-port macro is ``ce`` high with ``we`` low, and ``rdata`` holds the word after the next edge.

Each macro clock pin is driven by an ``mwt_clock_gate`` inside the wrapper. The gate of a single-port macro is
enabled by ``ce``, and the register file's ``wclk`` and ``rclk`` gates by ``wen`` and ``ren``. The kit's Liberty
puts all of a macro's power on its clock pins, as internal power at every edge, whatever the enables are, so an
ungated macro draws its full power in every cycle (run release-1.2: 62.1 mW of the 125.71 mW at the workload
went to the macros). The models hold their contents and their output on a cycle without an access, so the
behaviour at the wrapper's ports is unchanged. Every enable comes from a register. The test enable is
``scan_en``, as for every other gate. In scan shift the gates are open, so the macros are clocked in every shift
cycle with whatever the shifting registers present on their enables and addresses, as before gating, and their
contents are not kept across a scan test.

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
``rdesc``   east        530 ps       611 ps
``rack``    east        470 ps       671 ps
``cpl_``    south       470 ps       671 ps
``rsy_``    south       590 ps       551 ps
``s_axi_``  north       1,180 ps     1,138 ps of the 2,353 ps ``axi_clk`` period
==========  ==========  ===========  ===============================================================

On the ``rdesc``, ``cpl_`` and ``rsy_copy`` ports and the AXI4-Lite B and R channels, the ready input also drives
the hold select of its own output registers (129 flops on each ``rdesc`` port) within the same budget.

The credit loop of the west link is unpipelined. A descriptor driven in cycle c is in the input register after the
edge that ends c, leaves it in c+1 when the FIFO is empty, and its credit is driven in c+2. The 8 credits therefore
cover the loop with the sender's own cycles to spare, and the map unit's three lookups in four cycles bound the rate
in any case.

A macro read costs 218 ps clock to output, 240 ps with the derate, into a register that is placed beside the macro,
which leaves about 850 ps of the period. Macro inputs need 50 ps of setup and 50 ps of hold at every corner. The
hold is met by clocking each macro about 40 ps before its input registers at the slow corner, so that their data
changes well after the macro's edge, and by hold buffers where that is not enough. A later macro clock would add to
the hold requirement. The early clock costs the read path the same 40 ps, which its 850 ps of slack can afford.

Size
----

The first estimate was 13,500 flops and 42,000 synthesized cells at 32 windows, about 50,000 placed with repair and
hold buffers. Trial synthesis at 32 windows (runs record, place-w16) gave 71,877 cells. Each window costs 41 flops
(state, region, saved pointer, generation, hit bits in the compare register and the holding queue, and in the
scanner the issued and retirement flags and the copy's ports) and its comparators, so the window count was set to
16, the end of the allowed range nearest to 50,000 placed cells. Synthesis and the first placement at 16 windows
(runs record, place-w16) gave:

=============================  ==============  ==============  ==============  ==============================
Item                           Synthesis, 32   Synthesis, 16   Placement, 16   Notes
=============================  ==============  ==============  ==============  ==============================
Cells                          71,877          64,691          66,427          estimate 42,000 at 32 windows
Flops                          15,217          14,620          14,620          estimate 13,500
Clock gates                    1,122           1,106           1,106
Inverters                      11,145          10,312          10,312          about 6,300 behind flops
Buffers                        5,551           4,301           5,400
Cell area (um2)                9,587           9,047           10,094          estimate 9,000
=============================  ==============  ==============  ==============  ==============================

Most of the difference lies in the outstanding-write table. Each of its 1,024 scoreboard entries has a clock gate,
an update multiplexer and its share of the select trees that read the scoreboard for the merge (three bits an
entry) and for the in-order probe (four bits an entry), none of which the estimate counted. The kit's scan-ready
flop has only an inverted output, and about 6,300 inverters stay between a flop and its logic. With the clock trees
and hold buffers still to come, the block will end above the 50,000 placed cells of the estimate. Nothing is padded
or cut to move the count.

The table and the bitmap were later made smaller without a change of function. The table keeps the ports retired
at commit in the parent's record instead of the scoreboard, and its merge read carries only the pending bits. The
bitmap banks share one write data register. Unit synthesis (each unit alone, with the flow's mapping to the kit's
LVT cells at the slow corner) gave:

==================  ======================  ======================
Unit                Mapped cells, first     Mapped cells, current
==================  ======================  ======================
``mwt_owt``         41,021                  34,426
``mwt_bitmap``      3,803                   2,800
==================  ======================  ======================

The flop count follows from the RTL at 16 windows (yosys ``proc`` and ``memory``, before optimization):

======================================  ======  ==========================================================
Unit                                    Flops   Largest part
======================================  ======  ==========================================================
``mwt_owt``                             7,146   scoreboard, 1,024 x 6
``mwt_overlap``                         1,821   holding queue, 4 x 186, and 36 per window
``mwt_bitmap``                          913     bank address, enable and output registers, 8 x 74
``mwt_replica_queue`` x 3               1,263   write, held and output registers, 3 x 384
``mwt_ingress``                         1,032   FIFO, 8 x 113
``mwt_map``                             975     output register and skid buffer, 3 x 177
``mwt_csr``                             595     event counters, 8 x 32
``mwt_scanner``                         383     copy descriptor, 128
``mwt_fanout`` and ``mwt_completion``   372
reset synchronizers                     4
total                                   14,504  synthesis keeps fewer, dropping constant bits
======================================  ======  ==========================================================

The routed block holds more than the synthesized netlist. Placed cells by kind on the final layouts of runs
release-1.0 and release-1.1 (``make cell-kinds``):

=================================  ============  ============
Kind                               release-1.0   release-1.1
=================================  ============  ============
Logic (synthesized and scan)       57,054        55,949
Clock gates                        1,098         1,098
Clock tree buffers                 4,715         1,553
Dummy loads                        731           0
Hold buffers                       6,795         3,993
Repair buffers                     4,170         5,481
Port buffers                       863           863
Spare cells with their ties        0             561
Tie cells                          647           647
Placed cells                       76,073        70,145
Cell area (um2)                    11,313        10,437
=================================  ============  ============

Release 1.1 planned the clock trees from their sinks and ordered the scan chains by clock leaf, which took out
most of the clock buffers and of the hold buffers on shift paths (3,472 to 633). The fanout limit of 20 added
repair buffers. The block stays above the 50,000 placed cells of the estimate.

The macro area is 14,045 um2 (ten 16.72 x 42 um, four 16.72 x 84 um and six 8.36 x 28 um macros). With 9,047 um2 of
cells at 52% utilization the core needs 44,406 um2, and place-w16 uses a core of 210.8 x 211.7 um. The outline is
fixed from the measured area at RTL freeze.

Floorplan
---------

Every macro has its signal pins on one long edge on M4 and blocks M1 to M4, so signals cross macros on M5 to M7.
Macros stand in columns flush with the north and south core edges, in back-to-back pairs whose pin edges face outward
into logic channels that run north to south. Orientation is R0 (pins west) or MY (pins east). Vertical gaps between
macros are zero or at least 14 um, so that every row gets taps. A gap lower than one row (0.27 um) holds no row and
counts as zero. Stacked macros keep such a gap, because the 28 um register file is not a multiple of the 0.048 um M4
pitch and the upper macro's pins must stay on the track grid. From west to east:

==========  ===========  ==================================================================================
Band        Width (um)   Contents
==========  ===========  ==================================================================================
west band   25           ingress registers and FIFO, map address and output registers, region stage
pair A      33.4         map x2 at mid-height (pins west), bitmap x4 (pins east)
channel 1   32           overlap unit, holding queue, bitmap controller, scanner, with ``rsy_`` pins at
                         its south end and the register block and ``s_axi_`` pins at its north end
pair B      33.4         bitmap x4 (pins west), table records x2 (pins east)
channel 2   35           fan-out, scoreboard and acknowledgement merge, completion, with ``cpl_`` pins
                         at its south end
pair C      25.1         table records x2 (pins west), queues x6 (pins east)
east band   25           queue control, ``rdesc`` and ``rack`` port registers
==========  ===========  ==================================================================================

The bands add up to 209 um. ``clk`` and ``axi_clk`` enter at the north end of channel 1. The power grid has M1 and
M2 followpins, straps on M5 and M6, M7 straps 0.544 um wide every 21.6 um that join the M6 straps to the mesh, and
a mesh on M8 and M9 that carries the block's supply pins. Via stacks from M5 straight to M8 would leave M6 pads
wider across M6's direction than the kit's 640 nm limit, so the grid steps through M7 straps instead. Static IR drop is at most 2% per rail with 2.5 mW in each macro. Signals and clocks route on M2 to M7.

Clock trees
-----------

One tree is built from each clock port with LVT buffers (``BUFx4`` to ``BUFx12``, a ``BUFx12`` root), and clock
wires are estimated on M5. The trees are planned from their sinks. Of the 1,124 clock gates, 26 clock the macros
(see Wrappers) and the 1,024 entry gates of the outstanding-write table clock six registers each. A gate whose
registers load it with at most 11.9 fF at SS and lie within 40 um drives them itself, sized from ``ICGx1`` to
``ICGx5`` for its load, so the entry gates are ``ICGx2`` with no buffer below them. The other gates keep a tree of
their own. The tree builder is given only the two clock port nets and those gates' nets, with at most eight gate
clock pins to a cluster within 40 um and no dummy loads.

The builder balances the entry gates' clock pins against the free registers, which leaves the entry registers
early, so delay buffers ahead of the entry gates' common trunk bring the two means together. A gate whose
registers end more than 10 ps from the clock's mean is fed from an earlier tap of the ungated tree by a ``BUFx12``
chain that starts at the tap. Gates fed from one tap within 20 um of each other share one chain, which ends in a
buffer among them and therefore starts one stage further up the tree. Each shared chain is then moved to the tap
within 25 um that measures nearest the mean, and a gate or chain still more than 8 ps early gets ``BUFx2`` delay
cells in front of it.

The macro clock gates leave the tree for the build. Each is then made an ``ICGx5``, which drives the 25 fF of a
macro clock pin, placed beside its pin and hung on the tap that clocks the macro 60 ps before its input registers
through the gate at SS, for the macro input hold of 50 ps, which the typical-only view gives at every corner. The
choice is measured and corrected over up to four passes, a late macro counts three times an early one, and each
macro ends on the tap that measured best. A tap more than 20 um away feeds the macro's gates through a chain that
starts at the tap, so that the trunk does not carry the wire. The ``axi_clk`` tree is delayed to the mean insertion
delay of the ``clk`` tree.

Port paths get no credit for the tree that they share with the reference register, so registers that capture an
input port are aimed 25 ps ahead of their clock's mean arrival and those that launch an output at the mean, within
15 ps, and any other register more than 45 ps from the mean is moved too. Each moves to a buffer of its own branch
within 30 um that brings it nearer its aim. No clock net has more than 20 sinks.

Clock slew is at most 60 ps at the typical corner. Routed clock slew follows the wire more than the corner (70.8 ps
at SS, 63.6 ps at TT and 62.9 ps at FF on the same leaf in run second-pass) and came out 1.28 times the placement
estimate at TT, so after the tree every clock net with 8 sinks or more whose estimated slew at SS passes 42 ps is
split between its buffer and a copy of it on the same input net, each driving the sinks on one side of the median.

Figures of the routed and extracted block (sign-off, runs release-1.0 and release-1.1), and of the tree stage's
count of buffers reached from the clock ports:

=================================  =============  =============
Figure                             release-1.0    release-1.1
=================================  =============  =============
Clock buffers                      4,715          1,553
Dummy loads                        731            0
``clk`` insertion at SS / FF (ps)  428.6 / 260.3  376.0 / 223.5
Clock skew, sign-off (ps)          99.9           141.6
Port register skew (ps)            45.5           35.2
Clock slew at TT (ps)              42.8           42.3
Clock power at the workload (mW)   8.24           7.06
=================================  =============  =============

Scan
----

The flops are swapped for scan flops on the database at floorplan and stitched by location after global placement
into 16 chains. After the clock tree each chain is reordered by the clock leaf or gate that clocks its flops, so
that consecutive flops share a leaf wherever the chain allows, which keeps hold buffers off most shift paths. Each
chain then starts at the leaf boundary whose first flop is clocked earliest, among those that leave its last flop
at or after the clock's mean arrival, because the scan port delays count from the register nearest that mean and a
late first flop made ``scan_in[12]`` the worst hold path of release-1.2. Chains
0 to 14 share the ``clk`` flops evenly and chain 15 holds the ``axi_clk`` flops, so no chain mixes the two clocks.
In place-w16 (runs record) the 14,620 flops gave chains of 970 or 971 and one of 101. The four synchronizer flops
stay off the chains. The kit's scan flop has only an inverted output, so chains invert between stages. In shift mode
both clock ports run at 100 MHz in phase.

Sign-off times shift mode with ``scan_en`` held at 1. The timer passes no edge through a clock gate whose test enable
is held at 1 and would leave gated registers untimed, so the flow's own shift constraints leave ``scan_en`` free, and
``make signoff`` also checks shift hold with ``scan_en`` free on the extracted final layout at the slow and fast
corners.

Protocol models
---------------

Two Murphi models are checked with rumur by ``make model``, outside CI, at the smallest sizes at which requests
collide. ``make model-selftest`` builds broken variants of each, selected by the constant ``BUG``, and fails unless
every variant reports an error.

The pipeline model runs the overlap and commit pipeline one clock cycle per rule firing: region register, compare
register, decision stage, holding queue, fan-out register, window table and pointers, with two regions, two
windows, a three-entry holding queue and two parent slots. Fan-out back-pressure, completions and window opens and
closes are chosen freely. It checks that no write commits on the region of an open window or overtakes an older held
write on its regions, that the decision stage stalls only for the causes above, that a copy leaves with no write of
its region outstanding, that no region has two windows, that the table never overfills, and that the pipeline
drains. The holding queue is one entry shorter than the design's, because four entries did not finish within five
minutes, and the full-queue stall is reached at three as well. A window has one region, so the model keeps one hit
bit per window and write. It leaves out volumes, the map, error writes, acknowledgements, the bitmap, copy-dones,
generations and resets.

The message model covers one volume of two regions with two replica ports, one parent slot (whose generation flips
on every reuse), one write between map read and commit and one window, and takes one message or one unit step per
rule: writes, commits, acknowledgements (accepted or rejected), completions with their bitmap sets, the scanner,
windows, copies and copy-dones, the map commands, ``PORT_RETIRE``, ``PORT_RESTORE`` and core resets. A message
that its receiver does not expect, such as an acknowledgement that matches nothing pending, is an error. It checks
that every stale region of a replica of a valid volume is covered by its bitmap bit or an open window, that no
return from before a core reset is counted, and that every unit goes idle when new work stops. Both ports accept or
reject. Only port 1 writes the data as a step of its own before it acknowledges, is retired or has an
acknowledgement in flight, since the ports are alike, so a retired replica can hold data that it never
acknowledged. Only the region shift of an entry changes between mappings. One of its broken variants keeps release
1.3's rule that a FAILED parent sets no bit, and leaves the other replica stale after the walk. A copy-done is taken by the scanner in the step that sends it, so window generations are
not modelled. Two parent slots did not finish within five minutes, so parents that are live together are covered
only by the pipeline model. It leaves out the clock-level timing, the credit link, error statuses other than
``UNMAPPED``, more than one volume, the order of accesses to one bitmap word (a bench case) and the AXI4-Lite side.

Deadlock is checked in both models by a drain mode, in which new work stops, every port is served and every copy
finishes, and a state that can no longer change before everything is idle is an error. A livelock over several
states would not be found this way.

The models fixed these rules, which the sections above state:

- A window opened in cycle t is compared directly with the writes in the compare register and the holding queue
  by the decision stage in cycle t+1. Registering its hit bits at the end of t+1 would let a write commit on its
  region.
- ``INVALIDATE`` latches the reclaim pointer's arrival at the saved pointer and then waits for the volume's
  windows, because the pointer can pass the saved value while a window is still open.
- A window whose volume is no longer valid at copy issue closes without a copy and leaves its bit set, so a map
  entry read by the scanner just before ``INVALIDATE`` cannot lead to a copy under the old entry.
- An accepted ``MAP_WRITE`` clears the entry's prepared bits, so every new mapping needs a fresh ``BITMAP_SET`` or
  ``BITMAP_CLEAR``.
- ``BITMAP_CLEAR`` states that every replica of the volume holds the same data, which the block cannot check.
- A generation bit does not protect a return across a core reset, since pointers and window generations restart
  at zero. The link reset contract keeps old returns out.
