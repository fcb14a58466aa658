#!/usr/bin/env python3
"""flow/scripts/route_occupancy.py on the hand-made case of tests/cases/route_occupancy, then on two bad inputs.

In the case, nets a and b share gcell (0,0) on M2 and a is alone in (1,0), so a has 0.5 other nets on M2 and b
has 1. Net c[0] is alone on M3 and has a pin stub on M2 where no net runs. With the case's values:
a 10 um * (0.1 + 0.02 * 0.5) = 1.1 fF, b 5 um * (0.1 + 0.02) = 0.6 fF, c[0] 1 um * 0.1 + 4 um * 0.2 = 0.9 fF,
and d, which is not in the routes, keeps 0.7 fF. Resistance is not changed.
"""

import os
import subprocess
import sys
import tempfile

CASE = "tests/cases/route_occupancy"
SCRIPT = "flow/scripts/route_occupancy.py"
EXPECTED = {"a": 1.1, "b": 0.6, "c\\[0\\]": 0.9, "d": 0.7}


def run(work, routes, coefficients):
    target = os.path.join(work, "scaled.spef")
    result = subprocess.run([sys.executable, SCRIPT, "--routes", routes, "--coefficients", coefficients,
                             "--spef", f"{CASE}/estimate.spef", target], capture_output=True, text=True)
    return result, target


def totals(path):
    nets = {}
    net = None
    section = None
    with open(path) as infile:
        for line in infile:
            words = line.split()
            if line.startswith("*D_NET"):
                net = words[1]
                nets[net] = [float(words[2]), 0.0, []]
            elif line.startswith("*CAP") or line.startswith("*RES"):
                section = line.strip()
            elif line.startswith("*"):
                section = None
            elif words and section == "*CAP":
                nets[net][1] += float(words[-1])
            elif words and section == "*RES":
                nets[net][2].append(float(words[-1]))
    return nets


def main():
    failures = []
    with tempfile.TemporaryDirectory() as work:
        result, target = run(work, f"{CASE}/routes.txt", f"{CASE}/coefficients.txt")
        if result.returncode != 0:
            failures.append(f"the good case failed: {result.stdout}{result.stderr}")
        else:
            nets = totals(target)
            original = totals(f"{CASE}/estimate.spef")
            for net, expected in EXPECTED.items():
                total, caps, resistances = nets.get(net, (None, None, None))
                if total is None or abs(total - expected) > 1e-6 or abs(caps - expected) > 1e-6:
                    failures.append(f"net {net}: total {total} and summed caps {caps}, expected {expected}")
                elif resistances != original[net][2]:
                    failures.append(f"net {net}: resistances {resistances} changed from {original[net][2]}")

        bad_routes = os.path.join(work, "bad_routes.txt")
        with open(f"{CASE}/routes.txt") as infile, open(bad_routes, "w") as outfile:
            outfile.write(infile.read() + "guide M3 0 0 10000\n")
        bad_coefficients = os.path.join(work, "bad_coefficients.txt")
        with open(f"{CASE}/coefficients.txt") as infile, open(bad_coefficients, "w") as outfile:
            outfile.write("".join(line for line in infile if not line.startswith("M7")))
        for name, routes, coefficients, pattern in (
                ("routes with a short guide line", bad_routes, f"{CASE}/coefficients.txt", "unparsed"),
                ("values without M7", f"{CASE}/routes.txt", bad_coefficients, "lacks ['M7']")):
            result, _ = run(work, routes, coefficients)
            if result.returncode == 0 or pattern not in result.stdout + result.stderr:
                failures.append(f"{name}: exit {result.returncode}, output {result.stdout}{result.stderr}")
            else:
                print(f"route_occupancy on {name}: fails, as it must: {(result.stdout + result.stderr).strip()}")
    for failure in failures:
        print(f"FAIL: route_occupancy: {failure}")
    if failures:
        return 1
    print("PASS: route_occupancy scales the case's nets to 1.1, 0.6, 0.9 and 0.7 fF and fails on both bad inputs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
