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

Release 1.1 added a programmable upper clamp on the results (ReLU6 and
similar bounds, set by the LAYER fields CLAMP and CLAMP_MAX, see Electra-WCE
Specification, section 3.4), taken in as an ECO on the routed database of
release 1.0. Release 1.2 has exactly the function of release 1.1, merged into
the RTL, in a new layout at the same pins, outline and abstract, so that it
replaces release 1.1 as a drop-in. It removes most of the hold buffers at
their causes: the SRAM clock pins are clocked ahead of the registers around
them (Electra-WCE Specification, section 11.4), hold is repaired only on the
extracted routes, and the control clock is set just after the core clock.

![Layout of release 1.2](runs/electra_wce.png)

## Releases

Each release is named by its commit and by the run that signed it off. A
clean clone holds no tags, so the commits are given here.

| Release | Commit | Run | Content |
|---|---|---|---|
| 1.0 | `077350a` | 10 (`runs/10_release_1_0.rst`) | First release. Views listed in `runs/release_1.0_manifest.rst`. |
| 1.1 | `4b52caa` | 13 (`runs/13_release_1_1.rst`) | Output clamp as an ECO on release 1.0's routed database, signed off first in run 12 (`runs/11_clamp_eco.rst`) on the same layout. Views listed in `runs/release_1.1_manifest.rst`. |
| 1.2 | `09ef579` | 16 (`runs/16_release_1_2.rst`) | Function of 1.1 merged into the RTL, new layout with 1,121 hold buffers in place of 4,146, abstract byte-equal to 1.1's, signed off first in run 15 (`runs/15_hold_at_causes.rst`) on the same layout. Views listed in `runs/release_1.2_manifest.rst`. |

`make` builds release 1.2 from the sources in `rtl/`, `tb/`, `tests/`,
`model/` and `design.json`. An older release is rebuilt from its own commit
for its views: `make final handoff` for 1.0, and `make final handoff` then
`make eco` for 1.1, whose views land in the ECO's folder under `build`; the
views are compared with the release's manifest (run 14 did so for 1.1: all
equal but the GDS, whose headers carry the date it was written). Their
sign-off verdicts are those recorded in runs 10 and 13. A sign-off of an
older commit today fails at the lock, because the locked testbench and
vectors are those of release 1.1's function and differ from the files that
commit holds.

## Targets and results

The table gives each target of the specification against the measured
figure of release 1.2, from sign-off run 15 on the layout of commit
`7bc8569`, which release run 16 on commit `09ef579` rebuilt byte for byte
with the same figures, and release 1.1's figure from run 13. Slack, power and drop that
involve the SRAMs rest on their typical-only views and are estimates.

| Target | Specification | Release 1.2 (run 15) | Release 1.1 (run 13) |
|---|---|---|---|
| Core clock `clk`, SS 0.63 V 100 C | 1.0 GHz, uncertainty 30 ps setup, 8 ps hold, 5% OCV | setup +82.1 ps (func, SS, goal at least +60), hold +7.7 ps (func, FF) | +85.6 ps, +7.5 ps |
| Control clock `ctl_clk` | 500 MHz, synchronous, timed with `clk` | met, with 20 ps of allowed pin skew between the clocks | met |
| Scan shift mode | 100 MHz | setup +4.6 ns, hold +7.7 ps | +4.6 ns, +7.5 ps |
| Port budgets | act 650, wgt 450, res 500, AXI 900 ps in and out | all met (sdc, constrained, slack pass) | all met |
| Port-register clock skew | within 30 ps (sign-off), 50 ps of the interface mean (plan) | 16.9 ps | 12.1 ps |
| Clock slew at registers, TT | at most 60 ps | 23.1 ps | 28.3 ps |
| Hold buffers | at most 2,000, under 5% of the placed cells | 1,121 (2.7% of 40,869) | 4,146 (9.5% of 43,533) |
| Tightest SRAM class of the derate study, with OCV | at least +43.6 ps | +52.5 ps (register-file writes) | +43.6 ps (weight read) |
| Cell area | below 6,895 um2 | 6,663 um2 | 6,895 um2 |
| Power on the workload | at most 99.3 mW | 98.9 mW (estimate, SRAMs from typical-only views) | 99.3 mW |
| Stride-1 throughput, unstalled, 64 wide | at most 1.05 cycles per tile | 1.020 | 1.020 |
| Stride-2 throughput, unstalled, 64 wide | at most 2.10 cycles per tile | 2.032 | 2.032 |
| Bit-exact results, random starvation and backpressure | no beat lost, repeated or wrong | 9 of 9 runs on RTL, 18 of 18 on the two netlists (locked testbench) | same |
| Output clamp | bit-exact, every bound and ReLU setting | `test=clamp` passes on RTL and both netlists | same |
| Static IR drop | at most 3% per rail | 1.80% on the worst rail (estimate) | 1.80% |
| SLVT share | at most 28% of cells | 8.8% | 5.8% |
| Starting utilization | 53% | 53.3% at the floorplan | 53.3% |
| Outline and pins | die at most 24,750 um2, pins, supply pins and abstract of release 1.0 | die 128.736 x 192.240 um (24,748 um2), abstract byte-equal to release 1.1's | same |
| Routing layers | signals M1 to M7, M8 and M9 power | as specified, 0 router violations | same |
| DRC and LVS | no class of error beyond a stock block's | 0 judged markers, LVS clean | same |
| Size | about 50,000 cells (corrected to about 35,000 at synthesis) | 36,465 in the synthesis netlist, 40,869 placed | 35,914, 43,533 |
| Scan | eight chains, chains 1 to 7 within one flop | 221, 3 x 1,203 and 4 x 1,204 flops | 221, 3 x 1,203 and 4 x 1,204 |
| Coverage and mutants | 90% lines and branches, 85% and 70% of mutants | 100%, 100%, 93% and 85% | same |
| Sixteen copies from the hand-off views | placeable | 16 copies legal, every pin reachable | same |
| Stand-alone hand-off constraints | read back without the sign-off helper | 4 of 4 read clean, broken copies refused | same |

