# ==============================================================================
# electra_wce_eco.toml
# Sign-off configuration of release 1.5, 1.0 GHz speed grade
# ==============================================================================

include = "signoff/electra_wce.limits.toml"
name    = "electra_wce-eco"
design  = "build/eco/src/design.json"

# clk and ctl_clk come from one source, ctl_clk divided by two with coincident
# rising edges, and are timed together.
related_clocks = [["clk", "ctl_clk"]]

# The patched sources are the copy of make eco-source, the netlist that
# equivalence compares with is their synthesis, and the layout is the
# database of make eco. A repair round's layout is judged with
# -D layout=FOLDER.
[vars]
layout = "build/eco/pnr"

[files]
synth = "build/eco/synth/electra_wce.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

# ------------------------------------------------------------------------------
# Metal-only change
# ------------------------------------------------------------------------------
[frozen]
start  = "build/pnr/6_final.def"
keep   = ["base_layers", "pins", "outline"]
reason = "revision 0x02 is made from spare cells and the revision tie cells by a change of metal only, on the base layers of release 1.4"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/electra_wce_func.sdc"]
vars = { CLK_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc  = ["constraints/electra_wce_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
[power]
workload = "test=workload"

# ------------------------------------------------------------------------------
# Goals of release 1.5 at 1.0 GHz
# ------------------------------------------------------------------------------
# The cells are those of release 1.4 (6,737.17 um2), and the goals of the
# 1.0 GHz grade stand.
[[goal]]
figure = "cell_area_um2"
min = 6737.1
max = 6737.2

[[goal]]
figure = "power_mw"
max = 104

# No cell of release 1.4 is added, removed, resized or moved.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "hold_slack_ns"
min = 0.005

# ------------------------------------------------------------------------------
# Extra bench: overlapped AXI writes, core restarts and resets at a last beat
# ------------------------------------------------------------------------------
[[extra_bench]]
top      = "wce_extra_tb"
files    = ["build/eco/src/tests/wce_extra_tb.sv"]
plusargs = ["+test=overlap", "+test=restart", "+test=last_beat"]
