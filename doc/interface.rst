Jhansi-MWT interface
====================

Jhansi-MWT is seen from outside through a credit link for host writes, three replica descriptor ports, three replica
acknowledgement ports, a host completion port, a resync port pair and an AXI4-Lite slave. This manual gives every port,
field and register, and the outcome wherever two requests meet on one address or resource. Timing budgets, the
pipeline and the consistency rules are in the Jhansi-MWT specification.

Every valid/ready port transfers in a cycle in which valid and ready are both high. Every output of the block is
driven from a register, and an output valid, once high, holds with its data until the transfer.

Clocks and resets
-----------------

==============  ==========  ====================================================================================
Port            Direction   Description
==============  ==========  ====================================================================================
``clk``         in          Core clock, 850 MHz. Every unit and every macro runs on it.
``axi_clk``     in          AXI4-Lite clock, 425 MHz, divided from ``clk`` outside the block. Its rising edges
                            coincide with every second rising edge of ``clk``.
``rst_n``       in          Core reset, active low, asserted asynchronously and released synchronously inside.
``axi_rst_n``   in          AXI4-Lite reset, active low, the same way on ``axi_clk``.
``scan_en``     in          Scan shift enable. Held low in functional operation.
``scan_in``     in [15:0]   Scan chain inputs. Chain 15 is on ``axi_clk``, the others on ``clk``.
``scan_out``    out [15:0]  Scan chain outputs. Not defined in functional operation.
==============  ==========  ====================================================================================

``rst_n`` must stay low for at least 4 cycles of ``clk`` and ``axi_rst_n`` for at least 4 cycles of ``axi_clk``.
Either may be asserted at any time, alone or together with the other. In shift mode both clocks run in phase at up
to 100 MHz.

While ``rst_n`` is low and during the initialization walk that follows it (256 cycles of ``clk``), ``wr_link_up``
is low, no credit is returned, the valid and ready outputs of the core ports (``rdesc*_valid``, ``rack*_ready``,
``cpl_valid``, ``rsy_copy_valid``, ``rsy_done_ready``) are low, and every AXI4-Lite access to a core register
completes with SLVERR. A core reset clears the replica map, the dirty-region bitmap, the outstanding-write table,
the windows, the queues, the registers and the counters, and sets ``STATUS.RESYNC_REQUIRED``. It is also a link
reset, and the write sender, the replicas and the resync engine must follow the link reset contract of the
specification (section Resets).

While ``axi_rst_n`` is low, the AXI4-Lite outputs are low and the slave accepts nothing. An access in flight when
``axi_rst_n`` falls is abandoned without a response. A register write that had reached the core may have taken
effect, and a command that had started runs to its end. The core domain is not otherwise affected by an AXI4-Lite
reset.

Write ingress (west)
--------------------

==============  ==========  =================================================================================
Port            Direction   Description
==============  ==========  =================================================================================
``wr_valid``    in          A descriptor is presented in this cycle. The sender needs one credit for each.
``wr_desc``     in [255:0]  Write descriptor.
``wr_credit``   out         One credit is returned in this cycle.
``wr_link_up``  out         The link is up.
==============  ==========  =================================================================================

The link carries 8 credits and at most one descriptor a cycle. While ``wr_link_up`` is low the sender holds its
credit count at zero, and a ``wr_valid`` driven in a cycle with ``wr_link_up`` low is ignored. ``wr_link_up`` rises
after the initialization walk, first high in the 259th cycle after the cycle in which ``rst_n`` rises, and the block
returns the 8 credits on the 8 cycles that start one cycle later. A credit may be spent from the cycle in which
``wr_credit`` is high.
Afterwards one credit is returned in the cycle after each descriptor leaves the ingress FIFO. A credit for a
departing descriptor that falls in the initial 8 cycles takes the place of an initial credit, which follows one
cycle later, so the sender sees at most one credit a cycle and the total is kept. A ``wr_valid`` without a credit
overflows the FIFO, and the result is undefined.

Write descriptor fields (bits not listed are ignored):

==========  ============  ===============================================================================
Bits        Field         Description
==========  ============  ===============================================================================
[8:0]       volume        Volume number, 0 to 511.
[63:16]     lba           First logical block address.
[79:64]     length        Number of blocks. Zero is an error.
[87:80]     flags         Write flags. Bits [2:0] are passed to the replicas. Bits [7:3] are ignored.
[127:96]    tag           Host tag, returned in the completion.
==========  ============  ===============================================================================

