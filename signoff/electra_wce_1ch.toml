# ==============================================================================
# electra_wce_1ch.toml
# Sign-off configuration of the electra_wce_1ch macro
# ==============================================================================

include = "signoff/electra_wce_1ch.limits.toml"
design  = "design_1ch.json"

# clk and ctl_clk come from one source, ctl_clk divided by two with coincident
# rising edges, and are timed together.
related_clocks = [["clk", "ctl_clk"]]

# A trial layout in another folder is judged with -D layout=FOLDER.
[vars]
layout = "build/electra_wce_1ch/pnr"

[files]
synth = "build/electra_wce_1ch/synth/electra_wce_1ch.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
# The constraints of electra_wce name ports and library cells only, so they
# hold for the derivative as written.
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
# Goals
# ------------------------------------------------------------------------------
# The sign-off judges the static drop against 0.7 V. At most 1.80% of it
# (12.6 mV, 2.0% of 0.63 V) leaves the parent's grid 6.3 mV of the 3% at
# 0.63 V, as for electra_wce's 1.1 GHz grade (Electra-WCE Integration Notes,
# section 4.2).
[[goal]]
figure = "ir_drop_pct"
max    = 1.80

# Setup at SS at 1,000 ps in the functional mode at least +30 ps
# (Electra-WCE Specification, section 10.6.5)
[[goal]]
figure = "setup_slack_ns"
min    = 0.030

# Hold at least +5 ps in both modes at every corner (same section)
[[goal]]
figure = "hold_slack_ns"
min    = 0.005

# ------------------------------------------------------------------------------
# Extra bench: overlapped AXI writes, core restarts, resets at a last beat,
# control resets of one cycle, activation sources at uneven cadences and
# core resets of one to three cycles
# ------------------------------------------------------------------------------
[[extra_bench]]
top      = "wce_extra_tb"
files    = ["tests/wce_extra_tb.sv"]
plusargs = ["+test=overlap", "+test=restart", "+test=last_beat", "+test=ctl_pulse",
            "+test=act_cadence", "+test=core_pulse"]
defines  = { WCE_DUT = "electra_wce_1ch", WCE_CASES = "\"tests/cases/one_channel/\"" }

# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------
# With one output channel LAST_OUTPUT is 0, so the loader's output index
# never leaves 0 and the arms that step it to a second channel are dead code
# that the parameter does not remove.
[[coverage.exclude]]
module = "wce_weight_loader"
text   = ["take_output <= (take_output == LAST_OUTPUT) ? 1'b0 : 1'b1;",
          "if (take_output == LAST_OUTPUT) begin"]
reason = "unreachable with OUT_CHANNELS = 1, where take_output stays at LAST_OUTPUT (0)"

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------
# Revision 0x01 cleared the layer-done toggle at the first edge of a core
# reset, so a layer whose last beat met that reset left LAYER_DONE clear. The
# derivative's own extra bench must catch it.
[[fault]]
name    = "revision_01_layer_done"
patch   = "tests/faults/revision_01_layer_done.patch"
command = "make check-last-beat BLOCK=electra_wce_1ch"
says    = "LAST BEAT FAILED: errors in the last_beat run of the extra bench"

# Revision 0x02 decided act_ready from act_ready alone, so with one beat of
# the layer left it rose only in every other cycle, and a source whose
# act_valid fell in the other cycles never gave the last beat.
[[fault]]
name    = "revision_02_act_ready"
patch   = "tests/faults/revision_02_act_ready.patch"
command = "make check-act-cadence BLOCK=electra_wce_1ch"
says    = "ACT CADENCE FAILED: errors in the act_cadence run of the extra bench"

# The buffer-space term of revision 0x02 alone keeps room for a beat in every
# cycle with act_ready high, so act_ready falls with no beat taken while an
# earlier beat waits to leave the port. Every layer still ends, a few cycles
# later, so only the act_cadence run's watch on act_ready sees it.
[[fault]]
name    = "revision_02_act_ready_space"
patch   = "tests/faults/revision_02_act_ready_space.patch"
command = "make check-act-cadence BLOCK=electra_wce_1ch"
says    = "ACT CADENCE FAILED: errors in the act_cadence run of the extra bench"

# Revision 0x02 took CORE_RESET from the registered core reset alone, so a
# core reset of one cycle first sampled at a ctl_clk edge never showed, and a
# START decided at that edge was answered OKAY and never ran.
[[fault]]
name    = "revision_02_core_reset"
patch   = "tests/faults/revision_02_core_reset.patch"
command = "make check-core-pulse BLOCK=electra_wce_1ch"
says    = "CORE PULSE FAILED: errors in the core_pulse run of the extra bench"

# Result bytes 4 to 7 repeat channel 0, and the model's one-channel vectors
# are written the same way, so every run's comparison with the vectors
# passes. The clamp run's bound-only comparison must catch it, because it
# holds the bytes of the absent channel to 0.
[[fault]]
name    = "one_channel_mirror"
patch   = "tests/faults/one_channel_mirror.patch"
build   = "python3 tests/gen_one_channel.py"
fails   = "bench:run/test=clamp"
