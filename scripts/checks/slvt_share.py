"""Share of SLVT cells among the standard cells of a netlist."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)_ASAP7_75t_(L|SL|R)\s+\S+\s*\(")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share, percent")
    parser.add_argument("netlist")
    args = parser.parse_args()

    counts = collections.Counter()
    try:
        with open(args.netlist) as infile:
            for line in infile:
                match = INSTANCE.match(line)
                if match:
                    counts[match.group(2)] += 1
    except OSError as error:
        print(f"FAIL: {error}")
        return 1
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL: no standard cell found in {args.netlist}")
        return 1
    share = 100.0 * counts["SL"] / total
    print(f"cells: {total}, LVT {counts['L']}, SLVT {counts['SL']}, RVT {counts['R']}")
    print(f"slvt share: {share:.2f} % (limit {args.limit:.1f} %)")
    if share > args.limit:
        print(f"FAIL: SLVT share {share:.2f} % over {args.limit:.1f} %")
        return 1
    print(f"PASS: slvt_share, {share:.2f} % of {total} cells (limit {args.limit:.1f} %)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
