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

Release 1.7 adds a second block from the same sources, `electra_wce_1ch`:
the engine at one output channel under a top of its own, with seven SRAMs
and 16 multipliers, laid out at its own outline for 1.0 GHz (Electra-WCE
Specification, section 10.6). It has the ports, names, edges and budgets of
`electra_wce`, reads ID 0x5743_0201, leaves BIAS1 unused and drives result
bytes 4 to 7 to 0. The RTL of `electra_wce` does not change in release 1.7,
and its layout and views stay those of release 1.6. Release 1.8 signs the
derivative off: one testbench now serves both blocks, its clamp run holds
the bytes of absent channels to 0, and the derivative is laid out anew with
spare clusters beside its bank pairs and the `scan_en` root held at its pin.
`electra_wce` keeps release 1.6's views again. Release 1.9 lays
`electra_wce` out anew from release 1.6's sources and placement, with the
clock-tree fixes that the trace of release 1.6 found: a guard on the
gate-tap step, the activation input buffer's entry gates fed from above
the port-tap levels, slow clock leaves upsized, and the SRAM clock taps
after the last clearing of the port-register nets (Integration Notes,
section 16). Its hold buffers fall from 1,357 to 1,046 and its cell area
from 6,809.7 to 6,757.4 um2, at release 1.6's pins, outline and abstract.
The derivative keeps release 1.8's views.

Release 1.10 is revision 0x03 of the function in a new layout of each
block, at the pins, outline and abstract of the releases before. It mends
two defects of revision 0x02 (Electra-WCE Interface Specification, errata
13.2 and 13.3): `act_ready` now stays high in every cycle in which no beat
is transferred, so a source that offers beats in some cycles only never
hangs a layer at its last beat, and CORE_RESET shows every core reset, one
cycle long included. ID reads 0x5743_0302 (`electra_wce`) and 0x5743_0301
(`electra_wce_1ch`). The constraints add the specification's 10% to the
SRAMs' setup and hold check arcs, and the SRAM derate study is an own check
of both blocks (Integration Notes, section 17).

Release 1.1 added a programmable upper clamp on the results (ReLU6 and
similar bounds, set by the LAYER fields CLAMP and CLAMP_MAX, see Electra-WCE
Specification, section 3.4), taken in as an ECO on the routed database of
release 1.0. Release 1.2 merged that function into the RTL in a new layout
at the same pins, outline and abstract, with most hold buffers removed at
their causes. Release 1.3 has the same function in a new layout built for
1.1 GHz and signed off in two speed grades, 1.1 GHz (`clk` 909 ps) and
1.0 GHz (`clk` 1.0 ns), on one set of views. Release 1.4 added spare cells
and a REVISION field whose tie cells metal alone can reselect. Release 1.5
is revision 0x02, the fix of erratum 13.1 of the Interface Specification
with REVISION raised to 0x02, made in metal only on release 1.4's routed
database. Release 1.6 takes revision 0x02 into the sources and lays the
block out anew at release 1.5's pins, outline and abstract in both grades,
with SLVT cells swapped back to LVT before the routes, no clock tap on the
port registers' clock nets, one root buffer on `scan_en`, and spare clusters
that keep their reach after a metal fix (Electra-WCE Specification,
sections 10.3, 10.4 and 11.8; Integration Notes, section 14).

![Layout of electra_wce, run 32, release 1.10](runs/electra_wce_1_10.png)

![Layout of electra_wce_1ch, run 32, release 1.10](runs/electra_wce_1ch_1_10.png)

## Releases

Each release is named by its block, its commit and the run that signed it
off. A clean clone holds no tags, so the commits are given here.

