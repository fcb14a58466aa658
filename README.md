# Jhansi-MWT

Jhansi-MWT is the mirrored-write fan-out and consistency tracker of the storage DPU. It takes host write
descriptors on a credit link, holds a write that overlaps a resync copy in flight, looks up the volume's replica
set, sends a descriptor to each of two or three replica ports, merges their acknowledgements into one host
completion, and records in a dirty-region bitmap every region that some replica missed. A resync scanner walks the
bitmap and issues copy descriptors. The block is one flat level, `mwt`, in Verilog with 20 SRAM macros, implemented
on ASAP7 at 850 MHz (SS, 0.63 V, 100 C, 5% OCV) by the project's own make-driven Tcl flow.

![Layout of run release-1.0: SRAM macros outlined and named by unit, standard cells coloured by unit, the M8 and M9 supply mesh drawn lightly](runs/layout.png)

In the picture, cells that synthesis named without a unit prefix are coloured by the unit most common among the
cells on their nets, and flow buffers and the clock trees are grey. The placed picture of the same run is
`runs/release-1.0-place.png`.

**Not signed off.** Run release-1.0 (`make signoff` from a clean checkout, flow of commit dd38fd1, sign-off of
commit 817260f, record `runs/release-1.0.rst`) gives SIGNOFF PASS from the `signoff` command (28 groups pass, 6 do
not apply), and every own check passes but one: the RC correlation's capacitance part, 10.87% mean absolute error
against 10%. It stands in `signoff/pending`, now with the 10.32% of trial run trial-1.1b. The sign-off figures are
recorded in `runs/signoff.csv` from release-1.0.

## Targets and results

Figures come from run release-1.0 (SS 0.63 V 100 C with 5% derates for setup, SS and FF for hold) unless the last
column names another run: place-func (placement), rtl-freeze (outline) and rc-correlation (the fit). Paths through
the SRAM macros rest on their typical-only timing views and are estimates.

| Target | Bar | Measured | Run |
|---|---|---|---|
| Core clock 850 MHz, setup at SS, 5% OCV | slack at least 0 | +38.3 ps, routed and extracted, both modes | release-1.0 |
| Hold at SS and FF | slack at least 0 | +6.4 ps at FF, +24.3 ps at SS | release-1.0 |
| Placed timing within 5% of the period | WNS at least -59 ps | +68.8 ps | place-func |
| Port budgets and port register skew | sign-off `clocks`, `sdc`, `constrained` | pass; port register skew 45.5 ps | release-1.0 |
| Clock slew at TT | at most 60 ps | 42.8 ps (sign-off `clocks` passes) | release-1.0 |
| Slew, capacitance and fanout | sign-off `electrical` | pass; worst slew 277.5 ps at SS against 320 ps | release-1.0 |
| Sustained rate at triple replication | at least 250 parents per 1,000 cycles | 332 | release-1.0 (bench `workload`) |
| Acceptance to first replica descriptor | at most 8 cycles | 8 | bench `workload` |
| Size | about 50,000 placed cells, 20 macros | 76,073 placed cells (62,014 synthesized), 20 macros | release-1.0 |
| SLVT share | at most 28% of cells | 0.31% | release-1.0 (own check) |
| Outline | at most 45,451 um2, near square, 52% starting utilization | die 212.544 x 213.840 um (45,450 um2), core aspect 0.994, 58.6% routed | rtl-freeze, release-1.0 |
| Routing | signals M1 to M7, M8 and M9 for power; no violation | sign-off `grid` and `routing` pass; 0 router violations | release-1.0 |
| Static IR drop | at most 2% per rail | 0.83% (5.8 mV) | release-1.0 |
| RC correlation, capacitance | at most 10% mean error, 2,000 longest nets | **10.87%** mean absolute error (+1.28% mean signed error) | release-1.0 (own check) |
| RC correlation, WNS | within 58.8 ps | 8.0 ps apart (global route +46.3 ps, extracted +38.3 ps) | release-1.0 (own check) |
| Stage margins | miss at most 23.5 ps | largest miss 0.0 ps (all 46,997 endpoints that met the post-CTS target of 25 ps still meet it) | release-1.0 (own check) |
| Coverage | 90% of lines and branches | 99.9% and 99.6% | release-1.0 |
| Mutants | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | release-1.0 |
| Scan | about 16 chains, none mixing clocks | 15 chains of 941 flops on `clk`, 1 of 101 on `axi_clk`; shift simulation passes on all | release-1.0 (own check) |
| Four-state reset simulation | no control output unknown | pass, 576 samples | release-1.0 (own check) |
| Shift hold with `scan_en` free | no violation, no unclocked scan register | +6.4 ps at FF, +13.2 ps at SS; 14,216 scan registers, 0 unclocked | release-1.0 (own check) |
| LVS | pass | pass (macros taken as their LEF pins; the kit has no device-level deck) | release-1.0 |
| DRC | no error beyond a stock block's | pass: 0 markers beyond the 49,544 in rules that stock blocks break | release-1.0 |
| Power at the workload | recorded | 126.8 mW at TT, 2.70 mW leakage | release-1.0 |
| Murphi models | no error | messages 1,514,620 states, pipeline 1,977,084 states, no error | `make model` |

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
timing and project groups). Open: the RC correlation's capacitance part (10.87% against 10%), so the block is
not signed off, and the release goes on from this routed database. The hand-off views come from the same
database.

