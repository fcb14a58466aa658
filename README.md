# Jhansi-MWT

Jhansi-MWT is the mirrored-write fan-out and consistency tracker of the storage DPU. It takes host write
descriptors on a credit link, holds a write that overlaps a resync copy in flight, looks up the volume's replica
set, sends a descriptor to each of two or three replica ports, merges their acknowledgements into one host
completion, and records in a dirty-region bitmap every region that some replica missed. A resync scanner walks the
bitmap and issues copy descriptors. The block is one flat level, `mwt`, in Verilog with 20 SRAM macros, implemented
on ASAP7 at 850 MHz (SS, 0.63 V, 100 C, 5% OCV) by the project's own make-driven Tcl flow.

![Routed layout of run fifth-pass: metals M1 to M7; the SRAM macros are black boxes without layout](runs/fifth-pass.png)

**Not signed off.** Run fifth-pass (`make signoff` from a clean checkout, run record `runs/fifth-pass.rst`; flow
and sign-off of commit b3e1974) routed the block with no router or deck violation beyond a stock block's, and
sign-off passed every group but one: a single pin misses the 320 ps slew limit by 2.4 ps (`electrical`). The RC
correlation's capacitance check, one of the project's own, misses its 10% bar. Both stand in `signoff/pending`.
The sign-off figures are recorded in `runs/signoff.csv` from the same run.

## Targets and results

Figures come from the runs named in the last column, all recorded in `runs/`: fifth-pass (commit b3e1974, SS
0.63 V 100 C with 5% derates for setup, SS and FF for hold), place-func (placement), rtl-freeze (outline), grid-ir
(power grid variants) and the bench runs of sign-off on the frozen RTL. Paths through the SRAM macros rest on
their typical-only timing views and are estimates.

| Target | Bar | Measured | Run |
|---|---|---|---|
| Core clock 850 MHz, setup at SS, 5% OCV | slack at least 0 | +22.8 ps, routed and extracted, both modes | fifth-pass |
| Hold at SS and FF | slack at least 0 | +0.1 ps at FF, +22.0 ps at SS | fifth-pass |
| Placed timing within 5% of the period | WNS at least -59 ps | +68.8 ps | place-func |
| Port budgets and port register skew | sign-off `clocks`, `sdc`, `constrained` | pass; port register skew 34.9 ps | fifth-pass |
| Clock slew at TT | at most 60 ps | 38.1 ps (sign-off `clocks` passes) | fifth-pass |
| Slew, capacitance and fanout | sign-off `electrical` | fails: 1 pin, u_csr.stored_valid/SI at 322.4 ps against 320 ps at SS | fifth-pass |
| Sustained rate at triple replication | at least 250 parents per 1,000 cycles | 332 | fifth-pass (bench `workload`) |
| Acceptance to first replica descriptor | at most 8 cycles | 8 | bench `workload` |
| Size | about 50,000 placed cells, 20 macros | 75,518 placed cells (62,000 synthesized), 20 macros | fifth-pass |
| SLVT share | at most 28% of cells | 0.24% | fifth-pass (own check) |
| Outline | near square, 52% starting utilization | core 208.224 x 209.520 um (aspect 0.994), 51.5% after synthesis, 58.5% routed | rtl-freeze, fifth-pass |
| Routing | signals M1 to M7, M8 and M9 for power; no violation | sign-off `grid` and `routing` pass; 0 router violations | fifth-pass |
| Static IR drop | at most 2% per rail | 0.82% (5.8 mV) | fifth-pass |
| RC correlation, capacitance | at most 10% mean error, 2,000 longest nets | 12.25% mean absolute error (-1.83% mean signed error) | fifth-pass (own check) |
| RC correlation, WNS | within 58.8 ps | 39.3 ps (global route +62.1 ps, extracted +22.8 ps) | fifth-pass (own check) |
| Stage margins | miss at most 23.5 ps | largest miss 2.2 ps (46,997 endpoints met the post-CTS target of 25 ps) | fifth-pass (own check) |
| Coverage | 90% of lines and branches | 99.9% and 99.6% | fifth-pass |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | fifth-pass |
| Scan | about 16 chains, none mixing clocks | 15 chains on `clk`, 1 of 101 flops on `axi_clk`; shift simulation passes on all | fifth-pass (own check) |
| Four-state reset simulation | no control output unknown | pass, 576 samples | fifth-pass (own check) |
| Shift hold with `scan_en` free | no violation, no unclocked scan register | +0.1 ps at FF, +22.0 ps at SS; 14,216 scan registers, 0 unclocked | fifth-pass (own check) |
| LVS | pass | pass (macros taken as their LEF pins; the kit has no device-level deck) | fifth-pass |
| DRC | no error beyond a stock block's | pass: 0 markers beyond the 49,290 in rules that stock blocks break | fifth-pass |
| Murphi models | no error | messages 1,514,620 states, pipeline 1,977,084 states, no error | `make model` |

