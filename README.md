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
1.0 GHz (`clk` 1.0 ns), on one set of views. Release 1.4 has the same
function, pins, outline, abstract and grades in a new layout that is ready
for a metal-only ECO: 674 spare cells in 37 clusters on a regular grid, and
a REVISION field whose tie cells metal alone can reselect (Electra-WCE
Specification, sections 10.4 and 10.5; Integration Notes, section 12). A
fix of erratum 13.1 of the Interface Specification, revision 0x02, was
rehearsed on a copy of its routed database from spares and metal only.

![Layout of release 1.4 with the spare cells marked](runs/electra_wce_spares.png)

## Releases

Each release is named by its commit and by the run that signed it off. A
clean clone holds no tags, so the commits are given here.

| Release | Commit | Run | Content |
|---|---|---|---|
| 1.0 | `077350a` | 10 (`runs/10_release_1_0.rst`) | First release. Views listed in `runs/release_1.0_manifest.rst`. |
| 1.1 | `4b52caa` | 13 (`runs/13_release_1_1.rst`) | Output clamp as an ECO on release 1.0's routed database, signed off first in run 12 (`runs/11_clamp_eco.rst`) on the same layout. Views listed in `runs/release_1.1_manifest.rst`. |
| 1.2 | `09ef579` | 16 (`runs/16_release_1_2.rst`) | Function of 1.1 merged into the RTL, new layout with 1,121 hold buffers in place of 4,146, abstract byte-equal to 1.1's, signed off first in run 15 (`runs/15_hold_at_causes.rst`) on the same layout. Views listed in `runs/release_1.2_manifest.rst`. |
| 1.3 | `90ac8d9` | 19 (`runs/19_release_1_3.rst`) | Speed grades of 1.1 GHz and 1.0 GHz on one new layout, abstract byte-equal to 1.2's, signed off first in both grades in run 18 (`runs/18_signoff_1_3.rst`) on the same layout, after the trial of run 17 (`runs/17_trial_909.rst`). Views listed in `runs/release_1.3_manifest.rst`. |
| 1.4 | `9ed2b57` | 21 (`runs/21_release_1_4.rst`) | Spare cells and a metal-selectable REVISION field in a new layout at 1.3's pins, outline, abstract and grades, signed off first in both grades in run 20 (`runs/20_signoff_1_4.rst`) on the same layout, with the metal-only rehearsal of revision 0x02 on a copy of it. Views listed in `runs/release_1.4_manifest.rst`. |

`make` builds release 1.4 from the sources in `rtl/`, `tb/`, `tests/`,
`model/` and `design.json`. An older release is rebuilt from its own commit
for its views: `make final handoff` for 1.0, 1.2 and 1.3, and `make final
handoff` then `make eco` for 1.1, whose views land in the ECO's folder under
`build`; the views are compared with the release's manifest (run 14 did so
for 1.1: all equal but the GDS, whose headers carry the date it was
written). Their sign-off verdicts are those recorded in runs 10, 13, 16 and
19. A sign-off of 1.0 or 1.1 today fails at the lock, because the locked
testbench and vectors differ from the files those commits hold.

## Targets and results

The table gives each target against the measured figures of release 1.4 in
both speed grades, from sign-off run 20 on the layout of commit `8bb2bed`,
and release 1.3's figure from run 18. Slack, power and drop that involve the
SRAMs rest on their typical-only views and are estimates.

