#!/usr/bin/env python3
"""Build the project's ASAP7 technology view under build/tech from the platform."""

import argparse
import fnmatch
import gzip
import os
import re
import sys

CORNERS = {"ss": {"tag": "SS"}, "tt": {"tag": "TT"}, "ff": {"tag": "FF"}}

# primary first: LVT for logic, flops and the tree, SLVT for critical paths, RVT for leakage recovery
VTS = [("L", "LVT"), ("SL", "SLVT"), ("R", "RVT")]

GROUPS = [
    ("AO", "211120"),
    ("INVBUF", "220122"),
    ("OA", "211120"),
    ("SIMPLE", "211120"),
    ("SEQ", "220123"),
]

MACROS = ["fakeram_256x64", "fakeram_256x128", "fakeregfile_64x64"]

DONT_USE = [
    # the platform's weak cells, kept out to ease congestion
    "*x1p*_ASAP7*",
    "*xp*_ASAP7*",
    # Q-output and negative-edge flops have no scan twin
    "DFFHQx4_*",
    "DFFLQ*",
    "SDFL*",
    "SDFHx4_*",
    # the asynchronous-clear flop is only for the reset synchronizers, mapped by name in synthesis
    "DFFASRHQNx1_*",
    # latches: the clock gate is the only one
    "DHLx*",
    "DLLx*",
    # wide clock gate variants that duplicate ICGx1 to ICGx5
    "ICGx*DC_*",
]

# Hold-repair delay cells: barred like the rest of the *xp* cells in every session, but left unmarked in the Liberty
# views, since a Liberty dont_use cannot be lifted in a session. The stages lift the session's mark for hold repair
# alone (repair_hold in the back-end procedures), where the resizer takes the buffer with the most delay for its area:
# HB4xp67 gives about 2.4 times BUFx2's delay (35 against 14 ps at FF, RVT) for 1.4 times its area.
HOLD_CELLS = ["HB*xp67_ASAP7*"]

LAYER_LINE = re.compile(r"^\s*set_layer_rc\s+-layer\s+(M\d+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)")
VIA_LINE = re.compile(r"^\s*set_layer_rc\s+-via\s+(V\d+)\s+-resistance\s+(\S+)")
WIRE_LINE = re.compile(r"^\s*set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)")
NOMINAL_LINE = re.compile(r"^\s*nom_(voltage|temperature)\s*:\s*([-0-9.]+)")
CELL_LINE = re.compile(r"^(\s*)cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{")

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
VIAS = ["V1", "V2", "V3", "V4", "V5", "V6"]


def dont_use(cell):
    return any(fnmatch.fnmatchcase(cell, pattern) for pattern in DONT_USE)


def hold_cell(cell):
    return any(fnmatch.fnmatchcase(cell, pattern) for pattern in HOLD_CELLS)


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def mark_library(source, target):
    cells = []
    marked = []
    conditions = {}
    with open_text(source) as infile, open(target + ".tmp", "w") as outfile:
        for line in infile:
            outfile.write(line)
            match = CELL_LINE.match(line)
            if not match:
                if nominal := NOMINAL_LINE.match(line):
                    conditions.setdefault(nominal.group(1), float(nominal.group(2)))
                continue
            cells.append(match.group(2))
            if dont_use(match.group(2)) and not hold_cell(match.group(2)):
                outfile.write(match.group(1) + "  dont_use : true;\n")
                marked.append(match.group(2))
    if not cells:
        raise SystemExit(f"make_tech: no cell found in {source}")
    os.replace(target + ".tmp", target)
    return cells, marked, conditions


def library_path(platform, group, date, vt, corner):
    base = f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{vt}VT_{corner}_nldm_{date}.lib"
    for path in (base, base + ".gz"):
        if os.path.exists(path):
            return path
    raise SystemExit(f"make_tech: missing {base}[.gz]")


def read_rc(platform):
    layers = {}
    vias = {}
    wire = None
    with open(f"{platform}/setRC.tcl") as infile:
        for line in infile:
            if match := LAYER_LINE.match(line):
                layers[match.group(1)] = (float(match.group(2)), float(match.group(3)))
            elif match := VIA_LINE.match(line):
                vias[match.group(1)] = float(match.group(2))
            elif match := WIRE_LINE.match(line):
                wire = (float(match.group(1)), float(match.group(2)))
    missing = [name for name in SIGNAL_LAYERS if name not in layers] + [name for name in VIAS if name not in vias]
    if missing or wire is None:
        raise SystemExit(f"make_tech: setRC.tcl lacks {missing or 'the signal wire'}")
    return layers, vias, wire


