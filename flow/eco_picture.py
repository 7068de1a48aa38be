# ==============================================================================
# eco_picture.py
# Layout picture with a list of cells marked
# ==============================================================================

import os
import re
import sys

import pya

results = os.environ["ECO_PNR_DIR"]
kit = os.environ["KIT_DIR"]

# ------------------------------------------------------------------------------
# New cells and their boxes
# ------------------------------------------------------------------------------
# MARK_LIST names the cells in its first column, such as the spares that an
# ECO used. Their places come from the final DEF and their sizes from the
# kit's LEFs.
listing_name = os.environ["MARK_LIST"]
image_name = os.environ.get("MARK_IMAGE", os.path.join(results, "electra_wce_eco.png"))
names = set()
with open(listing_name) as listing:
    for line in listing:
        if line.strip() and not line.startswith("#"):
            names.add(line.split()[0].replace("\\", ""))

sizes = {}
for lef in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"):
    text = open(os.path.join(kit, "lef", lef)).read()
    for macro, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
        sizes[macro] = (float(width), float(height))

boxes = []
units = 1000.0
in_components = False
with open(os.path.join(results, "6_final.def")) as deffile:
    for line in deffile:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if match and match.group(1).replace("\\", "") in names:
                width, height = sizes[match.group(2)]
                if match.group(6) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x = int(match.group(4)) / units
                y = int(match.group(5)) / units
                boxes.append(pya.DBox(x, y, x + width, y + height))
# KLayout leaves the exit status at 0 for a message given to sys.exit, so
# the message is printed first.
if len(boxes) != len(names):
    print(f"eco_picture: {len(boxes)} of {len(names)} listed cells found in the DEF")
    sys.exit(1)

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
# The cell and macro outlines (100/0) and the M9 supply mesh (90/0) are drawn
# faintly, and the new cells are marked on a layer of their own.
view = pya.LayoutView()
view.load_layout(os.path.join(results, "6_final.gds"), False)
layout = view.cellview(0).layout()
top = view.cellview(0).cell
marker = layout.layer(pya.LayerInfo(1000, 0, "eco_cells"))
for box in boxes:
    top.shapes(marker).insert(box)

view.clear_layers()
shown = {(100, 0): 0xb0b0b0, (90, 0): 0xc8d4e8, (1000, 0): 0xe00000}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if (info.layer, info.datatype) in shown:
        props = pya.LayerPropertiesNode()
        props.source_layer_index = index
        props.source_cellview = 0
        colour = shown[(info.layer, info.datatype)]
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0 if info.layer == 1000 else 1
        view.insert_layer(view.end_layers(), props)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(image_name, 700, 1040)
print(f"eco_picture: {len(boxes)} cells of {listing_name} marked in {image_name}")
