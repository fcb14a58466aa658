# Jhansi-MWT

Jhansi-MWT is the mirrored-write fan-out and consistency tracker of the storage DPU. It takes host write
descriptors on a credit link, holds a write that overlaps a resync copy in flight, looks up the volume's replica
set, sends a descriptor to each of two or three replica ports, merges their acknowledgements into one host
completion, and records in a dirty-region bitmap every region that some replica missed. A resync scanner walks the
bitmap and issues copy descriptors. The block is one flat level, `mwt`, in Verilog with 20 SRAM macros, implemented
on ASAP7 at 850 MHz (SS, 0.63 V, 100 C, 5% OCV) by the project's own make-driven Tcl flow.

![Layout of run release-1.4b: SRAM macros outlined and named by unit, standard cells coloured by unit, the M8 and M9 supply mesh drawn lightly](runs/layout.png)

In the picture, cells that synthesis named without a unit prefix are coloured by the unit most common among the
cells on their nets, and flow buffers and the clock trees are grey. The placed picture of release 1.0 is
`runs/release-1.0-place.png`.

**Signed off.** Release 1.4 (commit 5e89f69) is built by run release-1.4b (`runs/release-1.4b.rst`): `make signoff`
on a clean checkout of commit 5bffe8b with an empty build folder, resumed in the same folder at its ECO stage after
two changes of the ECO's route (bc8ac2f, a3633fb), its record, the release run (`SIGNOFF PASS mwt`), `make views`
and `make handoff HANDOFF_RUN=release-1.4b`. Sign-off passes and every own check of that make signoff passes, the
two flow results among them: the RC correlation reads 7.22% and the stage margins 0.0 ps. Release 1.4 mends six
faults of release 1.3 in the RTL (design review, section Faults of release 1.3), each with a test that fails on
release 1.3, and its global-route estimate charges each net for the other nets in its gcells (flow document,
Global-route occupancy fit). The first layout of the release's RTL, run release-1.4 (commit 0cb9927), read 10.19%
for the RC correlation with the per-layer estimate. Goals that earlier attempts did not reach (repair buffers, clock
skew, hold at SS against release 1.0) and the reset crossing that sign-off cannot name stand in `signoff/pending`.
Release 1.3 (commit bf837ac, run release-1.3) is the same flow on the RTL before the mends. Release 1.2 (commit
4d6e200, run release-1.2) is the metal-only ECO of the sticky `REPLICA_STALLED` on release 1.1's layout and is
rebuilt from its commit, where `eco/` holds its patches and `signoff/mwt_eco.toml` its configuration. Release 1.1
is commit 3967166 and release 1.0 commit 817260f. The figures in `runs/signoff.csv` are release-1.4b's at `mwt` and
release-1.2's at `mwt_eco`.

## Targets and results

Figures come from run release-1.4b (SS 0.63 V 100 C with 5% derates for setup, SS and FF for hold), unless the last
column names another run: place-func (placement) and rtl-freeze (outline). Paths through the SRAM macros rest on
their typical-only timing views and are estimates.

