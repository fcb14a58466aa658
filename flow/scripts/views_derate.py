#!/usr/bin/env python3
import argparse
import re
import sys

CONSTRAINT_TABLES = {"rise_constraint", "fall_constraint"}
DELAY_TABLES = {"cell_rise", "cell_fall"}
SETUP_TYPES = {"setup_rising", "setup_falling", "recovery_rising", "recovery_falling"}
HOLD_TYPES = {"hold_rising", "hold_falling", "removal_rising", "removal_falling"}
OUTPUT_TYPES = {"rising_edge", "falling_edge"}
CLOCK_TYPES = {"min_clock_tree_path", "max_clock_tree_path"}

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
TIMING_TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)\s*;\s*$")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def fail(text):
    print(f"views derate: {text}")
    sys.exit(1)


def read_offsets(path):
    offsets = {}
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "port":
                continue
            if len(fields) != 5 or fields[2] not in ("input", "output"):
                fail(f"{path}:{number}: cannot parse '{line.strip()}'")
            name, direction, setup, hold = fields[1:]
            try:
                offsets[name] = (direction, float(setup) if setup else None, float(hold) if hold else None)
            except ValueError:
                fail(f"{path}:{number}: cannot parse '{line.strip()}'")
    if not offsets:
        fail(f"no port offsets in {path}")
    return offsets


def read_slacks(path):
    slacks = {}
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "port":
                continue
            try:
                name, direction, setup, hold = fields[1:]
                slacks[name] = (float(setup) if setup else None, float(hold) if hold else None)
            except ValueError:
                fail(f"{path}:{number}: cannot parse '{line.strip()}'")
    if not slacks:
        fail(f"no port slacks in {path}")
    return slacks


def output_offset(flat, model, pin, corner):
    index = 0 if corner == "ss" else 1
    check = "setup" if corner == "ss" else "hold"
    flat_slack = flat.get(pin, (None, None))[index]
    model_slack = model.get(pin, (None, None))[index]
    if flat_slack is None or model_slack is None:
        fail(f"no {check} slack for output {pin} in the flat block ({flat_slack}) or the model as written ({model_slack})")
    excess = model_slack - flat_slack
    return excess if corner == "ss" else -excess


def arc_offset(offsets, outputs, pin, timing_type, corner):
    if pin not in offsets:
        fail(f"no offset for pin {pin} ({timing_type} arc)")
    direction, setup, hold = offsets[pin]
    if timing_type in SETUP_TYPES and direction == "input":
        value = setup
    elif timing_type in HOLD_TYPES and direction == "input":
        value = hold
    elif timing_type in OUTPUT_TYPES and direction == "output":
        # A clock-to-output arc is written from the late arrival, which can lie well after the early one even without
        # derates, because the kit's Liberty gives lower pin capacitances for min. The arc therefore moves by the
        # written model's excess over the flat block, in setup for the slow model and in hold for the fast one.
        return output_offset(*outputs, pin, corner)
    else:
        fail(f"{timing_type} arc on {direction} pin {pin} has no rule")
    if value is None:
        fail(f"no {timing_type} offset for pin {pin}, whose flat timing has no such check")
    return value


def shift_values(text, offset):
    def shifted(match):
        return f"{float(match.group(0)) + offset:.5f}"

    inside = re.match(r'^(\s*values\s*\()(.*)(\)\s*;\s*)$', text, re.S)
    if not inside:
        fail(f"cannot parse table values '{text.strip()[:80]}'")
    head, body, tail = inside.groups()
    strings = re.findall(r'"([^"]*)"', body)
    if not strings or any(not NUMBER.fullmatch(value.strip()) for string in strings for value in string.split(",")):
        fail(f"cannot parse table values '{text.strip()[:80]}'")
    return head + re.sub(r'"[^"]*"', lambda string: NUMBER.sub(shifted, string.group(0)), body) + tail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--offsets", required=True)
    parser.add_argument("--flat-slacks", required=True)
    parser.add_argument("--model-slacks", required=True)
    parser.add_argument("--corner", required=True, choices=("ss", "ff"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    offsets = read_offsets(args.offsets)
    check = "setup" if args.corner == "ss" else "hold"
    outputs = (read_slacks(args.flat_slacks), read_slacks(args.model_slacks))
    with open(args.lib) as channel:
        lines = channel.read().split("\n")

    groups = []
    pin = None
    timing_type = None
    pending = None
    shifted = {"constraint": 0, "delay": 0}
    arcs = set()
    moved = {}
    output = []
    commented = False
    for line in lines:
        if pending is not None:
            pending.append(line)
            if re.search(r"\)\s*;\s*$", line):
                output.append(shift_values("\n".join(pending), offset))
                pending = None
            continue

        group = GROUP.match(line)
        if group:
            groups.append(group.groups())
            if group.group(1) == "pin":
                pin = group.group(2)
            elif group.group(1) == "timing":
                timing_type = None
            output.append(line)
            continue
        if line.strip() == "}":
            if not groups:
                fail(f"unbalanced braces in {args.lib}")
            kind, _ = groups.pop()
            if kind == "pin":
                pin = None
            output.append(line)
            continue

        kind = groups[-1][0] if groups else None
        found = TIMING_TYPE.match(line)
        if found and kind == "timing":
            timing_type = found.group(1)
        elif re.match(r"^\s*comment\s*:", line) and kind == "library":
            line = (f'  comment : "write_timing_model arcs moved by views_derate.py, {args.corner} corner: inputs by the '
                    f'OCV derate effect of each port, outputs to the flat block\'s {check} slack";')
            commented = True
        elif re.match(r"^\s*values\s*\(", line) and kind in CONSTRAINT_TABLES | DELAY_TABLES:
            if pin is None or timing_type is None:
                fail(f"table {kind} outside a pin's timing group")
            if timing_type in CLOCK_TYPES:
                offset = 0.0
            else:
                offset = arc_offset(offsets, outputs, pin, timing_type, args.corner)
                arcs.add((pin, timing_type))
                moved[(pin, timing_type)] = offset
                shifted["constraint" if kind in CONSTRAINT_TABLES else "delay"] += 1
            if re.search(r"\)\s*;\s*$", line):
                line = shift_values(line, offset)
            else:
                pending = [line]
                continue
        output.append(line)

    if groups or pending is not None:
        fail(f"{args.lib} ends inside a group")
    if not commented:
        fail(f"no library comment attribute in {args.lib}")
    missing = sorted(name for name, (direction, setup, hold) in offsets.items()
                     if (setup is not None or hold is not None) and not any(arc[0] == name for arc in arcs))
    if missing:
        fail(f"{len(missing)} ports with flat checks have no arc in {args.lib}: {' '.join(missing[:10])}")

    with open(args.out, "w") as channel:
        channel.write("\n".join(output))
    ranges = []
    for direction in ("input", "output"):
        values = [value for (name, _), value in moved.items() if offsets[name][0] == direction]
        if values:
            ranges.append(f"{direction}s {min(values):.1f} to {max(values):.1f} ps")
    print(f"views derate: {args.corner}, {len(arcs)} arcs, {shifted['constraint']} constraint and "
          f"{shifted['delay']} delay tables moved, offsets of {', '.join(ranges)}, in {args.out}")


if __name__ == "__main__":
    main()
