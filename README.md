# Electra-WCE

Electra-WCE is the strided Winograd convolution engine of a detection NPU,
built as one flat ASAP7 hard macro (`electra_wce`) for 1.1 GHz and 1.0 GHz
at the slow corner (SS, 0.63 V, 100 C). It computes two output channels of a 3x3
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
release 1.0. Release 1.2 merged that function into the RTL in a new layout
at the same pins, outline and abstract, with most hold buffers removed at
their causes. Release 1.3 has the same function in a new layout built for
1.1 GHz and signed off in two speed grades, 1.1 GHz (`clk` 909 ps) and
1.0 GHz (`clk` 1.0 ns), on one set of views with release 1.2's abstract, so
that it replaces release 1.2 as a drop-in and the integrator picks the grade
by its constraints (Electra-WCE Integration Notes, section 11).

![Layout of release 1.3](runs/electra_wce.png)

## Releases

Each release is named by its commit and by the run that signed it off. A
clean clone holds no tags, so the commits are given here.

| Release | Commit | Run | Content |
|---|---|---|---|
| 1.0 | `077350a` | 10 (`runs/10_release_1_0.rst`) | First release. Views listed in `runs/release_1.0_manifest.rst`. |
| 1.1 | `4b52caa` | 13 (`runs/13_release_1_1.rst`) | Output clamp as an ECO on release 1.0's routed database, signed off first in run 12 (`runs/11_clamp_eco.rst`) on the same layout. Views listed in `runs/release_1.1_manifest.rst`. |
| 1.2 | `09ef579` | 16 (`runs/16_release_1_2.rst`) | Function of 1.1 merged into the RTL, new layout with 1,121 hold buffers in place of 4,146, abstract byte-equal to 1.1's, signed off first in run 15 (`runs/15_hold_at_causes.rst`) on the same layout. Views listed in `runs/release_1.2_manifest.rst`. |
| 1.3 | `90ac8d9` | 19 (`runs/19_release_1_3.rst`) | Speed grades of 1.1 GHz and 1.0 GHz on one new layout, abstract byte-equal to 1.2's, signed off first in both grades in run 18 (`runs/18_signoff_1_3.rst`) on the same layout, after the trial of run 17 (`runs/17_trial_909.rst`). Views listed in `runs/release_1.3_manifest.rst`. |

`make` builds release 1.3 from the sources in `rtl/`, `tb/`, `tests/`,
`model/` and `design.json`. An older release is rebuilt from its own commit
for its views: `make final handoff` for 1.0 and 1.2, and `make final handoff`
then `make eco` for 1.1, whose views land in the ECO's folder under `build`;
the views are compared with the release's manifest (run 14 did so for 1.1:
all equal but the GDS, whose headers carry the date it was written). Their
sign-off verdicts are those recorded in runs 10, 13 and 16. A sign-off of
1.0 or 1.1 today fails at the lock, because the locked testbench and vectors
differ from the files those commits hold.

## Targets and results

The table gives each target against the measured figures of release 1.3 in
both speed grades, from sign-off run 18 on the layout of commit `1dae255`,
which release run 19 on commit `90ac8d9` rebuilt byte for byte with the same
figures, and release 1.2's figure from run 15. Slack, power and drop that involve the
SRAMs rest on their typical-only views and are estimates.

