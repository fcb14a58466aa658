#!/usr/bin/env python3
"""Fit per-layer wire capacitance and resistance of M1 to M7 for the flow's parasitic estimates.

Capacitance is fitted to what estimate_parasitics -global_routing consumes, the global route's length per layer of
each net, against the net's OpenRCX capacitance in relative error over the longest nets. Resistance is fitted over
two-pin nets of the detailed route, whose extracted resistance is the series sum of their segments. Both inputs are
written by scripts/checks/net_geometry.tcl.

With the global route's gcell usage (--routes, written by write_route_usage), the capacitance of the same nets is
also fitted as a base value per um of each layer plus a value for each other net in the net's gcells on that layer
(flow/scripts/route_occupancy.py), which the global-route stage applies to its estimate (--occupancy-out).
"""

import argparse
import csv
import sys

import os

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import route_occupancy  # noqa: E402

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
VIAS = ["V1", "V2", "V3", "V4", "V5", "V6"]

# a layer needs this share of the global-route length to be fitted; below it the platform's value stays
MIN_SHARE = 0.005

# the routed layout must hold at least this share of the sample, or the two inputs are not of one netlist
MIN_MATCHED = 0.9


def read_platform(path):
    values = {}
    with open(path) as infile:
        for line in infile:
            words = line.split()
            if len(words) == 7 and words[:2] == ["set_layer_rc", "-layer"]:
                values[words[2]] = (float(words[4]), float(words[6]))
    return values


def read_geometry(path, columns):
    with open(path) as infile:
        reader = csv.DictReader(infile)
        missing = [name for name in columns if name not in (reader.fieldnames or [])]
        if missing:
            sys.exit(f"rc_fit: {path} lacks columns {missing}")
        rows = list(reader)
    if len(rows) < 100:
        sys.exit(f"rc_fit: {len(rows)} nets in {path}, too few to fit")
    return rows


def nonnegative_fit(matrix, target):
    """Least squares with each coefficient at least zero, by dropping negative columns until none is left."""
    active = list(range(matrix.shape[1]))
    while active:
        solution, *_ = np.linalg.lstsq(matrix[:, active], target, rcond=None)
        if (solution >= 0).all():
            full = np.zeros(matrix.shape[1])
            full[active] = solution
            return full
        active.pop(int(np.argmin(solution)))
    return np.zeros(matrix.shape[1])


def relative_fit(lengths, caps):
    """Least absolute relative error, the check's measure, by iteratively reweighted least squares."""
    matrix = lengths / caps[:, None]
    target = np.ones(len(caps))
    solution = nonnegative_fit(matrix, target)
    for _ in range(300):
        weights = 1.0 / np.maximum(np.abs(matrix @ solution - target), 1e-4)
        scaled = matrix * np.sqrt(weights)[:, None]
        update = nonnegative_fit(scaled, target * np.sqrt(weights))
        if np.abs(update - solution).max() < 1e-9:
            break
        solution = update
    return solution


