# DEF to GDS with macro layouts

import argparse
import sys

import klayout.db as db

# Read the arguments
parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--technology", required=True)
parser.add_argument("--layer-map", required=True)
parser.add_argument("--lefs", nargs="+", required=True)
parser.add_argument("--layouts", nargs="+", required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

# Read the DEF with the kit's layer map and the LEFs named here
technology = db.Technology()
technology.load(arguments.technology)
options = technology.load_layout_options
options.lefdef_config.map_file = arguments.layer_map
options.lefdef_config.lef_files = arguments.lefs
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(arguments.def_file, options)
print(f"Read {arguments.def_file}")

# Empty every cell but the top and the vias, then fill each from the first layout that
# holds it. A cell that a later layout holds again is skipped: merged by name, the kit's cells
# inside a hardened block's layout came twice into the top (88 shapes in sg13g2_inv_1 for 44).
top_index = layout.cell(arguments.design).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True
merge_options = db.LoadLayoutOptions()
merge_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in arguments.layouts:
    print(f"Merging {path}")
    layout.read(path, merge_options)

# Copy the top's tree alone into the output
output = db.Layout()
output.dbu = layout.dbu
top = output.create_cell(arguments.design)
top.copy_tree(layout.cell(arguments.design))

# Stop on a placed cell that no layout filled, or a cell that nothing uses
errors = 0
for index in top.each_child_cell():
    cell = output.cell(index)
    if cell.is_empty():
        print(f"Error: cell {cell.name} has no layout")
        errors += 1
for cell in output.each_cell():
    if cell.name != arguments.design and cell.parent_cells() == 0:
        print(f"Error: cell {cell.name} is an orphan")
        errors += 1
via_count = sum(1 for cell in output.each_cell() if cell.name.startswith("VIA"))
print(f"{output.cells()} cells, {via_count} of them vias")
if errors:
    sys.exit(1)

output.write(arguments.output)
print(f"Wrote {arguments.output}")
