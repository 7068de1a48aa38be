# ==============================================================================
# gds_rename_top.py
# Copy of a GDS with its top structure renamed
# ==============================================================================

import sys

import pya

source = globals().get("source")
target = globals().get("target")
name = globals().get("name")
if not (source and target and name):
    print("gds_rename_top: give -rd source=GDS -rd target=GDS -rd name=NAME")
    sys.exit(1)

layout = pya.Layout()
layout.read(source)
tops = layout.top_cells()
if len(tops) != 1:
    print(f"gds_rename_top: {source} has {len(tops)} top structures, not one")
    sys.exit(1)
before = tops[0].name
tops[0].name = name

options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(target, options)
print(f"Wrote {target} with the top structure {before} renamed {name}")
