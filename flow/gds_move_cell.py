# ==============================================================================
# gds_move_cell.py
# Copy of a GDS with one cell instance moved
# ==============================================================================

import sys

import pya

source = globals().get("source")
target = globals().get("target")
instance_name = globals().get("instance")
step = float(globals().get("step") or 0.054)
if not (source and target and instance_name):
    print("gds_move_cell: give -rd source=GDS -rd target=GDS -rd instance=NAME")
    sys.exit(1)

layout = pya.Layout()
layout.read(source)
top = layout.top_cell()

# The DEF reader of the stream step keeps each instance name in property 1.
moved = None
for instance in top.each_inst():
    if instance.property(1) == instance_name:
        moved = instance
        break
if moved is None:
    print(f"gds_move_cell: no instance {instance_name} in the top cell of {source}")
    sys.exit(1)

before = moved.dcplx_trans
moved.transform(pya.DTrans(pya.DVector(step, 0)))
print(f"Moved {instance_name} ({moved.cell.name}) by {step} um east: {before.disp} to {moved.dcplx_trans.disp}")

options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(target, options)
print(f"Wrote {target}")