| Release | Block | Commit | Run | Content |
|---|---|---|---|---|
| 1.0 | `electra_wce` | `077350a` | 10 (`runs/10_release_1_0.rst`) | First release. Views listed in `runs/release_1.0_manifest.rst`. |
| 1.1 | `electra_wce` | `4b52caa` | 13 (`runs/13_release_1_1.rst`) | Output clamp as an ECO on release 1.0's routed database, signed off first in run 12 (`runs/11_clamp_eco.rst`) on the same layout. Views listed in `runs/release_1.1_manifest.rst`. |
| 1.2 | `electra_wce` | `09ef579` | 16 (`runs/16_release_1_2.rst`) | Function of 1.1 merged into the RTL, new layout with 1,121 hold buffers in place of 4,146, abstract byte-equal to 1.1's, signed off first in run 15 (`runs/15_hold_at_causes.rst`) on the same layout. Views listed in `runs/release_1.2_manifest.rst`. |
| 1.3 | `electra_wce` | `90ac8d9` | 19 (`runs/19_release_1_3.rst`) | Speed grades of 1.1 GHz and 1.0 GHz on one new layout, abstract byte-equal to 1.2's, signed off first in both grades in run 18 (`runs/18_signoff_1_3.rst`) on the same layout, after the trial of run 17 (`runs/17_trial_909.rst`). Views listed in `runs/release_1.3_manifest.rst`. |
| 1.4 | `electra_wce` | `9ed2b57` | 21 (`runs/21_release_1_4.rst`) | Spare cells and a metal-selectable REVISION field in a new layout at 1.3's pins, outline, abstract and grades, signed off first in both grades in run 20 (`runs/20_signoff_1_4.rst`) on the same layout, with the metal-only rehearsal of revision 0x02 on a copy of it. Views listed in `runs/release_1.4_manifest.rst`. |
| 1.5 | `electra_wce` | `bdd2fcc` | 23 (`runs/23_release_1_5.rst`) | Revision 0x02 as a metal-only ECO on release 1.4's database, signed off first in both grades in run 22 (`runs/22_eco_1_5.rst`) at commit `34ea28e` on the same layout. Views listed in `runs/release_1.5_manifest.rst`. |
| 1.6 | `electra_wce` | `72b6ece` | 25 (`runs/25_release_1_6.rst`) | Revision 0x02 merged into the sources, new layout at 1.5's pins, outline and abstract with SLVT 2.4% and standard-cell leakage 529.7 uW at SS, signed off first in both grades in run 24 (`runs/24_signoff_1_6.rst`) on the same layout. Views listed in `runs/release_1.6_manifest.rst`. |
| 1.7 | `electra_wce` | `521b0ca` | 27 (`runs/27_release_1_7.rst`) | Release 1.6's views, rebuilt byte-equal to `runs/release_1.6_manifest.rst` by the flow that now serves both blocks, and SIGNOFF PASS with `--release` in both grades again. |
| 1.7 | `electra_wce_1ch` | `521b0ca` | 27 (`runs/27_release_1_7.rst`) | Single-output-channel derivative, first layout (run 26, `runs/26_derivative_1_7.rst`), not signed off: the locked testbench's clamp run fails on one channel, so bench, gatesim, coverage and mutants fail with `--release` (26 checks pass); spare reach and `scan_en` load missed. Views listed in `runs/release_1.7_electra_wce_1ch_manifest.rst`. |
| 1.8 | `electra_wce` | `bc367ec` | 29 (`runs/29_release_1_8.rst`) | Release 1.6's views again, byte-equal to `runs/release_1.6_manifest.rst`, SIGNOFF PASS with `--release` in both grades on the testbench that now serves both blocks. |
| 1.8 | `electra_wce_1ch` | `bc367ec` | 29 (`runs/29_release_1_8.rst`) | New layout with spare clusters beside the bank pairs and the `scan_en` root held, signed off first in run 28 (`runs/28_derivative_1_8.rst`) on the same layout: SIGNOFF PASS with `--release` and every own check passing. Views listed in `runs/release_1.8_electra_wce_1ch_manifest.rst`. |
| 1.9 | `electra_wce` | `61486b9` | 31 (`runs/31_release_1_9.rst`) | New layout from release 1.6's placement with the clock-tree fixes of run 26's trace, abstract byte-equal to 1.6's, signed off first in both grades in run 30 (`runs/30_signoff_1_9.rst`) on the same layout: 1,046 hold buffers, 6,757.4 um2 of cells. Views listed in `runs/release_1.9_manifest.rst`. |
| 1.9 | `electra_wce_1ch` | `61486b9` | 31 (`runs/31_release_1_9.rst`) | Release 1.8's views, rebuilt byte-equal to `runs/release_1.8_electra_wce_1ch_manifest.rst` by the flow of release 1.9, and SIGNOFF PASS with `--release` again. |
| 1.10 | `electra_wce` | `798dfcf` | 33 (`runs/33_release_1_10.rst`) | Signed off first in run 32 (`runs/32_signoff_1_10.rst`) on the same layout. Revision 0x03 (errata 13.2 and 13.3 mended) in a new layout at 1.9's pins, outline and abstract, SRAM check arcs derated by 10%: 1,039 hold buffers, 6,739.6 um2 of cells, power 0.06 and 0.07 mW above release 1.6's (listed miss). Views listed in `runs/release_1.10_manifest.rst`. |
| 1.10 | `electra_wce_1ch` | `798dfcf` | 33 (`runs/33_release_1_10.rst`) | Signed off first in run 32 on the same layout. Revision 0x03 in a new layout at 1.8's pins, outline and abstract, with setup and hold goals in its configuration. Views listed in `runs/release_1.10_electra_wce_1ch_manifest.rst`. |

