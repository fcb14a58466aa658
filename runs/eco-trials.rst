eco-trials: the metal-only ECO on a trial base
==============================================

The base was built by ``make signoff NUM_CORES=6`` on a clean clone of commit 8831e6e, stopped in the tree stage and
resumed from that stage at commit 7e2549d (run base-1.2-trial, ``/var/cache/mwt-signoff-16``). The ECO's steps were
then run on its final files from the working checkout, each trial with the ECO configuration's ``frozen``,
``equiv`` and ``goals`` groups (``signoff run signoff/mwt_eco.toml --only ...``).

Tree stage of the base
----------------------

The first form of the query for the entry-delay root climbed from the directly driven clock gates to the first
buffer on the ``clk`` net. That was a repeater that the builder had put on the port net, which feeds the free
registers as well, so each delay buffer moved both groups and the gap stayed where it was::

    clock: root buffer of the 1024 directly driven gates of clk is wire13876
    clock: free registers 18.9 ps after the direct gates' registers at ss   (eight times)

The run was stopped. The query now takes the highest buffer above the gates that no free register sits below, and
finds the same buffer as the name did::

    clock: root buffer of the 1024 directly driven gates of clk is clkbuf_0_clk
    clock: free registers 18.9 ps after the direct gates' registers at ss
    clock: free registers -0.1 ps after the direct gates' registers at ss

With it the base gave ``SIGNOFF PASS mwt: 28 passed`` and every own check passed.

ECO trials
----------

==========  ===============================================  ===================================================
Trial       Plan and database                                Outcome
==========  ===============================================  ===================================================
1           8 cells; the spare flop stores the complement,   ``equiv`` fails: ``u_csr.ack_rdata[1]`` and
            so that ``QN`` gives the value; the spare is     ``u_csr.replica_stalled`` differ. ``frozen`` fails
            renamed ``u_csr.replica_stalled``; M1 held       on ``clock_tree`` (the rename) and ``layer/M1``
                                                             (23 new ``VIA12`` shapes)
2           9 cells; the flop stores what the patched        ``equiv`` and ``frozen`` pass;
            register stores; renamed; clock tree except      ``cells_added=1 cells_removed=1``
3           as 2, the spare keeps its name, no except        ``equiv``, ``rtl`` and ``frozen`` (14 of 14) pass;
                                                             ``cells_added=0 cells_removed=0 cells_resized=0
                                                             cells_moved=0 nets_rerouted=25``
==========  ===============================================  ===================================================

Sign-off's equivalence pairs registers by name and compares their states, so a register of the same name that
holds the complement differs in its next state and in every function that reads it. The planner now keeps the
patched register's polarity and takes the complement for the logic that reads ``QN``, which costs one cell. The
frozen comparison counts a renamed instance as one cell removed and one added, and ``except`` lifts the
``clock_tree`` item but not the figures, so the register keeps the spare's name. The equivalence check pairs it
with ``u_csr.replica_stalled`` by function. ``VIA12`` shapes lie on M1, so M1 cannot be held while the changed nets
reach their M1 pins.

The full ECO configuration was then run on trial 3 (``make signoff-eco``), and its own checks on the ECO's layout.
The refactored ECO stage of the base (``flow/scripts/reroute.tcl``) was run on the trial's routed database in
another folder and wrote a database equal byte for byte to the trial's.
