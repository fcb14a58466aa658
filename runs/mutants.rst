mutants: tests for the three surviving mutants
==============================================

At the RTL freeze three mutants survived the bench. This record gives what each one changes, the test that now
tells it apart from the design at the ports, and the mutant counts before and after. The RTL is unchanged. The
bench (``tb/mwt_tb.sv``) has three new checks, and the Jhansi-MWT specification, section Overlap check and commit,
now states the cycle in which a held write commits.

Both runs are ``signoff run signoff/mwt.toml --only design,bench,mutants,coverage``, each with its own output
folder, from the working tree of commit d34563b. The first ran with the bench as committed, the second, with
``-v``, on the new bench. What each mutant changes is taken from the first run's ``mutants/mutants.csv``. The new
bench adds 10 us of simulated time to the twelve runs (515 us before, 525 us after), most of it in ``test=holds``.

==========================  ==================  ==================  ===========
Figure                      Before              After               Bar
==========================  ==================  ==================  ===========
Bench runs                  12 of 12 pass       12 of 12 pass       all
Line coverage               99.9%               99.9%               90%
Branch coverage             99.6%               99.6%               90%
Mutants, all modules        28 of 30            30 of 30            26
Mutants, control logic      19 of 20            20 of 20            14
``parents_per_kcycle``      332                 332                 250
==========================  ==================  ==================  ===========

The first run printed the survivors::

    PASS  mutants      2 of 2 items passed, 262 s
            note: survivor 7 (all): rtl/mwt_clock_gate.v:8: u_bitmap.bank[0].u_out_gate.clk inverted at pin CLK of u_owt.g_entry[385].u_gate.u_icg
            note: survivor 26 (all): rtl/mwt_overlap.v:399: u_overlap.held_leave[0] stuck at 0 in '~held_leave', in the logic of u_overlap.held_clear (Yosys's $not, pin A, bit 0 of 4)
            note: survivor 105 (control): rtl/mwt_csr.v:135: '~(req & req_write)' stuck at 1 in 'aw_have & w_have & ~s_axi_bvalid & ~(req & req_write)', in the logic of u_csr.write_waiting

Its report gives "28 of 30 caught (0 others proved equivalent)" over all modules and "19 of 20 caught (1 others
proved equivalent)" in control logic. The second run printed::

    PASS  mutants      2 of 2 items passed, 252 s
            pass all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
            pass control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

Mutant 7 now fails ``test=wrap``, mutant 26 ``test=holds`` and mutant 105 ``test=cdc``, each on its new check. The
two new checks that no mutant reaches were seen to fail on a scratch copy of the bench. With the undisturbed time
set one cycle short, ``test=cdc`` stopped with ``AGE_LIMIT read cut by a core reset answered after its undisturbed
time``. With both last acknowledgements in even cycles, ``test=wrap`` stopped with ``the lone parents completed
alike with acknowledgements in either phase`` (both at 11 cycles). The uncovered points are unchanged. During the
work one version of the ``test=cdc`` change let the AXI master's random draws depend on the new flag, which moved
the random sequence and lost the branch ``else if (pend & ~req)`` of ``mwt_csr``. The draws are now made as before
and then overridden.

Held write released one cycle later (mutant 26)
-----------------------------------------------

The mutant holds bit 0 of ``held_leave`` at zero in the wait term of ``held_clear`` for holding-queue entry 2. An
entry becomes eligible when its hit bits and its mask of older entries are clear after the edge, and the mask bit of
an older entry that commits is removed at the edge of its commit. With the mutant, a write in entry 2 that waits
only for entry 0 sees entry 0's commit one edge late and commits one cycle later.

The bench had no bound on the spacing of held writes. A first version of the new sequence, three writes of one
region in entries 0, 1 and 2, did not catch the mutant either, because the write in entry 2 then also waits for
entry 1, which commits after entry 0, so the late bit decides nothing. The new sequence in ``test=holds`` opens
windows on regions 40 and 42 of volume 4, keeps both copy-dones back, and sends a write to region 40, one to region
42 and a second one to region 40, which enter entries 0, 1 and 2. Only region 40's copy-done is answered. By the new
statement in the specification the two writes of region 40 commit in successive cycles. The first passes the empty
replica queue into the output register. The output register still holds it when the second reaches the queue, so
that one is written to the queue macro and read back, four cycles more. The bench requires the second descriptor
exactly five cycles after the first on every port, and that the write on region 42 stays held.

With the mutant the second write commits a cycle later, finds the queue empty and is bypassed. The bench stops
with ``held write 0000163a sent 2 cycles after the held write 00001638 on its region, expected 5``.

Clock-gate clock inverted on scoreboard entry 385 (mutant 7)
------------------------------------------------------------

