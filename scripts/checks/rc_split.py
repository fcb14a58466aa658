#!/usr/bin/env python3
"""Capacitance error of the global route against extraction, split by pin count."""

import argparse
import csv
import re
import sys

BINS = [(2, 2), (3, 9), (10, 19), (20, 29), (30, 10**9)]


def read_estimates(path):
    estimates = {}
    with open(path) as infile:
        for line in infile:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) not in (3, 4):
                sys.exit(f"rc_split: unparsed line in {path}: {line.strip()}")
            estimates[fields[0]] = float(fields[2])
    if not estimates:
        sys.exit(f"rc_split: no net in {path}")
    return estimates


def read_spef(path, names):
    scale = None
    totals = {}
    unescape = re.compile(r"\\(.)")
    with open(path) as infile:
        for line in infile:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"FF": 1.0, "PF": 1e3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                break
        mapping = {}
        for line in infile:
            if line.startswith("*") and line[1:2].isdigit():
                key, name = line.split(maxsplit=1)
                mapping[key] = unescape.sub(r"\1", name.strip())
            elif line.startswith("*PORTS") or line.startswith("*D_NET"):
                break
        for line in infile:
            if line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                name = mapping.get(key, unescape.sub(r"\1", key))
                if name in names:
                    totals[name] = float(total) * scale
    if scale is None:
        sys.exit(f"rc_split: no *C_UNIT in {path}")
    return totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--estimates", required=True, help="grt_net_caps.txt of the global-route stage")
    parser.add_argument("--spef", required=True, help="extracted SPEF of the same corner")
    parser.add_argument("--pins", required=True, help="net_geometry.csv, for each net's pin count")
    args = parser.parse_args()

    estimates = read_estimates(args.estimates)
    extracted = read_spef(args.spef, set(estimates))
    pins = {}
    with open(args.pins) as infile:
        for row in csv.DictReader(infile):
            pins[row["net"]] = int(row["pins"])
    missing = [name for name in estimates if name not in extracted or name not in pins]
    if missing:
        sys.exit(f"rc_split: {len(missing)} nets without extraction or pin count, such as {missing[0]}")

    print(f"{'pins':>9} {'nets':>5} {'mean abs':>9} {'mean signed':>12} {'share of abs error':>19}")
    errors = {name: (estimates[name] - extracted[name]) / extracted[name] * 100 for name in estimates}
    total = sum(abs(value) for value in errors.values())
    for low, high in BINS:
        group = [errors[name] for name in errors if low <= pins[name] <= high]
        if not group:
            continue
        label = f"{low}" if low == high else (f"{low}+" if high > 10**8 else f"{low}-{high}")
        print(f"{label:>9} {len(group):>5} {sum(map(abs, group)) / len(group):>8.2f}% "
              f"{sum(group) / len(group):>+11.2f}% {sum(map(abs, group)) / total * 100:>18.1f}%")
    print(f"{'all':>9} {len(errors):>5} {total / len(errors):>8.2f}% {sum(errors.values()) / len(errors):>+11.2f}%")


if __name__ == "__main__":
    main()