Without contention, a write raises ``rdescN_valid`` on its replica ports 8 cycles after the cycle in which
``wr_valid`` was driven, and never later. In a back-to-back burst with every replica ready, the map lookups add one
cycle to every fourth write, so the writes of a burst of eight are presented after 8, 8, 8, 9, 9, 9, 10 and 10
cycles.

Replica descriptors (east)
--------------------------

Three ports, N = 0, 1, 2, each valid/ready.

==================  ===========  ==================================
Port                Direction    Description
==================  ===========  ==================================
``rdescN_valid``    out          Descriptor valid.
``rdescN_data``     out [127:0]  Replica descriptor.
``rdescN_ready``    in           The replica takes the descriptor.
==================  ===========  ==================================

==========  ==========  ==========================================================================
Bits        Field       Description
==========  ==========  ==========================================================================
[9:0]       slot        Parent slot in the outstanding-write table.
[10]        gen         Generation bit of the slot.
[12:11]     port        Replica port number, equal to N.
[15:13]     flags       Write flags [2:0].
[31:16]     target      Replica target of this port, from the map entry.
[79:32]     lba         First logical block address.
[95:80]     length      Number of blocks.
[127:96]    tag         Host tag.
==========  ==========  ==========================================================================

Descriptors of one port leave in commit order. The order across ports is free. ``PORT_RETIRE`` withdraws a
descriptor that is presented on the port without a transfer, so ``rdescN_valid`` may fall while ``rdescN_ready`` is
low once the command has started. A retired port presents no descriptor until ``PORT_RESTORE``.

Replica acknowledgements (east)
-------------------------------

==================  ===========  =========================================
Port                Direction    Description
==================  ===========  =========================================
``rackN_valid``     in           Acknowledgement valid.
``rackN_data``      in [63:0]    Acknowledgement.
``rackN_ready``     out          The block takes the acknowledgement.
==================  ===========  =========================================

==========  ==========  ================================================================
Bits        Field       Description
==========  ==========  ================================================================
[9:0]       slot        Slot of the descriptor, echoed.
[10]        gen         Generation bit, echoed.
[11]        rejected    1 when the replica did not write the data.
==========  ==========  ================================================================

Bits [63:12] are ignored. An acknowledgement counts only when its slot is live (allocated and not yet reclaimed),
its generation equals the slot's, and the slot still waits for port N. Any other acknowledgement (a duplicate, one
for a free slot, one of the wrong generation, one from a port that the parent did not use, one from a retired port)
is taken and dropped, and ``ACKS_DROPPED`` counts it. Acknowledgements of one parent may arrive in any order and in
the same cycle on different ports.

Host completion (south)
-----------------------

==============  ===========  ==============================================
Port            Direction    Description
==============  ===========  ==============================================
``cpl_valid``   out          Completion valid.
``cpl_data``    out [63:0]   Completion.
``cpl_ready``   in           The host takes the completion.
==============  ===========  ==============================================

==========  ==========  =====================================================================
Bits        Field       Description
==========  ==========  =====================================================================
[31:0]      tag         Host tag of the write.
[39:32]     status      Completion status, see below.
[42:40]     accepted    Ports that accepted the write.
[45:43]     rejected    Ports that rejected the write, or that were retired.
[56:48]     volume      Volume number.
==========  ==========  =====================================================================

Other bits are zero. For statuses 3 to 6, accepted and rejected are zero. Completions leave in commit order, which
is the order in which writes took their slots. A write held by the overlap check commits after later writes to other
regions, so completions are not in arrival order.

=======  ============  ===========================================================================================
Status   Name          Meaning
=======  ============  ===========================================================================================
0        OK            Every replica of the volume accepted the write.
1        PARTIAL       Some replicas accepted. The regions are marked in the bitmap before the completion.
2        FAILED        No replica accepted. When the rejected ports include one that was retired after the
                       write's commit and before the table passed the write to completion, that replica may hold
                       the data, and the regions are marked in the bitmap before the completion (specification,
                       section Return path). Otherwise no bitmap bit is set, except for the other FAILED parents
                       that the table flags (specification, section Return path), which may be marked.
3        UNMAPPED      The volume is not valid in the map. Nothing was sent.
4        LENGTH_ZERO   The length is zero. Nothing was sent.
5        RANGE         The last block lies beyond 2^48 - 1, or the last region is beyond 255. Nothing was sent.
6        SPAN          The write spans more than two regions. Nothing was sent.
=======  ============  ===========================================================================================

