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

# A partition is placed as its LEF abstract, which is empty when the DEF is read,
# so a turned or mirrored partition lands with its origin at the DEF's place and
# is drawn off it. Each partition's reference is moved so that its drawn box has
# its lower left corner at the DEF's place, as DEF places a component.
block_names = set()
for path in filter(None, blocks.split(",")):
    block_layout = pya.Layout()
    block_layout.read(path)
    block_names.add(block_layout.top_cell().name)

def_units = None
def_places = []
with open(design) as def_file:
    in_components = False
    for line in def_file:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            def_units = float(words[3])
        elif words[:1] == ["COMPONENTS"]:
            in_components = True
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        elif in_components and len(words) > 2 and words[0] == "-" and words[2] in block_names:
            if "(" not in words:
                print(f"stream: no place for {words[1]} in the DEF")
                sys.exit(1)
            at = words.index("(")
            def_places.append([words[1], words[2], float(words[at + 1]) / def_units,
                               float(words[at + 2]) / def_units, False])
if block_names and def_units is None:
    print("stream: the DEF has no distance units")
    sys.exit(1)

for inst in list(top_cell.each_inst()):
    name = inst.cell.name
    if name not in block_names:
        continue
    trans = inst.dcplx_trans
    turned = pya.DCplxTrans(trans.mag, trans.angle, trans.is_mirror(), 0, 0)
    box = turned * inst.cell.dbbox()
    found = None
    for place in def_places:
        if place[1] != name or place[4]:
            continue
        for x, y in ((trans.disp.x, trans.disp.y), (trans.disp.x + box.left, trans.disp.y + box.bottom)):
            if abs(x - place[2]) < 0.0005 and abs(y - place[3]) < 0.0005:
                found = place
        if found:
            break
    if found is None:
        print(f"stream: {name} at {trans.disp} matches no component of the DEF")
        sys.exit(1)
    found[4] = True
    inst.dcplx_trans = pya.DCplxTrans(trans.mag, trans.angle, trans.is_mirror(),
                                      found[2] - box.left, found[3] - box.bottom)
    print(f"stream: {found[0]} ({name}) drawn over {inst.dbbox()}")
unplaced = [place[0] for place in def_places if not place[4]]
if unplaced:
    print("stream: no reference in the layout for " + ", ".join(unplaced))
    sys.exit(1)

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
