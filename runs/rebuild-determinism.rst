rebuild-determinism: one netlist and one placement in any folder
================================================================

Runs sixth-pass and release-1.0 synthesized the same content to 62,020 and 62,034 cells (with macros), and every
later stage differed from there. This record finds the cause and shows two builds of one commit, in folders whose
paths differ in length, with the same netlist and the same placed design.

Cause
-----

The technology set-up held the build folder's absolute path, so the folder was the first suspect. It was not the
cause. Commit 0a75233 was cloned into ``/var/cache/mwt-r11a`` and ``/var/cache/mwt-r11-with-a-much-longer-folder-name-b``
(paths of 19 and 51 characters) and synthesized in both at once: the two netlists were equal, with 62,020 cells.
The same synthesis repeated in the first folder gave 62,034 cells, release-1.0's figure. Two more clones under an
empty environment, as ``make signoff`` runs, gave one of each.

The RTLIL was then written after every step of ``flow/scripts/synth.tcl`` in four runs from one checkout. The
elaborated design was the same in all four, and so was the design up to the end of ``synth -run fine:check``. The
first difference came after ``splitnets``, ``rename`` and ``opt_clean``, and from there to abc's input the four
designs held the same objects in a different order (the texts, sorted by line, were equal). abc maps the gates in
the order it reads them, so its result moved by about a dozen cells. Yosys 0.69 runs ``opt_clean`` on a thread pool
(up to 10 threads were seen in one synthesis), and some passes keep objects in sets ordered by heap address. Limiting
Yosys to one thread (``YOSYS_MAX_THREADS=1`` and ``read_slang --threads 1``) or turning off address randomization
(``setarch -R``) did not make two runs equal on its own. With both, two runs in one folder were equal, and two in
folders of different path length were not.

==============================================  =====  ===============================================
Synthesis                                        Runs   Result
==============================================  =====  ===============================================
0a75233, two folders at once                     2      equal, 62,020 cells
0a75233, rerun in the first folder               1      62,034 cells
0a75233, two fresh clones under ``env -i``       2      62,020 and 62,034 cells
RTLIL after each step, one folder                4      four orders from ``opt_clean`` on, same content
one thread and ``setarch -R``, one folder        2      equal
one thread, build folders of 25 and 54 chars    2      differ
``sort`` ahead of abc, folders of 22 and 64      4      equal, 61,005 cells
768efdb, two folders (``make place``)            2      netlists equal, four cell orientations differ
54dae82, two folders (``make place``)            2      netlists differ in two wire names
d9786ac, folders of 22 and 60 characters         4      equal, 60,976 cells
==============================================  =====  ===============================================

Fix
---

Synthesis now sorts the design by name (Yosys ``sort``) after flattening, after the fine synthesis, and ahead of the
asynchronous-clear map, abc, the tie and buffer insertion, and ``write_verilog``. This made four runs in build
folders of two path lengths equal (768efdb). A two-folder build of the next commit then differed in two wire names. The map of the reset
synchronizers' flops made an anonymous wire and an inverter for each flop, and ``techmap`` numbered them in an order
that changed between runs, which ``sort`` cannot reach. The map now names the wire and the inverters after the flop
(``u_core_reset.u_sync.stage[0].qn``), and four runs in build folders of two path lengths gave one netlist
(d9786ac).

The placement of 768efdb in two folders (``make place NUM_CORES=3``) had the same netlist, floorplan database and
timing report, but its DEF differed in the orientation of four cells: ``optimize_mirroring`` mirrored 24,751
instances in one folder and 24,752 in the other. The same command on one placed database in two folders gave equal
results, so the difference came from the state of the placement session, in which the only folder-dependent input
was the set of liberty paths from ``tech.tcl``. The technology set-up now names its libraries and RC file from the
folder that ``tech.tcl`` is sourced from (``$tech_dir/lib/ss/...``), so every checkout passes the tools the same
strings, and synthesis sources it by the same relative path (54dae82).

Two builds through placement
----------------------------

Commit 1e5339a was cloned into ``/var/cache/mwt-signoff-10`` (25 characters, the trial run of the next release) and
``/var/cache/mwt-rebuild-check-in-a-folder-with-a-much-longer-path`` (64 characters), and both were built from an
empty build folder under an empty environment at ``NUM_CORES=6``, the first by ``make signoff``, the second by
``make place``. They ran at the same time. Every file written through placement is equal, byte for byte, the
databases included (SHA-256, first 16 digits):

=========================  ================  ================
File                       Short folder      Long folder
=========================  ================  ================
``1_synth.v``              ab06a488b1ef9183  ab06a488b1ef9183
``2_floorplan.odb``        8dad10cef09b507c  8dad10cef09b507c
``3_place.odb``            55eef4558ff9230e  55eef4558ff9230e
``3_place.def``            a28ff6b336c77c67  a28ff6b336c77c67
=========================  ================  ================

The netlist has 60,976 cells with the macros, and placement left 64,497 cells without taps, with a slow-corner
setup WNS of -27.1 ps after detailed placement in both. The scan chain, spare cell and timing reports are equal too.

Later stages were not compared in two folders. They read the same set-up and run at the same fixed thread count, but
only the stages through placement are shown here to repeat.
