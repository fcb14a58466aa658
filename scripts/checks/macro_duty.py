#!/usr/bin/env python3
"""Clock-enable duty of each macro on the sign-off workload, beside its Liberty power."""

import argparse
import csv
import re
import sys
from collections import defaultdict

CLOCK_PINS = {"fakeram": ["clk"], "fakeregfile": ["wclk", "rclk"]}
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_activity(path):
    densities = {}
    with open(path) as handle:
        for line in handle:
            match = ACTIVITY.match(line.strip())
            if match:
                densities[match.group(1).replace("\\", "")] = float(match.group(2))
    return densities


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--activity", required=True, help="activity.tcl of sign-off's power group")
    parser.add_argument("--instances", required=True, help="instances.tsv of sign-off's power group")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        densities = read_activity(args.activity)
        with open(args.instances) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {error.filename}")
    if args.clock not in densities or densities[args.clock] <= 0:
        fail(f"no activity on the clock port {args.clock}")
    clock = densities[args.clock]

    lines = []
    kinds = defaultdict(lambda: [0, 0.0, 0.0])
    for row in rows:
        prefix = next((kind for kind in CLOCK_PINS if row["cell"].startswith(kind)), None)
        if prefix is None:
            continue
        duties = []
        for pin in CLOCK_PINS[prefix]:
            name = f"{row['instance']}.{pin}"
            if name not in densities:
                fail(f"no activity on {name}")
            duties.append(densities[name] / clock)
        internal = float(row["internal_w"]) * 1e3
        total = float(row["total_w"]) * 1e3
        duty = sum(duties) / len(duties)
        pins = " ".join(f"{pin} {100 * value:5.1f}%" for pin, value in zip(CLOCK_PINS[prefix], duties))
        lines.append(f"{row['instance']:40s} {row['cell']:18s} {100 * duty:6.1f}%  {pins:26s} {internal:7.3f} {total:7.3f}")
        kind = kinds[row["cell"]]
        kind[0] += 1
        kind[1] += total
        kind[2] += duty
    if not lines:
        fail(f"no macro in {args.instances}")

    with open(args.out, "w") as handle:
        handle.write(f"macro clock-enable duty on the workload (clock edges over {args.clock} edges) and Liberty power (mW)\n")
        handle.write(f"{'instance':40s} {'cell':18s} {'duty':>7s}  {'per clock pin':26s} {'internal':>7s} {'total':>7s}\n")
        handle.write("\n".join(lines) + "\n\nby kind: count, mean duty, total power (mW)\n")
        for cell, (count, total, duty) in sorted(kinds.items()):
            handle.write(f"{cell:18s} {count:3d} {100 * duty / count:6.1f}% {total:8.3f}\n")
        handle.write(f"all macros {sum(kind[0] for kind in kinds.values())} {sum(kind[1] for kind in kinds.values()):8.3f}\n")
    print(open(args.out).read(), end="")
    print(f"PASS: duty of {len(lines)} macros in {args.out}")


if __name__ == "__main__":
    main()
