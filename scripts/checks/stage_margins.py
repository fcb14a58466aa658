"""Endpoints that met their post-CTS setup target may lose at most the stage margin by the extracted layout."""

import argparse
import sys


def read_slacks(path):
    slacks = {}
    try:
        with open(path) as infile:
            for number, line in enumerate(infile, 1):
                fields = line.split()
                if not fields or fields[0].startswith("#"):
                    continue
                if len(fields) != 2:
                    sys.exit(f"FAIL: unparsed line {number} in {path}: {line.strip()}")
                try:
                    slacks[fields[0]] = float(fields[1])
                except ValueError:
                    sys.exit(f"FAIL: unparsed slack on line {number} in {path}: {line.strip()}")
    except OSError as error:
        sys.exit(f"FAIL: {error}")
    if not slacks:
        sys.exit(f"FAIL: no endpoint in {path}")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--target", type=float, required=True, help="post-CTS setup margin, ps")
    parser.add_argument("--limit", type=float, required=True, help="largest miss of the target, ps")
    parser.add_argument("cts")
    parser.add_argument("final")
    args = parser.parse_args()

    cts = read_slacks(args.cts)
    final = read_slacks(args.final)
    common = sorted(set(cts) & set(final))
    if len(common) < 0.9 * len(cts):
        sys.exit(f"FAIL: only {len(common)} of {len(cts)} post-CTS endpoints are in the final layout")

    met = [name for name in common if cts[name] >= args.target]
    misses = sorted((args.target - final[name], name) for name in met if final[name] < args.target - args.limit)
    losses = sorted((cts[name] - final[name], name) for name in common)
    print(f"endpoints: {len(common)} compared, {len(met)} met the post-CTS target of {args.target:.1f} ps")
    print(f"loss from post-CTS to extracted: median {losses[len(losses) // 2][0]:.1f} ps, largest {losses[-1][0]:.1f} ps"
          f" at {losses[-1][1]}")
    print(f"worst final slack {min(final[name] for name in common):.1f} ps")
    for miss, name in misses[-10:][::-1]:
        print(f"  {name}: post-CTS {cts[name]:.1f} ps, extracted {final[name]:.1f} ps, {miss:.1f} ps under the target")
    if misses:
        print(f"FAIL: {len(misses)} endpoints miss the target by more than {args.limit:.1f} ps")
        return 1
    print("PASS: stage_margins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
