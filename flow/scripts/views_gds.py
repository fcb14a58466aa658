import argparse
import re
import sys

import klayout.db as kdb


def die_from_lef(path, top):
    text = open(path).read()
    macro = re.search(r"^\s*MACRO\s+%s\s*$(.*?)^\s*END\s+%s\s*$" % (top, top), text, re.S | re.M)
    if not macro:
        raise SystemExit("views check gds: no macro %s in %s" % (top, path))
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", macro.group(1), re.M)
    if not size:
        raise SystemExit("views check gds: no SIZE of %s in %s" % (top, path))
    origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", macro.group(1), re.M)
    x, y = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
    return (0.0 - x, 0.0 - y, float(size.group(1)) - x, float(size.group(2)) - y)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    die = die_from_lef(args.lef, args.top)
    layout = kdb.Layout()
    layout.read(args.gds)
    cell = layout.cell(args.top)
    findings = []
    if cell is None:
        findings.append("no cell %s" % args.top)
    else:
        tops = [top.name for top in layout.top_cells()]
        if args.top not in tops:
            findings.append("%s is not a top cell (top cells: %s)" % (args.top, " ".join(tops[:5])))
        box = cell.dbbox()
        found = (box.left, box.bottom, box.right, box.top)
        print("views check gds: %s bounding box %s, die %s (um)" % (
            args.top, " ".join("%.3f" % value for value in found), " ".join("%.3f" % value for value in die)))
        if any(abs(a - b) > layout.dbu / 2 for a, b in zip(found, die)):
            findings.append("bounding box differs from the die")
    for text in findings:
        print("views check gds: %s" % text)
    if findings:
        print("views check gds: FAIL, %d findings in %s" % (len(findings), args.gds))
        sys.exit(1)
    print("views check gds: PASS %s" % args.gds)


if __name__ == "__main__":
    main()
