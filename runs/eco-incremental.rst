eco-incremental: the ECO stage as an incremental reroute with slew, capacitance and fanout repair
==================================================================================================

The ECO stage of ``flow/mwt/eco.tcl`` ran directly with ``openroad -exit -no_init -threads 6`` and the environment
that ``BACKEND_ENV`` gives (``NUM_CORES=6``, ``ROUTE_THREADS=6``), on a copy of fifth-pass's routed database
(``5_route.odb``) in a scratch build folder (``/var/cache/mwt-h-eco/build3/mwt``). Hold at FF on that database is
+0.1 ps, so the test set ``ECO_HOLD_MARGIN=5`` to make hold repair add buffers. The flow keeps 2 ps. ``make`` was
not run.

Cause of the earlier failure
----------------------------

``DRT-0245`` (``skipped writing guide updates to database``) is an information message that the detailed router
prints in every run, fifth-pass's own detailed route included. It says that the router keeps its guide patches to
itself. It does not mean that the changed nets had no guides. In a probe on fifth-pass's routed database,
``global_route -start_incremental`` after ``read_db``, one inserted buffer, ``detailed_placement`` and
``global_route -end_incremental`` rerouted the two changed nets (``GRT-0009``) and wrote guides over every pin of
both, while the other 76,351 nets kept theirs.

The earlier stage chose the nets to rip up from the added and resized cells alone. A net whose pins changed in
another way (a pin swap, a removed buffer, a port net split by a new buffer), or whose guides the global router
rewrote, kept its old wire, and the detailed router then met a wire that no longer reached its pins. The log of
the first-pass stage that failed on ``scan_in[8]`` is no longer at hand, so which of these cases broke that net
was not reproduced. That stage also extracted before it wrote its database, which drops the router's patches on
every net (second-pass).

Fix
---

The stage now works as follows.

- The routed database is extracted by a child ``openroad`` session of the same script, and the stage reads that
  SPEF for SS and FF. The session that edits and writes the database never extracts before it has written it.
- The stage acts on negative setup, on hold under ``ECO_HOLD_MARGIN``, or on any pin over its ``max_slew``,
  ``max_capacitance`` or ``max_fanout`` limit at SS or within 5% of its slew or capacitance limit, as
  ``report_check_types`` gives them. No fanout limit applies to this block. The rule for pins within 5% was added
  after the test run below, which acted on hold under the margin and on the pin over its slew limit.
- The driver of each pin within 5% of a slew or capacitance limit is first swapped to its SLVT twin of the same
  footprint (``swapMaster``), before the incremental global route starts, so that its nets keep their wires and
  guides.
- Inside ``global_route -start_incremental``: ``repair_design`` with 5% slew and capacitance margin, setup and hold
  repair, and ``detailed_placement`` with every unchanged cell locked.
- Every net whose pins, cells, cell positions or masters differ from before the repair has its wire destroyed
  before ``global_route -end_incremental``. After it, every other net whose guides changed loses its wire too, and
  every net to be routed must have guides over each of its pins, or the stage stops.
- ``detailed_route`` follows. On ``DRT-1231`` the nets named are ripped up as well and the route is run again, up to
  three times.
- Fill, ``check_placement`` and the database written, then a new extraction for the figures after the ECO.
  ``eco.txt`` lists the cells added, resized and swapped, the nets rerouted (count and up to 30 names), the
  router's violation count, and the slacks and worst slew, capacitance and fanout before and after.

Results
-------

The stage took 17.7 minutes (1,059 s, 18.7 GB at peak), of which the detailed route took 12.2. The SLVT swap of
``u_owt.g_entry[951].rejected[2]`` (SDFHx1) took ``u_csr.stored_valid/SI`` from 322.4 to 280.3 ps with its wires
unchanged. ``repair_design`` then added one repeater (``wire16746``) on the ``scan_in[4]`` port net, whose
``scan_in_buffer_4/A`` stood at 310.3 ps, inside the 5% margin. Hold repair found 29 endpoints under the 5 ps
margin and added 15 buffers. Thirty nets were routed again and no net needed new guides alone. The router
reported 41 violations after its first iteration and 0 after its second::

    [INFO DRT-0199]   Number of violations = 41.
    [INFO DRT-0199]   Number of violations = 0.
    cells added 16, resized 0, swapped to SLVT 1, removed 0
    nets routed again 30, 0 of them for new guides alone
    router violations 0

=====================================  ======================  ======================
Figure (SS unless noted)               fifth-pass, routed      After the ECO
=====================================  ======================  ======================
Setup WNS                              +22.8 ps                +22.8 ps
Hold WNS SS                            +22.0 ps                +25.0 ps
Hold WNS FF                            +0.1 ps                 +5.0 ps
Worst slew                             322.4 ps                302.0 ps
Pins over a limit                      1                       0
Worst capacitance (limit 23.04 fF)     8.22 fF                 8.22 fF
Cells added, resized, swapped          \-                      16, 0, 1
Nets routed again                      \-                      30
Router violations                      0                       0
Stage time                             2.7 min (copy)          17.7 min
=====================================  ======================  ======================

The worst slew after the ECO is ``place7499/A``, which the stage did not touch. The figures after the ECO were
checked in fresh sessions on the written ``5_2_eco.odb``. A new extraction gave the same slacks and limits as the
stage. Every one of the 76,367 signal nets with two or more terminals has a wire, and a scratch open-net check
(wire shapes joined by layer overlap and vias, every terminal on one connected set) found none open. The same
check flagged ``_013878_`` when one of its shapes was left out. The router's standalone check (``drt::check_drc``)
gave 298 markers on the ECO database and the same 298, marker for marker, on fifth-pass's routed database, which
sign-off's routing check had passed.

What failed or was not checked
------------------------------

- The first order of repairs, ``repair_design`` after hold repair, stopped with ``RSZ-0074`` (``Failed to build
  tree from global routes for pin '_082006_/Y' and net '_041486_'``). ``repair_design`` now runs first.
- The nets that ``repair_design`` rebuilds lose their extracted parasitics (``EST-0027``). After the repeater on
  ``scan_in[4]``, hold repair read -25.4 ps at ``u_owt.write_data[26]/SI`` and put three buffers on that path,
  whose extracted hold slack is now +69.8 ps. The stopped run with the other order needed 8 hold buffers, not 15.
- The retry on ``DRT-1231`` did not occur in this run and is untested, as is the path for nets whose guides change
  while their pins do not (0 such nets here).
- The incremental global route sees only the nets that it reroutes (0.01% usage in a probe), so it ignores the
  congestion of the others.
- ``detailed_route`` was not run again in a fresh session. The 298 markers of the standalone check were not
  examined, since fifth-pass's routed database gives the same set.
- ``make eco`` was not run. The target-specific export of ``ECO_OPENROAD`` was checked in a scratch makefile only.
  The branch that copies the routed database when nothing needs mending was not run again, and neither were the
  finish stage, the GDS and sign-off on the result.
- Three earlier runs of the test led to this script. The first, with the same order of repairs, was stopped during
  its detailed route to free memory. The second is the ``RSZ-0074`` stop above. The third, before clock drivers
  were kept out of the swap and while the stage still acted on hold under ``ECO_HOLD_MARGIN`` rather than on
  negative hold, gave the same 16 cells, 30 nets and figures as the table.
