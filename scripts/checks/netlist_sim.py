"""Four-state simulation of the final netlist through reset: no control output may stay unknown."""

import argparse
import glob
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--kit", required=True, help="the kit's cell model folder")
    parser.add_argument("--models", default="tb/models", help="the project's macro and cell models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--cycles", type=int, default=600)
    args = parser.parse_args()

    models = sorted(glob.glob(os.path.join(args.models, "*.v")))
    for path in [args.netlist, args.bench, args.kit]:
        if not os.path.exists(path):
            fail(f"missing {path}")
    if not models:
        fail(f"no models in {args.models}")
    os.makedirs(args.work, exist_ok=True)
    cells = os.path.join(args.work, "cells.v")
    if not cell_models.write_library(args.kit, models, cells):
        fail(f"no cell models in {args.kit}")

    binary = os.path.join(args.work, "sim.vvp")
    done = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "netlist_reset_tb", args.bench, args.netlist,
                           cells] + models, capture_output=True, text=True)
    with open(os.path.join(args.work, "compile.log"), "w") as out:
        out.write(done.stdout + done.stderr)
    if done.returncode:
        print("\n".join((done.stdout + done.stderr).splitlines()[:10]))
        fail(f"iverilog did not compile the netlist (log {args.work}/compile.log)")
    try:
        done = subprocess.run(["vvp", "-n", binary, f"+cycles={args.cycles}"], capture_output=True, text=True,
                              timeout=3600)
    except subprocess.TimeoutExpired:
        fail("the simulation timed out")
    output = done.stdout + done.stderr
    with open(os.path.join(args.work, "sim.log"), "w") as out:
        out.write(output)
    for line in output.splitlines():
        if line.startswith("UNKNOWN "):
            print("  " + line)
    summary = re.findall(r"^SUMMARY cycles (\d+) samples (\d+) unknown (\d+)$", output, re.M)
    if done.returncode or len(summary) != 1:
        fail(f"the simulation ended without its summary (log {args.work}/sim.log)")
    cycles, samples, unknown = (int(value) for value in summary[0])
    print(f"reset: {cycles} core cycles, {samples} samples of 16 control outputs from 8 cycles after release")
    if samples == 0:
        fail("no sample taken")
    if unknown:
        fail(f"netlist_reset: control outputs unknown in {unknown} samples")
    print(f"PASS: netlist_reset, no control output unknown in {samples} samples")
    return 0


if __name__ == "__main__":
    sys.exit(main())
