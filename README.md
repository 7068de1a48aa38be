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
function, pins, outline, abstract and grades in a new layout that carries
674 spare cells in 37 clusters and a REVISION field whose tie cells metal
alone can reselect. Release 1.5 is revision 0x02, the fix of erratum 13.1
of the Interface Specification with REVISION raised to 0x02, made in metal
only from spare cells on release 1.4's routed database: release 1.4's base
layers, pins, outline and abstract with new metal (Electra-WCE
Specification, section 10.5; `eco/README.rst`; Integration Notes, section
13).

![Layout of release 1.5 with the spare cells that its ECO used marked](runs/electra_wce_1_5.png)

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
| 1.5 | `bdd2fcc` | 23 (`runs/23_release_1_5.rst`) | Revision 0x02 as a metal-only ECO on release 1.4's database, signed off first in both grades in run 22 (`runs/22_eco_1_5.rst`) at commit `34ea28e` on the same layout. Views listed in `runs/release_1.5_manifest.rst`. |

`make` builds release 1.4's database from the sources in `rtl/`, `tb/`,
`tests/`, `model/` and `design.json`, which hold revision 0x01, and `make
eco` makes release 1.5 from it, into the ECO's folder under `build`, after
checking that its GDS, netlist and abstract have release 1.4's SHA-256. An
older release is rebuilt from its own commit for its views: `make final
handoff` for 1.0, 1.2, 1.3 and 1.4, and `make final handoff` then `make
eco` for 1.1, whose views land in the ECO's folder under `build`; the views
are compared with the release's manifest (run 14 did so for 1.1: all equal
but the GDS, whose headers carry the date it was written; run 21 rebuilt
1.4's from an empty folder byte for byte). Their sign-off verdicts are
those recorded in runs 10, 13, 16, 19 and 21. A sign-off of 1.0 or 1.1
today fails at the lock, because the locked testbench and vectors differ
from the files those commits hold.

## Targets and results

The table gives each target against the measured figures of release 1.5 in
both speed grades, from sign-off run 22 on the ECO database of commit
`34ea28e`, and release 1.4's figure from run 20. Slack, power and drop that
involve the SRAMs rest on their typical-only views and are estimates.

