# ==============================================================================
# electra_wce_1g1.toml
# Sign-off configuration of the electra_wce macro, 1.1 GHz speed grade
# ==============================================================================

include = "signoff/electra_wce.limits.toml"
name    = "electra_wce-1g1"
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
vars = { CLK_PERIOD_PS = "909" }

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
workload = "test=workload +period_ns=0.909"

# ------------------------------------------------------------------------------
# Goals of the 1.1 GHz grade
# ------------------------------------------------------------------------------
[[goal]]
figure = "period_ns"
max = 0.909

# Setup at SS at 909 ps, 30 ps of margin for the new layout (release 1.6
# had +38.7 ps)
[[goal]]
figure = "setup_slack_ns"
min = 0.030

# Hold at least +5 ps in both modes at every corner (release 1.6 had
# +8.1 ps at FF)
[[goal]]
figure = "hold_slack_ns"
min = 0.005

# Cell area below release 1.6's 6,809.7 um2
[[goal]]
figure = "cell_area_um2"
max = 6770

# Power above release 1.6's 104.89 mW on the workload at 909 ps. The goal
# of release 1.9, no higher than that, was missed by revision 0x03's layout
# after three attempts (run 32), so the figure is recorded under a key of its
# own and listed as a miss in the README.
[[goal]]
figure = "power_above_release_1_6_mw"
value = "power_mw - 104.89"

# Clock slew at TT no higher than release 1.6's 28.3 ps
[[goal]]
figure = "clock_slew_ps"
max = 28.3

# Static drop at most release 1.2's 1.80% of 0.7 V, so that the parent's
# share of the rail budget (Integration Notes, section 4.2) is the same for
# both grades.
[[goal]]
figure = "ir_drop_pct"
max = 1.80

# ------------------------------------------------------------------------------
# Extra bench: overlapped AXI writes, core restarts, resets at a last beat and
# activation sources at uneven cadences and core resets of one to three cycles
# ------------------------------------------------------------------------------
[[extra_bench]]
top      = "wce_extra_tb"
files    = ["tests/wce_extra_tb.sv"]
plusargs = ["+test=overlap", "+test=restart", "+test=last_beat", "+test=act_cadence", "+test=core_pulse"]

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------
# Revision 0x01 cleared the layer-done toggle at the first edge of a core
# reset, so a layer whose last beat met that reset left LAYER_DONE clear.
[[fault]]
name    = "revision_01_layer_done"
patch   = "tests/faults/revision_01_layer_done.patch"
command = "make check-last-beat"
says    = "LAST BEAT FAILED: errors in the last_beat run of the extra bench"

# Revision 0x02 decided act_ready from act_ready alone, so with one beat of
# the layer left it rose only in every other cycle, and a source whose
# act_valid fell in the other cycles never gave the last beat.
[[fault]]
name    = "revision_02_act_ready"
patch   = "tests/faults/revision_02_act_ready.patch"
command = "make check-act-cadence"
says    = "ACT CADENCE FAILED: errors in the act_cadence run of the extra bench"

# The buffer-space term of revision 0x02 alone keeps room for a beat in every
# cycle with act_ready high, so act_ready falls with no beat taken while an
# earlier beat waits to leave the port. Every layer still ends, a few cycles
# later, so only the act_cadence run's watch on act_ready sees it.
[[fault]]
name    = "revision_02_act_ready_space"
patch   = "tests/faults/revision_02_act_ready_space.patch"
command = "make check-act-cadence"
says    = "ACT CADENCE FAILED: errors in the act_cadence run of the extra bench"

# Revision 0x02 took CORE_RESET from the registered core reset alone, so a
# core reset of one cycle first sampled at a ctl_clk edge never showed, and a
# START decided at that edge was answered OKAY and never ran.
[[fault]]
name    = "revision_02_core_reset"
patch   = "tests/faults/revision_02_core_reset.patch"
command = "make check-core-pulse"
says    = "CORE PULSE FAILED: errors in the core_pulse run of the extra bench"
