# stream the final DEF with the kit's cell layouts, the cells kept as instances
import os
import re
import sys

import pya


def tcl_value(name):
    with open(tech_tcl) as infile:
        for line in infile:
            match = re.match(r"^set %s \{?([^{}]*)\}?$" % name, line.strip())
            if match:
                return match.group(1).split()
    raise SystemExit(f"gds: {tech_tcl} sets no {name}")


lef_files = tcl_value("tech_lef") + tcl_value("sc_lefs") + tcl_value("macro_lefs")
gds_files = tcl_value("gds_files")

tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# The router ends some wires with a stub of a few nanometres that has no extension, '( 142500 * ) ( 142497 * 0 )'.
# The database keeps the half-width extension at the point before it, but the DEF reader joins the stub into the
# path and ends the whole path without extension, which loses the last nanometres of metal. A stub that lies
# inside that extension (at most 9 nm, half the narrowest wire) adds no metal and is dropped before reading. A
# path of the stub alone, 'NEW M2 ( 64980 45477 ) ( 64989 * 0 )', is kept: the reader draws it whole, and the
# single point that dropping would leave draws nothing.
POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)"
STUB = re.compile(POINT + r"\s*\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s+0\s*\)(?=\s*(?:NEW\b|;|\+))")


PATH_START = re.compile(r"(ROUTED|NEW)\s+\w+\s*$")


def stub_length(match):
    x0, y0, x1, y1 = match.groups()
    if x1 == "*" and y1 != "*" and y0 != "*":
        return abs(int(y1) - int(y0))
    if y1 == "*" and x1 != "*" and x0 != "*":
        return abs(int(x1) - int(x0))
    if x1 == "*" and y1 == "*":
        return 0
    return None


def drop_stubs(text, limit_dbu):
    dropped = 0

    def replace(match):
        nonlocal dropped
        if PATH_START.search(text, max(0, match.start() - 40), match.start()):
            return match.group(0)
        length = stub_length(match)
        if length is not None and length <= limit_dbu:
            dropped += 1
            return match.group(0)[:match.end(2) - match.start(0)] + " )"
        return match.group(0)
    return STUB.sub(replace, text), dropped


with open(in_def) as infile:
    def_text = infile.read()
units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", def_text)
if not units:
    raise SystemExit(f"gds: {in_def} has no UNITS DISTANCE MICRONS")
def_text, stubs = drop_stubs(def_text, 0.009 * int(units.group(1)))
print(f"gds: {stubs} wire-end stubs inside their extension dropped")
clean_def = out_file + ".def"
with open(clean_def, "w") as outfile:
    outfile.write(def_text)

layout = pya.Layout()
layout.read(clean_def, options)
os.remove(clean_def)
top_index = layout.cell(design_name).cell_index()

# the DEF reader leaves each cell as its LEF abstract: empty those and take the layouts from the GDS files
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)

output = pya.Layout()
output.dbu = layout.dbu
top = output.create_cell(design_name)
top.copy_tree(layout.cell(design_name))

# The fakeram macros have no layout and stay as their empty cells; anything else empty is an error.
errors = 0
empty_allowed = re.compile(allow_empty)
for cell in output.each_cell():
    if cell.is_empty() and cell.name != design_name:
        if empty_allowed.match(cell.name):
            print(f"gds: {cell.name} has no layout and stays a black box")
        else:
            print(f"gds: ERROR {cell.name} has no layout")
            errors += 1
    if cell.name != design_name and cell.parent_cells() == 0:
        print(f"gds: ERROR orphan cell {cell.name}")
        errors += 1

# no write time in BGNLIB and BGNSTR, so that one DEF always streams to the same bytes
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
output.write(out_file, save)
print(f"gds: {out_file}, {errors} errors")
sys.exit(1 if errors else 0)
