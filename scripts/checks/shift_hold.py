"""Shift-mode hold with scan_en free on the extracted final layout, slow and fast corners."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sessions  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef-prefix", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    jobs = {corner: {"CHECK_CORNER": corner, "CHECK_ODB": args.odb, "CHECK_SDC": args.sdc,
                     "CHECK_SPEF": f"{args.spef_prefix}{corner}.spef"} for corner in args.corners}
    results = sessions.run("scripts/checks/shift_hold.tcl", jobs, args.work)

    failed = []
    worst = None
    for corner in args.corners:
        status, lines = results[corner]
        result = [line for line in lines if line.startswith("RESULT ")]
        if status != 0 or len(result) != 1:
            failed.append(f"{corner}: session failed (log {args.work}/{corner}.log)")
            continue
        print("  " + result[0][len("RESULT "):])
        words = result[0].split()
        hold, violations, scan, unclocked = float(words[3]), int(words[5]), int(words[7]), int(words[9])
        worst = hold if worst is None else min(worst, hold)
        for line in lines:
            if line.startswith("UNCLOCKED ") or line.startswith("shift hold:"):
                print("  " + line)
        if scan == 0:
            failed.append(f"{corner}: no scan register found")
        if violations or hold < 0:
            failed.append(f"{corner}: {violations} hold violations, worst {hold:.1f} ps")
        if unclocked:
            failed.append(f"{corner}: {unclocked} scan registers unclocked")
    for line in failed:
        print(f"FAIL: {line}")
    if failed:
        return 1
    print(f"PASS: shift_hold, worst hold slack {worst:.1f} ps at {' and '.join(args.corners)} with scan_en free")
    return 0


if __name__ == "__main__":
    sys.exit(main())
