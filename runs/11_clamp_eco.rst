==================================
Runs 11 and 12: the clamp ECO
==================================

Paths: the ECO's build folder of commit 4b52caa is written ``$ECO`` below,
in the text and in the excerpts alike. The files named in ``eco/`` are those
of that commit; release 1.2 merged the clamp into the sources and removed
them.

1. Change
=========

Release 1.1 adds the programmable output clamp of the Electra-WCE
Specification, section 3.4, as an ECO on the routed database of release 1.0,
which make rebuilt from the frozen sources (its abstract, netlist and Liberty
views equal those of the release 1.0 manifest). The netlist change was
synthesized from ``eco/clamp_delta.sv`` with the patched RTL's clamp modules
and written as the change list ``eco/clamp_change.tcl``:

==========================================  ======
Item                                        Count
==========================================  ======
Cells of the change list                    715
Of them registers                           50
Taps on frozen register outputs and D nets  370
Frozen D pins driven anew                   74
Buffers on taps of port registers           3
Buffers added by repair for slew            42
Hold buffers added by repair                31
Cells added in all (frozen check)           791
==========================================  ======

The 74 D pins are the 64 bits of the result register and the read data bits
2, 8 and 23:16. No frozen cell was removed, moved or resized. The result
register's select is held off in a core reset (design review finding E2).

2. Stages
=========

Placement put each new cell at the weighted mean of the pins it joins and
legalized the new cells with every frozen cell locked: mean move 0.89 um,
worst 8.81 um. The 3,662 frozen fillers that overlapped new cells gave way,
the other 299,908 came back under their own names, and 444 new fillers fill
the gaps.

The 9 new control flops joined 3 leaves of ``ctl_clk`` and the 41 new
capture flops 11 of the 12 leaves of the layer capture gate, none more than
half its own sink count. An earlier try that took the nearest leaf alone put
all 41 on one leaf of 7 sinks, the leaf of ``layer_shift``, and cost the
result register 25 ps through that leaf's slew (58 ps). The latest clock
arrival of each new flop at SS, against the other sinks of its leaf
(``make eco-timing``, times in ps), is within 2 ps::

    leaf                         sinks   new others min others max    new min    new max
    clknet_leaf_6_ctl_clk           31     2      296.5      297.1      297.1      297.1
    clknet_leaf_4_ctl_clk           27     2      295.7      297.4      296.2      296.2
    clknet_leaf_5_ctl_clk           31     5      297.0      297.8      297.1      297.8
    clknet_leaf_3__09367_           17     2      299.8      300.6      300.7      300.8
    clknet_leaf_6__09367_           11     4      300.6      302.3      300.8      301.4
    clknet_leaf_1__09367_           17     4      296.2      297.1      297.7      297.9
    clknet_leaf_2__09367_           15     5      295.2      296.1      295.7      295.8
    clknet_leaf_9__09367_            9     3      291.9      293.0      292.4      292.5
    clknet_leaf_8__09367_           15     5      295.2      295.5      295.5      295.8
    clknet_leaf_5__09367_           17     3      298.7      299.7      300.3      300.4
    clknet_leaf_7__09367_           17     3      299.5      300.5      300.8      301.1
    clknet_leaf_11__09367_          15     5      298.4      299.0      299.9      300.1
    clknet_leaf_0__09367_           16     3      298.8      299.8      301.1      301.2
    clknet_leaf_10__09367_          11     4      295.1      296.7      295.4      295.5

The control flops joined chain 0 and the core flops were spread over chains
1 to 7, with no splice behind a port register: chain 0 went from 212 to 221
flops, chains 1 to 7 from 1,197/1,198 to 1,203/1,204.

The ECO was judged at global route, where the full global route of the
changed design left 2 tracks of overflow on 2 gcell edges. Before repair,
func SS setup was +66.4 ps and func FF hold -14.9 ps (new capture flops from
the control registers). Repair, held to the new cells and the nets that join
them, added 42 slew buffers and 31 hold buffers and resized 59 new cells, and
left +61.9 ps and +8.5 ps on global-route parasitics. The routes of the 1,184 nets that join a new cell were removed and
routed again: the global router rerouted 290 nets with their neighbours
around one spot of congestion, and the detailed router went from 568
violations in its first pass to 0. ``flow/eco_rerouted.py`` compares the
DEFs: 791 new nets and 660 frozen nets rerouted, 267 of them beyond the
touched nets (4 clock leaves of other gated trees among them), which the
routers moved to make room. That makes 1,451 nets, where the frozen check
of run 12 counts 1,449; the difference of two nets was not traced.

3. Run 11: first sign-off, FAIL
===============================

The whole sign-off of the layout of commit 8134ba3 failed two checks::

    ERROR equiv        5 of 6 items passed, 795 s
            error registers: 51 of 8646 registers' next states are undecided:
              g_slice[0].u_slice.u_multiplier_array.g_slot[8].u_multiplier.product[10], ...
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for electra_wce-clamp
    SIGNOFF FAIL electra_wce-clamp (not signed off): 28 passed; failed: equiv, record

The synthesis netlist was then a full synthesis of the patched RTL. Its
multiplier arrays are built otherwise than those of the frozen netlist, which
the ECO keeps, and the proof of the products between the two did not end.
The fix makes the sign-off's synthesis netlist the frozen synthesis netlist
with the committed change list applied (``flow/eco_synth_netlist.tcl``).
The full synthesis of the patched RTL still gives the new registers their
names. The final netlist is also proved equal to the patched RTL in full by
the equivalence checker in ``make eco-own-checks``.

