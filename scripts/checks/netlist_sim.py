"""Four-state simulation of the final netlist through reset: no control output may stay unknown."""

import argparse
import glob
import os
import re
import subprocess
import sys

CONTROL = re.compile(r"^(wr_credit|wr_link_up|\w*_valid|\w*_ready|s_axi_\w*(valid|ready))$")
PORT = re.compile(r"^\s*(input|output)\s*(\[(\d+):(\d+)\])?\s*([\w\\\[\].]+)\s*;", re.M)


def map_models(source_dir, work):
    """The kit ships RVT models only: the same cells under their LVT and SLVT names."""
    sources = sorted(glob.glob(os.path.join(source_dir, "asap7sc7p5t_*_RVT_*.v")))
    if not sources:
        sys.exit(f"FAIL: no RVT cell models in {source_dir}")
    text = "".join(open(path).read() + "\n" for path in sources)
    mapped = os.path.join(work, "cells.v")
    with open(mapped, "w") as outfile:
        for flavour in ("R", "L", "SL"):
            outfile.write(re.sub(r"\b(\w+)_ASAP7_75t_R\b", r"\1_ASAP7_75t_" + flavour, text))
    return mapped


def ports(netlist, top):
    text = open(netlist).read()
    start = re.search(r"^module\s+%s\b" % re.escape(top), text, re.M)
    if not start:
        sys.exit(f"FAIL: no module {top} in {netlist}")
    body = text[start.start():text.index("endmodule", start.start())]
    found = [(kind, int(high) + 1 if high is not None else 0, name)
             for kind, _, high, low, name in PORT.findall(body)]
    if not found:
        sys.exit(f"FAIL: no ports of {top} found in {netlist}")
    return found


def write_bench(path, bench, top, found, cycles):
    declarations = []
    connections = []
    drives = []
    checks = []
    for kind, width, name in found:
        vector = f"[{width - 1}:0] " if width else ""
        if kind == "input":
            declarations.append(f"  reg {vector}{name};")
            if name not in ("clk", "axi_clk", "rst_n", "axi_rst_n"):
                drives.append(f"    {name} = 0;")
        else:
            declarations.append(f"  wire {vector}{name};")
            if CONTROL.match(name):
                checks.append(name)
        connections.append(f"    .{name}({name})")
    if not checks:
        sys.exit(f"FAIL: no control output among the ports of {top}")
    lines = open(bench).read()
    lines = lines.replace("`DECLARATIONS", "\n".join(declarations))
    lines = lines.replace("`INSTANCE", f"  {top} dut (\n" + ",\n".join(connections) + "\n  );")
    lines = lines.replace("`DRIVES", "\n".join(drives))
    lines = lines.replace("`CHECKS", "\n".join(
        f"      if ((^{name}) === 1'bx) begin unknown = unknown + 1; "
        f"if (first_{name} == 0) begin first_{name} = cycle; $display(\"UNKNOWN {name} at cycle %0d\", cycle); end end"
        for name in checks))
    lines = lines.replace("`FIRSTS", "\n".join(f"  integer first_{name} = 0;" for name in checks))
    lines = lines.replace("`CYCLES", str(cycles))
    with open(path, "w") as outfile:
        outfile.write(lines)
    return checks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--bench", required=True, help="testbench template")
    parser.add_argument("--models", required=True, help="the kit's cell model folder")
    parser.add_argument("--macros", required=True, help="macro models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--cycles", type=int, default=600)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    macros = args.macros.split()
    for path in [args.netlist, args.bench] + macros:
        if not os.path.exists(path):
            print(f"FAIL: missing {path}")
            return 1
    if not macros:
        print("FAIL: no macro models")
        return 1
    cells = map_models(args.models, args.work)
    found = ports(args.netlist, args.top)
    bench = os.path.join(args.work, "bench.v")
    checks = write_bench(bench, args.bench, args.top, found, args.cycles)
    print(f"control outputs: {len(checks)} ({', '.join(checks)})")

    binary = os.path.join(args.work, "sim.vvp")
    compile_command = ["iverilog", "-g2012", "-o", binary, "-s", "netlist_reset_tb", bench, args.netlist, cells] + macros
    done = subprocess.run(compile_command, capture_output=True, text=True)
    with open(os.path.join(args.work, "compile.log"), "w") as outfile:
        outfile.write(done.stdout + done.stderr)
    if done.returncode:
        print(f"FAIL: iverilog stopped ({args.work}/compile.log)")
        print("\n".join((done.stdout + done.stderr).splitlines()[:10]))
        return 1
    try:
        done = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=3600)
    except subprocess.TimeoutExpired:
        print("FAIL: simulation timed out")
        return 1
    output = done.stdout + done.stderr
    with open(os.path.join(args.work, "sim.log"), "w") as outfile:
        outfile.write(output)
    summary = [line for line in output.splitlines() if line.startswith("SUMMARY ")]
    for line in output.splitlines():
        if line.startswith("UNKNOWN "):
            print("  " + line)
    if done.returncode or len(summary) != 1:
        print(f"FAIL: simulation ended without its summary ({args.work}/sim.log)")
        return 1
    words = summary[0].split()
    unknown = int(words[words.index("unknown") + 1])
    print("  " + summary[0])
    if unknown:
        print(f"FAIL: control outputs unknown after reset in {unknown} samples")
        return 1
    print("PASS: netlist_sim")
    return 0


if __name__ == "__main__":
    sys.exit(main())
