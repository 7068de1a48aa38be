# Electra-WCE single-channel derivative (OUT_CHANNELS = 1) sign-off limits, from the specification

kind = "block"
kit = "asap7"
cells = 56000                           # twice the estimate of about 28,000 cells after layout (24,058 at synthesis)

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 3.0, fakeram_256x128 = 5.0, fakeregfile_128x64 = 4.0 }

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ctl_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk", "ctl_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets by interface, functional mode
[[timing.port]]
name = ["act_*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["wgt_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.90]
output_ns = [0.0, 0.90]

# Resets and any other port: half the period of its clock
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# Drivers and loads, every port in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput of the unstalled workload, cycles per 2x2 tile per input channel
[[goal]]
figure = "bench_s1_cycles_per_tile"
max = 1.05

[[goal]]
figure = "bench_s2_cycles_per_tile"
max = 2.10

# Outline: 53% starting utilization of the derivative's cells (scan flops
# counted, 4,333 um2 at the sources of release 1.6) and its seven SRAMs
# (4,775 um2), at 1.5 to 1 with the pin margin, about 17,800 um2; the bound
# leaves room for the site grid and about 1% more cells
[[goal]]
figure = "die_area_um2"
max = 18000