| Target | Specification or goal | 1.1 GHz grade (run 20) | 1.0 GHz grade (run 20) | Release 1.3 (run 18) |
|---|---|---|---|---|
| Core clock `clk`, SS 0.63 V 100 C | period, uncertainty 30 ps setup, 8 ps hold, 5% OCV | 909 ps: setup +43.9 ps (goal at least +10), hold +6.2 ps (FF) | 1.0 ns: setup +134.9 ps, hold +6.2 ps | +34.9 and +125.9 ps, hold +5.8 ps |
| Control clock `ctl_clk` | twice the `clk` period, timed with `clk` | 1,818 ps, met with 20 ps of allowed pin skew | 2,000 ps, met | met |
| Scan shift mode | 100 MHz | met, hold +6.2 ps | met | met |
| Port budgets | act 650, wgt 450, res 500, AXI 900 ps in and out, same in both grades | all met | all met | all met |
| Slow view `clk` minimum period | at most 900 ps (own check) | 870.2 ps | 870.2 ps (same view) | 857.2 ps |
| Tightest class of the SRAM derate study, with OCV | at least 0 ps | setup at SS: +46.1 ps (register-file write pins), every class +43.4 ps or more; hold at FF: every class +6.0 ps or more | setup at SS: +137.1 ps, every class +134.4 ps or more; hold as at 909 ps | setup +41.1 and +132.1 ps |
| Advance enable into the clock gates and SRAM enables | one cycle | +218.0 and +285.9 ps | +309.0 and +376.9 ps | +271.9/+340.7 and +362.9/+431.7 ps |
| Power on the workload | 1.0 GHz: at most 104 mW | 105.20 mW at 909 ps | 99.28 mW | 105.27 and 99.34 mW |
| Static IR drop | at most 3% per rail; 1.1 GHz goal at most 1.80% of 0.7 V | 0.86% (6.02 mV) | 0.81% (5.67 mV) | 0.90% and 0.84% |
| Cell area | 1.0 GHz: at most 7,330 um2 | 6,737.2 um2, spares included | same layout | 6,784.3 um2 |
| Hold buffers | at most 2,000, spares left out | 1,264 | same layout | 1,831 |
| SLVT share | at most 28% of cells | 15.3% | same layout | 6.0% |
| Spare cells | 1% to 2% of the cells, at least 32 flops, every cell within 30 um of a full cluster | 674 (1.61% of cells, 1.19% of cell area, 80.1 um2, about 0.07 mW), 45 flops (8 on `ctl_clk`), reach at most 28.4 um | same layout | none |
| Port-register clock skew | at most 5% of the period (45.5 ps at 909 ps) | 40.9 ps (`u_result.out_valid_q`) | same | 27.1 ps |
| Clock slew at registers, TT | at most 60 ps | 23.1 ps | same | 22.7 ps |
| Stride-1 and stride-2 throughput, unstalled | at most 1.05 and 2.10 cycles per tile | 1.020 and 2.032 | same | same |
| Bit-exact results, stalls, clamp | locked testbench and extra bench | every run passes on RTL and both netlists | same | locked bench only |
| Outline, pins, abstract | release 1.3's | abstract byte-equal to release 1.3's | same | byte-equal to 1.2's |
| Routing, DRC, LVS | no router violation, no class of error beyond a stock block's | 0 violations, 0 judged markers, LVS clean | same | same |
| Scan | eight chains, chains 1 to 7 within one flop | 229, 1,208 and 6 x 1,209, spare flops included, new order | same | 221, 3 x 1,203 and 4 x 1,204 |
| Coverage and mutants | 90% lines and branches, 85% and 70% of mutants | 100%, 100%, 93% and 85% | same | 100%, 100%, 93% and 85% |
| Hold of sixteen copies in a parent, FF | measured | every endpoint +3.13 ps (`ctl_clk` to `clk`), +6.04 ps alone | same | +3.87 and +5.82 ps |
| Stand-alone hand-off constraints | read back clean | 8 of 8 (both grades), broken copies refused | | 8 of 8 |
| Metal-only rehearsal of revision 0x02 | frozen check with `base_layers`, equivalence, patched bench, DRC, LVS | SIGNOFF PASS of its own configuration (29 checks): `base_layers` 0 changes, 14 nets rerouted, a spare NAND2 and a spare HB3 delay cell (hold -12.8 ps before repair), equivalent to the patched RTL, setup +43.9 ps and hold +6.1 ps at 909 ps | setup +134.9 ps, hold +6.1 ps | not made |

## Status

Release 1.4 is released as commit `9ed2b57`. From a clean checkout of it
(run 21), `make signoff` gave SIGNOFF PASS in both grades (29 checks each,
record included) and every own check passed, `signoff run
signoff/electra_wce_1g1.toml --release` and `signoff run
signoff/electra_wce.toml --release` each gave SIGNOFF PASS with nothing
open, and every view, the GDS, the eight constraint files and the two lists
of spare and revision cells included, equals that of run 20 byte for byte
(`runs/release_1.4_manifest.rst`). The figures of this README come from run
20 on the layout of commit `8bb2bed`, which run 21 rebuilt with the same
figures. Run 20 signed off that layout:
`signoff run signoff/electra_wce.toml --record` and `signoff run
signoff/electra_wce_1g1.toml --record` each gave SIGNOFF PASS (28 checks
passed, with their goals), and every one of the project's own checks passed
on the same layout, the spare checks, the abstract comparison with release
1.3's manifest, the slow view's minimum period, the hold-buffer count and
the parent hold measurement among them. `runs/signoff.csv` holds the
figures of both configurations and of the rehearsal. The figures of this
README come from run 20. The locked sources pass `signoff lock`, and no
item is pending, so `tb/pending` and `signoff/pending` do not exist.

