# GDS of the routed block: the DEF's wiring and pins with the kit's cell layouts

import os
import sys

import klayout.db as db

def_file, gds_file, top_name = sys.argv[1:4]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds")
            for flavour in ("L", "R", "SL")]

# DEF with the platform's layer map
# The LEF files are named with full paths, because the technology file finds
# its own relative to the DEF, and a DEF read from elsewhere would then lose
# its vias with only a warning.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_256x256.lef",
    "fakeram_256x128.lef")]

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds_merge: {def_file} has no cell {top_name}")

# Standard cells
# The DEF reader draws each cell from its LEF abstract. Those abstracts are
# emptied and the kit's layouts read over them, so the cells stay instances.
kit_cells = set()
for path in cell_gds:
    kit = db.Layout()
    kit.read(path)
    kit_cells.update(cell.name for cell in kit.each_cell())

for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name in kit_cells:
        cell.clear()
for path in cell_gds:
    layout.read(path)

# Macros
# The SRAM macros have no layout in the kit. Their cells are left empty, so
# they stay black boxes with their outline from the DEF.
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name.startswith("fakeram"):
        cell.clear()
    elif cell.is_empty() and cell.child_cells() == 0:
        missing.append(cell.name)
if missing:
    sys.exit("gds_merge: cells without layout: " + ", ".join(sorted(missing)))

# Only the block's own tree is written, not the kit's unused cells.
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(top)
result.write(gds_file)
print(f"gds_merge: wrote {gds_file} with {len(list(result.each_cell()))} cells")
