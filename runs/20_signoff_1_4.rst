=====================================================================
Run 20: release 1.4, sign-off of both speed grades and the rehearsal
=====================================================================

1. Run
======

Run 20 signed off the layout of commit 8bb2bed, built by ``make gds`` from
its sources, in both speed grades. Each configuration ran whole with
``--record`` on eight threads, one after the other, in about twelve minutes
each. ``make handoff``, ``make own-checks`` and the SRAM derate study at
909 ps and at 1.0 ns then ran on the same database, and last the metal-only
rehearsal of revision 0x02 ran on a copy of it (section 6). The verdict
lines follow.

A first pass of the same runs on the layout of commit 469e4b7 also gave
SIGNOFF PASS in both grades and passed every own check. CI then found the
spare cells' supply pins without a net in the placed database, which only
the final stage's global connection had joined. Commit 8bb2bed connects
them at placement, and although the placement stayed the same, one cell
moved at global route and the hold stage went its own way from there, so
every run of this record was repeated on the new layout.

::

    SIGNOFF PASS electra_wce-1g1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS electra_wce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    OWN CHECKS PASSED: check-scan check-reset check-vt check-util check-port-skew check-copies check-handoff-sdc
                       check-abstract check-min-period hold-buffers parent-hold check-spares check-spare-reach

``record`` wrote the figures of both configurations to ``runs/signoff.csv``
and compared nothing, as a recording run does. Both configurations now run
the extra bench, with its new ``test=last_beat``, so release 1.4 is the
first release signed off with it.

2. Figures
==========

The figures of both grades are listed below against release 1.3 (run 18).
The layout is the same for both grades. Power and drop are those of the
workload at each grade's period, with the SRAMs from their typical-only
views and the specification's per-macro figures.

==================================  ===================  ===================  ===================
Figure                              1.0 GHz              1.1 GHz              Release 1.3
==================================  ===================  ===================  ===================
Setup, ``func``, SS                 +134.9 ps            +43.9 ps             +125.9, +34.9 ps
Hold, FF                            +6.2 ps              +6.2 ps              +5.8 ps
Power on the workload               99.28 mW             105.20 mW            99.34, 105.27 mW
Static drop, VDD                    5.67 mV (0.81%)      6.02 mV (0.86%)      5.90, 6.28 mV
Static drop, VSS                    4.67 mV (0.67%)      4.98 mV (0.71%)      4.98, 5.32 mV
Cell area                           6,737.2 um2          6,737.2 um2          6,784.3 um2
Synthesis cells                     36,235               36,235               37,156
Standard cells, spares included     41,770               41,770               42,420
Spare cells                         674 (1.61%)          674                  none
Hold buffers                        1,264                1,264                1,831
SLVT share                          15.3%                15.3%                6.0%
Port-register skew, SS              40.9 ps              40.9 ps              27.1 ps
Clock slew at registers, TT         23.1 ps              23.1 ps              22.7 ps
Slow view ``clk`` minimum period    870.2 ps             870.2 ps             857.2 ps
==================================  ===================  ===================  ===================

The goals of both configurations passed: at 1.1 GHz ``period_ns`` 0.909,
setup at least +10 ps and the drop at most 1.80% of 0.7 V, and at 1.0 GHz
cell area at most 7,330 um2 and power at most 104 mW. The drop is a share
of 0.7 V, the supply of the sign-off's analysis. The standard-cell count of
release 1.3 is that of its hold-buffer report.

The SLVT share rose from 6.0% to 15.3%, within the 28% bar. The netlist
comes from a new synthesis and the layout stages from a changed flow, and
which repairs took the SLVT cells was not traced.

3. Spare cells
==============

The flow placed 37 clusters on a 21 um grid (Specification, section 10.4),
each with the mix below, and two more ``ctl_clk`` flops in each of the four
clusters nearest the control registers (``spare_c01``, ``c04``, ``c05`` and
``c09``).

=====================================  =====  ======  ==========
Cell                                   Each   Total   Area (um2)
=====================================  =====  ======  ==========
INVx1, INVx2                           1, 1   74      3.8
BUFx2 (2), BUFx4                       3      111     9.2
HB1xp67, HB3xp67                       1, 1   74      5.4
NAND2x1, NAND3x1, NOR2x1, NOR3x1       4      148     18.3
AOI22x1, OAI22x1                       2      74      10.8
XOR2x1, XNOR2x1                        2      74      12.9
SDFHx1 on ``clk``, on ``ctl_clk``      1      37, 8   16.4
TIEHIx1, TIELOx1                       2      74      3.2
Total                                  18     674     80.1
=====================================  =====  ======  ==========

