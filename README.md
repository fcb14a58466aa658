# Jhansi-MWT

Jhansi-MWT is the mirrored-write fan-out and consistency tracker of the storage DPU. It takes host write
descriptors on a credit link, holds a write that overlaps a resync copy in flight, looks up the volume's replica
set, sends a descriptor to each of two or three replica ports, merges their acknowledgements into one host
completion, and records in a dirty-region bitmap every region that some replica missed. A resync scanner walks the
bitmap and issues copy descriptors. The block is one flat level, `mwt`, in Verilog with 20 SRAM macros, implemented
on ASAP7 at 850 MHz (SS, 0.63 V, 100 C, 5% OCV) by the project's own make-driven Tcl flow.

![Routed layout of the first full pass: metals M1 to M7; the SRAM macros are black boxes without layout](runs/first-pass.png)

**Not signed off.** The first full pass (`make signoff` from a clean checkout of commit 607a510, run record
`runs/first-pass.rst`) routed the block with positive setup slack at the slow corner, and sign-off passed 19 of its
groups. Hold misses of a few picoseconds, five M4 spacing markers, a parasitics naming fault that also stopped the
power and IR checks, a slew miss, DRC markers at the power grid's via stacks and the RC correlation stand in
`signoff/pending`. Commit 5b54dc8 and the RC fit of
commit c999617 address all but the DRC markers; they have run through placement in CI but not yet through
sign-off.

## Targets and results

Figures come from the runs named in the last column, all recorded in `runs/`: first-pass (commit 607a510, SS
0.63 V 100 C with 5% derates for setup, SS and FF for hold), place-func (placement), rtl-freeze (outline) and the
bench runs of sign-off on the frozen RTL.

| Target | Bar | Measured | Run |
|---|---|---|---|
| Core clock 850 MHz, setup at SS, 5% OCV | slack at least 0 | +53.6 ps, routed and extracted | first-pass |
| Hold at SS and FF | slack at least 0 | -2.7 ps at SS (1 endpoint), -4.1 ps at FF (4 endpoints), without the ECO stage | first-pass |
| Placed timing within 5% of the period | WNS at least -59 ps | +68.8 ps | place-func |
| Port budgets and port register skew | sign-off `clocks`, `sdc`, `constrained` | pass; port register skew 32 ps | first-pass |
| Sustained rate at triple replication | at least 250 parents per 1,000 cycles | 332 | first-pass (bench `workload`) |
| Acceptance to first replica descriptor | at most 8 cycles | 8 | bench `workload` |
| Size | about 50,000 placed cells, 20 macros | 77,974 placed cells (61,992 synthesized, about 8,900 hold buffers), 20 macros | first-pass |
| SLVT share | at most 28% of cells | 0.25% | first-pass (own check) |
| Outline | near square, 52% starting utilization | core 208.224 x 209.520 um (aspect 0.994), 51.5% after synthesis, 58.9% routed | rtl-freeze, first-pass |
| Routing layers | signals M1 to M7, M8 and M9 for power | sign-off `grid` passes; `routing` fails on 5 M4 spacing markers | first-pass |
| Static IR drop | at most 2% per rail | not measured: the parasitics could not be read | first-pass |
| Clock slew at typical | at most 60 ps (plan) | 63.8 ps at TT, 96.3 ps at SS, at one trunk buffer; the SDC sets no clock slew limit | first-pass (own check) |
| RC correlation, capacitance | at most 10% mean error, 2,000 longest nets | 13.25% mean absolute error (+4.19% mean signed error) | first-pass (own check) |
| RC correlation, WNS | within 58.8 ps | 31.8 ps (global route +21.8 ps, extracted +53.6 ps) | first-pass (own check) |
| Stage margins | miss at most 23.5 ps | 0.0 ps | first-pass (own check) |
| Coverage | 90% of lines and branches | 99.9% and 99.6% | first-pass |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | first-pass |
| Scan | about 16 chains, none mixing clocks | 15 chains of 941 on `clk`, 1 of 101 on `axi_clk`; shift simulation passes on all | first-pass (own check) |
| Four-state reset simulation | no control output unknown | pass, 576 samples | first-pass (own check) |
| Shift hold with `scan_en` free | no violation, no unclocked scan register | -2.7 ps at SS, -4.1 ps at FF; 0 unclocked | first-pass (own check) |
| LVS | pass | pass (macros taken as their LEF pins; the kit has no device-level deck) | first-pass |
| DRC | no error beyond a stock block's | fails: 152 M6 maximum-width (M6.W.2) and 19 V7 enclosure (V7.M7.EN.1) markers, at the grid's M5 to M8 via stacks; 3 of 5 items pass | first-pass |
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

Open:

- Sign-off: every miss of the first full pass stands in `signoff/pending` with its figure. The fixes of commits
  5b54dc8 and c999617 have not yet run through `make signoff`.
- Size: 77,974 placed cells against a plan of about 50,000. The outstanding-write table's scoreboard (6,144 flops,
  1,024 clock gates and two read trees) is most of it, and about 8,900 hold buffers were added, 6,540 of them on
  shift paths, which scan chains stitched by clock group should remove.
- Clock slew at the typical corner is 63.8 ps at one trunk buffer, over the plan's 60 ps; the SDC sets no limit.
- Static IR drop has not been measured, because the parasitics of the first pass could not be read.
- DRC: the power grid's M5 to M8 via stacks leave M6 shapes wider than 640 nm and V7 cuts without M7 enclosure on
  two opposite sides (171 markers). The grid's stack vias need redrawing; no fix has been tried yet.
- The RC correlation is judged on the mean absolute error (13.25%); the mean signed error is +4.19%.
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
