Jhansi-MWT design review
========================

The plan was reviewed against the requirements by working concrete cases through it: areas and pin counts against
the floorplan, timing budgets across boundaries and corners, clock and power plans, and the block's own hazards. A
second review covered the later changes to map handling, replica failure and scan timing. Each finding below has its
failing case, a severity, the fix that the specification now carries (or the reason for none), and the test or run
that covers it. Bench runs are named by their ``+test=`` value in the top-level testbench. Own checks are named by
their make target, all of which ``make signoff`` runs.

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Write W to regions 5 and 7 commits in the cycle in which a window opens on 5 with the allocation pointer at
       40, then waits in fan-out for a full queue. If the slot is taken later, the reclaim pointer already equals
       40 and the copy leaves before W reaches the replicas, so the copy's clear can erase W's later miss. With a
       strict reading of the barrier an idle table and a held write deadlock.
     - serious
     - A write takes its slot at commit in the decision stage, pointers are 11 bits, and the barrier is met when
       the reclaim pointer equals the pointer saved at window open.
     - pipeline model, ``holds`` (full replica queue at window open)
   * - R2
     - W1 on regions 10 and 11 waits for window X on 10. Window Z opens on 11 while W1 waits, and W1's hit bits,
       registered once, never see Z. X closes, W1 commits during Z's copy, and Z's clear hides W1's miss.
     - serious
     - At the edge that opens a window, its hit bit is set in every write on its region that enters or stays in
       the compare register or enters the holding queue. Later writes are compared with it, and no window opens on
       a region that a held write covers. A closing window clears its hit bits.
     - pipeline model, ``holds`` (windows that open while spanning writes wait)
   * - R3
     - Back-to-back writes fill the map pipeline while one is held. The macro output lasts one cycle and the next
       entry has no register to land in, so a write leaves with another write's entry.
     - serious
     - A macro read starts only when a register is sure to take its data, for map, table, bitmap and queue reads.
       Map lookups are limited to three in four cycles, which leaves the fourth for register and scanner access.
     - ``back_to_back``, ``random_ready``
   * - R4
     - The kit's memory models OR each write into the old word and drive X when idle, so a reused table slot
       returns a mixed host tag and a bitmap clear never clears.
     - serious
     - The project models all three macros with plain overwrite and stated read-during-write and idle behaviour,
       named in the sign-off configuration.
     - ``wrap`` (2,600 parents through the table, bitmap cleared by command)
   * - R5
     - A write to a region under copy is held. With strict in-order processing every later write of any volume
       waits for the drain and the copy, which can take over 10,000 cycles.
     - serious
     - Held writes move to a 4-entry holding queue, later writes to other regions go on, held writes commit in
       arrival order per region, and only a full holding queue stalls.
     - pipeline model, ``holds`` (rate of other volumes while one write is held)
   * - R6
     - A duplicate acknowledgement counts down a parent twice, and after a core reset an old acknowledgement or
       copy-done lands on a new parent or window.
     - serious
     - The scoreboard keeps a pending mask per port and a generation per slot, windows carry a generation,
       returns echo both, unmatched returns are dropped and counted, and a core reset is a link reset.
     - message model, ``drops`` (duplicate, unexpected and stale returns, also across a core reset)
   * - R7
     - After a core reset alone the FIFO's descriptors and credits are lost, and 8 new credits overflow the FIFO of
       a sender that still holds 3.
     - serious
     - ``wr_link_up`` is low during reset and walk, the sender holds its count at zero while it is low, and the
       block returns 8 credits one a cycle after the walk.
     - ``resets`` (core reset mid traffic, descriptors sent while the link is down, an access in the first cycle
       after each reset)
   * - R8
     - A volume's region shift changes while a bit is set, so the scanner copies the wrong range and a window
       opened under the old shift no longer covers new writes.
     - serious
     - A valid entry cannot be rewritten. A volume is invalidated, drained, its windows closed and its bitmap
       prepared before it is mapped again, and the entry is written whole from the staging registers.
     - message model, ``map_change`` (refused and permitted changes)
   * - R9
     - A registered valid/ready output either drops a word when ready falls or sends it twice when ready stays
       high, if ready reaches only a flop.
     - serious
     - A ready input drives the hold select of its own interface's output registers, within the port budget.
     - ``random_ready`` (random ready on every output, every transfer checked once)
   * - R10
     - With port bands on every edge and logic channels between every macro column, the twenty macros do not fit
       a 210 um core.
     - serious
     - Macro columns flush with the north and south edges in back-to-back pairs, channels north to south, port
       bands only west and east.
     - place-w16 (runs record), ``floorplan-checks`` in CI

