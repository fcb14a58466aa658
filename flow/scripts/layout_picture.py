#!/usr/bin/env python3
"""Floorplan picture of the final layout for the README."""

import argparse
import collections
import os
import re
import sys

from klayout import db, lay

UNITS = {
    "u_ingress": 0x1f77b4, "u_map": 0xff7f0e, "u_overlap": 0x2ca02c, "u_fanout": 0xd62728,
    "u_queue": 0x9467bd, "u_owt": 0x8c564b, "u_completion": 0xe377c2, "u_bitmap": 0xbcbd22,
    "u_scanner": 0x17becf, "u_csr": 0x393b79,
}
BUFFERS = 0xb0b0b0
TOP = 0x404040
MESH = 0x9fb4dc
TEXT = 0x000000

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BUFFER_MASTERS = re.compile(r"^(BUF|HB|INV|CKINV)")
SYNTHESIZED = re.compile(r"^_\d+_$")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\b(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
STRIPE = re.compile(r"\b(M8|M9)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")

# nets with more pins than this are clocks, resets and enables, which say nothing about a cell's unit
NEIGHBOUR_NET_PINS = 24


def fail(message):
    print(f"layout_picture: FAIL: {message}")
    sys.exit(1)


def unit_of(name):
    match = re.match(r"^\\?(u_[a-z]+)", name)
    if not match:
        return None
    unit = match.group(1)
    return unit if unit in UNITS else None


def lef_files(tech_tcl):
    """The technology, cell and macro LEFs that the flow's tech.tcl names."""
    paths = []
    with open(tech_tcl) as handle:
        for line in handle:
            match = re.match(r"^set\s+(tech_lef|sc_lefs|macro_lefs)\s+\{?([^}]*)\}?\s*$", line)
            if match:
                paths += match.group(2).split()
    if not paths:
        fail(f"{tech_tcl} names no LEF")
    return paths


def read_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"missing {path}")
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    """Components with their box in um, M8 and M9 stripes, and the cells on each small net."""
    components = {}
    stripes = []
    nets = []
    scale = None
    die = None
    section = None
    pins = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = [number / scale for number in numbers[:4]]
            elif words[0] in ("COMPONENTS", "SPECIALNETS", "NETS"):
                section = words[0]
            elif words[0] == "END":
                if pins is not None:
                    nets.append(pins)
                    pins = None
                section = None
            elif section == "COMPONENTS":
                match = COMPONENT.match(line)
                if not match:
                    if words[0] == "-":
                        fail(f"unplaced or unread component: {line.strip()}")
                    continue
                name, master, x, y, orient = match.groups()
                if master not in sizes:
                    fail(f"no LEF size for {master} of {name}")
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x = int(x) / scale
                y = int(y) / scale
                components[name] = (master, (x, y, x + width, y + height))
            elif section == "SPECIALNETS":
                match = STRIPE.search(line)
                if match:
                    layer, width, x1, y1, x2, y2 = match.groups()
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    half = int(width) / 2
                    low_x, high_x = sorted((int(x1), int(x2)))
                    low_y, high_y = sorted((int(y1), int(y2)))
                    if low_x == high_x:
                        box = (low_x - half, low_y, high_x + half, high_y)
                    else:
                        box = (low_x, low_y - half, high_x, high_y + half)
                    stripes.append((layer, [value / scale for value in box]))
            elif section == "NETS":
                if words[0] == "-":
                    if pins is not None:
                        nets.append(pins)
                    pins = [cell for cell, _ in PIN.findall(line) if cell != "PIN"]
                elif pins is not None and words[0].startswith("("):
                    pins += [cell for cell, _ in PIN.findall(line) if cell != "PIN"]
                elif pins is not None:
                    nets.append(pins)
                    pins = None
    if scale is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA")
    if not components:
        fail(f"{path} has no placed components")
    return die, components, stripes, nets


def infer_units(components, nets):
    """Unit of every logic cell: its name's prefix, or else the unit that most of its small nets' cells belong to."""
    units = {name: unit_of(name) for name in components}
    neighbours = collections.defaultdict(list)
    for pins in nets:
        if len(pins) > NEIGHBOUR_NET_PINS:
            continue
        for cell in pins:
            neighbours[cell].extend(other for other in pins if other != cell)
    for _ in range(12):
        found = {}
        for name, unit in units.items():
            if unit is not None:
                continue
            votes = collections.Counter(units[other] for other in neighbours[name] if units.get(other))
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        units.update(found)
    return units