def relative_errors(model, caps):
    errors = (model - caps) / caps * 100
    return np.abs(errors).mean(), errors.mean()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--platform-rc", default="/opt/orfs/flow/platforms/asap7/setRC.tcl")
    parser.add_argument("--global-route", required=True, help="net geometry of the global route (5_1_grt.odb)")
    parser.add_argument("--nets", type=int, default=2000, help="longest global-route nets to fit the capacitance on")
    parser.add_argument("--run", help="name of the run, for the generated file's title")
    parser.add_argument("--routes", help="gcell usage of the same global route (write_route_usage), for the occupancy fit")
    parser.add_argument("--occupancy-out", help="base and neighbour capacitance per layer, fitted with --routes")
    parser.add_argument("routed", help="net geometry of the final layout with its extraction")
    args = parser.parse_args()

    routed_rows = read_geometry(args.routed, ["net", "pins", "res_ohm", "cap_ff"] + LAYERS + VIAS)
    global_rows = read_geometry(args.global_route, ["net", "pins", "estimate_ff"] + LAYERS)
    platform = read_platform(args.platform_rc)
    run = args.run or args.routed

    # capacitance against the global route, on the longest nets as the correlation check samples them
    extracted = {row["net"]: float(row["cap_ff"]) for row in routed_rows}
    global_lengths = np.array([[float(row[name]) for name in LAYERS] for row in global_rows])
    order = np.argsort(-global_lengths.sum(axis=1), kind="stable")[:args.nets]
    sample = [index for index in order if extracted.get(global_rows[index]["net"], 0.0) > 0.0]
    if len(sample) < MIN_MATCHED * len(order):
        sys.exit(f"rc_fit: only {len(sample)} of the {len(order)} longest global-route nets have an extracted "
                 f"capacitance in {args.routed}")
    lengths = global_lengths[sample]
    caps = np.array([extracted[global_rows[index]["net"]] for index in sample])
    estimates = np.array([float(global_rows[index]["estimate_ff"]) for index in sample])

    share = global_lengths.sum(axis=0) / global_lengths.sum()
    fitted = share >= MIN_SHARE
    cap_solution = relative_fit(lengths[:, fitted], caps)
    cap_per_um = dict(zip(np.array(LAYERS)[fitted], cap_solution))
    before = relative_errors(estimates, caps)
    after = relative_errors(lengths[:, fitted] @ cap_solution, caps)

    # resistance per um of each layer on two-pin nets, with the vias at their platform values
    routed_lengths = np.array([[float(row[name]) for name in LAYERS] for row in routed_rows])
    vias = np.array([[float(row[name]) for name in VIAS] for row in routed_rows])
    ress = np.array([float(row["res_ohm"]) for row in routed_rows])
    pins = np.array([int(row["pins"]) for row in routed_rows])
    two = (pins == 2) & (ress > 0)
    via_res = np.array([0.0172, 0.0172, 0.0172, 0.0118, 0.0118, 0.0082]) * 1e3
    res_target = ress[two] - vias[two] @ via_res
    res_solution = nonnegative_fit(routed_lengths[two][:, fitted], res_target)
    res_per_um = dict(zip(np.array(LAYERS)[fitted], res_solution))
    res_model = routed_lengths[two][:, fitted] @ res_solution + vias[two] @ via_res
    res_error = np.abs(res_model - ress[two]).sum() / ress[two].sum() * 100

    lines = [f"# generated by flow/tech/rc_fit.py from the global route and the OpenRCX extraction of {run}",
             f"# capacitance on the {len(sample)} longest global-route nets, mean absolute error {after[0]:.2f} % "
             f"(the estimate before the fit {before[0]:.2f} %)",
             f"# resistance on {int(two.sum())} two-pin routed nets, summed absolute error {res_error:.1f} %",
             "# capacitance is per um of global-route length, which can differ from the routed length on a layer",
             "# resistance in kohm/um and capacitance in fF/um, as the platform's setRC.tcl"]
    print(f"{'layer':6} {'share':>7} {'R fit':>11} {'R kit':>11} {'C fit':>11} {'C kit':>11}")
    for index, layer in enumerate(LAYERS):
        kit_res, kit_cap = platform.get(layer, (0.0, 0.0))
        if fitted[index] and res_per_um[layer] > 0 and cap_per_um[layer] > 0:
            res, cap, note = res_per_um[layer] * 1e-3, cap_per_um[layer], ""
        else:
            res, cap, note = kit_res, kit_cap, "  ;# too little wire to fit, the platform's value"
        print(f"{layer:6} {share[index] * 100:6.2f}% {res:11.4e} {kit_res:11.4e} {cap:11.4e} {kit_cap:11.4e}")
        lines.append(f"set_layer_rc -layer {layer} -resistance {res:.5E} -capacitance {cap:.5E}{note}")
    print(f"capacitance on {len(sample)} nets: mean absolute error {after[0]:.2f} %, mean signed {after[1]:+.2f} % "
          f"(estimate before the fit {before[0]:.2f} %, {before[1]:+.2f} %)")
    print(f"resistance on {int(two.sum())} two-pin nets: summed absolute error {res_error:.1f} %")
    with open(args.out, "w") as outfile:
        outfile.write("\n".join(lines) + "\n")
    print(f"rc_fit: {args.out}")
    if args.routes:
        occupancy_fit(args, [global_rows[index]["net"] for index in sample], caps, fitted, platform, run)
    return 0


def occupancy_fit(args, names, caps, fitted, platform, run):
    """Base and neighbour capacitance per um of each fitted layer, on the same sample, by the same measure."""
    if not args.occupancy_out:
        sys.exit("rc_fit: --routes needs --occupancy-out")
    lengths, gcells, usage = route_occupancy.read_routes(args.routes)
    missing = [name for name in names if name not in lengths]
    if missing:
        sys.exit(f"rc_fit: {len(missing)} sampled nets are not in {args.routes}, such as {missing[0]}")
    counts = route_occupancy.other_nets({name: lengths[name] for name in names}, gcells, usage)
    net_lengths = np.array([lengths[name] for name in names])[:, fitted]
    others = np.array([counts[name] for name in names])[:, fitted]
    solution = relative_fit(np.hstack([net_lengths, net_lengths * others]), caps)
    layers = list(np.array(LAYERS)[fitted])
    base = dict(zip(layers, solution[:len(layers)]))
    neighbour = dict(zip(layers, solution[len(layers):]))
    model = net_lengths @ solution[:len(layers)] + (net_lengths * others) @ solution[len(layers):]
    error = relative_errors(model, caps)
    lines = [f"# generated by flow/tech/rc_fit.py from the global route, its gcell usage and the OpenRCX extraction "
             f"of {run}",
             f"# capacitance on the {len(names)} longest global-route nets, mean absolute error {error[0]:.2f} %, "
             f"mean signed {error[1]:+.2f} %",
             "# per um of global-route length: a base value, and a value for each other net in the net's gcells on "
             "the layer",
             "# layer base_ff_per_um neighbour_ff_per_um"]
    print(f"{'layer':6} {'base':>11} {'neighbour':>11} {'others':>7}")
    for index, layer in enumerate(LAYERS):
        if layer in base and base[layer] + neighbour[layer] > 0:
            values = (base[layer], neighbour[layer])
            mean = (others[:, layers.index(layer)] * net_lengths[:, layers.index(layer)]).sum() / max(
                net_lengths[:, layers.index(layer)].sum(), 1e-9)
            print(f"{layer:6} {values[0]:11.4e} {values[1]:11.4e} {mean:7.1f}")
        else:
            values = (platform.get(layer, (0.0, 0.0))[1], 0.0)
        lines.append(f"{layer} {values[0]:.5E} {values[1]:.5E}")
    print(f"capacitance with occupancy on {len(names)} nets: mean absolute error {error[0]:.2f} %, "
          f"mean signed {error[1]:+.2f} %")
    with open(args.occupancy_out, "w") as outfile:
        outfile.write("\n".join(lines) + "\n")
    print(f"rc_fit: {args.occupancy_out}")


if __name__ == "__main__":
    sys.exit(main())
