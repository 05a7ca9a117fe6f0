import re
import sys

import pya

tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
# LEF paths are given whole, since the technology's own count from the DEF's folder and a DEF read
# from elsewhere would lose its vias without an error
options.lefdef_config.lef_files = lef_files.split()

layout = pya.Layout()
layout.read(in_def, options)
top_index = layout.cell(top).cell_index()

# the cells' own layouts replace their LEF views; vias and the top stay
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in cell_gds.split():
    layout.read(gds)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

errors = 0
allowed = re.compile(allow_empty) if allow_empty else None
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed and allowed.match(cell.name):
            print(f"black box: {cell.name}")
        else:
            print(f"error: {cell.name} has no layout")
            errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"error: {cell.name} is placed nowhere")
        errors += 1

if errors:
    sys.exit(1)
merged.write(out_gds)
print(f"wrote {out_gds}")