| Target | Bar | Measured | Run |
|---|---|---|---|
| Core clock 850 MHz, setup at SS, 5% OCV | slack at least 0 | +42.8 ps, routed and extracted, both modes | release-1.4b |
| Hold at SS and FF | slack at least 0 | +10.6 ps at FF, +21.5 ps at SS | release-1.4b |
| Placed timing within 5% of the period | WNS at least -59 ps | +68.8 ps | place-func |
| Port budgets and port register skew | sign-off `clocks`, `sdc`, `constrained` | pass; port register skew 48.8 ps | release-1.4b |
| Clock slew at TT | at most 60 ps | 42.5 ps (sign-off `clocks` passes) | release-1.4b |
| Slew, capacitance and fanout | sign-off `electrical` | pass | release-1.4b |
| Sustained rate at triple replication | at least 250 parents per 1,000 cycles | 335 | release-1.4b (bench `workload`) |
| Acceptance to first replica descriptor | at most 8 cycles | 8, and 8, 8, 8, 9, 9, 9, 10 and 10 for a back-to-back burst of eight | bench `workload` and `burst` |
| Size | about 50,000 placed cells, 20 macros | 67,429 placed cells (61,255 synthesized), 20 macros | release-1.4b |
| Placed cells, goal | at most 67,500 | 67,429 | release-1.4b |
| Power at the workload, goal | at most 95 mW | 68.61 mW at TT (clock 6.74 mW, macros 54.85 mW), 2.68 mW leakage | release-1.4b |
| SLVT share | at most 28% of cells | 0.05% | release-1.4b (own check) |
| Outline | at most 45,451 um2, near square, 52% starting utilization | die 212.544 x 213.840 um (45,450 um2), core aspect 0.994, 56.3% routed | rtl-freeze, release-1.4b |
| Routing | signals M1 to M7, M8 and M9 for power; no violation | sign-off `grid` and `routing` pass; 0 router violations | release-1.4b |
| Static IR drop | at most 2% per rail | 0.52% (3.7 mV) | release-1.4b |
| RC correlation, capacitance | at most 10% mean error, 2,000 longest nets | 7.22% mean absolute error (-1.23% mean signed error) on the 2,000 nets, none rebuilt by a later stage (10.19% in release-1.4 with the per-layer estimate) | release-1.4b (own check) |
| RC correlation, WNS | within 58.8 ps | 7.0 ps apart (global route +40.9 ps, extracted +47.9 ps) | release-1.4b (own check) |
| Stage margins | miss at most 23.5 ps | largest miss 0.0 ps (every endpoint that met the post-CTS target of 25 ps still meets it) | release-1.4b (own check) |
| Coverage | 90% of lines and branches | 99.9% and 99.6% | release-1.4b |
| Mutants | 85% of 30, 70% of 20 | 30 of 30, 19 of 20 (the survivor cannot change an output in release 1.4, see Release 1.4) | release-1.4b |
| Scan | about 16 chains, none mixing clocks | 16 chains of 103 to 943 flops (14,245 flops), `axi_clk` flops on their own chain; shift simulation passes on all | release-1.4b (own check) |
| Four-state reset simulation | no control output unknown | pass, 576 samples | release-1.4b (own check) |
| Shift hold with `scan_en` free | no violation, no unclocked scan register | +10.6 ps at SS and FF | release-1.4b (own check) |
| LVS | pass | pass (macros taken as their LEF pins; the kit has no device-level deck) | release-1.4b |
| DRC | no error beyond a stock block's | pass: 0 markers beyond the 49,231 in rules that stock blocks break | release-1.4b |
| Murphi models | no error | messages 10,485,200 states, pipeline 1,977,084 states, no error | `make model` |
| ECO goals (release 1.2) | no cell added, removed, moved or resized; at most 42 nets rerouted | 0, 0, 0, 0; 25 nets | release-1.2 |

## Release 1.4

Release 1.4 is built by run release-1.4b (`runs/release-1.4b.rst`): `make signoff` on a clean checkout of commit
5bffe8b with an empty build folder. Its ECO stage met router violations that three incremental routes kept, so the
checkout was advanced twice with the ECO's route as the only stamped input changed (bc8ac2f, then a3633fb, whose
ECO routes the whole design in a child session when the incremental route fails), and make signoff was run again in
the same folder, from the ECO stage on. Then `signoff run signoff/mwt.toml --record` on its files (rows committed as
5e89f69), `signoff run signoff/mwt.toml --release`, `make views` and `make handoff HANDOFF_RUN=release-1.4b` at that
commit on the same files. The first layout of the same RTL, run release-1.4 (`runs/release-1.4.rst`, make signoff
of 271816a), passed sign-off and every own check but the RC correlation (10.19%).

It mends six faults of release 1.3 in the RTL. Each has a test that fails on release 1.3 and passes on release 1.4
(design review, section Faults of release 1.3):

| Fault of release 1.3 | Mend | Test |
|---|---|---|
| A FAILED parent whose descriptor the retired replica had written sets no bitmap bit | A rejection that a retirement walk entered marks the regions (`mwt_owt`, `mwt_completion`) | bench `retire_written` |
| A parent waiting in the fan-out register reaches a port that the walk counted as rejected, after its restore | The fan-out register drops a retired port (`mwt_fanout`) | bench `retire_fanout` |
| Back-to-back writes reach the replicas 4 to 11 cycles late | The queue bypass takes an output register that empties in the same cycle (`mwt_replica_queue`) | bench `burst`, `holds` |
| `REPLICA_STALLED` is never set with `AGE_LIMIT` at FFFFF | The age counter has 21 bits (`mwt_owt`) | unit bench `tb_return` |
| The asynchronously asserted core reset reaches the AXI half combinationally, which can answer a write twice | The AXI half sees the core reset through `init_busy` and its own synchronizer (`mwt_csr`) | unit bench `csr_reset_tb`, bench `cdc` |
| An AXI4-Lite reset can make the core carry out a write that the master never sent | The write data load only on the W handshake and `req_write` has no reset (`mwt_csr`) | unit bench `csr_reset_tb` |

