# -----------------------------------------------------------------------------
# gds_merge.py
# Final DEF streamed to GDS with the kit's cell layouts
# -----------------------------------------------------------------------------
import os
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
definition, stream = sys.argv[1], sys.argv[2]

# Layer map and database unit from the platform's KLayout technology
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    f"{platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{platform}/lef/fakeram_256x128.lef",
]
config.read_lef_with_def = False
config.dbu = technology.dbu

layout = db.Layout()
layout.dbu = technology.dbu
layout.read(definition, options)
top = layout.top_cell()

# Cell layouts, by name, into the cells that the DEF placed
for flavor in ("R", "L", "SL"):
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{flavor}_220121a.gds")

# The SRAM ships without a layout and stays a black box; any other empty cell is an error.
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
        continue
    if cell.is_empty() or cell.is_ghost_cell():
        if not cell.name.startswith("fakeram"):
            empty.append(cell.name)
if empty:
    print(f"gds_merge: cells without a layout: {' '.join(sorted(empty)[:10])}")
    sys.exit(1)

# Only the design's own cells go into the stream
for cell in list(layout.each_cell()):
    if cell.parent_cells() == 0 and cell.cell_index() != top.cell_index():
        layout.delete_cell(cell.cell_index())

layout.write(stream)
print(f"gds_merge: {stream}, top cell {top.name}, {top.child_instances()} instances")
