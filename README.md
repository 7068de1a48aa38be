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

Release 1.1 adds a programmable upper clamp on the results (ReLU6 and
similar bounds, set by the LAYER fields CLAMP and CLAMP_MAX, see Electra-WCE
Specification, section 3.4). It was taken in as an ECO on the routed
database of release 1.0, so that the integrator's floorplan, pin map and
closed timing stay valid.

![Layout of release 1.1](runs/electra_wce.png)

## Releases

Each release is named by its commit and by the run that signed it off. A
clean clone holds no tags, so the commits are given here.

| Release | Commit | Run | Content |
|---|---|---|---|
| 1.0 | `077350a` | 10 (`runs/10_release_1_0.rst`) | First release. Views listed in `runs/release_1.0_manifest.rst`. |
| 1.1 | `4b52caa` | 13 (`runs/13_release_1_1.rst`) | Output clamp as an ECO on release 1.0's routed database, signed off first in run 12 (`runs/11_clamp_eco.rst`) on the same layout. Views listed in `runs/release_1.1_manifest.rst`. |

Since release 1.1 the clamp is merged into the sources (`rtl/`, `tb/`,
`tests/`, `model/`, `design.json`), and `make` builds release 1.2 from them;
the figures below stay those of release 1.1 until release 1.2 is signed off.
An older release is rebuilt from its own commit for its views: `make final
handoff` for 1.0, and `make final handoff` then `make eco` for 1.1, whose
views land in the ECO's folder under `build`; the views are compared with
the release's manifest. Their sign-off verdicts are those recorded in runs
10 and 13. A sign-off of an older commit today fails at the lock, because
the locked testbench and vectors are those of release 1.1's function and
the locked files differ from the ones that commit holds.

## Targets and results

The table gives each target of the specification against the measured
figure of release 1.1, from sign-off run 12 of the ECO on the layout of
commit `fef82cc`, which release run 13 on commit `4b52caa` rebuilt byte for
byte with the same figures, and release 1.0's figure where it differs. Slack, power
and drop that involve the SRAMs rest on their typical-only views and are
estimates.

| Target | Specification | Release 1.1 (run 12) | Release 1.0 (run 10) |
|---|---|---|---|
| Core clock `clk`, SS 0.63 V 100 C | 1.0 GHz, uncertainty 30 ps setup, 8 ps hold, 5% OCV | setup +85.6 ps (func, SS), hold +7.5 ps (func, FF) | +86.0 ps, +7.4 ps |
| Control clock `ctl_clk` | 500 MHz, synchronous, timed with `clk` | met, with 20 ps of allowed pin skew between the clocks | met |
| Scan shift mode | 100 MHz | setup +4.6 ns, hold +7.5 ps | +4.6 ns, +7.4 ps |
| Port budgets | act 650, wgt 450, res 500, AXI 900 ps in and out | all met (sdc, constrained, slack pass) | all met |
| Port-register clock skew | within 30 ps (sign-off), 50 ps of the interface mean (plan) | 12.1 ps | 9.6 ps |
| Clock slew at registers, TT | at most 60 ps | 28.3 ps | 28.0 ps |
| Stride-1 throughput, unstalled, 64 wide | at most 1.05 cycles per tile | 1.020 | 1.020 |
| Stride-2 throughput, unstalled, 64 wide | at most 2.10 cycles per tile | 2.032 | 2.032 |
| Bit-exact results, random starvation and backpressure | no beat lost, repeated or wrong | 9 of 9 runs on RTL, 18 of 18 on the two netlists | 8 of 8, 16 of 16 |
| Output clamp | bit-exact, every bound and ReLU setting | `test=clamp` passes on RTL and both netlists; threshold rule tested in the model over every shift and bound | n/a |
| Static IR drop | at most 3% per rail | 1.80% on the worst rail (estimate) | 1.80% |
| SLVT share | at most 28% of cells | 5.8% | 5.5% |
| Starting utilization | 53% | 53.3% at the floorplan (kept from release 1.0) | 53.3% |
| Outline | die at most 24,750 um2, about 1.5 to 1, long sides west and east | die 128.736 x 192.240 um (24,748 um2), unchanged | same |
| Routing layers | signals M1 to M7, M8 and M9 power | as specified, 0 router violations | same |
| DRC and LVS | no class of error beyond a stock block's | 0 judged markers, LVS clean | same |
| Size | about 50,000 cells (corrected to about 35,000 at synthesis) | 35,914 in the synthesis netlist, 43,533 placed | 35,199, 42,742 |
| ECO cells added | at most 2,000 | 791 (none removed, moved or resized) | n/a |
| ECO nets routed again | at most 4,000 | 1,449 | n/a |
| Coverage and mutants | 90% lines and branches, 85% and 70% of mutants | 100%, 100%, 93% and 85% | same |
| Sixteen copies from the hand-off views | placeable | 16 copies legal, every pin reachable; abstract byte-equal to release 1.0's | same |
| Stand-alone hand-off constraints | read back without the sign-off helper | 4 of 4 read clean, broken copies refused | same |
| Power on the workload | | 99.3 mW (estimate, SRAMs from typical-only views) | 99.1 mW |

## Status

Release 1.1 is signed off and released as commit `4b52caa`; release 1.2 is
in progress on main, and the figures and points in this section are
release 1.1's. From a clean
checkout of it (run 13), `make signoff` gave SIGNOFF PASS for the frozen
design (`signoff/electra_wce.toml`, 29 checks) and for the ECO
(`signoff/electra_wce_clamp.toml`, 30 checks, frozen, the ECO's goals and
record included), `signoff run signoff/electra_wce_clamp.toml --release`
gave SIGNOFF PASS with nothing open, and the layouts equal those of sign-off
run 12, whose figures `runs/signoff.csv` holds. Every one of the project's own checks passed on both
layouts, and on the ECO layout the abstract equals release 1.0's byte for
byte and the final netlist was proved equal to the patched RTL in full.
Run 11, the first sign-off of the ECO, failed equivalence against a full
resynthesis of the patched RTL; the record (`runs/11_clamp_eco.rst`) gives
the cause and the fix. No item is pending, so there is no `signoff/pending`
file.

Open points, none of which fails a check:

- All SRAM timing rests on typical-only views carried with 10% added. The
  SRAM derate study on the ECO layout leaves the weight SRAM read into the
  weight transform as the tightest SRAM path at SS, +43.6 ps with OCV kept
  on the SRAMs, and every class met (estimates).
- The worst hold path, `axi_wstrb` into the control registers, has 7.5 ps at
  FF, and 9.6% of release 1.0's cells are hold buffers.
- The clamp costs the result register 55.5 ps at SS (+142.2 to +86.7 ps in
  sign-off), which now sits within 1.1 ps of the design's worst path.
- In the hand-off views of release 1.1 the clock to output of the result
  outputs is up to about 22 ps later at SS than in release 1.0, from the
  new wires beside the result registers, and chains 0 and 7 now have odd
  lengths and return their pattern inverted (Integration Notes, section 9).
- The routers moved 267 frozen nets beyond the 1,184 that the ECO touched.
  They were not held, and every check passed with them moved.
- The sign-off's synthesis netlist of the ECO is the frozen synthesis with
  the change applied. A full resynthesis of the patched RTL differs in its
  multiplier arrays and was not proved equal to the final netlist.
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
