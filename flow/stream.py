import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options

# The technology file names its LEF relative to a folder of its own, so the
# LEF files are given here with whole paths. Without them the DEF's vias are
# lost with only a warning.
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# The cells read from LEF hold only pins, so they are emptied and filled
# again from the cells' GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA"):
        cell.clear()
for path in gds.split():
    layout.read(path)

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(top).copy_tree(layout.cell(top))

errors = 0
allowed = re.compile(allow_empty) if allow_empty else None
for cell in streamed.each_cell():
    if cell.is_empty():
        if allowed is not None and allowed.match(cell.name):
            print(f"stream: {cell.name} has no layout and stays empty")
        else:
            print(f"stream: error: {cell.name} has no layout")
            errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"stream: error: {cell.name} is placed nowhere")
        errors += 1

streamed.write(out)
instances = sum(1 for _ in streamed.cell(top).each_inst())
print(f"stream: {out} with {instances} instances in {top}, {streamed.cells()} cells")
sys.exit(1 if errors else 0)
