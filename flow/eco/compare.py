#!/usr/bin/env python3
"""Routing and cells of two DEFs of one block: the nets whose wiring or pins differ, and the shapes per mask."""

import argparse
import collections
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        fail(f"no {name} section")
    return match.group(1)


def statements(body):
    for chunk in body.split(";"):
        chunk = chunk.strip()
        if chunk.startswith("-"):
            yield chunk[1:].strip()


def vias(text):
    """Via name to its cut layer, from the DEF's own VIAS section and the names of the technology's vias."""
    cuts = {}
    match = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.S | re.M)
    if match:
        for statement in statements(match.group(1)):
            name = statement.split()[0]
            layers = re.findall(r"\+ LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
            cuts[name] = layers[0][1] if layers else name
    return cuts


def wiring(statement, cuts):
    """Shapes of one net: (layer, points) for each wire segment, (cut, point) for each via, patches as rects."""
    shapes = []
    routed = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\s+|\bNEW\s+", statement)
    for part in routed[1:]:
        tokens = re.findall(r"\([^)]*\)|[^\s()]+", part.split("+ ")[0])
        if not tokens:
            continue
        layer = tokens[0]
        previous = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token.startswith("("):
                values = token.strip("()").split()
                x = values[0] if values[0] != "*" else previous[0]
                y = values[1] if values[1] != "*" else previous[1]
                point = (int(x), int(y))
                if previous is not None:
                    shapes.append((layer, "wire", min(previous, point), max(previous, point)))
                previous = point
            elif token == "RECT":
                shapes.append((layer, "rect", previous, tokens[index + 1]))
                index += 1
            elif token in ("MASK", "TAPER", "TAPERRULE", "STYLE"):
                index += 1
            elif token == "VIRTUAL":
                pass
            elif previous is not None:
                shapes.append((cuts.get(token, token), "via", previous, token))
            index += 1
    return shapes


def read_def(path):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    cuts = vias(text)
    components = {}
    for statement in statements(section(text, "COMPONENTS")):
        words = statement.split()
        placed = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(\S+)\s+(\S+)\s*\)\s*(\S+)", statement)
        components[words[0]] = (words[1], placed.groups()[1:] if placed else None)
    nets = {}
    for statement in statements(section(text, "NETS")):
        name = statement.split()[0]
        head = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD|USE|SOURCE|WEIGHT)", statement)[0]
        pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[len(name):])))
        nets[name] = (pins, collections.Counter(wiring(statement, cuts)))
    special = {}
    for statement in statements(section(text, "SPECIALNETS")):
        special[statement.split()[0]] = statement
    return components, nets, special


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    base_cells, base_nets, base_special = read_def(arguments.base)
    cells, nets, special = read_def(arguments.changed)
    if not base_nets or not nets:
        fail("a DEF has no nets")

    lines = []
    added = sorted(set(cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(cells))
    resized = sorted(name for name in set(cells) & set(base_cells) if cells[name][0] != base_cells[name][0])
    moved = sorted(name for name in set(cells) & set(base_cells) if cells[name][1] != base_cells[name][1])
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        lines.append(f"cells {label} {len(names)} {' '.join(names[:20])}".rstrip())

    reconnected = []
    rerouted = []
    per_layer = collections.defaultdict(lambda: [0, 0])
    for name in sorted(set(base_nets) | set(nets)):
        before_pins, before_shapes = base_nets.get(name, ((), collections.Counter()))
        after_pins, after_shapes = nets.get(name, ((), collections.Counter()))
        if before_pins != after_pins:
            reconnected.append(name)
        if before_shapes != after_shapes:
            rerouted.append(name)
            for shape, count in (before_shapes - after_shapes).items():
                per_layer[shape[0]][0] += count
            for shape, count in (after_shapes - before_shapes).items():
                per_layer[shape[0]][1] += count
    special_changed = sorted(name for name in set(base_special) | set(special)
                             if base_special.get(name) != special.get(name))

    lines.append(f"nets reconnected {len(reconnected)}")
    lines.extend(f"  {name}" for name in reconnected)
    lines.append(f"nets rerouted {len(rerouted)}, of them not reconnected "
                 f"{len([name for name in rerouted if name not in reconnected])}")
    lines.extend(f"  {name}" for name in rerouted if name not in reconnected)
    lines.append(f"special nets changed {len(special_changed)} {' '.join(special_changed[:10])}".rstrip())
    lines.append("masks changed (shapes removed, added):")
    for layer in sorted(per_layer):
        removed_count, added_count = per_layer[layer]
        lines.append(f"  {layer:8s} {removed_count:6d} {added_count:6d}")
    if not per_layer:
        lines.append("  none")
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines[:4] + [line for line in lines if line.startswith(("nets", "special", "masks", "  M", "  V"))]))


if __name__ == "__main__":
    main()
