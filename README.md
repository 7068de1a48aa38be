# Electra-WCE

Electra-WCE is the strided Winograd convolution engine of a detection NPU,
built as one flat ASAP7 hard macro (`electra_wce`) for 1.0 GHz at the slow
corner (SS, 0.63 V, 100 C). It computes two output channels of a 3x3
convolution layer on symmetric INT8 data with 32-bit accumulation: F(2x2,3x3)
tiles at stride 1, and a four-phase split into two multiplier passes at
stride 2, bit-exact against direct convolution. Ten SRAMs hold the phase
banks, the kernels and the partial sums, and 32 signed 10x12 multipliers do
the transform-domain products. The Electra-WCE Specification and the
Electra-WCE Interface Specification, both in `doc/`, give the function and
every port, register and protocol.

![Placed layout](runs/electra_wce.png)

## Release 1.0

Release 1.0 is commit `077350a`, tagged `v1.0` (run 10,
`runs/10_release_1_0.rst`). From a clean checkout of that commit,
`make signoff` rebuilt every stage and gave SIGNOFF PASS with 29 checks,
`signoff run signoff/electra_wce.toml --release` gave SIGNOFF PASS with
nothing open, and `make handoff` with the sixteen-copy check and the read-back
of the stand-alone constraints passed on the views it wrote. The views and
their SHA-256 are listed in `runs/release_1.0_manifest.rst`, and the
Electra-WCE Integration Notes (`doc/integration.rst`) describe them for the
integrator.

## Targets and results

The table gives each target of the specification against the measured
figure, from release run 10 on commit `077350a`. Its layout equals that of
run 9 (commit `b6dac07`) byte for byte, and the figures of both runs are the
same. Slack, power and drop that involve the SRAMs rest on their typical-only
views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock `clk`, SS 0.63 V 100 C | 1.0 GHz, uncertainty 30 ps setup, 8 ps hold, 5% OCV | setup +86.0 ps (func, SS), hold +7.4 ps (func, FF) | 10 |
| Control clock `ctl_clk` | 500 MHz, synchronous, timed with `clk` | met in the same run, with 20 ps of allowed pin skew between the clocks | 10 |
| Scan shift mode | 100 MHz | setup +4.6 ns, hold +7.4 ps | 10 |
| Port budgets | act 650, wgt 450, res 500, AXI 900 ps in and out | constrained as specified, all met (sdc, constrained, slack pass) | 10 |
| Port-register clock skew | within 30 ps (sign-off), 50 ps of the interface mean (plan) | 9.6 ps; largest offset from the interface mean 7.3 ps | 10 |
| Clock slew at registers, TT | at most 60 ps | 28.0 ps | 10 |
| Stride-1 throughput, unstalled, 64 wide | at most 1.05 cycles per tile | 1.020 | 10 |
| Stride-2 throughput, unstalled, 64 wide | at most 2.10 cycles per tile | 2.032 | 10 |
| Bit-exact results, random starvation and backpressure | no beat lost, repeated or wrong | 8 of 8 runs on RTL, 16 of 16 on the two netlists (each from four start states) | 10 |
| Static IR drop | at most 3% per rail | 1.80% on the worst rail (estimate) | 10 |
| SLVT share | at most 28% of cells | 5.5% | 10 |
| Starting utilization | 53% | 53.3% at the floorplan (53.7% with tap cells) | 10 |
| Outline | die at most 24,750 um2, about 1.5 to 1, long sides west and east | die 128.736 x 192.240 um (24,748 um2), core aspect 1.502 | 10 |
| Routing layers | signals M1 to M7, M8 and M9 power | as specified, 0 router violations, 0 overflow | 10 |
| DRC and LVS | no class of error beyond a stock block's | 0 judged markers, LVS clean | 10 |
| Size | about 50,000 cells (corrected to about 35,000 at synthesis) | 35,199 at synthesis, 42,742 placed | 10 |
| Coverage and mutants | 90% lines and branches, 85% and 70% of mutants | 100%, 100%, 93% and 85% | 10 |
| Sixteen copies from the hand-off views | placeable | 16 copies legal, every pin reachable | 10 |
| Stand-alone hand-off constraints | read back without the sign-off helper | 4 of 4 read clean, broken copies refused | 10 |
| Power on the workload | | 99.1 mW (estimate, SRAMs from typical-only views) | 10 |