The spares are 1.61% of the 41,770 standard cells and 1.19% of the cell
area. Every one of them, and each of the 16 revision tie cells, was found
with its cell, place, orientation and tie pins unchanged at the end of the
placement, tree, global-route, route, hold and final stages (``Spare
check`` in each stage's log), and ``make check-spares`` refused a copy with
``spare_c00_nand2`` moved by one site. The reach of every standard cell to
the nearest full cluster on the final layout is listed below (``make
check-spare-reach``).

==========  =======  =======
Reach (um)  Cells    Share
==========  =======  =======
0 to 5      5,237    12.5%
5 to 10     13,688   32.8%
10 to 15    15,188   36.4%
15 to 20    6,736    16.1%
20 to 25    899      2.2%
25 to 30    22       0.1%
over 30     0        0
==========  =======  =======

The mean is 10.6 um, the 95th percentile 18.5 um and the maximum 28.4 um
(``_67953_``, nearest ``spare_c15``). A copy of the final DEF in which every
cluster but the first lost its XOR spare was refused (40,432 cells beyond
30 um). The spares cost 80.1 um2 of cell area and about 0.07 mW, from the
layout tool's power report of the spare cells at SS with its default
activity, most of it in the 45 clocked flops. The clock tree's share for
those flops was not separated. The spares are not counted as hold buffers.

``electra_wce_spares.png`` marks the spare cells on the layout of run 20.

.. image:: electra_wce_spares.png

4. Hold buffers
===============

Release 1.3 had 1,831 hold buffers, 477 from the tree-stage padding and
1,354 from the routed hold stage. A first build with the spare cells and the
flow of release 1.3 (the layout of commit a647757) had 2,113, and a build
of the same flow without spares (commit 6fd5757) 2,776, so the count also
moves by hundreds from one layout to the next. Trial builds of that second
netlist split its buffers by the stage that inserted them and read hold by
endpoint class at the tree stage, at global route and on the extracted
routes. The causes found, in order of buffers, are listed below.

1. Scan links. The chains were restitched by clock leaf, but the leaves were
   taken in bands across the die, so consecutive leaves came from branches
   of very different latency. 351 of the 363 scan links that missed hold at
   FF ran between two leaves, and the routed stage put 499 buffers on them.
2. Padding of SRAM inputs before routing. The padding fixed only the worst
   path into each pin, so a second short path into the same pin stayed
   short (61 register-file write-data pins were left up to -26 ps), and it
   aimed exactly at the hold target on the placement estimate, from which
   the routes took a median of 3 ps at the phase-bank write data (a tenth of
   the pins 6 ps or more) and 4 ps at the weight SRAMs.
3. One buffer at a time. The routed stage used BUFx2 and BUFx4 only, 2 to 3
   in a chain at most input ports, because the dont-use pattern ``*xp*``
   also bars the kit's delay cells (12 to 33 ps at FF).
4. Input ports. Their hold counts from the early arrival of the budget's
   reference register, with no common path to the capture register, so an
   activation input needs about 25 ps at FF (``act_data[40]``: reference
   clock 173.0 ps, capture 208.7 ps).

The fixes are in commit 469e4b7, and the layout of run 20 keeps them. The restitching orders the flops along the
clock tree and rotates each chain so that its ends stay near the mean
arrival (without the rotation a chain-end register sat 44.3 ps early). The
tree-stage padding uses delay cells sized to each miss, in up to four
passes, and aims 5 ps above the target. The routed stage may use delay
cells, but pads the activation inputs in a second call with buffers only,
because on one trial the delay cells there took setup at SS from +55 to
+10 ps. The final stage reads the constraints again after its parasitics,
which before had timed the ports against another reference register than
the sign-off (a trial's final stage read +4.4 ps of setup where the
sign-off read +26.0 ps). The classes of run 20 are listed below against
release 1.3.

=========================================  ===========  ======
Class                                      Release 1.3  Run 20
=========================================  ===========  ======
fakeram_256x64 address and write data      19           78
fakeram_256x128 address                    7            3
fakeregfile_128x64 address and enables     59           80
fakeregfile_128x64 write data              520          548
clk to ctl_clk                             12           8
ctl_clk to clk                             91           57
input ports                                562          297
hold register into the input window        0            3
scan links                                 404          42
other, multiplier arrays                   64           45
other, input window                        73           83
other                                      20           20
Total                                      1,831        1,264
From the tree stage                        477          636
From the routed stage                      1,354        628
=========================================  ===========  ======

Of the 1,264, 989 are delay cells (503 HB1xp67, 174 HB2xp67, 181 HB3xp67
and 131 HB4xp67) and 275 buffers. The activation inputs keep the design's
worst hold and setup together: their window between hold at FF and setup
at SS is a few ps short of both layout targets at 909 ps (Specification,
section 11.7). The trials were single layouts with no second placement
seed.

5. Port-register skew
=====================

Release 1.3's skew rose from 16.9 to 27.1 ps at ``u_loader.beat_data[27]``
because its SRAM clock taps and clock-gate taps hung eight more clock pins
and a leaf buffer that drives nothing on ``clkbuf_3_2__f_clk``, the parent
of the weight-port registers' branch, which took that register from
-17.6 ps (release 1.2) to +25.1 ps against the mean at SS. Disconnecting
those loads on the 1.3 layout moved it to -5.5 ps (placement estimate). A
parent sees it in the ``wgt_*`` arcs: ``wgt_ready`` came out 32 ps later at
SS and 16 ps at FF, and the ``wgt_data`` setup requirement rose 8 to 14 ps
at SS.

In run 20 the weight registers lie within 2.8 ps of their mean, but the
skew is 40.9 ps at SS (sign-off clock check, limit 45.5 ps at 909 ps), at
``u_result.out_valid_q``. The clock-gate taps hang 16 gate clock pins on
``clknet_leaf_1_clk``, the net above ``clkbuf_leaf_10_clk`` and the
``clkbuf_3_7__f_clk`` subtree, which then clocks the result valid register
and three ``res_ready`` copies about 40 ps after the mean. A parent sees it
in the ``res_*`` arcs (Integration Notes, section 12.5): the ``res_ready``
setup requirement is 53.8 ps higher at SS than in release 1.3. A trial that
moved every clk port register more than 20 ps late up its branch, as the
gate taps do, on the tree stage's placement estimate, left the result
interface at +39.9 ps and took the weight interface to +31.6 ps on the
routes, so it was dropped. The skew stays an open point with 4.6 ps of
margin.

6. Metal-only rehearsal
=======================

``make eco-rehearsal`` made revision 0x02 (Interface Specification,
erratum 13.1) on a copy of run 20's final database. The change list found
its gates by the registers around them and took one spare for the logic:

=============================  ====================================================
Edit                           Cells and nets
=============================  ====================================================
clear of ``layer_done_q``      ``spare_c05_nand2`` (5.2 um from the AO33 it
                               feeds) on the true outputs of ``status_rst_q`` and
                               ``status_hold_q[0]``, driving A1 and B1 of the AO33
mask of the layer-done event   C of the AO221 moved from the reset window to the
                               true output of ``status_hold_q[1]``
REVISION 0x02                  bit 0 moved to its low tie cell, bit 1 to its high
=============================  ====================================================

The change touched 11 nets, 3 of them without wires before (the spare's
output and the two revision tie outputs). Routed and extracted, it left the
new mask path from ``status_hold_q[1]`` into
``u_control.layer_done_sticky`` 12.8 ps short of hold at FF, because the
reset window it replaced had come through two hold buffers. The first
repair round took ``spare_c05_delay3`` (6.3 um from that register) in front
of its D pin, after which hold was back at the release's +9.9 ps at the
hold stage's reading, and the second round found nothing below the target
or worse than before, and no slew violation. The table below lists the
rounds as the rehearsal stage timed them (ps).

===========  ===========  ===========  ===========  ===========
Round        Setup, SS    Hold, SS     Hold, FF     Spares used
===========  ===========  ===========  ===========  ===========
release      +38.8        +23.7        +9.9         0
change       +38.8        +8.6         -12.8        1
repair 1     +38.8        +23.7        +9.9         2
===========  ===========  ===========  ===========  ===========

The repair's buffers from spares were one delay cell for hold and none for
slew. The routers rerouted 12 nets that had wires and made 2 new ones, all
of them touched by the change or the repair, and moved no other net, no
clock net among them (``flow/eco_rerouted.py``: 0 beyond the touched nets).
On the first pass (layout of commit 469e4b7) the same change needed no
delay cell, and the hold stage had put no buffer on the window net there.
On a trial layout of commit a647757 it needed one for 12.6 ps.

The checks on the copy are listed below. The rehearsal's configuration
(``signoff/electra_wce_rehearsal.toml``) reads the patched design
description, benches and vectors, compares the routed netlist with the
resynthesis of the patched RTL, and keeps the base layers, the pins and the
outline of run 20's final DEF.

::

    SIGNOFF PASS electra_wce-rehearsal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==========================================  =======================================================
Check                                       Result on the copy
==========================================  =======================================================
frozen, ``base_layers``, pins, outline      0 changes each; cells added, removed, resized and
                                            moved 0, nets rerouted 14
equivalence checker against patched RTL     equivalent, proved in full (``make rehearsal-equiv``)
sign-off equiv against the resynthesis      8,671 of 8,671 registers, 108 outputs, 1,162 macro
                                            inputs proved
sign-off rtl against the patched RTL        7,879 registers proved, 792 compare points on 64 random
                                            runs of 20,000 cycles, 0 differences
patched locked bench, 9 runs                pass on the RTL, and from four start states each on
                                            the synthesis and the routed netlist (gatesim)
patched extra bench, 3 runs                 pass, LAYER_DONE set after every reset of
                                            ``test=last_beat``
DRC, LVS                                    0 judged markers, 0 shorts, 0 of 45,845 nets open
timing at 1.0 GHz                           setup +134.9 ps at SS, hold +6.1 ps at FF
timing at 1.1 GHz (grade's slack check)     setup +43.9 ps at SS, hold +6.1 ps at FF
power on the workload, 1.0 GHz              99.28 mW
==========================================  =======================================================

Setup equals that of the release in both grades, and the worst hold is
0.01 ps below the release's +6.15 ps, because no path that the change made
or lengthened comes near the worst ones.
``record`` wrote the rehearsal's figures to ``runs/signoff.csv``.

Two faults were found and fixed on the way. The first rehearsal run failed
coverage, mutants, gatesim and rtl, because the patched copy's design
description named its files relative to the root, so the sign-off read the
unpatched RTL and vectors: the patch now names the copy's files from the
root and points both benches at the copy's vectors. A rebuild of the
release layout from the patched netlist, started by a sub-make that took
the rehearsal's database for out of date, overwrote the release database
once; the sub-make now takes that database as it stands, and the release
layout was rebuilt and compared equal to its earlier DEF.

7. SRAM derate study and advance enable
=======================================

The study (``make sram-study``) timed the SRAMs' typical views with the
kit's corner ratios on run 20's database and the sign-off's parasitics, at
909 ps and at 1.0 ns. The tightest setup classes at SS are listed below in
ps, with the study's SRAM ratios and the design's OCV kept on the SRAMs.
Every class is at least 0 at both periods.

=====================================  =========  =========  =========  =========
Class                                  909 ps,    909 ps,    1.0 ns,    1.0 ns,
                                       sign-off   study+OCV  sign-off   study+OCV
=====================================  =========  =========  =========  =========
Multiplier array                       +43.4      +43.4      +134.4     +134.4
Register-file write pins               +81.4      +46.1      +172.4     +137.1
Input port to register                 +47.9      +47.9      +138.9     +138.9
Advance to clock-gate enables          +218.0     +218.0     +309.0     +309.0
Advance to SRAM enables                +285.9     +250.5     +376.9     +341.5
=====================================  =========  =========  =========  =========

Hold at FF is the same at both periods. Every class keeps +6.0 ps or more
(``ctl_clk`` to ``clk``), and every SRAM class +10.9 ps or more with OCV
(register-file write pins).

8. Not checked
==============

- The SRAM timing, power and drop rest on typical-only views, as in every
  release.
- The hold and skew trials were single layouts, with no second seed.
- The spare cells' share of the clock-tree power was not separated.
- The sign-off's DRC samples windows of the layout, and which spare
  clusters fell in a sampled window was not checked.
