Trial runs of release 1.4
=========================

Release 1.4 mends six faults of release 1.3 in the RTL (commit 115b37c, then 271816a). Its first ``make signoff``
(run trial-1.4a, a clean clone of 115b37c) synthesized 61,553 cells against 60,936 for release 1.3's RTL, and was
stopped at the start of the tree stage, since 617 more cells would have taken the placed-cell goal (at most 67,500,
66,928 in release-1.3) out of reach.

To find the cost of each change, release 1.3's RTL was synthesized with one change at a time (``make synth``, the
flow's own script, in a copy of commit e5e6c6c with the changed files put in):

=====================================================  ===========  ========
RTL                                                    Cells        Change
=====================================================  ===========  ========
release 1.3 (e5e6c6c)                                  60,936       \-
replica queue bypass                                   61,034       +98
fan-out register drops a retired port                  61,032       +96
age counter of 21 bits                                 60,959       +23
AXI half's reset synchronizer and write-data gate      60,983       +47
retirement zone, a pointer for each port, with age     61,623       +687
retirement zone, one pointer, with age                 61,268       +332
all changes, a pointer for each port (115b37c)         61,553       +617
all changes, one pointer (271816a)                     61,275       +339
=====================================================  ===========  ========

The zone with a pointer for each port costs three 11-bit registers, three comparators and their enables, and the
flat mapping moved a few hundred more cells around them. One pointer, saved at the latest walk's start, with the set
of ports walked since the table last passed such a pointer, flags a superset of the same parents: when walks of two
ports overlap, a later parent that one of those replicas rejected is marked too, at the cost of a copy that was not
needed. Commit 271816a takes it, and run release-1.4 is its ``make signoff``.

Not run: the flow beyond placement for trial-1.4a (its placement log gave 64,386 cells, against 64,170 for run
release-1.4), and no synthesis of the other orders of the changes.
