#!/usr/bin/env python3
"""Scan chains of the final netlist: traced through the netlist, then shifted in Icarus with the kit's cell models."""

import argparse
import glob
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts/checks"))
import cell_models  # noqa: E402

CHAINS = 16
AXI_CHAIN = 15
COMPARED_MIN = 200
SYNCHRONIZER_FIRST = re.compile(r"(^|\.)u_sync\.stage\[0\]$")

MODULE = re.compile(r"^module\s+(\w+)\b.*?^endmodule\s*$", re.S | re.M)
STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[^=\s]+)\s*=\s*(\\\S+|[^;\s]+)\s*$", re.S)


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def plain(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def cell_directions(paths):
    """Output pins of every cell and macro model, from their port declarations."""
    outputs = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        for match in MODULE.finditer(text):
            body = match.group(0)
            names = set()
            for declaration in re.findall(r"^\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([^;]*);", body, re.M):
                names.update(name.strip() for name in declaration.split(",") if name.strip())
            header = re.search(r"\((.*?)\)\s*;", body, re.S)
            if header:
                names.update(re.findall(r"output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)", header.group(1)))
            outputs[match.group(1)] = names
    return outputs


def tied(net, instances, drivers):
    driver = drivers.get(net)
    return driver is not None and driver[0] in instances and instances[driver[0]][0].startswith("TIE")


def read_netlist(path, top, outputs):
    with open(path) as source:
        text = source.read()
    start = re.search(r"^module\s+%s\b" % re.escape(top), text, re.M)
    if not start:
        fail(f"no module {top} in {path}")
    body = text[start.end():text.index("endmodule", start.end())]
    instances = {}
    aliases = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"^(input|output|inout|wire|reg)\b", statement) or statement.startswith("("):
            continue
        assign = ASSIGN.match(statement)
        if assign:
            aliases.append((plain(assign.group(1)), plain(assign.group(2))))
            continue
        match = STATEMENT.match(statement)
        if not match:
            fail(f"unparsed netlist statement: {statement[:120]}")
        cell, name, pins = match.groups()
        if cell not in outputs:
            fail(f"no model of cell {cell} (instance {plain(name)})")
        instances[plain(name)] = (cell, {pin: plain(net) for pin, net in CONNECTION.findall(pins) if net})
    if not instances:
        fail(f"no instance in {path}")

    drivers = {}
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in outputs[cell]:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    for target, source in aliases:
        loads.setdefault(source, []).append(("=", target))
    return instances, drivers, loads


def scan_loads(net, instances, loads, depth=0):
    """SI pins and scan_out ports that a net reaches across buffers and assigns."""
    found = []
    if re.match(r"^scan_out\[\d+\]$", net):
        found.append(("port", net))
    for name, pin in loads.get(net, []):
        if name == "=":
            found += scan_loads(pin, instances, loads, depth + 1)
            continue
        cell, pins = instances[name]
        if pin == "SI":
            found.append(("flop", name))
        elif re.match(r"^(BUF|HB)", cell) and pin == "A" and depth < 64:
            found += scan_loads(pins["Y"], instances, loads, depth + 1)
    return found


def clock_port(net, instances, drivers):
    inverted = False
    for _ in range(64):
        if net in ("clk", "axi_clk"):
            return net + (" inverted" if inverted else "")
        if net not in drivers:
            return f"undriven net {net}"
        name, _ = drivers[net]
        cell, pins = instances[name]
        if cell.startswith("ICG"):
            net = pins["CLK"]
        elif re.match(r"^(BUF|HB)", cell):
            net = pins["A"]
        elif re.match(r"^(INV|CKINV)", cell):
            net = pins["A"]
            inverted = not inverted
        else:
            return f"{cell} {name}"
    return "no port within 64 stages"