| Target | Specification or goal | 1.1 GHz grade (run 22) | 1.0 GHz grade (run 22) | Release 1.4 (run 20) |
|---|---|---|---|---|
| Core clock `clk`, SS 0.63 V 100 C | period, uncertainty 30 ps setup, 8 ps hold, 5% OCV; release 1.5: setup at least +40 ps at 909 ps, hold at least +5 ps | 909 ps: setup +43.9 ps, hold +6.1 ps (FF) | 1.0 ns: setup +134.9 ps, hold +6.1 ps | +43.9 and +134.9 ps, hold +6.2 ps |
| Control clock `ctl_clk` | twice the `clk` period, timed with `clk` | 1,818 ps, met | 2,000 ps, met | met |
| Scan shift mode | 100 MHz | met, hold +6.1 ps | met | met |
| Port budgets | act 650, wgt 450, res 500, AXI 900 ps in and out | all met | all met | all met |
| Slow view `clk` minimum period | at most 900 ps (own check) | 870.2 ps | 870.2 ps (same view) | 870.2 ps |
| SRAM derate study, with OCV | every class at least 0 ps | setup at SS every class +43.4 ps or more (SRAM +46.1 ps), hold at FF +6.0 ps or more | not run | +43.4, +46.1 and +6.0 ps |
| Paths that the ECO made | reported | 46 ends: setup at SS +149.6 ps, hold at FF +12.1 ps at worst, both modes | not timed at 1.0 ns | none |
| Power on the workload | 1.0 GHz: at most 104 mW | 105.21 mW at 909 ps | 99.28 mW | 105.20 and 99.28 mW |
| Static IR drop | at most 3% per rail; 1.1 GHz goal at most 1.80% of 0.7 V | 0.86% (6.02 mV) | 0.81% (5.67 mV) | 0.86% and 0.81% |
| Cell area | 1.0 GHz: at most 7,330 um2; release 1.5: release 1.4's | 6,737.2 um2 | same | 6,737.2 um2 |
| Cells added, removed, resized, moved | 0 (frozen check keeps `base_layers`, `pins`, `outline`) | 0, 0, 0, 0; 0 changes of base layers, pins and outline | same | n/a |
| Nets rerouted | only the touched ones, clock nets named | 39 (6 new), 0 beyond the touched ones, 4 clock leaves | same | n/a |
| Hold buffers | at most 2,000, release 1.4's count, spares apart | 1,264, and 5 spare delay cells | same | 1,264 |
| SLVT share | at most 28% of cells | 15.3% | same | 15.3% |
| Spare cells | used ones listed; reach measured to free spares (30 um) | 6 used, 668 free; reach 41.9 um at most, 708 cells beyond 30 um (miss) | same | 674, reach 28.4 um |
| Port-register clock skew | at most 5% of the period (45.5 ps at 909 ps) | 13.2 ps | same | 40.9 ps |
| `scan_en` pin capacitance, slow view | reported | 0.75 fF | same | 23.7 fF |
| Clock slew at registers, TT | at most 60 ps | 23.1 ps | same | 23.1 ps |
| Stride-1 and stride-2 throughput, unstalled | at most 1.05 and 2.10 cycles per tile | 1.020 and 2.032 | same | same |
| Bit-exact results, stalls, clamp, reset at the last beat | patched locked testbench and patched extra bench | every run passes on the patched RTL and both netlists; the patched `test=last_beat` fails on revision 0x01 and the revision 0x01 one on revision 0x02 | same | revision 0x01 benches |
| Outline, pins, abstract | release 1.4's | abstract byte-equal to release 1.4's, mask change list: V1 to M7 and M1's via shapes, nothing below M1 | same | byte-equal to 1.3's |
| Routing, DRC, LVS | no router violation, no class of error beyond a stock block's | 0 violations, 0 judged markers, LVS clean | same | same |
| Scan | eight chains, chains 1 to 7 within one flop | release 1.4's order and lengths, shift check passes on the ECO netlist | same | 229, 1,208 and 6 x 1,209 |
| Coverage and mutants | 90% lines and branches, 85% and 70% of mutants | 100%, 100%, 93% and 85% | same | same |
| Hold of sixteen copies in a parent, FF | measured | every endpoint +3.11 ps, +6.02 ps alone | same | +3.13 and +6.04 ps |
| Stand-alone hand-off constraints | read back clean | 8 of 8, broken copies refused | | 8 of 8 |

## Status

Release 1.5 is commit `bdd2fcc`, whose layout, views and sign-off
configurations are those of commit `34ea28e`, on which run 22 ran. Run 23
built it from a clean checkout: `signoff run --release` gave SIGNOFF PASS
for both ECO configurations (30 checks each), release 1.4's configurations
passed on the base, and a second build wrote every view of
`runs/release_1.5_manifest.rst` byte-equal; `make signoff` failed only the
listed spare reach (`runs/23_release_1_5.rst`). In run
22, `signoff run signoff/electra_wce_eco_1g1.toml --record` and `signoff
run signoff/electra_wce_eco.toml --record` each gave SIGNOFF PASS (29
checks, with the frozen check at 0 changes of `base_layers`, `pins` and
`outline`), the routed netlist was proved equal to the patched RTL, the
patched benches passed (`make eco-bench`, 16 of 16), the mask change list
passed, and every own check passed on the ECO's database but the spare
reach. The figures of this README come from run 22. `signoff lock`
passes. Release 1.4's configurations run on the base in `make signoff`; the
base's views equal release 1.4's manifest, whose sign-off is runs 20 and 21.

Closed in release 1.5: erratum 13.1 (revision 0x02), the `scan_en` load of
release 1.4 (23.7 fF, now 0.75 fF) and its port-register skew (40.9 ps,
now 13.2 ps).

Open points:

- The spare reach after the ECO misses its 30 um target: 708 cells lie
  beyond 30 um of a free HB1xp67 or HB3xp67, 41.9 um at most, because a
  cluster holds one delay cell of each size and the ECO's hold repair took
  both of `spare_c24` and one of three other clusters (`tb/pending`,
  `runs/22_eco_1_5.rst`, section 8).
