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

## Targets and results

The table gives each target of the specification against the measured
figure. Every figure comes from run 7 of `runs/README.rst`, the whole sign-off
run and the project's own checks on the layout built from commit `414b085`.
Slack, power and drop that involve the SRAMs rest on their typical-only views
and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock `clk`, SS 0.63 V 100 C | 1.0 GHz, uncertainty 30 ps setup, 8 ps hold, 5% OCV | setup +22.2 ps (func, SS), hold +7.1 ps (func, FF) | 7 |
| Control clock `ctl_clk` | 500 MHz, synchronous, timed with `clk` | met in the same run, with 20 ps of allowed pin skew between the clocks | 7 |
| Scan shift mode | 100 MHz | setup +4.6 ns, hold +7.1 ps | 7 |
| Port budgets | act 650, wgt 450, res 500, AXI 900 ps in and out | constrained as specified, all met (sdc, constrained, slack pass) | 7 |
| Port-register clock skew | within 30 ps (sign-off), 50 ps of the interface mean (plan) | 15.0 ps; largest offset 7.3 ps | 7 |
| Clock slew at registers, TT | at most 60 ps | 23.9 ps | 7 |
| Stride-1 throughput, unstalled, 64 wide | at most 1.05 cycles per tile | 1.020 | 7 |
| Stride-2 throughput, unstalled, 64 wide | at most 2.10 cycles per tile | 2.032 | 7 |
| Bit-exact results, random starvation and backpressure | no beat lost, repeated or wrong | 7 of 7 runs on RTL, 14 of 14 on the netlists | 7 |
| Static IR drop | at most 3% per rail | 1.80% on the worst rail (estimate) | 7 |
| SLVT share | at most 28% of cells | 6.1% | 7 |
| Starting utilization | 53% | 53.4% at the floorplan | 7 |
| Outline | about 1.5 to 1, long sides west and east | die 128.736 x 192.240 um, core aspect 1.502 | 7 |
| Routing layers | signals M1 to M7, M8 and M9 power | as specified, 0 router violations, 0 overflow | 7 |
| DRC and LVS | no class of error beyond a stock block's | 0 judged markers, LVS clean | 7 |
| Size | about 50,000 cells (corrected to about 35,000 at synthesis) | 34,936 at synthesis, 41,983 placed | 7 |
| Coverage and mutants | 90% lines and branches, 85% and 70% of mutants | 100%, 100%, 93% and 85% | 7 |
| Sixteen copies from the hand-off views | placeable | 16 copies legal, every pin reachable | 7 |
| Power on the workload | | 98.4 mW (estimate, SRAMs from typical-only views) | 7 |

## Status

The design is signed off. Run 7 gave SIGNOFF PASS with 28 checks passed, and
frozen, antenna (the kit has no antenna rules), rebuilt, levels, faults and
record (written by that run) not applicable. Every one of the project's own
checks (`make own-checks`: scan shift through all eight chains, four-state
reset, SLVT share, utilization and outline, port skew, sixteen copies) passed
on the same layout. `make signoff` from a clean checkout of commit `d9c58b4`
(run 6, repeated after run 7) rebuilt the final DEF of run 7 byte for byte and
gave SIGNOFF PASS with 29 checks, record included, and all own checks. The
RTL is frozen at commit `6dc8a53`, and the outline is derived from it in
section 10.1 of the Electra-WCE Specification. The macro has one level, so
flat timing across a hierarchy does not apply. No item is pending, so there
is no `signoff/pending` file.

Open points, none of which fails a check:

- The worst setup path, accumulator read data through the adder into the
  same register file's write data, has 22.2 ps at SS, and the worst hold
  path, into the weight SRAM's write data, 7.1 ps at FF. Both rest on the
  macros' typical-only views.
- Power and drop rest on estimated SRAM figures, and the activity leaves out
  glitches.
- No ECO stage exists, because the routed layout passed every check and
  left nothing to mend on the routed database.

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
of its own), the netlist, SPEF and the SDC of both modes. Integration rules,
among them the 20 ps limit on the skew between the `clk` and `ctl_clk` pins,
are in section 13 of the Electra-WCE Specification and in the Electra-WCE
Interface Specification.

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
| `doc/` | Specification, interface, plan review |
| `runs/` | Table of runs and the records of runs that decided something |