When several errors apply, the lowest status number above 2 is given. An error write takes a slot and completes in
commit order like any other. A region covers 2^shift blocks of the volume, with the shift from its map entry.

Resync copies (south)
---------------------

=====================  ===========  =====================================================================
Port                   Direction    Description
=====================  ===========  =====================================================================
``rsy_copy_valid``     out          Copy descriptor valid.
``rsy_copy_data``      out [127:0]  Copy descriptor.
``rsy_copy_ready``     in           The resync engine takes the copy.
``rsy_done_valid``     in           Copy-done valid.
``rsy_done_window``    in [5:0]     Window id of the copy, echoed.
``rsy_done_gen``       in           Window generation bit, echoed.
``rsy_done_status``    in           0 when the copy succeeded, 1 when it failed.
``rsy_done_ready``     out          The block takes the copy-done.
=====================  ===========  =====================================================================

==========  ==========  ==========================================================================
Bits        Field       Description
==========  ==========  ==========================================================================
[5:0]       window      Window id.
[6]         gen         Window generation bit.
[15:7]      volume      Volume number.
[21:16]     shift       Region shift of the volume.
[24:22]     ports       Replica ports of the volume.
[31:25]     (zero)
[79:32]     lba         First block of the region (region << shift).
[95:80]     target0     Target of port 0.
[111:96]    target1     Target of port 1.
[127:112]   target2     Target of port 2.
==========  ==========  ==========================================================================

The resync engine copies the region's 2^shift blocks from a replica that holds them to the others, and reports one
copy-done for the copy. At most one copy for each open window is outstanding, so at most ``WINDOWS`` (16) copies are
outstanding at once. A copy-done counts only for a window that has issued its copy and has the same generation. Any
other copy-done (a duplicate, one for a window id of 16 or more, one of the wrong generation) is taken, dropped and
counted in ``DONES_DROPPED``. A successful copy-done clears the region's bitmap bit and then closes the window. A
failed one closes the window and leaves the bit set, and the scanner finds the region again on a later pass. A
successful copy-done is handled as a failed one when a port of the copy's volume was retired at any time while the
copy was outstanding. ``rsy_done_ready`` is low while the block handles the previous copy-done. No copy is issued
for a volume that is not valid when the copy would be issued. Its window closes without a copy and leaves the bit
set.

AXI4-Lite slave (north)
-----------------------

The slave has 12 address bits and 32-bit data, runs on ``axi_clk`` and serves one read and one write at a time.
``AWVALID`` and ``WVALID`` may come in either order or together. The address is word aligned (bits [1:0] are
ignored). Writes honour ``WSTRB`` per byte on read-write registers, and a W1C bit of ``STATUS`` is cleared only by
a write with ``WSTRB[0]`` set. A write to a read-only register is ignored with OKAY. A read or write of an address
not listed gives SLVERR.

``ID`` and ``CORE_STATE`` are held in the ``axi_clk`` domain and always answer OKAY. Every other register is held in
the core domain. An access to it while the core is in reset or in its initialization walk completes with SLVERR and
has no effect. The slave sees a core reset from the first ``clk`` edge after ``rst_n`` falls, so an access that waits
for the core is answered with SLVERR at the next ``axi_clk`` edge after that one, which is the first or second
``axi_clk`` edge after ``rst_n`` falls. The response time of an access is not specified otherwise.

Register map
~~~~~~~~~~~~

========  ===================  ======  ========  ===================================================================
Offset    Name                 Access  Reset     Description
========  ===================  ======  ========  ===================================================================
0x000     ID                   RO      4D575431  Block identifier.
0x004     CORE_STATE           RO      0         [0] core ready: out of reset and the initialization walk done.
0x008     CONTROL              RW      0         [0] SCAN_ENABLE: the scanner walks the bitmap and opens windows.
                                                 Clearing it stops new windows. Open windows finish their copies.
0x00C     STATUS               mixed   1         See below.
0x010     AGE_LIMIT            RW      FFFFF     [19:0] cycles without a completion, while parents are
                                                 outstanding, after which ``STATUS.REPLICA_STALLED`` is raised.
0x014     MAP_VOLUME           RW      0         [8:0] volume used by ``COMMAND``.
0x018     MAP_DATA_LO          RW      0         Staging register, map entry bits [31:0].
0x01C     MAP_DATA_HI          RW      0         Staging register, map entry bits [63:32].
0x020     COMMAND              RW      0         [3:0] opcode, [5:4] port. Writing byte 0 starts a command, see
                                                 below. Reads the last command accepted.
