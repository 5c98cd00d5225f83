# GDS of a routed block: its DEF with the layouts of the kit's cells
#
# klayout -zz -r flow/gds.py -rd design=TOP -rd def_file=DEF -rd gds_file=OUT
#   -rd lyt_file=LYT -rd lef_files="LEF ..." -rd cell_gds="GDS ..." -rd empty_cells=REGEX
#   [-rd block_gds="GDS ..."]

import os
import re
import sys

import pya

# KLayout sets these from -rd.
design = globals()["design"]
def_file = globals()["def_file"]
gds_file = globals()["gds_file"]
lyt_file = globals()["lyt_file"]
lef_files = [os.path.abspath(path) for path in globals()["lef_files"].split()]
cell_gds = globals()["cell_gds"].split()
block_gds = globals().get("block_gds", "").split()
empty_cells = re.compile(globals().get("empty_cells", "^$"))

# The reader takes LEF paths from the DEF's folder and replaces a file that
# it can't find by a dummy macro with only a warning, which placed mirrored
# blocks off their places. The paths are therefore made absolute and checked.
technology = pya.Technology()
technology.load(lyt_file)
options = technology.load_layout_options
missing = [path for path in lef_files if not os.path.isfile(path)]
if missing:
    sys.exit(f"gds: missing LEF {' '.join(missing)}")
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = True

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: {def_file} has no cell {design}")

# cells from their own layouts, vias as the DEF reader made them
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

# A hardened block's GDS holds the kit's cells as well. Its cells replace
# those of the same name, so that the kit's cells are not drawn twice.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in block_gds:
    layout.read(path, block_options)

# Pin shapes stand on the pin datatype alone. They are copied to the drawn
# metal of their layer, so that a wire of the level above that ends on a pin
# lands on metal.
pin_datatype = 251
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != pin_datatype:
        continue
    drawn = layout.layer(info.layer, 0)
    shapes = top.shapes(index)
    copied += shapes.size()
    top.shapes(drawn).insert(shapes)
print(f"gds: {copied} pin shapes copied to drawn metal")

# the block alone, without cells that nothing places
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(design)
result_top.copy_tree(top)

errors = 0
for cell in result.each_cell():
    if cell.is_empty():
        if empty_cells.match(cell.name):
            print(f"gds: {cell.name} has no layout and stays a black box")
        else:
            print(f"gds: error: {cell.name} has no layout")
            errors += 1
    if cell.cell_index() != result_top.cell_index() and cell.parent_cells() == 0:
        print(f"gds: error: {cell.name} is placed nowhere")
        errors += 1
if errors:
    sys.exit(f"gds: {errors} errors")

result.write(gds_file)
print(f"gds: wrote {gds_file}")