The mutant inverts the clock into the clock gate of scoreboard entry 385, so the entry's ``pending`` and
``rejected`` flops load at the falling edge in the middle of the cycle in which their enable is high, with the
same value, instead of at the rising edge that ends it. Step by step:

1. The enable and the data come from registers (the fan-out record and merge stage 3), so the value written is the
   one the design writes.
2. The merge pipeline reads the entry in stage 1. A read in the cycle of a write sees the new bits with the mutant
   and the old ones in the design, but the design forwards stage 3 and stage 4 to the next acknowledgement of the
   slot, so ``counts`` and the dropped-acknowledgement event are the same either way.
3. The table probe reads the entry's summary (no port pending, rejected mask) into ``p1_group`` at the rising edge.
   A probe read in the cycle of the last merge write sees a clear mask with the mutant and a pending one in the
   design, which restarts the probe at the slot.
4. The probe rereads the oldest slot every second cycle until it passes, and each slot passed moves that loop by
   one cycle, so the parity of its read cycles for a given slot is fixed by the reset and the slot number. When
   the last merge write falls in a read cycle, the design passes the slot two cycles later than the mutant.

The parent's completion therefore comes up to two cycles earlier, which no check of the bench looked at. The new
sequence in ``test=wrap`` makes the parent in slot 385 the only one in the table, twice (pointer values 385 and
1,409, so the same probe phase), and has its last acknowledgement taken in a cycle of even parity from the core
reset release the first time and odd parity the second. The design completes 11 and 12 cycles after that
acknowledgement. The bench requires 11 or 12 each time and two different values. The 11 is the design's own figure
from this bench, not a number of the specification. With the mutant the second parent completes after 10 cycles
and the bench stops with ``lone parent in slot 1409 completed 10 cycles after its last acknowledgement, expected 11
or 12``.

Write response when a core reset meets the acknowledgement (mutant 105)
-----------------------------------------------------------------------

The mutant holds ``~(req & req_write)`` at one in ``write_waiting``, so the AXI half treats a write as waiting
while its own request to the core is still up. Such a write is answered by the AXI half only while the core is
busy (``write_here`` needs ``core_busy`` for a core register, and ``write_ask`` needs the link free). Step by step:

1. With the request up and not yet acknowledged when the core enters reset, the design abandons it with SLVERR at
   the same ``axi_clk`` edge, and the mutant answers SLVERR at that edge too. Same response, same cycle.
2. With the acknowledgement already registered when the reset asserts (the reset falls in the core cycle after
   the acknowledgement's edge and before the ``axi_clk`` edge that samples it), the design takes the register
   half's response, OKAY for a write of ``AGE_LIMIT``, and the mutant answers SLVERR. The response comes at the
   same edge in both.

Case 2 is seen at the ports, so a test rather than an argument answers this mutant. The existing ``test=cdc``
already put a core reset in each of 24 cycles of a write and a read of ``AGE_LIMIT``, but accepted OKAY and SLVERR
alike. It now first measures the response time of an undisturbed access (6 cycles after the address handshake for
either), makes the AXI master present address and data at once for this sweep, and then requires that no cut
access is answered later than that, and that resets in two successive cycles do not both give SLVERR at the
undisturbed time. In the design only the reset in the cycle before the acknowledgement's edge does that. With the
mutant the resets 4 and 5 cycles after submission both do, and the bench stops with ``AGE_LIMIT write answered
SLVERR at its undisturbed time with the reset 4 and 5 cycles after submission``. The read path has no such
mutant, and the same rule passes on it.

The design's answer in case 2 follows the Jhansi-MWT specification, section Register access, in which the AXI half
abandons a pending request when the core enters reset and otherwise returns the register half's response. The
Jhansi-MWT interface manual does not allow either response in so many words. Its section Requests that meet on one
resource gives SLVERR for a core reset and an AXI4-Lite access to a core register, and its section AXI4-Lite slave
(north) leaves the response time open. Read literally, that row asked for the mutant's answer in case 2. The row now says, as the
specification does, that an access which the core acknowledged before the reset keeps the core's response.

Not covered
-----------

- The held-write test decides one instance of the rule, entry 2 waiting for entry 0. The same term for the other
  entries has no sequence of its own.
- The scoreboard test is tied to slot 385. The same clock-gate fault on another entry is not caught unless that
  slot is the only parent at a merge write in a probe read cycle, which no other sequence arranges.
- The five-cycle spacing of the queue path and the 11-cycle completion of a lone parent are the design's own
  figures. The specification gives neither.
- The checks read the bench's own records of port cycles. The bench's reference model (``model/mwt_ref.sv``)
  is unchanged and has no timing of its own.
- The first core-reset sweep of ``test=cdc`` no longer adds random AXI address and data delays.
