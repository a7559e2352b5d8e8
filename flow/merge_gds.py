import os
import sys

import pya

# ARGUMENTS (given as -rd NAME=VALUE)
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_files = [os.path.join(platform, "lef", name) for name in lefs.split(",")]  # noqa: F821
cell_files = [os.path.join(platform, "gds", name) for name in cells.split(",")]  # noqa: F821
black_boxes = black_box.split(",")  # noqa: F821

# DEF WITH THE PLATFORM'S LAYER MAP
# The LEF paths of the technology file are replaced by absolute ones, because they count from the DEF's folder and
# the vias of the DEF would otherwise be lost with only a warning.
technology = pya.Technology.technology_from_xml(open(os.path.join(platform, "KLayout", "asap7.lyt")).read())
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
options.lefdef_config = lefdef

layout = pya.Layout()
layout.dbu = technology.dbu
layout.read(def_file, options)  # noqa: F821
top = layout.top_cell()

# CELL LAYOUTS
# The DEF leaves each cell empty. Reading the kit's GDS into the same layout fills the cells of the same name, and
# the cells stay instances of the top.
placed = {layout.cell(index).name for index in top.each_child_cell()}
for path in cell_files:
    layout.read(path)

missing = []
for name in sorted(placed):
    cell = layout.cell(name)
    if cell.is_empty():
        if name in black_boxes:
            cell.ghost_cell = False
        else:
            missing.append(name)
if missing:
    print("cells without a layout: " + " ".join(missing))
    sys.exit(1)

# UNUSED LIBRARY CELLS
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

writer = pya.SaveLayoutOptions()
writer.format = "GDS2"
layout.write(output, writer)  # noqa: F821
print(f"{output}: top {top.name}, {len(placed)} cell masters, black boxes {' '.join(black_boxes)}")  # noqa: F821
