"""Endpoints that met their margined post-CTS setup target lose at most the stage margin by the extracted layout."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sessions  # noqa: E402


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_slacks(path):
    slacks = {}
    target = None
    try:
        with open(path) as infile:
            for number, line in enumerate(infile, 1):
                fields = line.split()
                if not fields:
                    continue
                if fields[0].startswith("#"):
                    if "target_ps" in fields and fields.index("target_ps") + 1 < len(fields):
                        target = fields[fields.index("target_ps") + 1]
                    continue
                if len(fields) != 2:
                    fail(f"unparsed line {number} in {path}: {line.strip()}")
                try:
                    slacks[fields[0]] = float(fields[1])
                except ValueError:
                    fail(f"unparsed slack on line {number} in {path}: {line.strip()}")
    except OSError as error:
        fail(str(error))
    if not slacks:
        fail(f"no endpoint in {path}")
    return slacks, target


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, required=True, help="largest miss of the target, ps")
    parser.add_argument("--cts", required=True, help="post-CTS endpoint slacks with their target")
    parser.add_argument("--final", help="extracted endpoint slacks, instead of timing the layout")
    parser.add_argument("--odb")
    parser.add_argument("--spef")
    parser.add_argument("--sdc")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    cts, target = read_slacks(args.cts)
    try:
        target = float(target)
    except (TypeError, ValueError):
        fail(f"{args.cts} gives no target_ps in its header")

    final_path = args.final
    if final_path is None:
        final_path = os.path.join(args.work, "final_endpoint_slacks.txt")
        job = {"CHECK_CORNER": "ss", "CHECK_ODB": args.odb or "", "CHECK_SDC": args.sdc or "",
               "CHECK_SPEF": args.spef or "", "CHECK_OUT": final_path}
        if os.path.exists(final_path):
            os.remove(final_path)
        status, lines = sessions.run("scripts/checks/endpoint_slacks.tcl", {"final": job}, args.work)["final"]
        if status != 0:
            print("\n".join(line for line in lines if line.startswith("FAIL")))
            fail(f"timing the extracted layout failed (log {args.work}/final.log)")
    final, _ = read_slacks(final_path)

    common = sorted(set(cts) & set(final))
    if len(common) < 0.9 * len(cts):
        fail(f"only {len(common)} of {len(cts)} post-CTS endpoints are in the final layout")

    met = [name for name in common if cts[name] >= target]
    misses = sorted((target - final[name], name) for name in met if final[name] < target - args.limit)
    losses = sorted((cts[name] - final[name], name) for name in common)
    worst = max([(0.0, "-")] + [(target - final[name], name) for name in met])
    print(f"endpoints: {len(common)} compared, {len(met)} met the post-CTS target of {target:.1f} ps")
    print(f"loss after the tree: median {losses[len(losses) // 2][0]:.1f} ps, largest {losses[-1][0]:.1f} ps"
          f" at {losses[-1][1]}")
    print(f"worst final slack: {min(final[name] for name in common):.1f} ps")
    for miss, name in misses[-10:][::-1]:
        print(f"  {name}: post-CTS {cts[name]:.1f} ps, extracted {final[name]:.1f} ps, {miss:.1f} ps under the target")
    if misses:
        fail(f"stage_margins: {len(misses)} endpoints miss the target by more than {args.limit:.1f} ps, "
             f"worst by {worst[0]:.1f} ps")
    print(f"PASS: stage_margins, largest miss of the target {worst[0]:.1f} ps (limit {args.limit:.1f} ps)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