`make` builds release 1.10's database of `electra_wce` from the sources in
`rtl/`, `tb/`, `tests/`, `model/` and `design.json`, which hold revision
0x03 since release 1.10. `make BLOCK=electra_wce_1ch` builds release
1.10's database of the derivative from the same sources and
`design_1ch.json` into `build/electra_wce_1ch`. An older release is rebuilt from its own commit for its views, and the
views are compared with the release's manifest: `make final handoff` for
1.0, 1.2, 1.3 and 1.4, `make final handoff` then `make eco` for 1.1, and
`make eco` for 1.5, which builds release 1.4's database first, checks its
GDS, netlist and abstract against release 1.4's manifest, and writes 1.5's
views into the ECO's folder under `build` (run 14 did so for 1.1: all equal
but the GDS, whose headers carry the date it was written; run 21 rebuilt
1.4's from an empty folder byte for byte; run 25 rebuilt 1.5's, section 3
of its record). Their sign-off verdicts are those recorded in runs 10, 13,
16, 19, 21 and 23. A sign-off of a release before 1.6 failed at the lock,
because the locked vectors held ID 0x5743_0202 from release 1.6 on. The
register-map vectors are no longer locked since release 1.10, and whether
an older release passes today's lock was not tried.

## Targets and results

The table gives each target of `electra_wce` against the measured figures
of release 1.10 in both speed grades, from sign-off run 32 on the database
built by the flow of commit `ec304eb`, and release 1.9's figure from run
30. Slack, power and drop that involve the SRAMs rest on their
typical-only views and are estimates.

