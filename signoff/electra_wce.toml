# ==============================================================================
# electra_wce.toml
# Sign-off configuration of the electra_wce macro
# ==============================================================================

include = "signoff/electra_wce.limits.toml"
design  = "design.json"

# clk and ctl_clk come from one source, ctl_clk divided by two with coincident
# rising edges, and are timed together.
related_clocks = [["clk", "ctl_clk"]]

# A trial layout in another folder is judged with -D layout=FOLDER.
[vars]
layout = "build/pnr"

[files]
synth = "build/synth/electra_wce.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/electra_wce_func.sdc"]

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
# Goals of release 1.2
# ------------------------------------------------------------------------------
# Release 1.1 had 6,894.97 um2 of cells, 99.35 mW on the workload and
# +85.6 ps of setup at SS.
[[goal]]
figure = "cell_area_um2"
max = 6894.9

[[goal]]
figure = "power_mw"
max = 99.3

[[goal]]
figure = "setup_slack_ns"
min = 0.060