Minor findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Flops behind a clock gate that is off during reset never reset.
     - minor
     - Every gate in front of a flop with a reset value is enabled while its domain is in reset.
     - ``check-netlist-reset`` (four-state netlist simulation through reset)
   * - M2
     - An AXI4-Lite access to core state during a core reset would hang.
     - minor
     - It completes with SLVERR.
     - ``resets``, ``cdc``
   * - M3
     - One-cycle core events are lost or doubled across the 2:1 clock boundary.
     - minor
     - Requests and replies are level handshakes, and counters are in the core domain.
     - ``cdc`` (a reset in each cycle of a register access between the clocks)
   * - M4
     - A write at LBA 2^48-1 of length 2 wraps its end region.
     - minor
     - The end is computed with its carry, and length zero is an error.
     - ``errors``
   * - M5
     - The bitmap does not survive a core reset.
     - minor
     - The specification states it, ``RESYNC_REQUIRED`` reports it, and ``BITMAP_SET`` is required before
       mapping (see S1).
     - ``map_change``, ``resets``
   * - M6
     - A replica that never acknowledges stops in-order reclaim for every volume.
     - minor
     - An age counter raises ``REPLICA_STALLED``, and ``PORT_RETIRE`` lets the other replicas complete (see S3).
     - ``stall``
   * - M7
     - A region whose copy keeps failing starves a held write.
     - minor
     - No window opens on a region that a held write covers.
     - ``holds`` (a write held under a failing copy)
   * - M8
     - Macro inputs need 50 ps of hold at every corner, about 5,300 buffers if fixed by buffering.
     - minor
     - Macro clock pins are placed about 40 ps before their input registers, and remaining buffers are counted.
       The plan placed them 30 ps after, which adds to the hold requirement instead of covering it, so the sign
       was reversed.
     - hold report of the first routed run (not run yet)
   * - M9
     - The flop estimate was low, so scan chains are longer than planned.
     - minor
     - The first placement at 16 windows (place-w16) has 14,620 flops, in chains of 970 or 971 and one of 101.
     - ``check-scan-chains`` (shift simulation through every chain)
   * - M10
     - Acceptance to the first replica descriptor is exactly 8 cycles with no spare stage.
     - minor
     - Fan-out loads the east output register directly.
     - ``workload`` (latency assertion on every uncontended write)
   * - M11
     - A throughput measured at an offered rate of one write in four cycles shows only the offer.
     - minor
     - The workload offers writes as fast as credits allow and measures over 5,000 cycles.
     - ``workload``
   * - M12
     - LVT clock buffers show about 1.5 times their typical slew at the slow corner.
     - minor
     - The tree is built to 60 ps at typical, and any clock-path slew limit is measured at every corner.
     - ``check-clock-slew``
   * - M13
     - With ``scan_en`` held at 1 in the flow, the timer leaves gated registers untimed in shift mode.
     - minor
     - The flow's shift constraints leave ``scan_en`` free, and sign-off's modes hold it (see S4).
     - ``check-shift-hold``
   * - M14
     - The 1,024 slots cover only a bounded replica round trip.
     - minor
     - The specification states the round trip for which the rate holds, about 4,000 cycles.
     - specification, Return path (derivation). The ``workload`` run acknowledges 40 to 300 cycles late and does
       not approach the bound.
   * - M15
     - A map entry written as two 32-bit halves can be seen half-written.
     - minor
     - It is committed whole from the staging registers.
     - ``back_to_back``, ``map_change``
   * - M16
     - A stall that ends between two reads of ``STATUS`` is never seen, because ``REPLICA_STALLED`` follows the
       table's stall flag and falls after the next completion (releases 1.0 and 1.1).
     - minor
     - ``REPLICA_STALLED`` is sticky and W1C. Release 1.2 made it as a metal-only ECO, and release 1.3 has it
       in the RTL (``mwt_csr``).
     - ``sticky_stall`` (run ``stall,sticky_stall``), and the ``[[fault]]`` of the sign-off configuration, which
       plants the read-only bit
   * - M17
     - Every macro clock toggles in every cycle, and the kit's macro Liberty puts all macro power on the clock
       pins whatever the enables are, so the 20 macros drew 62.1 mW of the block's 125.71 mW at the workload
       (power report of run release-1.2), although the workload reaches each macro in a fraction of its cycles.
     - minor
     - Each macro clock pin is gated inside its wrapper by the access that the wrapper already decodes (``ce``, or
       ``wen`` and ``ren`` for the register file's two clocks), with ``scan_en`` as test enable.
     - bench, mutants and sign-off equivalence on the gated RTL; power and each macro's clock-enable duty on the
       workload in the release record

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A volume on replicas A, B and C has a stale region on B. C is replaced by D, which needs the volume
       invalidated, its words cleared and the entry rewritten, so the stale record is lost and D is never filled.
       A core reset clears the whole bitmap with no command to set the bits again.
     - serious
     - ``BITMAP_SET`` sets all four words of a volume. Mapping after a core reset or with a changed replica set
       requires it, and ``BITMAP_CLEAR`` permits mapping only with the same replica set and shift.
     - message model, ``map_change`` (nothing prepared after reset, changed set refused until set)
   * - S2
     - A write that has read its map entry but holds no slot escapes the drain barrier of an invalidation, and
       later reaches the old replicas and marks a region under the old shift.
     - serious
     - ``INVALIDATE`` clears the valid bit first, waits until no write of the volume that read the valid entry
       remains between map read and commit, and only then saves the allocation pointer and waits for the barrier,
       latched once reached, and the volume's windows. A window whose volume is no longer valid at copy issue
       closes without a copy and leaves its bit set.
     - message model, ``map_change`` (``INVALIDATE`` behind a held write)
   * - S3
     - One silent replica stops every volume once the table fills, no drain can complete, and the only way out, a
       core reset, destroys the bitmap.
     - serious
     - ``PORT_RETIRE`` counts the port's pending, queued and new descriptors as rejected, so dirty bits are set and
       parents complete, and drops its acknowledgements until ``PORT_RESTORE``. A successful copy-done counts as
       failed when a port of the volume was retired while the copy was outstanding.
     - message model, ``stall``
   * - S4
     - Shift mode is timed with ``scan_en`` at 1, so registers behind clock gates get no hold check on extracted
       parasitics, and a 10 ps hold miss between two scan flops on different gated branches passes sign-off.
     - serious
     - An own check times shift hold with ``scan_en`` free on the extracted final layout at the slow and fast
       corners with OCV, and fails on any violation or unclocked scan register.
     - ``check-shift-hold``

Faults of release 1.3
---------------------

These were found in release 1.3 by tests at the block's ports and by working through its reset crossings, and
release 1.4 mends them in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Write W to region 17 on ports 0 and 1. Replica 1 rejects it, replica 0 writes the data and stops before it
       acknowledges. ``PORT_RETIRE`` of port 0 walks W's slot as a rejection, W completes FAILED and no bit is set,
       so after the port is restored the replicas differ and nothing records it.
     - serious
     - A rejection that the retirement walk enters leaves the replica's copy unknown. The table flags the records
       that it passes on before the allocation pointer saved at the walk's start, and the completion unit marks a
       flagged FAILED parent like a PARTIAL one. A port retired at commit still marks nothing.
     - ``retire_written`` (run ``stall,sticky_stall,retire_written``), with the reference model's
       marking rule; message model, whose variant with release 1.3's rule leaves a stale replica unmarked
   * - F2
     - Parent P waits in the fan-out register for room on port 1 while port 0 is retired and restored. The walk
       counts P as rejected on port 0, but P's descriptor is still sent to port 0 after the restore, and replica 0
       writes data that the completion reports as rejected.
     - serious
     - The fan-out register drops a port from the ports that a waiting parent still needs as soon as the port is
       retired.
     - ``retire_fanout`` (run ``drops,retire_fanout``)
   * - F3
     - Back-to-back writes reach the replicas 4 to 11 cycles late (8, 12, 12, 15, 15, 18, 18 and 21 cycles for a
       burst of eight), because the queue bypass is refused while the output register holds a descriptor that the
       replica takes in that cycle.
     - minor
     - The bypass counts an output register that empties in the same cycle as free. The specification states the
       queue's own read rule and drain rate.
     - ``burst`` (run ``back_to_back,burst``: latency on every port of two bursts, and a full queue's
       drain), ``holds``
   * - F4
     - With ``AGE_LIMIT`` at its reset value FFFFF, ``REPLICA_STALLED`` is never set, because the 20-bit age
       counter stops at FFFFF and never exceeds the limit.
     - minor
     - The age counter has 21 bits.
     - unit bench ``tb_return`` (``make unit``), with ``AGE_LIMIT`` at FFFFE and FFFFF
   * - F5
     - The core reset, asserted asynchronously, reaches the AXI half's registers through combinational paths of
       different delay. Near an ``axi_clk`` edge, ``s_axi_bvalid`` answers a write with SLVERR while ``req`` takes
       the grant, and the abandoned request answers the same write again.
     - serious
     - The AXI half sees the core reset only through ``init_busy`` and a two-stage ``axi_clk`` synchronizer.
     - unit bench ``csr_reset_tb`` (``make unit``), which delays one group of registers' view of the reset
       and sweeps it across an access, and ``cdc``
   * - F6
     - An AXI4-Lite reset that reaches the write-data clock gate before ``req`` reloads the write data from the bus
       while ``req`` takes the grant, so the core carries out a write that the master never sent.
     - serious
     - The write data and strobes load only on the W handshake and ``req_write`` has no reset, so the core sees an
       AXI4-Lite reset only through ``req``.
     - unit bench ``csr_reset_tb`` (``make unit``)