0x024     SCAN_POSITION        RO      0         [10:0] bitmap word that the scanner reads next.
0x028     WINDOWS_OPEN         RO      0         [6:0] number of open windows.
0x040     PARENTS_COMPLETED    RO      0         Completions taken by the host.
0x044     PARENTS_PARTIAL      RO      0         Completions with status PARTIAL or FAILED.
0x048     PARENTS_ERROR        RO      0         Completions with status 3 to 6.
0x04C     WRITES_HELD          RO      0         Writes that entered the holding queue.
0x050     ACKS_DROPPED         RO      0         Acknowledgements dropped.
0x054     DONES_DROPPED        RO      0         Copy-dones dropped.
0x058     COPIES_OK            RO      0         Successful copy-dones that clear their region's bit.
0x05C     COPIES_FAILED        RO      0         Failed copy-dones, and successful ones handled as failed.
========  ===================  ======  ========  ===================================================================

Bits outside the listed fields of a register read as zero and ignore writes. Counters are 32 bits and wrap. Each
counts in the cycle after its event, so a read issued right after an event may not show it.

STATUS bits:

======  ==================  ======  =================================================================================
Bit     Name                Access  Description
======  ==================  ======  =================================================================================
0       RESYNC_REQUIRED     W1C     Set by a core reset. Every volume needs a full resync (``BITMAP_SET``).
1       REPLICA_STALLED     W1C     Set in every cycle in which the table has gone longer than ``AGE_LIMIT`` cycles
                                    without a completion, and kept after the stall ends. A write of 1 clears it,
                                    unless the stall still lasts in that cycle. Cleared by a core reset.
2       COMMAND_BUSY        RO      A command is running.
3       COMMAND_REFUSED     W1C     A command was refused since this bit was last cleared.
6:4     PORT_RETIRED        RO      Ports that are retired.
======  ==================  ======  =================================================================================

A read returns ``REPLICA_STALLED`` as it stood when the read reached the core, so a stall that begins in that cycle
shows from the next read on. Releases 1.0 and 1.1 have a read-only ``REPLICA_STALLED`` that follows the stall and
falls after the next completion, so in those releases a stall that ends between two reads of ``STATUS`` is not seen
(specification, section Return path). Release 1.2 has the sticky bit as a metal-only change on spare cells, and
release 1.3 has it in the RTL.

Map entry
~~~~~~~~~

The replica map holds one 64-bit entry per volume.

==========  ==========  ==============================================================================
Bits        Field       Description
==========  ==========  ==============================================================================
[0]         valid       The volume is mapped.
[3:1]       ports       Replica ports of the volume. Two or three bits set.
[9:4]       shift       Region shift, 0 to 40. A region covers 2^shift blocks.
[11:10]     prepared    Set by the block. 0 none, 1 bitmap cleared, 2 bitmap set. Written as 0 by
                        ``MAP_WRITE``.
[15:12]     (zero)      Written as 0 by ``MAP_WRITE``.
[31:16]     target0     Target sent on port 0.
[47:32]     target1     Target sent on port 1.
[63:48]     target2     Target sent on port 2.
==========  ==========  ==============================================================================

Commands
~~~~~~~~

A write to ``COMMAND`` with ``WSTRB[0]`` set gives the opcode in bits [3:0] and a port number in bits [5:4]. The
volume comes from ``MAP_VOLUME`` at the time of the write. A command is refused when another is running, when the
opcode is not listed, when the port number is 3 for ``PORT_RETIRE`` or ``PORT_RESTORE``, or for the reasons in the
table. A refused command gets SLVERR, sets ``STATUS.COMMAND_REFUSED`` and changes nothing. The write response
comes at the point given in the table, and ``STATUS.COMMAND_BUSY`` stays set until the command ends.

======  ================  ==================================================================  ====================
Code    Name              Action                                                              Write response
======  ================  ==================================================================  ====================
1       MAP_READ          Copies the entry into ``MAP_DATA_LO`` and ``MAP_DATA_HI``.          when done
2       MAP_WRITE         Writes the staging registers into the entry. Refused when the       when done
                          stored entry is valid, when the new entry is not valid, when
                          ``ports`` has fewer than two bits set, when ``shift`` exceeds 40,
                          and unless the volume was prepared by ``BITMAP_SET``, or by
                          ``BITMAP_CLEAR`` with ``ports``, ``shift`` and targets equal to
                          those of the stored entry.