def read_fit(path):
    layers = {}
    if not path or not os.path.exists(path):
        return layers
    with open(path) as infile:
        for line in infile:
            if line.strip().startswith("#") or not line.strip():
                continue
            match = LAYER_LINE.match(line)
            if not match:
                raise SystemExit(f"make_tech: unparsed line in {path}: {line.strip()}")
            layers[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    missing = [name for name in SIGNAL_LAYERS if name not in layers]
    if missing:
        raise SystemExit(f"make_tech: {path} lacks {missing}")
    return layers


def write_rc(path, layers, vias, wire, fit):
    source = f"the fit in {fit}" if fit else "the platform's setRC.tcl"
    lines = [f"# generated by flow/tech/make_tech.py; layer values from {source}", ""]
    lines.append("# signal layers")
    for name in SIGNAL_LAYERS:
        resistance, capacitance = layers[name]
        lines.append(f"set_layer_rc -layer {name} -resistance {resistance:.6E} -capacitance {capacitance:.6E}")
    lines.append("")
    lines.append("# vias up to M7")
    for name in VIAS:
        lines.append(f"set_layer_rc -via {name} -resistance {vias[name]:.6E}")
    lines.append("")
    lines.append("# estimates before routing")
    lines.append(f"set_wire_rc -signal -resistance {wire[0]:.6E} -capacitance {wire[1]:.6E}")
    lines.append("# the tree's trunks are routed on M4 and M5, so M5 stands for them instead of the platform's 51 ohm/um")
    lines.append("set_wire_rc -clock -layer M5")
    with open(path, "w") as outfile:
        outfile.write("\n".join(lines) + "\n")


def write_occupancy(path, fit):
    """The global-route stage reads the occupancy fit from the technology folder (flow/scripts/route_occupancy.py);
    without a fit the file holds only a comment, and the stage estimates with the per-layer values alone."""
    lines = []
    if fit and os.path.exists(fit):
        with open(fit) as infile:
            for line in infile:
                words = line.split()
                if not words or line.startswith("#"):
                    continue
                if len(words) != 3 or words[0] not in SIGNAL_LAYERS or words[0] in [row[0] for row in lines]:
                    raise SystemExit(f"make_tech: unparsed line in {fit}: {line.strip()}")
                lines.append((words[0], float(words[1]), float(words[2])))
        missing = [name for name in SIGNAL_LAYERS if name not in [row[0] for row in lines]]
        if missing:
            raise SystemExit(f"make_tech: {fit} lacks {missing}")
    with open(path, "w") as outfile:
        if lines:
            outfile.write(f"# generated by flow/tech/make_tech.py from {fit}\n")
            outfile.write("# layer base_ff_per_um neighbour_ff_per_um\n")
            for name, base, neighbour in lines:
                outfile.write(f"{name} {base:.6E} {neighbour:.6E}\n")
        else:
            outfile.write("# generated by flow/tech/make_tech.py: no occupancy fit, per-layer values only\n")


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def tcl_command_list(items):
    return "[list " + " ".join(items) + "]"


def make_list(items):
    return " \\\n  ".join(items)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--out", default="build/tech")
    parser.add_argument("--fit", default="flow/tech/rc_fit.tcl", help="per-layer R and C fitted to extraction, if present")
    parser.add_argument("--occupancy", default="flow/tech/rc_occupancy.txt",
                        help="base and neighbour capacitance per layer for the global-route estimate, if present")
    args = parser.parse_args()

    platform = os.path.abspath(args.platform)
    out = os.path.abspath(args.out)
    # Files of the set-up are named from tech_dir, the folder that tech.tcl is sourced from, so the flow reads the same
    # strings in every checkout. The liberty paths go into the tools' heaps, where a different length moved objects that
    # OpenROAD orders by address, and a placement changed with the folder.
    def local(path):
        return "$tech_dir/" + os.path.relpath(path, out)
    if not os.path.isdir(platform):
        raise SystemExit(f"make_tech: no platform at {platform}")

    # liberty per corner and vt, dont_use marked
    libs = {}
    vt_libs = {}
    every_cell = set()
    marked_cells = set()
    for corner, info in CORNERS.items():
        os.makedirs(f"{out}/lib/{corner}", exist_ok=True)
        libs[corner] = []
        for short, vt in VTS:
            vt_libs[(corner, short)] = []
            for group, date in GROUPS:
                source = library_path(platform, group, date, vt[:-2], info["tag"])
                target = f"{out}/lib/{corner}/asap7sc7p5t_{group}_{vt}_{info['tag']}.lib"
                cells, marked, conditions = mark_library(source, target)
                if group == "SEQ" and short == "L":
                    info.update(conditions)
                every_cell.update(cells)
                marked_cells.update(marked)
                vt_libs[(corner, short)].append(target)
            libs[corner] += vt_libs[(corner, short)]

    unmatched = [p for p in DONT_USE if not any(fnmatch.fnmatchcase(c, p) for c in every_cell)]
    if unmatched:
        raise SystemExit(f"make_tech: dont_use patterns match no cell: {unmatched}")
    unmatched = [p for p in HOLD_CELLS if not any(fnmatch.fnmatchcase(c, p) and dont_use(c) for c in every_cell)]
    if unmatched:
        raise SystemExit(f"make_tech: hold cell patterns match no barred cell: {unmatched}")
    for needed in ("DFFHQNx1_ASAP7_75t_L", "SDFHx1_ASAP7_75t_L", "ICGx1_ASAP7_75t_L", "BUFx4_ASAP7_75t_L"):
        if needed in marked_cells or needed not in every_cell:
            raise SystemExit(f"make_tech: {needed} must stay usable")

    # macros: typical views only
    macro_lefs = []
    macro_libs = []
    for name in MACROS:
        lef = f"{platform}/lef/{name}.lef"
        lib = f"{platform}/lib/NLDM/{name}.lib"
        for path in (lef, lib):
            if not os.path.exists(path):
                raise SystemExit(f"make_tech: missing {path}")
        macro_lefs.append(lef)
        macro_libs.append(lib)

    tech_lef = f"{platform}/lef/asap7_tech_1x_201209.lef"
    sc_lefs = [f"{platform}/lef/asap7sc7p5t_28_{short}_1x_220121a.lef" for short, _ in VTS]
    gds = [f"{platform}/gds/asap7sc7p5t_28_{short}_220121a.gds" for short, _ in VTS]
    for path in [tech_lef] + sc_lefs + gds:
        if not os.path.exists(path):
            raise SystemExit(f"make_tech: missing {path}")

    layers, vias, wire = read_rc(platform)
    fitted = read_fit(args.fit)
    layers.update(fitted)
    rc_file = f"{out}/rc.tcl"
    write_rc(rc_file, layers, vias, wire, args.fit if fitted else None)
    write_occupancy(f"{out}/rc_occupancy.txt", args.occupancy)

    with open(f"{out}/dont_use.txt", "w") as outfile:
        outfile.write("\n".join(sorted(marked_cells)) + "\n")

    fill = [f"{base}{short}" for short, _ in VTS for base in ("FILLERxp5_ASAP7_75t_", "FILLER_ASAP7_75t_", "DECAPx1_ASAP7_75t_", "DECAPx2_ASAP7_75t_", "DECAPx4_ASAP7_75t_", "DECAPx6_ASAP7_75t_", "DECAPx10_ASAP7_75t_")]

    # tcl view
    tcl = ["# generated by flow/tech/make_tech.py", ""]
    tcl.append("set tech_dir [file dirname [info script]]")
    tcl.append(f"set tech_platform {platform}")
    tcl.append(f"set tech_lef {tech_lef}")
    tcl.append(f"set sc_lefs {tcl_list(sc_lefs)}")
    tcl.append(f"set macro_names {tcl_list(MACROS)}")
    tcl.append(f"set macro_lefs {tcl_list(macro_lefs)}")
    tcl.append(f"set macro_libs {tcl_list(macro_libs)}")
    tcl.append(f"set gds_files {tcl_list(gds)}")
    tcl.append("")
    tcl.append("# liberty: standard cells of every vt, then the macros")
    tcl.append(f"set corners {tcl_list(list(CORNERS))}")
    for corner, info in CORNERS.items():
        tcl.append(f"set corner_voltage({corner}) {info['voltage']:g}")
        tcl.append(f"set corner_temperature({corner}) {info['temperature']:g}")
        tcl.append(f"set stdcell_libs({corner}) {tcl_command_list([local(lib) for lib in libs[corner]])}")
        tcl.append(f"set libs({corner}) {tcl_command_list([local(lib) for lib in libs[corner]] + macro_libs)}")
        for short, _ in VTS:
            tcl.append(f"set vt_libs({corner},{short}) {tcl_command_list([local(lib) for lib in vt_libs[(corner, short)]])}")
    for corner in CORNERS:
        tcl.append(f"set libs_{corner} {tcl_command_list([local(lib) for lib in libs[corner]] + macro_libs)}")
    tcl.append("")
    tcl.append("# vt suffixes, primary first")
    tcl.append(f"set vt_list {tcl_list([short for short, _ in VTS])}")
    tcl.append("set vt_primary L")
    tcl.append("")
    tcl.append("# cells")
    tcl.append(f"set dont_use {tcl_list(DONT_USE)}")
    tcl.append(f"set hold_cells {tcl_list(HOLD_CELLS)}")
    tcl.append("set site asap7sc7p5t")
    tcl.append("set tie_hi {TIEHIx1_ASAP7_75t_L H}")
    tcl.append("set tie_lo {TIELOx1_ASAP7_75t_L L}")
    tcl.append("set tap_cell TAPCELL_ASAP7_75t_L")
    tcl.append("set hold_buffer BUFx2_ASAP7_75t_L")
    tcl.append("set port_driver BUFx4_ASAP7_75t_L")
    tcl.append(f"set fill_cells {tcl_list(fill)}")
    tcl.append("set scan_flop SDFHx1_ASAP7_75t_L")
    tcl.append("set clock_gate ICGx1_ASAP7_75t_L")
    tcl.append("")
    tcl.append("# routing")
    tcl.append("set min_routing_layer M2")
    tcl.append("set max_routing_layer M7")
    tcl.append("set min_clock_routing_layer M4")
    tcl.append("set power_layers {M8 M9}")
    tcl.append(f"set rc_file {local(rc_file)}")
    with open(f"{out}/tech.tcl", "w") as outfile:
        outfile.write("\n".join(tcl) + "\n")

    # make view
    mk = ["# generated by flow/tech/make_tech.py", ""]
    mk.append(f"TECH_DIR = {out}")
    mk.append(f"TECH_LEF = {tech_lef}")
    mk.append(f"SC_LEFS = {make_list(sc_lefs)}")
    mk.append(f"MACRO_NAMES = {' '.join(MACROS)}")
    mk.append(f"MACRO_LEFS = {make_list(macro_lefs)}")
    mk.append(f"MACRO_LIBS = {make_list(macro_libs)}")
    mk.append(f"GDS_FILES = {make_list(gds)}")
    for corner in CORNERS:
        mk.append(f"STDCELL_LIBS_{corner.upper()} = {make_list(libs[corner])}")
        mk.append(f"LIBS_{corner.upper()} = $(STDCELL_LIBS_{corner.upper()}) $(MACRO_LIBS)")
    mk.append("VT_LIST = L SL R")
    mk.append(f"DONT_USE_CELLS = {' '.join(DONT_USE)}")
    mk.append("PLACE_SITE = asap7sc7p5t")
    mk.append("TIEHI_CELL_AND_PORT = TIEHIx1_ASAP7_75t_L H")
    mk.append("TIELO_CELL_AND_PORT = TIELOx1_ASAP7_75t_L L")
    mk.append("TAP_CELL_NAME = TAPCELL_ASAP7_75t_L")
    mk.append("HOLD_BUF_CELL = BUFx2_ASAP7_75t_L")
    mk.append(f"FILL_CELLS = {' '.join(fill)}")
    mk.append("MIN_ROUTING_LAYER = M2")
    mk.append("MAX_ROUTING_LAYER = M7")
    mk.append("MIN_CLK_ROUTING_LAYER = M4")
    mk.append(f"RC_FILE = {rc_file}")
    mk.append(f"TECH_TCL = {out}/tech.tcl")
    with open(f"{out}/tech.mk", "w") as outfile:
        outfile.write("\n".join(mk) + "\n")

    print(f"make_tech: {len(every_cell)} cells, {len(marked_cells)} dont_use, {out}")


if __name__ == "__main__":
    sys.exit(main())
