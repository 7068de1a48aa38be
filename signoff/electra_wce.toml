# ==============================================================================
# electra_wce.toml
# Sign-off configuration of the electra_wce macro
# ==============================================================================

include = "signoff/electra_wce.limits.toml"
design  = "design.json"

# clk and ctl_clk come from one source, ctl_clk divided by two with coincident
# rising edges, and are timed together.
related_clocks = [["clk", "ctl_clk"]]

[files]
synth = "build/synth/electra_wce.v"
def   = "build/pnr/6_final.def"
gds   = "build/pnr/6_final.gds"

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
