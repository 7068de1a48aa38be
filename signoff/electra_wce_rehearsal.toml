# ==============================================================================
# electra_wce_rehearsal.toml
# Metal-only rehearsal of revision 0x02
# ==============================================================================

include = "signoff/electra_wce.limits.toml"
name    = "electra_wce-rehearsal"
design  = "build/eco/src/design.json"

# clk and ctl_clk come from one source, ctl_clk divided by two with coincident
# rising edges, and are timed together.
related_clocks = [["clk", "ctl_clk"]]

# The patched sources are the copy of make eco-source, and the layout is the
# copy of the final database that make eco-rehearsal changed.
[files]
synth = "build/rehearsal/synth/electra_wce.v"
def   = "build/rehearsal/pnr/6_final.def"
gds   = "build/rehearsal/pnr/6_final.gds"

# ------------------------------------------------------------------------------
# Metal-only change
# ------------------------------------------------------------------------------
[frozen]
start  = "build/pnr/6_final.def"
keep   = ["base_layers", "pins", "outline"]
reason = "revision 0x02 is made from spare cells and the revision tie cells by a change of metal only"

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
# Extra bench: overlapped AXI writes, core restarts and resets at a last beat
# ------------------------------------------------------------------------------
[[extra_bench]]
top      = "wce_extra_tb"
files    = ["build/eco/src/tests/wce_extra_tb.sv"]
plusargs = ["+test=overlap", "+test=restart", "+test=last_beat"]