## Closed and open

Closed:

- The specification, interface manual, integration notes and design review table (the plan's faults R1 to R10,
  its minor findings and four cases of a second review, each with the test or run that covers it).
- Two Murphi models (`make model`), each with broken variants that it must catch; every counterexample is a bench
  case.
- The RTL at full size, with `WINDOWS` at 16, the nearest setting to the planned size (runs `place-w16`); frozen
  with the measured outline (`runs/rtl-freeze.rst`).
- The bench: twelve runs in about 18 s, mutants and coverage in CI.
- The flow from the technology set-up to GDS and extraction, with scan, clock trees, an ECO stage, hand-off views
  and the project's own checks, each of which fails on a bad input (`make checks-selftest`).
- A full `make signoff` from a clean checkout (fifth-pass) in which sign-off's timing, clocks, routing, power grid,
  IR drop, DRC and LVS groups pass, and its figures recorded in `runs/signoff.csv`.

Open:

- Slew: one scan-in pin, `u_csr.stored_valid/SI`, reaches 322.4 ps at SS against the 320 ps limit. The ECO stage
  repairs setup and hold only; no slew repair on the routed database has been tried.
- RC correlation: the capacitance check fails on its mean absolute error; long wires with few neighbours extract
  at about half the per-layer figure, which no per-layer constant follows. The WNS part passes.
- Hold at FF has only 0.1 ps to spare. Hold loses 12 to 15 ps between global route and the routed extraction, and
  the ECO stage, when it runs, routes every signal net again (31.6 minutes in third-pass) instead of the changed
  nets only.
- Size: 75,518 placed cells against a plan of about 50,000. The outstanding-write table's scoreboard (6,144 flops,
  1,024 clock gates and two read trees) is most of it, and repair adds hold buffers, most of them on scan shift
  paths.
- Macro timing views are typical only, so every figure on a path through a macro is an estimate.
- Known weaknesses: three surviving mutants (a clock-gate clock inverted on one scoreboard entry, a held write
  released a cycle late, a write response that differs only when a core reset meets it), two uncovered points
  (the age counter's saturation and the scanner's `default` arm), and the scanner can pass over a region more than
  once while spanning writes to it keep arriving.

## Use

Tools: the `signoff` command, which is the project's sign-off and is required; Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, KLayout, the ORFS ASAP7 platform under `$FLOW_HOME`, and rumur (Debian package) for
`make model`.

| Command | What it does |
|---|---|
| `make test` | The test command, run by `.ci/run`: `signoff run signoff/mwt.toml --only lock,design,bench,mutants,coverage`, the flow through placement with its checks for unconstrained endpoints, unmatched constraints, illegal macros and open supply pins, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make model` | Both Murphi models (about two minutes); `make model-selftest` runs their broken variants |
| `make place`, `make finish` | The flow to placement, or to the final database, GDS and extraction; a stage reruns when the content of its inputs changes |
| `make views` | Hand-off views: GDS, LEF, Liberty, netlist, SPEF and SDC |
| `make signoff` | Everything from a clean checkout to GDS, then `signoff run signoff/mwt.toml` in both modes and every group, and the project's own checks |

Unit benches are in `tests/unit/` (`run.sh` and `selftest.sh` in each folder). The documents are in `doc/`: the
specification, the interface manual, the integration notes and the design review table. Runs that decided
something are recorded in `runs/`; items that are not met stand in `signoff/pending` with their figures.