## Status

Release 1.2 is released as commit `09ef579`. From a clean checkout of it
(run 16), `make signoff` gave SIGNOFF PASS (29 checks, record included) and
every own check passed, `signoff run signoff/electra_wce.toml --release`
gave SIGNOFF PASS with nothing open, and every view, the GDS included,
equals that of run 15 byte for byte (`runs/release_1.2_manifest.rst`). The
layout was signed off first on commit `7bc8569` (run 15):
`signoff run signoff/electra_wce.toml --record` gave SIGNOFF PASS in both
modes with the outline goal and the project's goals (cell area, power and
setup), and every one of the project's own checks passed, the abstract
comparison with release 1.1's manifest and the hold-buffer count among them.
`runs/signoff.csv` holds that run's figures. The sources are release 1.1's
function merged (`signoff lock` passes on the locked testbench and vectors),
and no item is pending, so `tb/pending` and `signoff/pending` do not exist.

Open points, none of which fails a check:

- All SRAM timing rests on typical-only views carried with 10% added. The
  SRAM derate study leaves the register-file writes as the tightest SRAM
  class at SS, +52.5 ps with OCV kept on the SRAMs (estimates). Two
  register-file write ports stay short of their hold target because their
  setup is at the floor of the clock schedule, and keep 43 buffers.
- 1,121 hold buffers remain, 511 of them on input ports, whose budget takes
  the min input delay of 0 at the mean clock arrival, and 430 on scan links
  between clock leaves (`runs/15_hold_at_causes.rst`, section 4). Hold is
  +7.7 ps at FF; the margin that a parent's flat timing needs was not
  measured.
- The timing views of release 1.2 differ from release 1.1's, as those of
  any new layout do. The `clk` tree of the new placement is about 30 ps
  longer (mean register arrival at SS 305.4 ps, against 283.5 ps on release
  1.0's placement), and `ctl_clk` now ends about 26 ps after it. The latest
  insertion delay of `clk` rose by 53.9 ps at SS and that of `ctl_clk` by
  about 65 ps, the input hold arcs rose by up to
  101 ps and the clock to output of `res_data` and `axi_rdata` by up to
  about 110 ps at SS (Integration Notes, section 10.4). The port budgets
  are met against the mean clock arrival, but a parent balanced to release
  1.1's insertion delays must balance again.
- The new placement restitched the scan chains. Their lengths equal
  release 1.1's, but their order and polarity differ, so test patterns of
  release 1.1 must be generated again (Integration Notes, section 10).
- Power and drop rest on estimated SRAM figures, and the activity leaves out
  glitches. The drop was judged against 0.7 V, the sign-off's analysis
  supply.
- At the integrator's side, the connection of the parent's grid to the M9
  supply pins, flat timing of sixteen copies and the FN orientation were not
  tried (Integration Notes, section 8).

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It runs the reference model's tests, the sign-off command's lock, design,
bench, mutant and coverage checks, the flow through placement with its
checks, equivalence checking of the placed netlist against the RTL, and the
early sign-off run on the placed database. It first checks that no tracked
file points into an ECO's build folder (`checks/check_sources.py`), where a
stale copy of the sources would otherwise be built. `make signoff` rebuilds
every stage to GDS and runs the whole sign-off and the project's own checks.
`make handoff` writes the views for the integrator into `build/handoff`: GDS,
LEF abstract, Liberty at the slow and fast corners (each written in a session
of its own), the netlist, SPEF, and stand-alone constraints of both modes at
both corners, with every value resolved. The Electra-WCE
Integration Notes, in `doc/`, describe the views, the pin map,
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