3       INVALIDATE        Clears the entry's valid bit, then waits until no write of the      when the valid bit
                          volume that read the valid entry remains between its map read and   is cleared
                          its commit, then until every write that committed before has
                          completed to the host and every window on the volume has closed.
                          Refused when the entry is not valid.
4       BITMAP_CLEAR      Clears the volume's 256 region bits, then records ``prepared`` =    when accepted
                          1. Refused when the entry is valid.
5       BITMAP_SET        Sets the volume's 256 region bits, then records ``prepared`` = 2.   when accepted
                          Refused when the entry is valid.
6       PORT_RETIRE       Retires the port: its queue is emptied, every parent still          when accepted
                          waiting for it counts it as rejected and sends it nothing more,
                          new parents count it as rejected at commit, and its
                          acknowledgements are dropped. Ends when every live slot has been
                          walked.
7       PORT_RESTORE      Returns a retired port to service. Used only after the replica's    when accepted
                          link has been reset.
======  ================  ==================================================================  ====================

A write of a volume whose ``wr_valid`` is driven after the write response of ``INVALIDATE`` completes with
UNMAPPED. A write driven earlier completes normally when its map lookup started before the valid bit was cleared,
and with UNMAPPED otherwise. That boundary is not visible at the ports, but a write that has presented a replica
descriptor before the response has read the valid entry. ``MAP_WRITE`` works the same way for writes that read the
new entry.

A core reset leaves every entry invalid with ``prepared`` = 0 and every field zero, so each volume must be set with
``BITMAP_SET`` before it is mapped again, and the scanner then copies every region of it. The rules behind the
commands are in the specification (sections Map changes and Replica retirement).

Requests that meet on one resource
----------------------------------

==========================================================  ========================================================
Case                                                        Outcome
==========================================================  ========================================================
Bitmap set, clear and scan read of one word in one cycle    One access. The word becomes ``(old & ~clear) | set``,
                                                            and the scan read returns that word.
Set and clear of one bit in one cycle                       The bit stays set. The copy still closes its window,
                                                            and the region is copied again on a later pass.
Bitmap accesses to one word in successive cycles            Applied in issue order, set before clear before scan
                                                            read when they arrive together. No set is lost.
Volume command and other bitmap accesses                    The command waits until earlier accesses have been
                                                            written, and later ones wait for the command.
Map lookup and register or scanner access in one cycle      The lookup goes first. The other access starts within
                                                            the next three cycles, the register access ahead of
                                                            the scanner's.
Register write of an entry and a lookup of it               A lookup started before the write reads the old entry,
                                                            one started after it the new entry.
Acknowledgements of one slot on two ports in one cycle      Both count, merged one a cycle. The order is free and
                                                            does not change the outcome.
Two acknowledgements of one slot from one port              The first counts and the second is dropped, also when
                                                            they follow each other in successive cycles.
Acknowledgement and ``PORT_RETIRE`` of its port             An acknowledgement merged before the retirement counts
                                                            and the walk then leaves its slot alone. One merged
                                                            after it is dropped.
Window opening and a write committing in one cycle          The write is a prior write of the window, and the
                                                            window's barrier waits for its completion.
Window opening and a held write on the region               The opening is refused.
Window opening and a write on the region not yet held       The write waits for the window, unless it commits in
                                                            the same cycle.
Window closing and a write held by it                       The hit bit clears in the closing cycle, and the write
                                                            can commit from the next cycle.
Held and new writes ready to commit in one cycle            The held write commits first, the oldest eligible one.
                                                            The new write waits in the decision stage.
Two writes on one region                                    They commit in arrival order.
Two copy-dones of one copy                                  The first counts and the second is dropped.
``PORT_RETIRE`` of a volume's port during its copy          A successful copy-done is handled as failed. The bit
                                                            stays set and the region is copied on a later pass.
Copy issue and ``INVALIDATE`` of the window's volume        When the entry read at issue is not valid, the window
                                                            closes without a copy and the bit stays set.
Command written while another runs                          Refused.
AXI4-Lite read and write waiting together                   Served one after the other. The order is free.
Core reset and an AXI4-Lite access to a core register       The access completes with SLVERR, unless the core
                                                            acknowledged it before the reset, in which case it
                                                            keeps the core's response.
``wr_valid`` while ``wr_link_up`` is low                    The descriptor is ignored.
==========================================================  ========================================================