Open points, none of which fails a check:

- All SRAM timing rests on typical-only views carried with 10% added. The
  layout stages time the SRAMs' setup side with the derate study's ratios
  (estimates).
- Port-register clock skew is 40.9 ps at SS, 4.6 ps within the sign-off's
  45.5 ps at 909 ps and above release 1.3's 27.1 ps: 16 clock-gate taps on
  one upper net clock the result valid register and three `res_ready`
  copies about 40 ps late (`runs/20_signoff_1_4.rst`, section 5). A trial
  fix by port-register taps was dropped.
- Hold is +6.2 ps at FF with 1,264 hold buffers. The activation inputs keep
  the worst hold and setup together, because their window between hold at
  FF and setup at SS is a few ps short of both layout targets at 909 ps
  (Specification, section 11.7).
- The timing views differ from release 1.3's (Integration Notes, section
  12.5), the scan chains have new lengths, polarities and order, and
  `scan_en` presents 23.7 fF in place of 4.6 fF. A parent balanced to
  release 1.3 must balance again, and its test patterns must be generated
  again.
- Power and drop rest on estimated SRAM figures, and the activity leaves out
  glitches. The drop was judged against 0.7 V. The spare flops' share of
  the clock-tree power was not separated.
- Five mutants survive the locked testbench, the same five as in release
  1.3. Two were proved to change no output, and the other three change
  outputs only in cycles that the Interface Specification leaves free
  (`tb/README.rst`, section 7).
- Erratum 13.1 of the Interface Specification: a core reset sampled at the
  edge of a layer's last result beat, or one edge later when that edge is
  also a `ctl_clk` edge, delivers every beat but leaves LAYER_DONE unset
  and BUSY at 0. The extra bench's `test=last_beat` checks this behaviour.
  Its fix is revision 0x02 (`eco/`), rehearsed in metal only on a copy of
  this release's routed database and not released. A reset at the last
  weight beat leaves LOAD_DONE unset in the same way, which the
  specification treats as an aborted load (`tb/README.rst`, section 7.1).
- At the integrator's side, the connection of the parent's grid to the M9
  supply pins and the FN orientation were not tried (Integration Notes,
  section 8).

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It runs the reference model's tests, the sign-off command's lock, design,
bench, mutant and coverage checks, the flow through placement with its
checks, equivalence checking of the placed netlist against the RTL, the
early sign-off run on the placed database, and the patched benches of
revision 0x02 (`make eco-bench`). It first checks that no tracked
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
benches there. `make eco-rehearsal` makes revision 0x02 from spare cells in
metal only on a copy of the final database, proves it equal to the patched
RTL and runs its own sign-off configuration
(`signoff/electra_wce_rehearsal.toml`) and the 1.1 GHz grade's slack check
on it (`eco/README.rst`). None of them is part of `make signoff`, and the
rehearsal's database is never released.

The project needs the installed `signoff` command, whose verdict alone is the
sign-off, and the synthesis, layout, simulation and equivalence tools listed
with their versions in `tools/README.rst`, with the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`. Build output goes to `build/`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `macros/` | Behavioural models of the SRAM macros, the clock-gate cell and the tie cells |
| `model/` | Bit-exact Python reference model and its tests |
| `tb/`, `tests/` | Self-checking testbench, vector generator and vectors (locked), and an extra bench |
| `eco/` | Patch of revision 0x02 (LAYER_DONE fix, REVISION 0x02) against the sources, and its change list from spare cells |
| `constraints/` | SDC of the `func` and `shift` modes, the period of `func` from the grade |
| `flow/` | Floorplan, power grid, placement, scan, clock tree, routing, GDS and hand-off scripts |
| `checks/` | The project's own checks of targets the sign-off command does not measure |
| `signoff/` | Sign-off configurations of both speed grades and of the rehearsal, and the locked limits |
| `tools/` | Tool commands, synthesis script and versions |
| `doc/` | Specification, interface, design review, integration notes |
| `study/` | SRAM derate study of the routed database |
| `runs/` | Table of runs and the records of runs that decided something |