| Target | Specification or goal | 1.1 GHz grade (run 18) | 1.0 GHz grade (run 18) | Release 1.2 (run 15) |
|---|---|---|---|---|
| Core clock `clk`, SS 0.63 V 100 C | period, uncertainty 30 ps setup, 8 ps hold, 5% OCV | 909 ps: setup +34.9 ps (goal at least +10), hold +5.8 ps (FF) | 1.0 ns: setup +125.9 ps, hold +5.8 ps | 1.0 ns: +82.1 ps, +7.7 ps |
| Control clock `ctl_clk` | twice the `clk` period, timed with `clk` | 1,818 ps, met with 20 ps of allowed pin skew | 2,000 ps, met | met |
| Scan shift mode | 100 MHz | met, hold +5.8 ps | met | met |
| Port budgets | act 650, wgt 450, res 500, AXI 900 ps in and out, same in both grades | all met | all met | all met |
| Slow view `clk` minimum period | at most 900 ps (own check) | 857.2 ps | 857.2 ps (same view) | 924.5 ps |
| Tightest class of the SRAM derate study, with OCV | at least 0 ps | +41.1 ps (register-file write pins); every class +34.8 ps or more | +132.1 ps; every class +125.8 ps or more | +52.5 ps |
| Advance enable into the clock gates and SRAM enables | one cycle | +271.9 and +340.7 ps | +362.9 and +431.7 ps | not reported |
| Power on the workload | 1.0 GHz: at most 104 mW | 105.27 mW at 909 ps (109.1 mW with the SRAM figures scaled by 1.1, an estimate) | 99.34 mW | 98.91 mW |
| Static IR drop | at most 3% per rail; 1.1 GHz goal at most 1.80% of 0.7 V | 0.90% (6.28 mV) | 0.84% (5.90 mV) | 1.80% |
| Cell area | 1.0 GHz: at most 7,330 um2 | 6,784 um2 | 6,784 um2 | 6,663 um2 |
| Hold buffers | at most 2,000 | 1,831 | same layout | 1,121 |
| SLVT share | at most 28% of cells | 6.0% | same layout | 8.8% |
| Port-register clock skew | at most 5% of the period (45.5 ps at 909 ps) | 27.1 ps (`u_loader.beat_data[27]`) | same | 16.9 ps |
| Clock slew at registers, TT | at most 60 ps | 22.7 ps | same | 23.1 ps |
| Stride-1 and stride-2 throughput, unstalled | at most 1.05 and 2.10 cycles per tile | 1.020 and 2.032 | same | same |
| Bit-exact results, stalls, clamp | locked testbench | every run passes on RTL and both netlists | same | same |
| Outline, pins, abstract | release 1.2's | abstract byte-equal to release 1.2's | same | byte-equal to 1.1's |
| Routing, DRC, LVS | no router violation, no class of error beyond a stock block's | 0 violations, 0 judged markers, LVS clean | same | same |
| Scan | eight chains, chains 1 to 7 within one flop | 221, 3 x 1,203 and 4 x 1,204, new order | same | same lengths |
| Coverage and mutants | 90% lines and branches, 85% and 70% of mutants | 100%, 100%, 93% and 85% | same | same |
| Hold of sixteen copies in a parent, FF | measured | every endpoint +3.87 ps (output ports), +5.82 ps alone | same | not measured |
| Stand-alone hand-off constraints | read back clean | 8 of 8 (both grades), broken copies refused | | 4 of 4 |

## Status

Release 1.3 is released as commit `90ac8d9`. From a clean checkout of it
(run 19), `make signoff` gave SIGNOFF PASS in both grades (29 checks each,
record included) and every own check passed, `signoff run
signoff/electra_wce.toml --release` and `signoff run
signoff/electra_wce_1g1.toml --release` each gave SIGNOFF PASS with nothing
open, and every view, the GDS and the eight constraint files included,
equals that of run 18 byte for byte (`runs/release_1.3_manifest.rst`). The
figures of this README come from run 18 on the layout of commit `1dae255`,
which run 19 rebuilt with the same figures. Run 18 signed off that layout: `signoff run signoff/electra_wce.toml --record` and
`signoff run signoff/electra_wce_1g1.toml --record` each gave SIGNOFF PASS
(28 checks passed, with their goals), and every one of the project's own
checks passed on the same layout, the abstract comparison with release 1.2's
manifest, the slow view's minimum period, the hold-buffer count and the
parent hold measurement among them. `runs/signoff.csv` holds both
configurations' figures. The sources are release 1.2's (`signoff lock`
passes), and no item is pending, so `tb/pending` and `signoff/pending` do
not exist.

Open points, none of which fails a check:

- All SRAM timing rests on typical-only views carried with 10% added. The
  layout stages time the SRAMs' setup side with the derate study's ratios,
  and the study leaves the register-file write pins as the tightest SRAM
  class at 909 ps, +41.1 ps with OCV (estimates).
- Hold is +5.8 ps at FF, and 1,831 hold buffers remain (562 on input ports,
  whose budget takes the min input delay of 0 at the mean clock arrival,
  520 on the register-file write data and 404 on scan links). In a parent
  of sixteen copies the paths inside the macro read as alone, the crossings
  between the clocks 3.8 ps tighter, and the output ports +3.87 ps, because
  the 0 ps minimum output delay leaves the parent flop's own hold time to
  the parent (`runs/18_signoff_1_3.rst`, section 4).
