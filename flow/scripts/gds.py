# stream the final DEF with the kit's cell layouts, the cells kept as instances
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

layout = pya.Layout()
layout.read(in_def, options)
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

save = pya.SaveLayoutOptions()
save.format = "GDS2"
output.write(out_file, save)
print(f"gds: {out_file}, {errors} errors")
sys.exit(1 if errors else 0)