- All SRAM timing rests on typical-only views carried with 10% added. Power
  and drop rest on estimated SRAM figures, the activity leaves out
  glitches, and the drop was judged against 0.7 V.
- Hold is +6.1 ps at FF. The activation inputs keep the worst hold and
  setup together (Specification, section 11.7).
- SLVT stands at 15.3% (release 1.3: 6.0%), from the global-route repair of
  release 1.4, which started below its target after the tree stage's hold
  padding (`runs/22_eco_1_5.rst`, section 10.1). No cell changes in a
  metal-only release; the record gives what the next layout should do.
- The sign-off's DRC deck ran on 52 of 260 windows; four of the six used
  spares and most of the rerouted nets lie outside them, and only the
  router's own check covered them whole.
- The logic changed, so test patterns must be generated again for release
  1.5, although the chains keep their order and lengths. Two of the base's
  hold delay cells now have open outputs.
- Five mutants survive the locked testbench, the same five as in release
  1.4. A mutant that restores revision 0x01's clear would survive it too,
  which only the patched extra bench catches.
- A reset at the last weight beat leaves LOAD_DONE clear, which the
  specification treats as an aborted load (`tb/README.rst`, section 7.1).
- At the integrator's side, the connection of the parent's grid to the M9
  supply pins and the FN orientation were not tried (Integration Notes,
  section 8).

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It runs the reference model's tests, the sign-off command's lock, design,
bench, mutant and coverage checks, the flow through placement with its
checks, equivalence checking of the placed netlist against the RTL and of
that netlist with the function part of revision 0x02 against the patched
RTL (`make eco-function-equiv`, which also refuses a copy with one pin
swapped), the early sign-off run on the placed database, and the patched
benches of revision 0x02 (`make eco-bench`). It first checks that no
tracked file points into an ECO's build folder (`checks/check_sources.py`)
but the ECO's configurations and patch. `make signoff` rebuilds every stage
to GDS, runs the whole sign-off of both speed grades on release 1.4's
database (`signoff/electra_wce.toml` at 1.0 GHz,
`signoff/electra_wce_1g1.toml` at 1.1 GHz) and the project's own checks,
then makes the ECO of release 1.5 (`make eco`) and runs its two
configurations (`signoff/electra_wce_eco.toml`,
`signoff/electra_wce_eco_1g1.toml`), its equivalence proof against the
patched RTL, the patched benches, the own checks on its database, the SRAM
derate study, the timing of the paths it made, the mask change list and
the report of the DRC windows; it lists the parts that failed. Synthesis
and layout use the 1.1 GHz period (`LAYOUT_CLK_PERIOD_PS`, 909 ps), which
the functional constraints read from `CLK_PERIOD_PS`. `make handoff` writes
release 1.4's views for the integrator into `build/handoff`, and `make eco`
release 1.5's into the ECO's folder under `build`: GDS, LEF abstract,
Liberty at the slow and fast corners (each written in a session of its
own), the netlist, SPEF, stand-alone constraints of both modes at both
corners for each grade, with every value resolved, and the lists of spare
and revision cells. The Electra-WCE Integration Notes, in `doc/`, describe
the views, the pin map, the placement of copies, the supply connection,
clocks, timing and what was not checked at this level. Integration rules,
among them the 20 ps limit on the skew between the `clk` and `ctl_clk`
pins, are in section 13 of the Electra-WCE Specification and in the
Electra-WCE Interface Specification. `eco/README.rst` describes the ECO's
flow.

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
| `eco/` | Patch of revision 0x02 (LAYER_DONE fix, REVISION 0x02) against the sources, and its change list from spare cells in a function part and two physical moves |
| `constraints/` | SDC of the `func` and `shift` modes, the period of `func` from the grade |
| `flow/` | Floorplan, power grid, placement, scan, clock tree, routing, GDS and hand-off scripts |
| `checks/` | The project's own checks of targets the sign-off command does not measure |
| `signoff/` | Sign-off configurations of both speed grades for release 1.4's database and for the ECO of release 1.5, and the locked limits |
| `tools/` | Tool commands, synthesis script and versions |
| `doc/` | Specification, interface, design review, integration notes |
| `study/` | SRAM derate study of the routed database |
| `runs/` | Table of runs and the records of runs that decided something |