def trace(instances, drivers, loads):
    chains = []
    problems = []
    on_chain = set()
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        flops = []
        end = None
        while True:
            found = scan_loads(net, instances, loads)
            if len(found) != 1:
                problems.append(f"chain {chain} breaks after {len(flops)} flops: {len(found)} scan loads on {net}")
                break
            kind, name = found[0]
            if kind == "port":
                end = name
                break
            if name in on_chain:
                problems.append(f"chain {chain} meets {name} a second time")
                break
            on_chain.add(name)
            flops.append(name)
            net = instances[name][1].get("QN")
            if net is None:
                problems.append(f"chain {chain} ends open at {name}")
                break
        clocks = sorted({clock_port(instances[name][1].get("CLK", ""), instances, drivers) for name in flops})
        expected = "axi_clk" if chain == AXI_CHAIN else "clk"
        if end is not None:
            if end != f"scan_out[{chain}]":
                problems.append(f"chain {chain} ends on {end}")
            if not flops:
                problems.append(f"chain {chain} is empty")
            elif clocks != [expected]:
                problems.append(f"chain {chain} is clocked by {', '.join(clocks)}, {expected} alone expected")
            elif SYNCHRONIZER_FIRST.search(flops[-1]):
                problems.append(f"chain {chain} ends on the synchronizer first stage {flops[-1]}")
        chains.append({"chain": chain, "flops": flops, "clocks": clocks, "complete": end is not None})
    scan_flops = {name for name, (cell, _) in instances.items() if cell.startswith("SDF")}
    # A spare flop whose scan input is tied is free and stays off the chains. One that a metal fix has taken keeps
    # its spare name and must be on a chain like any other.
    spares = {name for name in scan_flops if name.startswith("spare_") and tied(instances[name][1].get("SI"), instances, drivers)}
    for name in sorted(spares & on_chain):
        problems.append(f"spare flop {name} is on a chain")
    for name in sorted(on_chain):
        if tied(instances[name][1].get("SE"), instances, drivers):
            problems.append(f"chain flop {name} has its scan enable tied")
    missing = scan_flops - spares - on_chain
    if missing:
        problems.append(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    return chains, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="mwt")
    parser.add_argument("--work", required=True)
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/verilog/stdcell"))
    args = parser.parse_args()

    models = sorted(glob.glob(os.path.join(ROOT, "tb/models/*.v")))
    for path in [args.netlist, args.kit] + models:
        if not os.path.exists(path):
            fail(f"missing {path}")
    os.makedirs(args.work, exist_ok=True)

    cells = os.path.join(args.work, "cells.v")
    kit_sources = cell_models.write_library(args.kit, models, cells)
    if not kit_sources:
        fail(f"no cell models in {args.kit}")
    outputs = cell_directions([cells] + models)
    instances, drivers, loads = read_netlist(args.netlist, args.top, outputs)
    chains, problems = trace(instances, drivers, loads)
    print(f"netlist: {len(instances)} instances, {sum(cell.startswith('SDF') for cell, _ in instances.values())} scan flops")
    for entry in chains:
        last = entry["flops"][-1] if entry["flops"] else "-"
        print(f"  chain {entry['chain']:2d}: {len(entry['flops']):5d} flops, {' '.join(entry['clocks']) or '-'}, last {last}")
    for problem in problems:
        print(f"  {problem}")

    # shift with each chain's own clock alone: clk chains first, then the axi_clk chain
    with open(os.path.join(args.work, "chains.hex"), "w") as out:
        for entry in chains:
            length = len(entry["flops"]) if entry["complete"] else 0
            out.write(f"{length:x} {1 if entry['chain'] == AXI_CHAIN else 0}\n")
    clk_cycles = max([len(entry["flops"]) for entry in chains if entry["chain"] != AXI_CHAIN] + [1]) + COMPARED_MIN + 8
    axi_cycles = len(chains[AXI_CHAIN]["flops"]) + COMPARED_MIN + 8
    binary = os.path.join(args.work, "scan.vvp")
    command = ["iverilog", "-g2012", "-o", binary, "-s", "scan_tb", os.path.join(ROOT, "tests/scan/scan_tb.v"),
               args.netlist, cells] + models
    done = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(args.work, "compile.log"), "w") as out:
        out.write(done.stdout + done.stderr)
    if done.returncode:
        print("\n".join((done.stdout + done.stderr).splitlines()[:10]))
        fail(f"iverilog did not compile the netlist (log {args.work}/compile.log)")
    try:
        done = subprocess.run(["vvp", "-n", binary, f"+chains={args.work}/chains.hex", f"+clk_cycles={clk_cycles}",
                               f"+axi_cycles={axi_cycles}"], capture_output=True, text=True, timeout=3600)
    except subprocess.TimeoutExpired:
        fail("the shift simulation timed out")
    with open(os.path.join(args.work, "sim.log"), "w") as out:
        out.write(done.stdout + done.stderr)
    results = {}
    for line in done.stdout.splitlines():
        match = re.match(r"^CHAIN (\d+) length (\d+) compared (\d+) wrong (\d+)$", line)
        if match:
            results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
        elif line.startswith("chain "):
            print("  " + line)
    if done.returncode or sorted(results) != list(range(CHAINS)):
        fail(f"the shift simulation ended without a result for every chain (log {args.work}/sim.log)")

    passed = 0
    for entry in chains:
        chain = entry["chain"]
        length, compared, wrong = results[chain]
        traced = len(entry["flops"])
        if not entry["complete"]:
            verdict = "not traced"
        elif length != traced:
            verdict = f"shifts through {length} stages, {traced} traced"
        elif wrong or compared < COMPARED_MIN:
            verdict = f"{wrong} of {compared} bits wrong"
        else:
            verdict = "ok"
            passed += 1
        print(f"  shift chain {chain:2d}: {traced} flops, {compared} bits compared, {verdict}")
        if verdict != "ok":
            problems.append(f"chain {chain} {verdict}")
    print(f"{passed} passed, {CHAINS - passed} failed")
    lengths = [len(entry["flops"]) for entry in chains]
    if problems:
        fail(f"scan_chains: {len(problems)} problems, chain lengths {min(lengths)} to {max(lengths)}")
    print(f"PASS: scan_chains, {CHAINS} chains of {min(lengths)} to {max(lengths)} flops shift "
          f"({sum(lengths)} flops, models from {os.path.basename(kit_sources[0])} and its siblings)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
