import fnmatch
import sys

import pya

# Globals from klayout -rd: technology, lefs, design, top, cells, blocks, empty, output.

setup = pya.Technology()
setup.load(technology)
options = setup.load_layout_options
options.lefdef_config.lef_files = lefs.split(",")

layout = pya.Layout()
layout.read(design, options)
top_cell = layout.cell(top)

# Every cell but the top and the DEF's vias is emptied and marked a ghost, so
# that the streams below fill it in place of the LEF abstract.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
        cell.ghost_cell = True

for path in cells.split(","):
    layout.read(path)

# A partition's stream holds the kit's cells and its own vias again. Those come
# in renamed, so nothing drawn at the top is changed by them.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.RenameCell
for path in filter(None, blocks.split(",")):
    layout.read(path, block_options)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)

missing = [cell.name for cell in result.each_cell()
           if cell.is_empty() and not fnmatch.fnmatch(cell.name, empty)]
if missing:
    print("stream: no layout for " + ", ".join(sorted(missing)))
    sys.exit(1)

result.write(output)
print(f"stream: {output} with {result.cells()} cells")