## Status

The design is signed off and released. Release run 10 gave SIGNOFF PASS with
29 checks passed, record included, and frozen, antenna (the kit has no
antenna rules), rebuilt, levels and faults not applicable, both in
`make signoff` and with `--release`. Every one of the project's own checks
(`make own-checks`: scan shift through all eight chains, four-state reset,
SLVT share, utilization and outline, port skew, sixteen copies, read-back of
the hand-off constraints) passed on the same layout. Run 9, on the same
layout, wrote the figures of `runs/signoff.csv`. The RTL was
frozen at commit `6dc8a53` and changed once after the freeze, for design
review finding R11: the accumulator's partial-sum read is registered
(`runs/08_accumulator_read_register.rst`). The outline is derived in section
10.1 of the Electra-WCE Specification and stays fixed. The macro has one
level, so flat timing across a hierarchy does not apply. No item is pending,
so there is no `signoff/pending` file.

Open points, none of which fails a check:

- All SRAM timing rests on typical-only views carried with 10% added. The
  SRAM derate study (`make sram-study`), which scales the SRAM arcs by the
  kit's own corner ratios instead, leaves the weight SRAM read into the weight
  transform as the tightest SRAM path at SS, +43.9 ps with OCV kept on the
  SRAMs, and every class met (run 9, same layout as release 1.0). These are
  estimates.
- The worst hold path, `axi_wstrb[3]` into the control registers, has 7.4 ps
  at FF.
- The layout holds 4,115 hold buffers (9.6% of its cells, run 9), about half of them on
  SRAM inputs, which need 50 ps of hold in their view. The record lists the
  classes and the changes that might remove some, none of which was made.
- Power and drop rest on estimated SRAM figures, and the activity leaves out
  glitches. The drop was judged against 0.7 V, the sign-off's analysis
  supply.
- No ECO stage exists, because the routed layout passed every check and
  left nothing to mend on the routed database.
- At the integrator's side, the connection of the parent's grid to the M9
  supply pins, flat timing of sixteen copies and the FN orientation were not
  tried (Integration Notes, section 8).

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It runs the reference model's tests, the sign-off command's lock, design,
bench, mutant and coverage checks, the flow through placement with its
checks, equivalence checking of the placed netlist against the RTL, and the
early sign-off run on the placed database. `make signoff` rebuilds every
stage to GDS and runs the whole sign-off and the project's own checks.
`make handoff` writes the views for the integrator into `build/handoff`: GDS,
LEF abstract, Liberty at the slow and fast corners (each written in a session
of its own), the netlist, SPEF, and stand-alone constraints of both modes at
both corners, with every value resolved. The Electra-WCE
Integration Notes (`doc/integration.rst`) describe the views, the pin map,
the placement of copies, the supply connection, clocks, timing and what was
not checked at this level. Integration rules, among them the 20 ps limit on
the skew between the `clk` and `ctl_clk` pins, are in section 13 of the
Electra-WCE Specification and in the Electra-WCE Interface Specification.

The project needs the installed `signoff` command, whose verdict alone is the
sign-off, and the synthesis, layout, simulation and equivalence tools listed
with their versions in `tools/README.rst`, with the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`. Build output goes to `build/`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `macros/` | Behavioural models of the SRAM macros and the clock-gate cell |
| `model/` | Bit-exact Python reference model and its tests |
| `tb/`, `tests/` | Self-checking testbench, vector generator and vectors |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Floorplan, power grid, placement, scan, clock tree, routing, GDS and hand-off scripts |
| `checks/` | The project's own checks of targets the sign-off command does not measure |
| `signoff/` | Sign-off configuration and the locked limits |
| `tools/` | Tool commands, synthesis script and versions |
| `doc/` | Specification, interface, design review, integration notes |
| `study/` | SRAM derate study of the routed database |
| `runs/` | Table of runs and the records of runs that decided something |
