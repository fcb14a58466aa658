"""Clock-tree slew at every corner and mode of the final layout, against the SDC's clock-path limit."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sessions  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef-prefix", required=True)
    parser.add_argument("--sdc", action="append", required=True, help="MODE=FILE")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    jobs = {}
    for entry in args.sdc:
        mode, sdc = entry.split("=", 1)
        for corner in args.corners:
            jobs[f"{mode}_{corner}"] = {"CHECK_MODE": mode, "CHECK_CORNER": corner, "CHECK_ODB": args.odb,
                                        "CHECK_SDC": sdc, "CHECK_SPEF": f"{args.spef_prefix}{corner}.spef"}
    results = sessions.run("scripts/checks/clock_slew.tcl", jobs, args.work)

    failed = []
    limited = False
    worst_all = 0.0
    for label, (status, lines) in sorted(results.items()):
        result = [line for line in lines if line.startswith("RESULT ")]
        if status != 0 or len(result) != 1:
            failed.append(f"{label}: session failed (log {args.work}/{label}.log)")
            continue
        words = result[0].split()
        worst, limit = float(words[6]), words[10]
        worst_all = max(worst_all, worst)
        print("  " + result[0][len("RESULT "):])
        over = [line for line in lines if line.startswith("OVER ")]
        for line in over[:5]:
            print("  " + line)
        if limit != "-":
            limited = True
            if over:
                failed.append(f"{label}: {len(over)} clock pins over {limit} ps, worst {worst:.1f} ps")
    for line in failed:
        print(f"FAIL: {line}")
    if failed:
        return 1
    if not limited:
        print(f"PASS: clock_slew has nothing to judge, since no SDC sets set_max_transition -clock_path "
              f"(worst {worst_all:.1f} ps over every mode and corner)")
        return 0
    print(f"PASS: clock_slew, worst {worst_all:.1f} ps, every clock pin within the SDC's limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
