#!/usr/bin/env python3
"""Wire capacitance of the global route with the occupancy of each net's gcells.

Coupling to the wires on the neighbouring tracks is a large share of a wire's capacitance, so one value per um of
each layer estimates a wire among sparse routing high and one in a full channel low. The global route knows how
many other nets cross each gcell on each layer, and this script charges each net per um of each layer a base value
plus a value for every other net that shares its gcells on that layer:

    C(net) = sum over layers L of length(L) * (base(L) + neighbour(L) * others(L))

where others(L) is the mean, over the net's gcells on L, of the number of other nets whose route uses that gcell on
L. The values come from flow/tech/rc_fit.py. The script reads the routes that write_route_usage
(flow/scripts/global_estimate.tcl) wrote and scales the capacitance of every net in the SPEF that
estimate_parasitics -global_routing wrote, so that its total is C(net); resistance is left as the estimate gave it.
"""

import argparse
import bisect
import collections
import re
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

# database and SPEF names escape brackets; the timer's names do not
ESCAPE = re.compile(r"\\(.)")


def read_routes(path):
    """Per-layer lengths (um) and gcells per layer of every net, and the usage of each gcell per layer."""
    grid = {}
    lengths = {}
    gcells = collections.defaultdict(set)
    net = None
    with open(path) as infile:
        for number, line in enumerate(infile, 1):
            words = line.split()
            if not words or words[0] == "#":
                continue
            if words[0] == "grid" and len(words) > 2 and words[1] in ("x", "y"):
                grid[words[1]] = [int(value) for value in words[2:]]
            elif words[0] == "net" and len(words) == 2 + len(LAYERS):
                net = ESCAPE.sub(r"\1", words[1])
                lengths[net] = [float(value) for value in words[2:]]
            elif words[0] == "guide" and len(words) == 6 and net is not None:
                if set(grid) != {"x", "y"}:
                    sys.exit(f"route_occupancy: {path} line {number}: a guide before the gcell grid")
                layer = words[1]
                if layer not in LAYERS:
                    sys.exit(f"route_occupancy: {path} line {number}: unknown layer {layer}")
                x_low, y_low, x_high, y_high = (int(value) for value in words[2:])
                columns = range(bisect.bisect_right(grid["x"], x_low) - 1, bisect.bisect_left(grid["x"], x_high))
                rows = range(bisect.bisect_right(grid["y"], y_low) - 1, bisect.bisect_left(grid["y"], y_high))
                cells = gcells[(net, layer)]
                for column in columns:
                    for row in rows:
                        cells.add((column, row))
            else:
                sys.exit(f"route_occupancy: {path} line {number}: unparsed: {line.strip()}")
    if not lengths:
        sys.exit(f"route_occupancy: no net in {path}")
    usage = {layer: collections.Counter() for layer in LAYERS}
    for (net, layer), cells in gcells.items():
        usage[layer].update(cells)
    return lengths, gcells, usage


def other_nets(lengths, gcells, usage):
    """For each net and layer, the mean number of other nets in the net's gcells on that layer. A net with length
    on a layer but no gcell there (a pin stub on M2 beside a route on M3, say) takes the usage of that layer in all
    of its gcells."""
    result = {}
    for net, net_lengths in lengths.items():
        own = {layer: gcells.get((net, layer), set()) for layer in LAYERS}
        every = set().union(*own.values())
        counts = []
        for layer, length in zip(LAYERS, net_lengths):
            cells = own[layer] or every
            if length <= 0.0 or not cells:
                counts.append(0.0)
                continue
            present = 1 if own[layer] else 0
            counts.append(sum(usage[layer][cell] - present for cell in cells) / len(cells))
        result[net] = counts
    return result


def read_coefficients(path):
    values = {}
    with open(path) as infile:
        for line in infile:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 3 or words[0] not in LAYERS:
                sys.exit(f"route_occupancy: unparsed line in {path}: {line.strip()}")
            values[words[0]] = (float(words[1]), float(words[2]))
    missing = [layer for layer in LAYERS if layer not in values]
    if missing:
        sys.exit(f"route_occupancy: {path} lacks {missing}")
    return values


def capacitance(net_lengths, counts, coefficients):
    return sum(length * (coefficients[layer][0] + coefficients[layer][1] * count)
               for layer, length, count in zip(LAYERS, net_lengths, counts))


def scale_spef(source, target, model):
    """Copy a SPEF, scaling each net's total and every capacitance of its *CAP section to the model's total."""
    names = {}
    scaled = 0
    factors = []
    with open(source) as infile, open(target, "w") as outfile:
        section = None
        factor = 1.0
        for line in infile:
            words = line.split()
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = None
                key, total = words[1], float(words[2])
                name = ESCAPE.sub(r"\1", names.get(key, key))
                factor = 1.0
                if name in model and total > 0.0:
                    factor = model[name] / total
                    scaled += 1
                    factors.append(factor)
                line = f"*D_NET {key} {total * factor:g}\n"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*"):
                if section == "map" and len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = words[1]
                elif section != "map" or not words[0][1:].isdigit():
                    section = None
            elif section == "cap" and words:
                if len(words) not in (3, 4):
                    sys.exit(f"route_occupancy: unparsed capacitance in {source}: {line.strip()}")
                words[-1] = f"{float(words[-1]) * factor:g}"
                line = " ".join(words) + "\n"
            outfile.write(line)
    return scaled, factors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routes", required=True, help="routes written by write_route_usage")
    parser.add_argument("--coefficients", required=True, help="base and neighbour capacitance per layer (rc_fit.py)")
    parser.add_argument("--spef", nargs=2, action="append", required=True, metavar=("IN", "OUT"),
                        help="estimate_parasitics SPEF to scale, and the scaled copy")
    args = parser.parse_args()

    coefficients = read_coefficients(args.coefficients)
    lengths, gcells, usage = read_routes(args.routes)
    counts = other_nets(lengths, gcells, usage)
    model = {net: capacitance(lengths[net], counts[net], coefficients) for net in lengths}
    for source, target in args.spef:
        scaled, factors = scale_spef(source, target, model)
        if not scaled:
            sys.exit(f"route_occupancy: no net of {args.routes} in {source}")
        factors.sort()
        print(f"route_occupancy: {scaled} of {len(lengths)} routed nets scaled in {target}, factor median "
              f"{factors[len(factors) // 2]:.3f}, 5% {factors[len(factors) // 20]:.3f}, "
              f"95% {factors[len(factors) * 19 // 20]:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
