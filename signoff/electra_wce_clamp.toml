# ==============================================================================
# electra_wce_clamp.toml
# Sign-off configuration of the release 1.1 clamp ECO
# ==============================================================================

include = "signoff/electra_wce.limits.toml"
name    = "electra_wce-clamp"
design  = "build/eco/src/design.json"

# clk and ctl_clk come from one source, ctl_clk divided by two with coincident
# rising edges, and are timed together.
related_clocks = [["clk", "ctl_clk"]]

# The synthesis netlist is the frozen synthesis with the ECO's change list
# applied, the netlist that the layout was changed by. A synthesis of the
# whole patched RTL differs from it in the multiplier arrays, and equivalence
# with that netlist left multiplier registers undecided.
[files]
synth = "build/eco/netlist/electra_wce.v"
def   = "build/eco/pnr/6_final.def"
gds   = "build/eco/pnr/6_final.gds"

# ------------------------------------------------------------------------------
# Frozen design
# ------------------------------------------------------------------------------
# Release 1.1 is an ECO on release 1.0's final database, which make rebuilds
# from the frozen sources. Every frozen cell keeps its place, and the pins and
# outline stay as they are. The fillers that gave way to new cells need no
# entry, because the placement comparison leaves fillers out.
[frozen]
start  = "build/pnr/6_final.def"
keep   = ["pins", "outline", "placement"]
reason = "release 1.1 adds the output clamp by a netlist change on release 1.0's routed layout"

# The ECO's own targets: under 5% of the placed cells added and under 10% of
# the nets routed again
[[goal]]
figure = "cells_added"
max = 2000

[[goal]]
figure = "nets_rerouted"
max = 4000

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
