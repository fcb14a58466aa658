"""Clock-tree slew at every corner and mode of the final layout, against the SDC's clock-path limit."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sessions  # noqa: E402

# the specification's limit at the typical corner, used when the SDC sets none
TYPICAL_LIMIT_PS = 60.0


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
    for label, (status, lines) in sorted(results.items()):
        result = [line for line in lines if line.startswith("RESULT ")]
        if status != 0 or len(result) != 1:
            failed.append(f"{label}: session failed (log {args.work}/{label}.log)")
            continue
        words = result[0].split()
        corner, worst, limit = words[2], float(words[6]), words[10]
        print("  " + result[0][len("RESULT "):])
        over = [line for line in lines if line.startswith("OVER ")]
        if limit != "-":
            if over:
                failed.append(f"{label}: {len(over)} clock pins over {limit} ps, worst {worst:.1f} ps")
        elif corner == "tt" and worst > TYPICAL_LIMIT_PS:
            failed.append(f"{label}: worst clock slew {worst:.1f} ps over the specification's {TYPICAL_LIMIT_PS} ps")
    if not any(line for label in results for line in results[label][1] if "the SDC's" in line):
        print(f"clock slew: no SDC sets set_max_transition -clock_path, so the specification's {TYPICAL_LIMIT_PS:.0f} ps "
              "at the typical corner is applied")
    for line in failed:
        print(f"FAIL: {line}")
    if failed:
        return 1
    print("PASS: clock_slew")
    return 0


if __name__ == "__main__":
    sys.exit(main())