- The timing views differ from release 1.2's: the `clk` insertion delay rose
  by about 13 ps at SS (the pin's own buffer), the input hold arcs by up to
  23 ps, and the clock to output of `axi_rdata` by up to 67 ps, while that
  of `res_data` and `act_ready` fell by up to 79 ps (Integration Notes,
  section 11.4). A parent balanced to release 1.2 must balance again.
- The scan chains keep their lengths and polarities but not their order, so
  test patterns of release 1.2 must be generated again.
- Power and drop rest on estimated SRAM figures, and the activity leaves out
  glitches. The drop was judged against 0.7 V. The 1.1 GHz power with the
  SRAM figures scaled by 1.1 is an estimate that was not run.
- Port-register clock skew is 27.1 ps at SS, within the sign-off's 45.5 ps
  at 909 ps but above release 1.2's 16.9 ps.
- Five mutants survive the locked testbench, the same five as in release
  1.2. Two were proved to change no output, and the other three change
  outputs only in cycles that the Interface Specification leaves free
  (`tb/README.rst`, section 7). An extra bench added after the release
  commit (`tests/wce_extra_tb.sv`, overlapped AXI writes and core restarts)
  catches two planted faults that the locked bench misses, but none of the
  five.
- Found by a probe of that bench: a core reset sampled at the edge of a
  layer's last result beat, or one edge later when that edge is also a
  `ctl_clk` edge, delivers every beat but leaves LAYER_DONE unset and BUSY
  at 0. It is published as erratum 13.1 of the Interface Specification and
  checked by the extra bench's `test=last_beat`. The RTL is unchanged.
  Revision 0x02, which sets LAYER_DONE in that case and raises REVISION, is
  the patch in `eco/` (`make eco-source`, `make eco-bench`), planned as a
  metal-only change that has not been laid out.
- At the integrator's side, the connection of the parent's grid to the M9
  supply pins and the FN orientation were not tried (Integration Notes,
  section 8).

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It runs the reference model's tests, the sign-off command's lock, design,
bench, mutant and coverage checks, the flow through placement with its
checks, equivalence checking of the placed netlist against the RTL, and the
early sign-off run on the placed database. It first checks that no tracked
file points into an ECO's build folder (`checks/check_sources.py`), where a
stale copy of the sources would otherwise be built. `make signoff` rebuilds
every stage to GDS and runs the whole sign-off of both speed grades
(`signoff/electra_wce.toml` at 1.0 GHz, `signoff/electra_wce_1g1.toml` at
1.1 GHz) and the project's own checks. Synthesis and layout use the 1.1 GHz
period (`LAYOUT_CLK_PERIOD_PS`, 909 ps), which the functional constraints
read from `CLK_PERIOD_PS`. `make handoff` writes the views for the
integrator into `build/handoff`: GDS, LEF abstract, Liberty at the slow and
fast corners (each written in a session of its own), the netlist, SPEF, and
stand-alone constraints of both modes at both corners for each grade, with
every value resolved. The Electra-WCE
Integration Notes, in `doc/`, describe the views, the pin map,
the placement of copies, the supply connection, clocks, timing and what was
not checked at this level. Integration rules, among them the 20 ps limit on
the skew between the `clk` and `ctl_clk` pins, are in section 13 of the
Electra-WCE Specification and in the Electra-WCE Interface Specification.

`make eco-source` applies the patch of revision 0x02 to a copy of the
sources in the ECO's build folder, and `make eco-bench` runs the patched
benches there (`eco/README.rst`). Neither is part of `make signoff`.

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
| `tb/`, `tests/` | Self-checking testbench, vector generator and vectors (locked), and an extra bench |
| `eco/` | Patch of revision 0x02 (LAYER_DONE fix, REVISION 0x02) against the sources |
| `constraints/` | SDC of the `func` and `shift` modes, the period of `func` from the grade |
| `flow/` | Floorplan, power grid, placement, scan, clock tree, routing, GDS and hand-off scripts |
| `checks/` | The project's own checks of targets the sign-off command does not measure |
| `signoff/` | Sign-off configurations of both speed grades and the locked limits |
| `tools/` | Tool commands, synthesis script and versions |
| `doc/` | Specification, interface, design review, integration notes |
| `study/` | SRAM derate study of the routed database |
| `runs/` | Table of runs and the records of runs that decided something |
