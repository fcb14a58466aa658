# Jhansi-MWT

Jhansi-MWT is the mirrored-write fan-out and consistency tracker of the storage DPU. It takes host write
descriptors on a credit link, holds a write that overlaps a resync copy in flight, looks up the volume's replica
set, sends a descriptor to each of two or three replica ports, merges their acknowledgements into one host
completion, and records in a dirty-region bitmap every region that some replica missed. A resync scanner walks the
bitmap and issues copy descriptors. The block is one flat level, `mwt`, in Verilog with 20 SRAM macros, implemented
on ASAP7 at 850 MHz (SS, 0.63 V, 100 C, 5% OCV) by the project's own make-driven Tcl flow.

![Placed layout](runs/place.png)

## Targets and results

STATUS_TABLE

## Status

STATUS_TEXT

## Use

Tools: the `signoff` command (the project's sign-off; required), Yosys with read_slang, OpenROAD, Verilator,
Icarus Verilog, KLayout, the ORFS ASAP7 platform under `$FLOW_HOME`, and rumur (Debian package) for `make model`.

| Command | What it does |
|---|---|
| `make test` | The test command, run by `.ci/run`: `signoff run --only lock,design,bench,mutants`, the flow through placement with its constraint, macro and supply checks, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make model` | Both Murphi models (about two minutes); `make model-selftest` runs their broken variants |
| `make place`, `make finish` | The flow to placement, or to the final database, GDS and extraction; each stage reruns when the content of its inputs changes |
| `make views` | Hand-off views: GDS, LEF, Liberty, netlist, SPEF and SDC |
| `make signoff` | Everything from a clean checkout to GDS, then `signoff run signoff/mwt.toml` in both modes and the project's own checks |

Unit benches are in `tests/unit/` (`run.sh` and `selftest.sh` in each folder). The documents are in `doc/`: the
specification, the interface manual, the integration notes and the design review table. Runs that decided
something are recorded in `runs/`.
