# GDS stream-out from the routed DEF

import os
import re
import sys

import pya

kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
errors = 0

# load the kit's technology with absolute LEF paths
# The technology file names its LEF relative to the DEF's folder, and a DEF read from elsewhere loses its vias.
tech = pya.Technology()
tech.load(os.path.join(kit, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]  # noqa: F821
options.lefdef_config.read_lef_with_def = False
print(f"gds: {len(options.lefdef_config.lef_files)} LEF files")

# read the DEF, then drop the LEF outlines of every cell but vias
layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top_index = layout.cell(design).cell_index()  # noqa: F821
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# read the cells' own layouts
for path in gds_in.split():  # noqa: F821
    print(f"gds: reading {path}")
    layout.read(path)

# copy the top's tree into a clean layout
final = pya.Layout()
final.dbu = layout.dbu
top = final.create_cell(design)  # noqa: F821
top.copy_tree(layout.cell(design))  # noqa: F821

# refuse empty cells and orphans
# Only cells that the kit ships without a layout (its fake SRAMs) may stay empty.
allowed = re.compile(allow_empty) if allow_empty else None  # noqa: F821
for cell in final.each_cell():
    if cell.is_empty() and cell.cell_index() != top.cell_index():
        if allowed and allowed.fullmatch(cell.name):
            print(f"gds: {cell.name} has no layout in the kit and stays an empty cell")
        else:
            print(f"gds: ERROR {cell.name} has no layout")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:  # noqa: F821
        print(f"gds: ERROR orphan cell {cell.name}")
        errors += 1

final.write(out)  # noqa: F821
print(f"gds: wrote {out} with {final.cells()} cells, {errors} errors")  # noqa: F821
sys.exit(1 if errors else 0)