Rebuilds. From commit d9786ac on, two builds of one commit in two folders give the same netlist and the same placed
design at one thread count, shown through placement on commit 1e5339a in folders of 25 and 64 characters
(`runs/rebuild-determinism.rst`). Before it, synthesis mapped the design in an order that changed from run to run.
Release 1.0 (commit 817260f) was built once, in one folder, before that fix, so a rebuild of it elsewhere gives only
an equivalent layout with figures of its own. Release 1.0's figures stand as recorded.

## Toward release 1.1

Release 1.1 changes the flow and the constraints only: clock trees planned from their sinks, scan chains ordered by
clock leaf, a signal fanout limit of 20, spare cells, a 50 ps window between `clk` and `axi_clk` at both corners,
Liberty models that carry the block's derates, and a fourth RC fit. Two trial runs took these through
`make signoff` (`runs/trial-1.1.rst`). Trial-1.1b, with all of them, passes every sign-off group but `record`, which
fails only because its figures moved from release 1.0's (cell area 10,541 against 11,313 um2). Against release-1.0
it has 71,490 placed cells (76,073), 1,581 clock buffers (4,715), 819 hold buffers on scan shift paths (3,472),
126.15 mW at the workload (126.80) with 7.46 mW of clock power (8.24), setup +61.0 ps, hold +2.7 ps at FF and
+4.0 ps at SS (+6.4 and +24.3), and IR drop 1.19% (0.83%). The release run itself is built once the
folder-independent rebuild above has landed.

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
tolerated skew between `clk` and `axi_clk`, port timing, power, IR drop and scan chains of run release-1.0, written
by `make handoff HANDOFF_RUN=release-1.0` into `doc/handoff`.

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

Open:

- RC correlation: the capacitance check fails on its mean absolute error (10.87% in release-1.0, 10.32% in
  trial-1.1b). The fit on the global route's lengths brought it from 12.25% to 10.7%, two more attempts did not
  help, and the fanout limit removed the nets of many pins on which most of the error lay. The error now sits on
  two-pin nets. A refit on trial-1.1b reaches 9.66% in sample and is in the flow, but no layout has been checked
  with it yet (`runs/rc-correlation.rst`). The WNS part passes.
- Release 1.1 has not been built: only the two trial runs above. In them, hold at SS fell from +24.3 ps to +4.0 ps
  (the crossing window and the ECO's 2 ps margin, and macro read paths under the new tree), port register skew
  rose to 54.0 ps, IR drop to 1.19% (11 clock-gate feed buffers side by side at one tap), and hold buffers on data pins from 2,831 to 3,911. The
  integration tables and the specification's Size and Clock trees sections still give release-1.0's figures.
- Size: 71,490 placed cells in trial-1.1b against a plan of about 50,000. The outstanding-write table's scoreboard
  (6,144 flops, 1,024 clock gates and two read trees) is most of it.
- Macro timing views are typical only, so every figure on a path through a macro is an estimate.
- Known weaknesses: hold at FF has +2.7 ps to spare in trial-1.1b. The Liberty models carry the derates by a
  per-port offset, so output hold read from the SS model and output setup read from the FF model are optimistic by
  the derate effect, and up to 24 ps of output hold at FF stays unexplained (`runs/liberty-derates.rst`). The
  ECO stage's repair path ran on fifth-pass's database and in both trials; its DRT-1231 retry ran once, in
  trial-1.1a. Two uncovered points (the age counter's saturation and the scanner's `default` arm), and the scanner
  can pass over a region more than once while spanning writes to it keep arriving.

## Use

Tools: the `signoff` command, which is the project's sign-off and is required; Yosys with read_slang, OpenROAD
(with OpenSTA as `sta`), Verilator, Icarus Verilog, KLayout, the ORFS ASAP7 platform under `$FLOW_HOME`, and
rumur (Debian package) for `make model`.

| Command | What it does |
|---|---|
| `make test` | The test command, run by `.ci/run`: `signoff run signoff/mwt.toml --only lock,design,bench,mutants,coverage`, the flow through placement with its checks for unconstrained endpoints, unmatched constraints, illegal macros and open supply pins, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make model` | Both Murphi models (about two minutes); `make model-selftest` runs their broken variants |
| `make place`, `make finish` | The flow to placement, or to the final database, GDS and extraction; a stage reruns when the content of its inputs changes |
| `make views` | Hand-off views, each read back; `make views-selftest` checks the read-back on bad inputs |
| `make handoff HANDOFF_RUN=NAME` | The integration notes' tables and the layout picture from a finished run |
| `make signoff` | Everything from a clean checkout to GDS and views, then `signoff run signoff/mwt.toml` in both modes and every group, the project's own checks, the RC fit and the self-tests |

Unit benches are in `tests/unit/` (`run.sh` and `selftest.sh` in each folder). The documents are in `doc/`: the
specification, the interface manual, the integration notes, the flow document and the design review table. Runs
that decided something are recorded in `runs/`; items that are not met stand in `signoff/pending` with their
figures.