The top-level bench keeps twelve runs, the new tests joined to existing ones. `make unit` runs every unit bench and
is a step of CI and of `make signoff`. The reset-skew bench runs two copies of `mwt_csr` whose reset reaches one group
of registers late and sweeps 361 reset times across an access. Sign-off cannot name the mend's reset crossing, since
it takes `clk` and `axi_clk` as one domain, so that bench stands in for it (`signoff/pending`, a `tool:` row).

The global-route stage's estimate now charges each net, per um of each layer, a base value plus a value for each
other net in its gcells on that layer, fitted on release-1.4's global route and extraction (`flow/tech/rc_occupancy.txt`,
`runs/rc-correlation.rst`, attempt 5). On release-1.4b, a layout that the fit had not seen, the RC correlation
reads 7.22% against release-1.4's 10.19%.

| Figure | release-1.3 | release-1.4 | release-1.4b |
|---|---|---|---|
| Synthesized cells | 60,916 | 61,255 | 61,255 |
| Placed cells | 66,928 | 67,456 | 67,429 |
| Hold buffers | 1,229 | 1,548 | 1,506 |
| Repair buffers | 5,020 | 4,894 | 4,909 |
| Clock tree buffers | 1,583 | 1,592 | 1,592 |
| Setup at SS | +39.1 ps | +29.6 ps | +42.8 ps |
| Hold at FF, at SS | +11.5 ps, +19.6 ps | +11.7 ps, +22.7 ps | +10.6 ps, +21.5 ps |
| Power at the workload (clock) | 75.33 mW (7.15 mW) | 68.61 mW (6.73 mW) | 68.61 mW (6.74 mW) |
| Clock skew, sign-off | 118.5 ps | 129.1 ps | 129.6 ps |
| Port register skew | 49.8 ps | 49.7 ps | 48.8 ps |
| Clock slew at TT | 43.4 ps | 59.5 ps | 42.5 ps |
| IR drop | 0.75% | 0.52% | 0.52% |
| RC correlation, capacitance | 9.76% | 10.19% | 7.22% |

The macros draw less than in release 1.3 because the bypass takes every descriptor of the workload, whose replicas
are always ready, so the queue register files are not clocked at all in it. Clock power (6.74 mW) meets its goal of
at most 7.06 mW.

