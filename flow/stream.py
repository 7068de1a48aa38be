# ==============================================================================
# stream.py
# Final DEF merged with the cell layouts into GDS
# ==============================================================================

import glob
import os
import sys

import pya

kit = os.environ["KIT_DIR"]
results = os.environ["PNR_DIR"]
source = os.path.join(results, "6_final.def")
target = os.path.join(results, "6_final.gds")

# ------------------------------------------------------------------------------
# Layer map and LEF views
# ------------------------------------------------------------------------------
# The kit's technology file gives the layer map. Its LEF paths count from the
# folder of the DEF, so the views are named here in full instead.
technology = pya.Technology()
technology.load(os.path.join(kit, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

memories = ["fakeram_256x64", "fakeram_256x128", "fakeregfile_128x64"]
config = options.lefdef_config
config.lef_files = [os.path.join(kit, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
)] + [os.path.join(kit, "lef", memory + ".lef") for memory in memories]
config.read_lef_with_def = False

# Cells are left empty here and take their layout from the GDS files below.
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(source, options)
top = layout.top_cell()

# ------------------------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------------------------
for path in sorted(glob.glob(os.path.join(kit, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    layout.read(path)

# The SRAMs of the kit have abstract views only, so they stay empty cells
# that sign-off treats as black boxes.
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_ghost_cell() or cell.is_empty():
        if cell.name in memories:
            cell.clear()
        else:
            missing.append(cell.name)
# KLayout ends with status 0 after sys.exit with a message, so the message
# is printed and the status is given as a number.
if missing:
    print("stream: no layout for cells: " + " ".join(sorted(missing)))
    sys.stdout.flush()
    sys.exit(1)

# Cells of the GDS libraries that the design does not use are dropped.
used = set(top.called_cells()) | {top.cell_index()}
for cell in list(layout.each_cell()):
    if cell.cell_index() not in used and cell.parent_cells() == 0:
        layout.delete_cell(cell.cell_index())

# Dates are left out of the library and structure headers, so that a GDS
# written again from the same database is equal byte for byte.
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
layout.write(target, save_options)
print(f"Streamed {target}: {len(used) - 1} cells below {top.name}")
