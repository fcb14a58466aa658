#!/usr/bin/env python3
"""Shift a pattern through every scan chain of the stitched netlist in Icarus."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
]
MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\s*$", re.S | re.M)
DEFINED = re.compile(r"^\s*module\s+(\w+)", re.M)


def fail(message):
    print(f"FAIL: {message}")
    print("0 passed, 1 failed")
    sys.exit(1)


def read_lengths(path):
    lengths = {}
    with open(path) as report:
        header = report.readline().split()
        if header[:3] != ["chain", "length", "clock"]:
            fail(f"{path} has no chain table")
        for line in report:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit():
                fail(f"unparsed line in {path}: {line.strip()}")
            lengths[int(fields[0])] = (int(fields[1]), fields[4])
    if sorted(lengths) != list(range(16)):
        fail(f"{path} does not list chains 0 to 15")
    return lengths


def cell_library(kit, own_models, target):
    # the kit ships RVT models only: copy each for the LVT and SLVT names
    own = set()
    for path in own_models:
        with open(path) as model:
            own.update(DEFINED.findall(model.read()))
    with open(target, "w") as out:
        for name in KIT_FILES:
            with open(os.path.join(kit, name)) as source:
                text = source.read()
            primitives = re.findall(r"^primitive\b.*?^endprimitive\s*$", text, re.S | re.M)
            out.write("`timescale 1ns/10ps\n")
            out.write("\n".join(primitives) + "\n")
            for match in MODULE.finditer(text):
                body = match.group(0)
                # a clock-to-output delay keeps zero-delay clock gates from racing the shift
                body = re.sub(r"buf \((Q|QN), int_fwire_(IQ|IQN)\);", r"buf #0.05 (\1, int_fwire_\2);", body)
                for vt in ("R", "L", "SL"):
                    cell = f"{match.group(1)}_ASAP7_75t_{vt}"
                    if cell not in own:
                        out.write(body.replace(f"{match.group(1)}_ASAP7_75t_R", cell, 1) + "\n")


def break_chain(netlist, flop, target):
    with open(netlist) as source:
        text = source.read()
    pattern = re.compile(r"(SDFHx\d_ASAP7_75t_\w+\s+\\?" + re.escape(flop) + r"\s*\([^;]*?\.SI\()([^)]*)(\))")
    text, count = pattern.subn(r"\g<1>1'b0\g<3>", text, count=1)
    if count != 1:
        fail(f"cannot find {flop} to break")
    with open(target, "w") as out:
        out.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default=os.path.join(ROOT, "build/mwt/scan.v"))
    parser.add_argument("--chains", default=os.path.join(ROOT, "build/mwt/reports/scan_chains.txt"))
    parser.add_argument("--break-chain", type=int, help="tie one SI of this chain low in the copy")
    parser.add_argument("--work", help="scratch folder (default: a new one under /tmp)")
    args = parser.parse_args()

    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    models = sorted(os.path.join(ROOT, "tb/models", name) for name in os.listdir(os.path.join(ROOT, "tb/models")) if name.endswith(".v"))
    for path in [args.netlist, args.chains, kit] + models:
        if not os.path.exists(path):
            fail(f"missing {path}")
    work = args.work or tempfile.mkdtemp(prefix="mwt-scan-")
    os.makedirs(work, exist_ok=True)

    lengths = read_lengths(args.chains)
    with open(os.path.join(work, "lengths.hex"), "w") as out:
        for chain in range(16):
            out.write(f"{lengths[chain][0]:x}\n")

    cells = os.path.join(work, "cells.v")
    cell_library(kit, models, cells)

    netlist = args.netlist
    if args.break_chain is not None:
        netlist = os.path.join(work, "broken.v")
        break_chain(args.netlist, lengths[args.break_chain][1], netlist)

    binary = os.path.join(work, "scan.vvp")
    compile_command = ["iverilog", "-g2012", "-o", binary, os.path.join(ROOT, "tests/scan/scan_tb.v"), netlist, cells] + models
    result = subprocess.run(compile_command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        fail("iverilog did not compile the netlist")
    result = subprocess.run(["vvp", "-n", binary, f"+lengths={work}/lengths.hex"], capture_output=True, text=True, timeout=1800)
    print(result.stdout, end="")
    summary = re.search(r"^(\d+) passed, (\d+) failed$", result.stdout, re.M)
    if result.returncode != 0 or not summary:
        print(result.stderr, end="")
        fail("the simulation ended without a summary")
    if int(summary.group(1)) != 16 or int(summary.group(2)) != 0:
        sys.exit(1)


if __name__ == "__main__":
    main()
