#!/usr/bin/env python3
"""Points the file lists of a copied design.json at the copy's own rtl/, tb/ and model/."""

import argparse
import json
import os
import sys

COPIED = ("rtl/", "tb/", "model/")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design.json inside the copy, rewritten in place")
    parser.add_argument("prefix", help="where the copy will stand, relative to the project root")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    missing = []

    def moved(name):
        if not name.startswith(COPIED):
            return name
        if not os.path.exists(os.path.join(os.path.dirname(args.design), name)):
            missing.append(name)
        return os.path.join(args.prefix, name)

    try:
        for key in ("files", "inc"):
            design[key] = [moved(name) for name in design[key]]
        for key in ("files", "inc", "data"):
            design["bench"][key] = [moved(name) for name in design["bench"][key]]
        design["model"] = moved(design["model"])
    except (KeyError, TypeError) as error:
        print(f"relocate: {args.design} lacks the list {error}", file=sys.stderr)
        return 1

    if missing:
        for path in missing:
            print(f"relocate: {path} is named but not in the copy", file=sys.stderr)
        return 1

    with open(args.design, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
