# ============================================================================
# gds.py : routed DEF and cell layouts merged into one GDS
# ============================================================================

import os
import sys

import pya

# Variables from the command line (klayout -rd name=value)
tech_file = globals()["tech"]
def_file = globals()["def_file"]
lef_files = [os.path.abspath(path) for path in globals()["lefs"].split()]
gds_files = globals()["gds_files"].split()
top_name = globals()["top"]
out_file = globals()["out"]

# The technology's LEF list counts from the DEF's folder, so every LEF is
# named here by its full path; a missing one would drop vias with a warning
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.map_file = os.path.join(os.path.dirname(tech_file), options.lefdef_config.map_file)

layout = pya.Layout()
layout.read(def_file, options)

# Cells from the DEF are outlines only; their layouts come from the GDS files
top_index = layout.cell(top_name).cell_index()
placed = set()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
        placed.add(cell.name)
for path in gds_files:
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(top_name)
top.copy_tree(layout.cell(top_name))

errors = 0
# Only the placed cells must have a layout: a memory's own GDS holds empty
# cells of its own
for cell in result.each_cell():
    if cell.name in placed and cell.is_empty():
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1

save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
result.write(out_file, save_options)
print(f"wrote {out_file} with {errors} errors")
sys.exit(1 if errors else 0)