Verdicts as printed: make signoff's sign-off step `SIGNOFF PASS mwt: 29 passed; not applicable: lock, frozen,
antenna, rebuilt, levels` (its record check read the rows that the record run had written into the checkout while
it ran); every own check passed, `PASS check-rc-correlation` among them, with the RC fit, the unit benches and the
three self-tests, and it ended `make signoff passed`; the record run `SIGNOFF PASS mwt: 28 passed; not applicable: lock, frozen, antenna,
rebuilt, levels, record`, which wrote `runs/signoff.csv`; the release run (`--release`) `SIGNOFF PASS mwt: 29
passed; not applicable: lock, frozen, antenna, rebuilt, levels`.

Not reached (listed in `signoff/pending`): repair buffers 4,909 against at most 4,500, sign-off clock skew 129.6 ps
against at most 100, and hold at SS +21.5 ps against release 1.0's +24.3. One mutant of the bench's draw survives,
`'~(req & req_write)' stuck at 1` in `u_csr.write_waiting`: the term matters only while the AXI half sees the core
busy with its acknowledgement high, which release 1.4 cannot reach, since the core reset clears the acknowledgement
at the edge at which it sets `init_busy`.

## Release 1.3

Release 1.3 is built by run release-1.3 (`runs/release-1.3.rst`): `make signoff` on a clean checkout of commit
0a85d3e with an empty build folder (one commit of run records, 69e566e, was made while it ran), then, once it had
ended, `signoff run signoff/mwt.toml --record` on its files (rows committed as bf837ac), `signoff run
signoff/mwt.toml --release`, `make views` and `make handoff HANDOFF_RUN=release-1.3` at that commit on the same
files.

- Release 1.2's change in the RTL: `REPLICA_STALLED` is sticky and write-1-to-clear in `rtl/mwt_csr.v`, and the
  bench, reference model and `design.json` are release 1.2's. The read-only bit of releases 1.0 and 1.1 is a
  `[[fault]]` of `signoff/mwt.toml`, which the bench catches. The metal-ECO scripts are the library `flow/eco`
  with its self-test (`make eco-selftest`).
- Macro clock gating: each macro clock pin is fed through the project's clock gate in its wrapper (`ce` for the
  256x64 and 256x128 macros, `wen` and `ren` for the register files' `wclk` and `rclk`), with `scan_en` as test
  enable. The macros' Liberty power fell from 62.11 to 11.69 mW at the workload's clock-enable duty (12.5% for the
  table macros, 4.8% for map and bitmap, 24.8% for the register files).
- The tree plan hangs each macro gate beside its pins, 50 to 110 ps ahead of the macro's input registers at SS
  (estimate); shared feeds, delay cells ahead of early gates and aligned port registers. Hold repair uses the
  kit's `HB4xp67` delay cells, and the stages after the tree read the SDC on their wires, so that their port timing
  counts from the register that sign-off counts from.

| Figure | release-1.2 | release-1.3 |
|---|---|---|
| Placed cells | 70,147 | 66,928 |
| Hold buffers (on data pins) | 3,993 (2,969) | 1,229 (1,137) |
| Repair buffers | 5,483 | 5,020 |
| Clock tree buffers | 1,553 | 1,583 |
| Setup at SS | +66.2 ps | +39.1 ps |
| Hold at FF, at SS | +8.4 ps, +12.7 ps | +11.5 ps, +19.6 ps |
| Power at the workload (clock) | 125.71 mW (7.06 mW) | 75.33 mW (7.15 mW) |
| Clock skew, sign-off | 141.6 ps | 118.5 ps |
| Port register skew | 35.2 ps | 49.8 ps |
| IR drop | 0.82% | 0.75% |
| RC correlation, capacitance | 9.80% | 9.76% |

Verdicts as printed: make signoff's sign-off step `SIGNOFF FAIL mwt (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels`, because power and setup moved from release
1.2's record (`fail power_mw: 75.332, recorded as 125.71 (within 2.51)`, `fail setup_slack_ns: 0.039116, recorded
as 0.066185 (within 0.0235)`); every own check passed, with the RC fit, `views-selftest` and `eco-selftest`, but
`checks-selftest` failed on its new case for rebuilt nets, whose bad input made the RC check fail on another branch
with other words, so make signoff ended `make signoff failed: signoff checks-selftest` (case fixed in 594d010, and
`PASS: checks selftest, every own check failed on its bad input` on the run's files at that commit); the record run
`SIGNOFF PASS mwt: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record`, which wrote `runs/signoff.csv`; the release run (`--release`) `SIGNOFF PASS mwt: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels`.

Not reached (listed in `signoff/pending`): repair buffers 5,020 against at most 4,500, sign-off clock skew 118.5 ps
against at most 100, clock power 7.15 mW against at most 7.06, and hold at SS +19.6 ps against release 1.0's +24.3.
Setup at SS (+39.1 ps) lost 27.1 ps against release 1.2 on input-port paths into `u_ingress.arrival`, which carry
two `HB4xp67` for hold at FF.

## Release 1.2

Release 1.2 makes `STATUS.REPLICA_STALLED` sticky and write-1-to-clear, as a metal-only ECO on the spare cells of a
frozen base. It is built by run release-1.2 (`runs/release-1.2.rst`): `make signoff` on a clean checkout of commit
f60c385 with an empty build folder (the checkout advanced to 6a857d9 during the run, with no stamped input
changed), `signoff run --record` at `mwt` and at `mwt_eco` on its files while its sign-off branches ran (rows
committed as 75ca133), then `signoff run --release` at both, `make eco-views` and
`make eco-handoff HANDOFF_RUN=release-1.2`.

- The base (`build/mwt`, configuration `mwt`) is what `make` builds from the repository's RTL, which is release
  1.0's, with the flow of release 1.1 and three changes: the ECO stage fails on router violations left after its
  retries, the tree stage finds the entry delay's root buffer by query, and the ECO stage's last hold round. Its
  databases are equal byte for byte to those of a trial build in another folder.
- The change is in `eco/` at commit 4d6e200: patches to the RTL, the bench (test `sticky_stall`), the reference
  model and `design.json`, applied to a copy under `build/mwt_eco/src`, and the scripts that plan the logic on spare
  kinds (`eco/plan.py`), wire the spares and reroute the changed nets (`eco/apply.tcl`), and record the result. The
  scripts are now the library in `flow/eco`.
- The ECO (`build/mwt_eco`, configuration `signoff/mwt_eco.toml`, the same locked limits) takes 10 spares (one
  flop, five AO22, two NAND2, two inverters) and reroutes 25 nets on M2 to M5. M6 to M9 and their vias are held
  in its `[frozen]` table, with the base layers, ports, pins, pin order, outline and clock tree. Its goals of no
  cell added, removed, moved or resized and at most 42 nets rerouted are met. The pre-ECO bit, planted as its
  `[[fault]]`, is caught by the patched bench.

| Figure | release-1.1 | release 1.2 base | release 1.2 |
|---|---|---|---|
| Placed cells | 70,145 | 70,147 | 70,147 |
| Setup at SS | +66.2 ps | +66.2 ps | +66.2 ps |
| Hold at FF, at SS | +4.4 ps, +13.1 ps | +8.4 ps, +13.1 ps | +8.4 ps, +12.7 ps |
| Power at the workload (clock) | 125.71 mW (7.06 mW) | 125.71 mW (7.06 mW) | 125.71 mW (7.06 mW) |
| Wire length | \- | 714,932 um | 715,852 um |
| Spares left | 459 | 459 | 449 |

Verdicts as printed: make signoff's sign-off steps `SIGNOFF PASS mwt: 28 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults` and `SIGNOFF PASS mwt_eco: 30 passed; not applicable: lock, antenna, rebuilt,
levels`, every own check passing on both layouts with both self-tests, and `make signoff passed`; the record runs
wrote both configurations' figures to `runs/signoff.csv` while the branches ran, so the record checks of make
signoff compared against them; the release runs (`--release`) gave the same two SIGNOFF PASS lines. The ECO's
`[[fault]]` was caught by the patched bench (`stall,sticky_stall` reads `00000045` where `00000043` was expected).
Timing of the change's paths and the masks that changed are in the run record.

## Release 1.1

Release 1.1 is commit 3967166, built by run release-1.1 (`runs/release-1.1.rst`): `make signoff` on a clean
checkout of commit f3c843c with an empty build folder, then, with the checkout brought to 3967166,
`signoff run signoff/mwt.toml --record`, `signoff run signoff/mwt.toml --release`, `make views` and
`make handoff HANDOFF_RUN=release-1.1`. The two commits between them change only the flow document and
`signoff/pending`, which no stage reads, so every stage ran on the content of both. The RTL, the testbench and the
reference model are release 1.0's. The flow and the constraints changed:

- Clock trees planned from their sinks. The 1,024 entry gates of the outstanding-write table are `ICGx2` and drive
  their registers, the builder gets only the port nets and 74 gate nets, late gates and the macros are fed from
  earlier taps through chains that start at the tap, and gates near each other share one feed.
- Scan chains ordered by clock leaf after the tree.
- A signal fanout limit of 20, and spare cells in clusters named `spare_*`, off the chains.
- A 50 ps window between `clk` and `axi_clk`, at SS and at FF, carried as inter-clock uncertainty.
- Liberty models that carry the block's derates, written one corner a session.
- An ECO hold margin of 10 ps, and the RC fit of the fourth attempt.

| Figure | release-1.0 | release-1.1 |
|---|---|---|
| Placed cells | 76,073 | 70,145 |
| Clock tree buffers | 4,715 | 1,553 |
| Dummy loads | 731 | 0 |
| Hold buffers (on scan shift paths) | 6,795 (3,472) | 3,993 (633) |
| Setup at SS | +38.3 ps | +66.2 ps |
| Hold at FF, at SS | +6.4 ps, +24.3 ps | +4.4 ps, +13.1 ps |
| `clk` insertion at SS | 428.6 ps | 376.0 ps |
| Power at the workload (clock) | 126.80 mW (8.24 mW) | 125.71 mW (7.06 mW) |
| Port register skew | 45.5 ps | 35.2 ps |
| IR drop | 0.83% | 0.82% |
| RC correlation, capacitance | 10.87% | 9.81% |
| Signal nets of 30 pins or more | 635 | 0 |

Verdicts as printed: make signoff's sign-off step `SIGNOFF FAIL mwt (not signed off): 27 passed; failed: record`,
because the figures had moved from release 1.0's record; the record run (`--record`) `SIGNOFF PASS mwt: 27 passed`,
which wrote `runs/signoff.csv`; the release run (`--release`) `SIGNOFF PASS mwt: 28 passed; not applicable: lock,
frozen, antenna, rebuilt, levels, faults`; `make views` had nothing left to build. Every own check of make signoff
passed, with both self-tests. The block tolerates `axi_clk` up to 58.8 ps later and 66.7 ps earlier than `clk` at FF,
and 128.0 ps and 127.9 ps at SS.

## Release 1.0

Release 1.0 is commit 817260f, built by run release-1.0 (`runs/release-1.0.rst`): `make signoff` on a clean
checkout with an empty build folder, then `signoff run signoff/mwt.toml --release`, then `make views`. The checkout
was made at commit dd38fd1 and brought to 817260f before the sign-off step. The commits between them change only
`signoff/pending` and the flow document, which no stage reads, so every stage ran on the content of both.

Verdicts as printed: make signoff's sign-off step `SIGNOFF PASS mwt: 28 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults`; the record run (`--record`) `SIGNOFF PASS mwt: 27 passed`, which wrote
`runs/signoff.csv`; the release run (`--release`) `SIGNOFF PASS mwt: 28 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults`; `make views` had nothing left to build, since make signoff had written and read
back every view. The own checks of make signoff passed but one, `FAIL: capacitance mean absolute error 10.87 %
over 10.0 %`.

Signed off by the `signoff` command: every group that applies to the block (function, logic, layout, decks,
timing and project groups). Open at the time: the RC correlation's capacitance part (10.87% against 10%), so
release 1.0 was not signed off. Release 1.1 closed it.

Rebuilds. From commit d9786ac on, two builds of one commit in two folders give the same netlist and the same placed
design at one thread count, shown through placement on commit 1e5339a in folders of 25 and 64 characters
(`runs/rebuild-determinism.rst`). Before it, synthesis mapped the design in an order that changed from run to run.
Release 1.0 (commit 817260f) was built once, in one folder, before that fix, so a rebuild of it elsewhere gives only
an equivalent layout with figures of its own. Release 1.0's figures stand as recorded. Release 1.1 was built after
the fix, but its stages after placement were not compared across folders.

## Hand-off views

`make views` writes them from the final database into `build/mwt/views` and reads each one back: the GDS in
KLayout, the LEF and each Liberty model under a one-instance top in OpenROAD, each SDC in a fresh OpenSTA session,
and the netlist with each SPEF. `make views-selftest` feeds each read-back check a bad input that it must reject.

| File | Content |
|---|---|
| `mwt.gds` | Layout; the SRAM macros are empty cells to be filled from the kit |
| `mwt.lef` | Abstract: outline, pins, and every layer from M1 to M9 blocked |
| `mwt.v` | Final netlist with scan chains and clock trees |
| `mwt_ss.spef`, `mwt_ff.spef` | Parasitics extracted for the slow and fast corner |
| `mwt_ss.lib`, `mwt_ff.lib` | Timing models, one corner a session, from the functional SDC without driving cells |
| `mwt_func.sdc`, `mwt_shift.sdc` | Stand-alone constraints of both modes, from `write_sdc`, with the reason of each exception |
| `port_timing.txt` | The models' port timing beside the flat block's, per corner |

The integration notes (`doc/integration.rst`) give the outline, pins, supply mesh, clock insertion delays, the
tolerated skew between `clk` and `axi_clk`, port timing, power, IR drop and scan chains of run release-1.4b, written
by `make handoff HANDOFF_RUN=release-1.4b` into `doc/handoff`, and the spare cells that a metal-only change can use.

## Closed and open

Closed:

- The specification, interface manual, integration notes, flow document and design review table (the plan's
  faults R1 to R10, its minor findings and four cases of a second review, each with the test or run that covers
  it).
- Two Murphi models (`make model`), each with broken variants that it must catch; every counterexample is a bench
  case.
- The RTL at full size, with `WINDOWS` at 16, the nearest setting to the planned size (runs `place-w16`); frozen
  with the measured outline (`runs/rtl-freeze.rst`), which the locked limits now hold as a die-area goal.
- The bench: twelve runs, mutants and coverage in CI. Every mutant is caught (`runs/mutants.rst`).
- The flow from the technology set-up to GDS, extraction and hand-off views, with scan, clock trees, an ECO stage
  that reroutes only the nets it changes (`runs/eco-incremental.rst`), and the project's own checks, each of which
  fails on a bad input (`make checks-selftest`, `make views-selftest`).
- The slew miss of fifth-pass, closed at its cause: global-route repair holds slew 30% under the limit, and the
  ECO stage mends any pin over or within 5% of a limit (`runs/sixth-pass.rst`).
- A full `make signoff` from a clean checkout (release-1.0) in which every sign-off group passes, and its figures
  recorded in `runs/signoff.csv`.
- Release 1.1 (run release-1.1): planned clock trees, scan chains ordered by clock leaf, the fanout limit, spare
  cells, the 50 ps clock crossing window at both corners, Liberty models with the block's derates, and the RC
  correlation, which passes out of sample at 9.81% (`runs/rc-correlation.rst`, attempt 4). Clock buffers fell from
  4,715 to 1,553, hold buffers on shift paths from 3,472 to 633, placed cells from 76,073 to 70,145 and power from
  126.80 to 125.71 mW.
- Release 1.2 (run release-1.2): a sticky, write-1-to-clear `REPLICA_STALLED` made in metal on ten spare cells of
  a frozen base, with its own sign-off configuration, `[frozen]` table, goals and fault. The base's ECO stage now
  fails on router violations left after its retries, the tree stage finds its root buffer by query, and the ECO
  stage's last hold round lifted hold at FF to +8.4 ps, above release 1.0's +6.4 ps.
- Release 1.3 (run release-1.3): release 1.2's change in the RTL, the macro clock gates (power 125.71 to 75.33 mW),
  the tree plan for the gates, hold repair with the `HB4xp67` delay cells (hold buffers 3,993 to 1,229, placed
  cells 70,147 to 66,928), the SDC read on each stage's wires, Liberty models whose output arcs equal the flat
  block (run views-output-hold), GDS files without time stamps, and the metal-ECO scripts as a flow library.
- Release 1.4 (runs release-1.4 and release-1.4b): six faults of release 1.3 mended in the RTL, each with a test
  that fails on release 1.3, the unit benches in CI and `make signoff`, and the documents on the new rules. Clock
  power met its goal (6.74 mW). The global-route estimate charges each net for the other nets in its gcells, and
  the RC correlation fell from 10.19% (release-1.4) to 7.22% (release-1.4b). The ECO stage routes the whole design
  in a child session when its incremental route fails.

Open:

- Sign-off cannot name the reset crossing from the core reset into the AXI half's synchronizer
  (`signoff/pending`, `tool:`); the unit bench `csr_reset_tb` stands in.

- Goals not reached, each in `signoff/pending` with its cause and the attempts made: repair buffers 4,909 in
  release-1.4b (at most 4,500; four changes tried, one kept) and sign-off clock skew 129.6 ps (at most 100; four tree
  changes).
- Hold at SS against release 1.0, listed in `signoff/pending`: +21.5 ps in release-1.4b (+22.7 ps in release-1.4)
  against +24.3 ps.
- The flow and sign-off can still choose different port reference registers: sign-off chooses one a corner, each in
  a session of its own, and the flow one for both corners. In release-1.3 the own checks' worst setup (+42.0 ps)
  and sign-off's (+39.1 ps) differed by that choice.
- Size: 67,429 placed cells against a plan of about 50,000, 71 under the placed-cell goal. The outstanding-write table's scoreboard (6,144 flops,
  1,024 clock gates and two read trees) is most of it.
- Macro timing views are typical only, so every figure on a path through a macro is an estimate.
- The ECO's register keeps the spare's name, `spare_g40_flop_0`, and not the RTL's `u_csr.replica_stalled`,
  because sign-off's frozen comparison counts a renamed instance as a removed and an added cell. The ECO planner
  finds the changed registers by random simulation (1,048,576 patterns) and proves only their D functions, and it
  compares functional mode alone. Cluster `g40` has no AO22, NAND2, inverter or flop left.
- Known weaknesses: the Liberty models carry the derates by a per-port offset, so output hold read from the SS model
  and output setup read from the FF model are optimistic by the derate effect, and up to 24 ps of output hold at FF stays unexplained
  (`runs/liberty-derates.rst`). The tree's feed placement does not fully converge, and the tree's placement
  estimate of clock slew (65.1 ps at SS) breaks the flow's own 42 ps rule although the routed slew passes. Two
  uncovered points (the age counter's saturation and the scanner's `default` arm), and the scanner can pass over a
  region more than once while spanning writes to it keep arriving. The bench does not test a W1C of
  `REPLICA_STALLED` in the exact last cycle of a stall, where the stall wins. One mutant survives in `mwt_csr`
  (see Release 1.4). The retirement zone flags a superset of the parents that a walk found, and the reference model
  accepts a mark or none for every FAILED parent in that zone, so the bench checks "no bit set" weakly around
  retirements. The message model does not cover a parent that waits in the fan-out register across a retirement. The
  reset-skew bench drives a stub of the core half with a short walk, and its
  `COMMAND` sweep ends before `MAP_READ`'s response. The workload's replicas are always ready, so its power has no
  queue macro activity. The occupancy fit was made on one layout (release-1.4) and checked out of sample on one
  (release-1.4b); its count weighs every net in a gcell alike, whatever its direction or track. The ECO's
  incremental route cannot recover from a stop on a pin without an access point in its own session, so such a stop
  costs a route of the whole design (about 20 minutes). Run release-1.4b is one make signoff resumed at its ECO
  stage after two changes of that stage, not one uninterrupted run, and its sign-off step compared its figures with
  the rows that its record run had just written.

## Use

Tools: the `signoff` command, which is the project's sign-off and is required; Yosys with read_slang, OpenROAD
(with OpenSTA as `sta`), Verilator, Icarus Verilog, KLayout, the ORFS ASAP7 platform under `$FLOW_HOME`, and
rumur (Debian package) for `make model`.

| Command | What it does |
|---|---|
| `make test` | The test command, run by `.ci/run`: `signoff run signoff/mwt.toml --only lock,design,bench,mutants,coverage`, the unit benches, the flow through placement with its checks for unconstrained endpoints, unmatched constraints, illegal macros and open supply pins, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make unit` | The unit benches of `tests/unit` (front end, overlap, resync and return path), among them the reset-skew bench of `mwt_csr`; CI and `make signoff` run it |
| `make model` | Both Murphi models (about two minutes); `make model-selftest` runs their broken variants |
| `make place`, `make finish` | The flow to placement, or to the final database, GDS and extraction; a stage reruns when the content of its inputs changes |
| `make views` | Hand-off views, each read back; `make views-selftest` checks the read-back on bad inputs |
| `make clock-tree-figures` | The tree-stage database's clock tree by level and fanout, insertion and clock slew at SS, TT and FF, port register offsets, and clock power at TT with the activity of the build's sign-off run |
| `make cell-kinds` | Placed cells of the tree-stage and final databases by kind (logic, clock gates, clock tree, dummy loads, hold, spare, tie, port and repair buffers) |
| `make buffer-classes` | Hold buffers of the final layout by the clock branches of launch and capture at SS and FF, and repair buffers by the repair and stage that placed them and by unit |
| `make macro-duty` | Each macro's clock-enable duty on sign-off's workload beside its Liberty power, from `build/signoff` |
| `make eco-selftest` | The metal-ECO library on its small cases in `tests/cases/eco`, each bad input of which must fail |
| `make handoff HANDOFF_RUN=NAME` | The integration notes' tables and the layout picture from a finished run |
| `make signoff` | Everything from a clean checkout to GDS and views, then `signoff run signoff/mwt.toml` in both modes and every group, the macro duty record, the project's own checks, the RC fit, the unit benches and the self-tests |

Unit benches are in `tests/unit/` (`run.sh` and `selftest.sh` in each folder; `make unit` runs every `run.sh`). The documents are in `doc/`: the
specification, the interface manual, the integration notes, the flow document and the design review table. Runs
that decided something are recorded in `runs/`; items that are not met stand in `signoff/pending` with their
figures.