def pale(color):
    channels = [(color >> shift) & 0xff for shift in (16, 8, 0)]
    channels = [round(0.35 * channel + 0.65 * 0xff) for channel in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


def draw(die, components, units, stripes, out, size):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("layout")
    layers = {}
    styles = []

    def layer(key, color, pattern, width=1, transparent=False):
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0)
            styles.append((layers[key], color, pattern, width, transparent))
        return layers[key]

    def box(values):
        return db.DBox(*values)

    # cells first, macros and mesh on top
    for name in sorted(UNITS):
        layer(name, UNITS[name], 0)
    layer("top", TOP, 0)
    layer("buffers", BUFFERS, 0)
    counts = collections.Counter()
    macros = []
    for name, (master, corners) in components.items():
        if PHYSICAL.match(master):
            continue
        if corners[2] - corners[0] > 5 and corners[3] - corners[1] > 5:
            macros.append((name, corners))
            continue
        prefixed = unit_of(name) is not None
        if not prefixed and not SYNTHESIZED.match(name.lstrip("\\")) and BUFFER_MASTERS.match(master):
            key = "buffers"
        else:
            key = units.get(name) or "top"
        counts[key] += 1
        top.shapes(layers[key]).insert(box(corners))
    if not macros:
        fail("no macros in the DEF")

    for name in sorted(UNITS):
        layer(f"macro {name}", pale(UNITS[name]), 0)
    for name, corners in macros:
        unit = unit_of(name)
        if unit is None:
            fail(f"macro {name} has no unit prefix")
        top.shapes(layers[f"macro {unit}"]).insert(box(corners))
        top.shapes(layer("macro frame", TEXT, 1, 2)).insert(box(corners))

    mesh = layer("mesh", MESH, 1, 1, True)
    for _, corners in stripes:
        top.shapes(mesh).insert(box(corners))
    if not stripes:
        fail("no M8 or M9 stripes in the DEF")

    # labels: unit names up the macros, and a legend beside the outline
    text = layer("text", TEXT, 0)
    generator = db.TextGenerator.default_generator()

    def lettering(label, height):
        return generator.text(label, layout.dbu, height / generator.dheight())

    for name, (low_x, low_y, high_x, high_y) in macros:
        label = re.match(r"^\\?(u_[a-z0-9]+)", name).group(1)
        height = min(3.2, (high_x - low_x) * 0.4)
        region = lettering(label, height)
        shape = region.bbox()
        turn = db.ICplxTrans(1.0, 90, False, 0, 0)
        turned = turn * shape
        centre_x = round((low_x + high_x) / 2 / layout.dbu)
        centre_y = round((low_y + high_y) / 2 / layout.dbu)
        shift = db.ICplxTrans(centre_x - turned.center().x, centre_y - turned.center().y)
        top.shapes(text).insert(region.transformed(shift * turn))

    legend_x = die[2] + 6
    legend_y = die[3] - 6
    entries = [(name, UNITS[name]) for name in sorted(UNITS)]
    entries += [("no unit (top level)", TOP), ("flow buffers, clock tree", BUFFERS), ("M8, M9 supply mesh", MESH)]
    for label, color in entries:
        key = {TOP: "top", BUFFERS: "buffers", MESH: "mesh"}.get(color, label)
        top.shapes(layers[key]).insert(db.DBox(legend_x, legend_y - 4, legend_x + 6, legend_y))
        region = lettering(label, 3.2)
        placed = region.moved(round((legend_x + 8) / layout.dbu), round((legend_y - 3.8) / layout.dbu))
        top.shapes(text).insert(placed)
        legend_y -= 7
    top.shapes(layer("outline", TEXT, 1, 2)).insert(box(die))

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    for index, color, pattern, width, transparent in styles:
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(index).layer}/0"
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = pattern
        node.width = width
        node.transparent = transparent
        view.insert_layer(view.end_layers(), node)
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "false")):
        view.set_config(key, value)
    view.max_hier()
    frame = db.DBox(die[0] - 3, die[1] - 3, legend_x + 78, die[3] + 3)
    height = round(size * frame.height() / frame.width())
    view.save_image_with_options(out, size, height, 0, 2, 0, frame, False)
    return counts, len(macros)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="tech.tcl of the flow, for the LEF files")
    parser.add_argument("--out", required=True)
    parser.add_argument("--size", type=int, default=1000)
    args = parser.parse_args()
    for path in (args.def_file, args.tech):
        if not os.path.isfile(path):
            fail(f"missing {path}")

    sizes = read_sizes(lef_files(args.tech))
    die, components, stripes, nets = read_def(args.def_file, sizes)
    units = infer_units(components, nets)
    counts, macro_count = draw(die, components, units, stripes, args.out, args.size)
    cells = sum(counts.values())
    named = sum(1 for name in components if unit_of(name))
    print(f"layout_picture: {args.out}, {macro_count} macros, {cells} cells ({named} named by unit, "
          f"{counts['buffers']} flow buffers, {counts['top']} with no unit), {len(stripes)} mesh stripes")


if __name__ == "__main__":
    main()