| Target | Specification or goal | 1.1 GHz grade (run 32) | 1.0 GHz grade (run 32) | Release 1.9 (run 30) |
|---|---|---|---|---|
| Core clock `clk`, SS 0.63 V 100 C | period, uncertainty 30 ps setup, 8 ps hold, 5% OCV, SRAM delay and check arcs +10%; goals: setup at least +30 ps at 909 ps, hold at least +5 ps in both modes | 909 ps: setup +37.4 ps, hold +7.45 ps (FF) | 1.0 ns: setup +128.4 ps, hold +7.45 ps | +35.8 and +126.8 ps, hold +8.8 ps (SRAM check arcs not derated) |
| Control clock `ctl_clk` | twice the `clk` period, timed with `clk` | 1,818 ps, met | 2,000 ps, met | met |
| Scan shift mode | 100 MHz | met | met | met |
| Port budgets | act 650, wgt 450, res 500, AXI 900 ps in and out | all met | all met | all met |
| Slow view `clk` minimum period | at most 900 ps (own check) | 868.5 ps (`ctl_clk` 622.2 ps) | same view | 873.5 ps |
| SRAM derate study at 909 ps, with OCV | every class at least 0 ps (own check of `make signoff` from release 1.10) | setup at SS every class +39.3 ps or more (SRAM classes +46.2 ps), hold at FF +7.41 ps or more | not run | +35.7, +41.3 and +8.70 ps |
| Power on the workload, TT | 1.0 GHz: at most 104 mW; goal of release 1.9: not above release 1.6's 98.99 and 104.89 mW | 104.96 mW, **0.07 mW above release 1.6's (missed)** | 99.05 mW, **0.06 mW above release 1.6's (missed)** | 104.83 and 98.93 mW |
| Standard-cell leakage | at most release 1.6's 529.7 uW at SS (own check) | 508.7 uW | same | 526.1 uW |
| SLVT share | at most 6.0% of cells (own check) | 1.7% | same | 2.2% |
| Static IR drop | at most 3% per rail; 1.1 GHz goal at most 1.80% of 0.7 V | 0.89% (6.25 mV) | 0.84% (5.89 mV) | 0.90% and 0.84% |
| Cell area | goal at most 6,770 um2, spares included | 6,739.6 um2 | same | 6,757.4 um2 |
| Hold buffers | at most 1,100, at most 40 on the phase banks' address and write data, none with an open output (own check) | 1,039, 3 on the phase banks, none open | same | 1,046, 9 on the phase banks |
| Port-register clock skew | at most 20 ps at SS and FF, no tap on the first four clock nets above a port register | 18.0 ps SS, 9.7 ps FF (own check), 18.4 ps (sign-off), no tap | same | 12.9, 7.9 and 13.2 ps |
| `scan_en` pin capacitance, slow view | at most 5 fF | 1.32 fF | same | 3.41 fF |
| Spare cells | reach at most 30 um to a free spare of each type, all free and with one of each delay size taken from every cluster | 748 cells, 25.8 um and 25.8 um | same | 748 cells, 26.0 um and 26.0 um |
| Clock slew at registers, TT | goal at most 28.3 ps | 23.7 ps | same | 23.5 ps |
| Stride-1 and stride-2 throughput, unstalled | at most 1.05 and 2.10 cycles per tile | 1.020 and 2.032 | same | same |
| Bit-exact results, stalls, clamp, resets, source cadence | testbench and extra bench | every run passes on the RTL and both netlists; the planted faults of revisions 0x01 and 0x02 are caught (`make check-last-beat`, `check-act-cadence`, `check-core-pulse`) | same | revision 0x01 fault caught |
| Outline, pins, abstract | release 1.9's | abstract byte-equal | same | byte-equal to 1.6's |
| Routing, DRC, LVS | no router violation, no class of error beyond a stock block's | 0 violations, 0 judged markers, LVS clean | same | same |
| Routed netlist against the RTL | proved equal | EQUIVALENT (`make equiv` on the final database, `scan_en` = 0) | same | same |
| Scan | eight chains, chains 1 to 7 within one flop | 229, 1,208 and 6 x 1,209, new order, shift check passes | same | same lengths |
| Coverage and mutants | 90% lines and branches, 85% and 70% of mutants | 100%, 100%, 93.3% and 85.0% | same | same |
| Hold of sixteen copies in a parent, FF | at least 0 ps | every endpoint +2.17 ps, +7.41 ps alone | same | +5.41 ps |
| Stand-alone hand-off constraints | read back clean | 8 of 8, broken copies refused | | 8 of 8 |

The table below gives the targets of `electra_wce_1ch` against the figures
of run 32, its layout and whole sign-off of release 1.10 at 1.0 GHz, on the
layout built by the flow of commit `5e2904e`, and release 1.8's figure from
run 28. The targets come from the Electra-WCE Specification, section 10.6,
and the block's limits and configuration.

