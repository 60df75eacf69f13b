import re
import sys

import klayout.db as db

# usage: gds.py DEF GDS DESIGN TECH_LYT --lef LEF ... --gds GDS ... [--empty REGEX]
args = sys.argv[1:]
def_file, gds_file, design, tech_file = args[:4]
lists = {"--lef": [], "--gds": [], "--empty": []}
current = None
for item in args[4:]:
    if item in lists:
        current = item
    else:
        lists[current].append(item)

# the LEF paths are given whole, because a .lyt counts its own from the DEF's folder and the GDS
# then loses its vias with a warning only
tech = db.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = lists["--lef"]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for file in lists["--gds"]:
    layout.read(file)

merged = db.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(design)
top.copy_tree(layout.cell(design))

errors = 0
empty = re.compile("|".join(lists["--empty"])) if lists["--empty"] else None
for cell in merged.each_cell():
    if cell.is_empty():
        if empty and empty.match(cell.name):
            print(f"note: {cell.name} has no layout in the kit and stays an empty cell")
        else:
            print(f"error: {cell.name} has no layout")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1

# every via layer that the routing uses must come through
via_layers = {"V1": (21, 0), "V2": (25, 0), "V3": (35, 0), "V4": (45, 0), "V5": (55, 0)}
for name, (number, datatype) in via_layers.items():
    index = merged.find_layer(number, datatype)
    count = 0
    if index is not None:
        count = sum(1 for _ in top.begin_shapes_rec(index))
    print(f"{name} shapes {count}")
    if count == 0:
        print(f"error: no {name} vias in the GDS")
        errors += 1

merged.write(gds_file)
sys.exit(1 if errors else 0)