The views of run 11 also showed the clock to output of ``axi_rvalid`` 23 ps
later at SS, because the change's loads hung on the output register's net.
Taps on registers that drive an output port now go through a buffer beside
the register, and no scan splice follows a port register. ``axi_rvalid``
then moved by 8 ps.

4. Run 12: sign-off, PASS
=========================

``signoff run signoff/electra_wce_clamp.toml --record`` on the layout of
commit fef82cc ended::

    PASS  frozen       3 of 3 items passed, 217 s
    PASS  equiv        6 of 6 items passed, 253 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_s1_cycles_per_tile=1.02 bench_s2_cycles_per_tile=2.032 synth_cells=35914
      die_area_um2=24748 core_area_um2=24060 cell_area_um2=6895 wire_length_um=3.2932e+05
      power_mw=99.349 period_ns=1 setup_slack_ns=0.085634 hold_slack_ns=0.007534 ...
    SIGNOFF PASS electra_wce-clamp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check gave:

===============  ======  ===================
Figure           Value   Goal
===============  ======  ===================
pins             0       changes, kept
outline          0       changes, kept
placement        0       changes, kept
cells_added      791     at most 2,000
cells_removed    0
cells_resized    0
cells_moved      0
nets_rerouted    1,449   at most 4,000
===============  ======  ===================

The placement comparison leaves fillers out, so the fillers that gave way
need no ``except`` entry.

5. Touched paths
================

The worst slack of each class of endpoint that the change touches is given
below, from the sign-off timing of run 10 (release 1.0) and run 12, setup at
func SS and hold at func FF, in ps.

==============================  ===========  ==========  ===========  ==========
Endpoints                       1.0 setup    1.0 hold    1.1 setup    1.1 hold
==============================  ===========  ==========  ===========  ==========
Result register D (64)          +142.2       +34.9       +86.7        +51.9
Read data D, bits 2, 8, 23:16   +1416.6      +33.9       +1362.1      +48.5
New control registers D (9)     n/a          n/a         +1553.6      +43.1
New capture registers D (41)    n/a          n/a         +109.9       +36.1
New registers' scan inputs      n/a          n/a         +763.0       +13.5
Result outputs ``res_data``     +239.9       +58.5       +219.9       +60.7
AXI4-Lite outputs               +888.5       +49.9       +887.5       +49.7
==============================  ===========  ==========  ===========  ==========

In the flow's own extraction the result register went from +136.1 to
+80.2 ps. Its worst path still starts at the captured ``layer_shift`` and
runs through the requantizer. The select adds one AO22 gate (about 31 ps),
and the rest comes from a few ps of later clock at the launching leaf and
from the coupling of the new wires beside each result register. The compare
against the threshold runs beside the requantizer and is not on the worst
path. The worst setup of the whole design is the multiplier array, +85.6 ps,
as in release 1.0.

6. SRAM derate study
====================

``make sram-study`` on the ECO database with run 12's parasitics (estimates)
left every class met. The tightest SRAM classes at SS with OCV kept on the
SRAMs are the weight read into the weight transform (+43.6 ps), the writes
into the accumulator register files (+69.6 ps) and the accumulator add into
write data (+88.3 ps). The worst hold at FF is +7.5 ps, an input port
(``axi_wstrb`` into ``w_strb_q[0]``), as in release 1.0.

7. Own checks
=============

``make eco-own-checks`` on the ECO layout printed::

    CHECK PASSED: all 8 chains shift their pattern
    CHECK PASSED: no unknown control output in 730 cycles after reset (+order=both)
    CHECK PASSED: SLVT share 5.8%, at most 28.0%
    CHECK PASSED: utilization and outline (placed)
    CHECK PASSED: port registers within 50.0 ps of the mean of their interface (slow)
    CHECK PASSED: sixteen copies placed legally with every pin reachable
    CHECK PASSED: $ECO/handoff/electra_wce_func_slow.sdc stands alone on the hand-off views at the slow corner
    OWN CHECKS PASSED: check-scan check-reset check-vt check-util check-port-skew check-copies check-handoff-sdc
    Abstract unchanged: $ECO/handoff/electra_wce.lef equals build/handoff/electra_wce.lef (3192 lines)
    CHECK PASSED: abstract unchanged

The equivalence checker then proved the final netlist equal to the patched
RTL in full (``make eco-equiv`` on ``$ECO/pnr/6_final.v``). The reset
check ran on the patched RTL, and the copies and constraint checks on the
ECO's own views.

8. Picture
==========

The picture marks the 791 new cells in red on the cell outlines and the M9
mesh (``flow/eco_picture.py``, run 12). They gather at the result register
on the east side, along the accumulator sums of both channels, and at the
control registers in the south-west.

.. image:: electra_wce_eco.png

9. Not checked
==============

- The full synthesis of the patched RTL was not proved equal to the final
  netlist. The sign-off compares the final netlist with the frozen synthesis
  plus the change, and the equivalence checker and the rtl check compare it
  with the patched RTL.
- The GDS of the frozen rebuild was not compared with release 1.0's, whose
  manifest lists another SHA-256. Its abstract, netlist and Liberty views
  equal the manifest's.
- The 267 frozen nets that the routers moved were not held. Every check of
  run 12 passed with them moved.