| Target | Specification or goal | `electra_wce_1ch` (run 32) | Release 1.8 (run 28) |
|---|---|---|---|
| Core clock `clk`, SS 0.63 V 100 C | 1.0 ns: setup at least +30 ps, hold at FF at least +5 ps in both modes (goals from release 1.10) | setup +53.3 ps, hold +6.58 ps (FF, both modes) | +53.5 and +8.94 ps |
| Slow view `clk` minimum period | reported (own check against the grade's 1,000 ps) | 953.83 ps (`ctl_clk` 513.07 ps) | 952.87 ps |
| SRAM derate study at 1.0 ns | every class at least 0 ps (own check of `make signoff` from release 1.10) | setup at SS every class +52.1 ps or more (SRAM classes +61.7 ps or more with OCV), hold at FF +6.14 ps or more | +53.0, +58.9 and +8.39 ps |
| Port budgets, drivers and loads | those of `electra_wce` | all met | all met |
| SLVT share | at most 6.0% of standard cells | 0.7% | 1.1% |
| Standard-cell leakage | at most 400 uW at SS | 347.7 uW SS (`make check-leakage LEAKAGE_LIMIT_UW=400`, run by hand) | 352.3 uW |
| Power on the workload, TT | reported against `electra_wce`'s with its parts | 64.23 mW (SRAM 50.25, clock 2.52, registers 5.76, other logic 5.70) | 64.08 mW |
| Static IR drop | at most 3% per rail; goal at most 1.80% of 0.7 V | 0.73% (5.13 mV), 13.8 mV left for the parent | 1.06% |
| Die area | at most 18,000 um2 | 17,747 um2 | same |
| Hold buffers | at most 4.0% of standard cells, none with an open output | 933 of 27,983 (3.33%), none open | 969 (3.42%) |
| Port-register clock skew | at most 20 ps, no tap on the first four clock nets above a port register | 9.7 ps SS, 8.0 ps FF (own check), 17.2 ps (sign-off), no tap | 14.7 ps |
| `scan_en` pin capacitance, slow view | at most 5 fF | 1.32 fF | 1.27 fF |
| Scan | eight chains, balanced within one flop per clock domain, shift check | 229, 6 x 930 and 931, shift check passes | same lengths |
| Spare cells | `electra_wce`'s mix, reach at most 30 um all free and with a delay cell of each size taken | 668 cells, 27.3 um in both cases | 27.1 um |
| Hold of sixteen copies in a parent, FF | at least 0 ps | every endpoint +3.28 ps, +6.53 ps alone | +1.56 ps |
| Stand-alone hand-off constraints | read back clean | 4 of 4, broken copies refused | same |
| Views beside `electra_wce`'s | no clash of names, shared leaf cells the kit's own | passed beside release 1.10's, broken copies refused | passed |
| Stride-1 and stride-2 throughput, unstalled | at most 1.05 and 2.10 cycles per tile | 1.020 and 2.032 | same |
| Bit-exact results, stalls, clamp, resets, source cadence | every run of the testbench and extra bench | testbench 9 of 9 runs, gate-level 18 of 18; every planted fault caught | 9 of 9, 18 of 18 |
| Coverage and mutants | `electra_wce`'s bars | 100%, 100%, 26 of 30 and 20 of 20 | same |
| Routing, DRC, LVS | no router violation, no class of error beyond a stock block's | 0 violations, 0 judged markers, LVS clean | same |
| Routed netlist against the RTL | proved equal | EQUIVALENT (`make equiv` on the final database) | same |

## Status

Release 1.10 is commit `798dfcf`, and both blocks are signed off in it.
Run 33 built it from a clean checkout into a plain build folder with `make
signoff SIGNOFF_FLAGS=--release` (`runs/33_release_1_10.rst`): SIGNOFF PASS for `electra_wce`,
`electra_wce-1g1` and `electra_wce_1ch` (30 checks each, nothing open),
every own check of both blocks passed (SIGN-OFF PARTS PASSED FOR:
electra_wce electra_wce_1ch), and the 17 views of `electra_wce` and the 13
of `electra_wce_1ch` equal their release 1.10 manifests, written from run
32 through a linked build folder.
Run 32 laid
both blocks out with the flow of commit `5e2904e`, after three attempts at
`electra_wce` (`runs/32_signoff_1_10.rst`, section 3). `electra_wce`'s
netlist equals that of the third attempt's flow (commit `ec304eb`) byte for
byte. Its whole sign-off
failed in both grades of `electra_wce` only on the power goals of release
1.9 and on the record item (wire length), and on the derivative only on
the record item (synthesis cell count). The power goals became a recorded
figure, `power_above_release_1_6_mw`, with the 1.0 GHz grade held to the
specification's 104 mW, and every configuration was run again with
`--record`. Every own check of both blocks passed, the SRAM derate study
included. The figures above come from run 32. `signoff lock` passes.

Release 1.9 is commit `61486b9`, and both blocks are signed off in it. Run
31 built the commit from a clean checkout with `make signoff
SIGNOFF_FLAGS=--release` (`runs/31_release_1_9.rst`): SIGNOFF PASS for
`electra_wce`, `electra_wce-1g1` and `electra_wce_1ch` (30 checks each,
nothing open), every own check of both blocks passed, the 17 views of
`electra_wce` equal `runs/release_1.9_manifest.rst`, written from run 30
through a linked build folder, and the 13 views of `electra_wce_1ch` equal
release 1.8's manifest. Run 30 laid `electra_wce` out with the flow of
commit `583d017`. The figures of `electra_wce` above come from run 30
(`runs/30_signoff_1_9.rst`), its layout and whole sign-off in both grades,
recorded with `--record`; those of the derivative from run 28. `signoff
lock` passes.

Release 1.8 is commit `bc367ec`, and `electra_wce_1ch` is signed off in
it. Run 29 built the commit from a clean checkout with `make signoff
SIGNOFF_FLAGS=--release` (`runs/29_release_1_8.rst`): SIGNOFF PASS for
`electra_wce_1ch`, `electra_wce` and `electra_wce-1g1` (30 checks each,
nothing open), every own check of both blocks passed, the 17 views of
`electra_wce` equal release 1.6's manifest, and the 13 views of
`electra_wce_1ch` equal those of run 28 byte for byte. The derivative's
figures above come from run 28 (`runs/28_derivative_1_8.rst`), its layout
and whole sign-off, recorded with `--record`.

Release 1.7 is commit `521b0ca`. Run 27 built it from a clean checkout
(`runs/27_release_1_7.rst`): the 17 views of `electra_wce` equal release
1.6's manifest, and `signoff run --release` gave SIGNOFF PASS for
`electra_wce` and `electra_wce-1g1` (30 checks each) and SIGNOFF FAIL for
`electra_wce_1ch` (26 checks passed; bench, gatesim, coverage and mutants
failed on the then locked testbench's clamp run, which held all eight
result bytes to the bound).

Release 1.6 is commit `72b6ece`. Run 25 built it from a clean checkout:
`make signoff` passed every part, `signoff run --release` gave SIGNOFF PASS
for both configurations (30 checks each), and every view equals run 24's
and `runs/release_1.6_manifest.rst` (`runs/25_release_1_6.rst`). Run 24
built commit `d543e21`, whose layout and configurations the release keeps,
from an empty build folder: `make signoff` passed every part (SIGN-OFF PARTS PASSED:
signoff-run own-checks), `signoff run signoff/electra_wce.toml` and
`signoff run signoff/electra_wce_1g1.toml` each gave SIGNOFF PASS (30
checks, the planted revision 0x01 fault caught), and both ran again with
`--record` (`runs/24_signoff_1_6.rst`).

Closed in release 1.6: revision 0x02 in the sources; SLVT 15.3% and
standard-cell leakage 764.1 uW at SS (now 2.4% and 529.7 uW); the spare
reach after a metal fix; the port-register clock taps and the `scan_en`
load at their causes in the flow; the GDS and picture scripts' exit status
on an error; the two hold delay cells with open outputs.

Closed in release 1.8: the clamp run on one output channel (the
testbench's comparison, row B1 of the Electra-WCE Design Review), the
derivative's spare reach and its `scan_en` load, and an own check of the
`scan_en` load on both blocks.

Closed in release 1.9: the cell area of `electra_wce` (6,757.4 um2 against
6,770 um2, release 1.6's listed miss), its hold buffers (1,046, 9 on the
phase banks, where release 1.6 had 1,357 and 201) and its clock slew at the
registers (23.5 ps against 28.3 ps), each at the cause that run 26's trace
found; the trace of the derivative's lost bank advance and hold-buffer rise
of run 28 (`runs/30_signoff_1_9.rst`, section 4); hand-off constraint
headers that named the build folder; and checks that hold every target of
release 1.9 (the hold-buffer bound of 1,100 with 40 on the phase banks, a
leakage check, a verdict from the SRAM derate study, and goals for cell
area, power, hold, clock slew and the 909 ps setup), each seen refusing
release 1.6's layout or a broken copy (`checks/README.rst`).

Closed in release 1.10: the layer that hung at its last activation beat
under a source at an even cadence and CORE_RESET's miss of a core reset of
one cycle (Interface Specification, errata 13.2 and 13.3, each with an
extra-bench run that fails on the planted revision 0x02 fault and passes
on the mended RTL); the SRAM check arcs' 10% in the constraints; the SRAM
derate study as an own check of both blocks; the derivative's setup and
hold goals; eight points of the Interface Specification where requests or
resets meet (sections 5, 6, 10, 11.2, 11.3 and 13.1); and the scan-enable
tree, which the sizing of later stages could weaken unseen.

Closed after release 1.10, in the documents only: the Interface
Specification states in section 5 that a read whose R is formed behind an
R that waits returns the registers as a read accepted one `ctl_clk` cycle
before its R is formed, and sections 4.2 and 11.2 count CORE_RESET for
such a read from that edge, as the RTL does. The function, the views and
the figures above are those of release 1.10.

Open points:

- `electra_wce_1ch` meets the mutant bar of 26 of 30 exactly. Its
  survivors 1 and 4 show only on `res_data` while `res_valid` is low after
  a core reset, where the Interface Specification leaves the data free,
  and 24 and 25 gave no differing beat in side-by-side runs; none is
  proved harmless (`runs/28_derivative_1_8.rst`, section 4).
- On `electra_wce_1ch`, bytes 4 to 7 of `res_data` are compared with 0 on
  result beats and across a core reset, not in every cycle (`tb/README.rst`,
  section 8).
- `electra_wce`'s power on the workload is 99.05 mW at 1.0 GHz and
  104.96 mW at 1.1 GHz, 0.06 and 0.07 mW above release 1.6's, the goal of
  release 1.9, after three layouts (`runs/32_signoff_1_10.rst`, section
  3). Beside a rebuild of release 1.9 the registers draw 0.09 mW more,
  mostly in the multiplier and accumulator flops, and the repair buffers
  0.14 mW more; the cause of the register share was not found. The figure
  is recorded as `power_above_release_1_6_mw` in both grades.
- CORE_RESET shows a core reset of one cycle for one `ctl_clk` cycle, and
  the slave answers one read in two `ctl_clk` cycles at most, so a host
  that polls STATUS back to back can miss it (Integration Notes, section
  17.1). No run covers such a host, and no sticky bit records the reset.
- The act_cadence run catches the buffer-space fault of `act_ready` alone
  only in its six periodic layers; result back-pressure was tried in
  scratch runs only, and only this run catches that fault
  (`tb/README.rst`).
- Setup at 909 ps is +37.4 ps, at the activation input window (Specification,
  section 11.7). With sixteen copies in a parent, hold at FF is +2.17 ps at
  its worst endpoint, against +5.41 ps in release 1.9.
- The test patterns must be generated for release 1.10, whose chains have a
  new order in both blocks; no pattern generator is on this machine.
- All SRAM timing rests on typical-only views carried with 10% added. Power
  and drop rest on estimated SRAM figures, the activity leaves out
  glitches, and the drop was judged against 0.7 V.
- The sign-off's DRC deck ran on 52 of 260 windows.
- Five mutants of `electra_wce` survive the testbench, the same five as in
  release 1.5. `make mutant-proofs` now proves that mutants 2 and 5 change no
  output and compares mutants 96 and 98 with the original side by side;
  mutant 95 has no run (`tb/README.rst`, sections 7 and 7.2).
- A reset at the last weight beat leaves LOAD_DONE clear, which the
  specification treats as an aborted load (`tb/README.rst`, section 7.1).
- At the integrator's side, the connection of the parent's grid to the M9
  supply pins and the FN orientation were not tried (Integration Notes,
  section 8).

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It covers both blocks, and took 8 min 3 s on a clean clone of the
release 1.10 commit with an empty HOME, beside the release run 33. It first checks that no tracked file points into an
ECO's build folder (`checks/check_sources.py`), then runs the reference
model's tests at both channel counts, regenerates both vector sets and
fails if either differs from the committed files (`make check-vectors`).
The sign-off command's lock, design, bench, mutant and coverage checks of
both blocks then run side by side, both with the testbench `tb/wce_tb.sv`
under the bench defines of each design file. Last, for each block
in turn, come the flow through placement with its checks, equivalence
checking of the placed netlist against the RTL, and the early sign-off run
on the placed database.

`BLOCK` selects the block of every make target, `electra_wce` by default
(`make BLOCK=electra_wce_1ch final`, for example). Each block is built in
its own folder, `build` for `electra_wce` and `build/electra_wce_1ch` for
the derivative, with its settings in `flow/blocks/`. Steps of the flow
that only one block takes are settings there. `electra_wce` sets the
tree-stage steps of release 1.9 (`gate_tap_guard`, `port_gate_feed`,
`leaf_slew_bound` and `sram_taps_after_clearing`, with a
`sram_setup_reserve` of 30 ps), which are off by default, and the
derivative keeps only `sram_taps_after_clearing` of them. From release
1.10 `electra_wce` also aims its input-only port branches 5 ps early of
the clock's mean (`input_branch_aim`), takes the placement's repair
buffers out before the tree stage's repairs (`tree_buffer_removal`) and
repairs the scan-enable tree with a quarter of the slew limit in hand
(`scan_tree_slew_margin`), which the derivative leaves off. The derivative
sets `output_hold_extra`, `spare_move_dropped` and `scan_root_held`,
which are off for `electra_wce`. `make trace-tap-loads` prints the SRAM
clock tap nets of a tree-stage or final database with their loads and
clock gates. `make signoff` builds
both blocks in turn, `electra_wce` first. For each it rebuilds every stage
to GDS, runs the whole sign-off of each of its configurations and the
project's own checks, and lists the parts that failed. A release run gives
`make signoff SIGNOFF_FLAGS=--release`, under which nothing may be open. `electra_wce` is
signed off in two speed grades (`signoff/electra_wce.toml` at 1.0 GHz,
`signoff/electra_wce_1g1.toml` at 1.1 GHz) and laid out at the 1.1 GHz
period (`LAYOUT_CLK_PERIOD_PS`, 909 ps), which the functional constraints
read from `CLK_PERIOD_PS`. `electra_wce_1ch` is laid out and signed off at
1.0 GHz (`signoff/electra_wce_1ch.toml`). `make handoff` writes the views
for the integrator into the block's `handoff` folder (`build/handoff` for
`electra_wce`): GDS, LEF abstract, Liberty at the slow and
fast corners (each written in a session of its own), the netlist, SPEF,
stand-alone constraints of both modes at both corners for each grade, with
every value resolved, and the lists of spare and revision cells. `make
vt-trace` prints the SLVT count after each step of the layout, and `make
vt-stages` the SLVT cells by stage with their leakage. `make
check-last-beat` runs the extra bench's last_beat test, which the planted
revision 0x01 fault of every configuration must fail, and `make
check-act-cadence` its act_cadence test and `make check-core-pulse` its
core_pulse test, which the planted revision 0x02 act_ready and core reset
faults must fail. The Electra-WCE
Integration Notes, in `doc/`, describe the views, the pin map, the
placement of copies, the supply connection, clocks, timing and what was
not checked at this level. Integration rules, among them the 20 ps limit
on the skew between the `clk` and `ctl_clk` pins, are in section 13 of the
Electra-WCE Specification and in the Electra-WCE Interface Specification.
`eco/README.rst` describes the metal-only ECO flow, which waits for a
change on a released database. Its scripts stay in `flow/`, outside the
build and CI, and last ran with a change at commit `34ea28e` (release 1.5,
run 22).

The project needs the installed `signoff` command, whose verdict alone is the
sign-off, and the synthesis, layout, simulation and equivalence tools listed
with their versions in `tools/README.rst`, with the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`. Build output goes to `build/`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, with the top of each block |
| `macros/` | Behavioural models of the SRAM macros, the clock-gate cell and the tie cells |
| `model/` | Bit-exact Python reference model and its tests |
| `tb/`, `tests/` | Self-checking testbench of both blocks, vector generator and vectors (locked), the derivative's vectors and their generator, an extra bench, and the planted faults |
| `eco/` | Description of the metal-only ECO flow and how a change is given to it |
| `constraints/` | SDC of the `func` and `shift` modes, the period of `func` from the grade |
| `flow/` | Floorplan, power grid, placement, scan, clock tree, routing, GDS and hand-off scripts, and each block's settings in `flow/blocks/` |
| `checks/` | The project's own checks of targets the sign-off command does not measure |
| `signoff/` | Sign-off configurations of both blocks and speed grades, and the locked limits |
| `tools/` | Tool commands, synthesis script and versions |
| `doc/` | Specification, interface, design review, integration notes |
| `study/` | SRAM derate study of the routed database |
| `runs/` | Table of runs and the records of runs that decided something |
