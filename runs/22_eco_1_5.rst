=====================================================================
Run 22: release 1.5, revision 0x02 as a metal-only ECO, signed off
=====================================================================

1. Run
======

Run 22 made revision 0x02 (Interface Specification, erratum 13.1) in metal
only on release 1.4's routed database with ``make eco`` at commit 34ea28e,
and signed it off in both grades. Each ECO configuration ran whole with
``--record`` on eight threads, one after the other (about 14 minutes
each). ``make eco-equiv``, ``eco-bench``, ``eco-own-checks``,
``eco-study``, ``eco-paths``, ``mask-changes``, ``eco-drc-windows`` and
``vt-stages`` then ran on the same build. The base is release 1.4's
database as ``make`` builds it from the sources here; its own sign-off is
that of runs 20 and 21, since its views are byte-equal to release 1.4's
manifest (section 2). The verdict lines follow.

::

    SIGNOFF PASS electra_wce-eco-1g1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS electra_wce-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    OWN CHECKS FAILED: check-spare-reach

``record`` wrote the figures of both configurations to ``runs/signoff.csv``
and compared nothing. The frozen check of both gave 0 changes of
``base_layers``, ``pins`` and ``outline``, and the goals on cells added,
removed, resized and moved all read 0. The one own check that failed is
the spare reach (section 8), listed in ``tb/pending``. The own checks first
also failed ``hold-buffers``, whose report stopped at a hold buffer whose
output the ECO had left open (section 5); the report now counts such
chains in a class of their own, and it passed on the same database.

Two whole runs of the same configurations on a first ECO database, made
with the function part alone, also passed every check but ``record``
before any row existed (port skew 40.9 ps there). They served as the
reference of the trials in section 5.

2. Base
=======

``make eco-base-check`` compared the base's views with release 1.4's
manifest and then refused a copy of the netlist with one cell renamed::

    build/pnr/6_final.gds      ed056bb1...5e2ac3  equal to electra_wce.gds
    build/pnr/6_final.v        b67f92cd...ec78c   equal to electra_wce.v
    build/handoff/electra_wce.lef  67b082bf...f1663  equal to electra_wce.lef
    CHECK PASSED: the base is the release of runs/release_1.4_manifest.rst
    CHECK FAILED: .../broken.v has SHA-256 e1ca4255..., not electra_wce.v's b67f92cd...
    Wrong base refused as it must be

At the end of ``make eco``, ``eco-base-kept`` ran make -n on the base's
final database, which had nothing to do::

    CHECK PASSED: the base's final database is up to date

3. Change and repair
====================

The change list ran in three parts, each routed in an incremental pass of
its own: the function part (11 nets), the ``scan_en`` moves (7) and the
port-clock moves (8). Hold and slew were then repaired in rounds, each
judged by the sign-off's slack check of the 1.1 GHz grade. The session's
reading on the sign-off's parasitics, with the layout tool's
joint-switching model off, differed from the sign-off's by 0.0 ps at the
worst ends (offset -0.00 and -0.01 ps), so the repair limit was the hold
target of 10.0 ps. The table gives the sign-off's worst slack at the end of
each step.

==============================  ===========  ===========  ===========  ========================================
Step                            Setup, SS    Hold, FF     Hold, SS     Repairs
==============================  ===========  ===========  ===========  ========================================
release 1.4 (base)              +43.9 ps     +6.2 ps      +22.4 ps
change, round 0                 +43.9 ps     -24.8 ps     -2.1 ps      4 ends below 10 ps that the change made
                                                                       worse
repair round 1                  +43.9 ps     +6.1 ps      +22.4 ps     1 end (9.8 ps, new)
repair round 2                  +43.9 ps     +6.1 ps      +22.4 ps     none, the loop ended
==============================  ===========  ===========  ===========  ========================================

The worst hold after the change was the scan link from
``u_result.out_valid_q`` into ``spare_c24_flop`` (-24.8 ps at FF), and its
neighbour from ``u_sequencer.res_ready_q[3]`` into ``spare_c31_flop``
(-23.9 ps): both registers now take an earlier leaf, while the spare flops
stay on the late one. The new mask path into ``layer_done_sticky`` missed
hold by 4.3 ps, as in the rehearsal, and ``layer_bias[63]`` fell from
+10.2 to +9.3 ps by the neighbouring new wires. After round 1 the worst
hold is the base's own end (``layer_tiles_m1[5]``, +6.1 ps).

The spares used are listed below. Six of 674 were taken, and 668 stay free.

====================  ===========  ==========================================================
Spare                 Cell         Function
====================  ===========  ==========================================================
``spare_c05_nand2``   NAND2x1      clear of the layer-done toggle (AO33 ``_67573_``, A1 and B1)
``spare_c05_delay1``  HB1xp67      hold of ``u_control.layer_done_sticky`` (-4.3 ps before)
``spare_c09_delay1``  HB1xp67      hold of ``u_sequencer.layer_bias[63]`` (+9.3 ps before)
``spare_c24_delay3``  HB3xp67      hold of the scan link into ``spare_c24_flop`` (-24.8 ps)
``spare_c24_delay1``  HB1xp67      the same link, round 2 (+9.8 ps before)
``spare_c31_delay3``  HB3xp67      hold of the scan link into ``spare_c31_flop`` (-23.9 ps)
====================  ===========  ==========================================================

No pin was over its slew limit, so no spare buffer was used. The edit log
(``eco_edits.txt``, 35 pins moved, 6 new nets) and the lists written from it
are in the ECO's layout folder.

4. Nets rerouted
================

The routing changed 39 nets: 6 new ones and 33 of the base, every one of
them a net whose pins the edits moved, and no other (``eco_rerouted.txt``:
0 beyond the touched nets). Four are clock nets, the leaves that lost or
took a port register's clock pin (``clknet_leaf_63_clk``, ``_64``, ``_70``
and ``_72``); they kept their clock type and had no non-default rule before
or after. A first ECO database, with the three parts routed in one pass,
had one more: the detailed router straightened a detour of the untouched
net ``_39582_`` beside the old ``scan_en`` wire. Routed part by part, it
moved none, and ``make eco`` now fails if any net beyond the touched ones
is rerouted. The router reported 0 violations after every pass.

The 39 nets of ``eco_nets.txt``::

    _08241_  _08584_  _11726_  _11727_  _11728_  _13289_  _13298_  _13443_
    _39558_  _40137_  _40288_  _40361_  _40363_
    clknet_leaf_63_clk  clknet_leaf_64_clk  clknet_leaf_70_clk  clknet_leaf_72_clk
    eco_layer_done_keep  net20  net21  net24  net269  net40  net41
    net5230  net5231  net5232  net6  scan_en
    spare_c05_delay1_out  spare_c05_high  spare_c05_low  spare_c09_delay1_out
    spare_c09_low  spare_c24_delay1_out  spare_c24_delay3_out  spare_c24_low
    spare_c31_delay3_out  spare_c31_low

5. Physical moves
=================

Both moves of the plan were tried on copies of the base before the release:
each alone with the function part, both together, and the function part
alone as the reference. Each met every target in the sign-off's slack,
electrical and clock checks, and both went into the release. The table
gives run 22's figures against the reference.

==================================  =================  ==================
Figure                              Function part      Release 1.5 (both
                                    alone              moves)
==================================  =================  ==================
Setup, SS, 909 ps                   +43.9 ps           +43.9 ps
Hold, FF, both modes                +6.1 ps            +6.1 ps
Port-register skew, SS (FF)         40.9 ps            13.2 ps (9.2 ps)
``scan_en`` pin, slow view          23.72 fF           0.75 fF
``scan_en`` pin, fast view          24.84 fF           0.83 fF
Spares used                         2                  6
==================================  =================  ==================

``scan_en``. The port net carried six spare flops and two buffers that
serve only spare flops (``load_slew3933`` and ``load_slew3934``, which
reach the other 39), not eight flops as the plan read it. Moving the six
flops alone left 12.5 fF in a trial. The eight loads moved to the nearest
nets of the scan-enable tree, each of which took one to three pins (at
most 3.5 fF more, with 48 ps of slew at worst), and the port now drives
the tree's root alone. The slack moved by 0.01 ps at most.

Port clocks. The 16 clock-gate clock pins on ``clknet_leaf_1_clk`` load its
one BUFx12 with 104 fF, so ``clkbuf_leaf_10_clk`` sees its input 44 ps late
with 150 ps of slew, and its subtree ends about 40 ps after the mean. Only
two port registers sit there, ``u_result.out_valid_q`` (+34.8 ps from the
result interface's mean of 303.2 ps at SS) and ``u_sequencer.res_ready_q[3]``
(+33.3 ps), with seven spare flops and ``band_valid_q[3]``. The plan's
three ``res_ready`` copies do not match this layout. Each moved to the
nearest ungated leaf within 30 um whose registers arrive within 10 ps of
the mean (``clknet_leaf_70_clk`` at -3.2 ps, 20.8 um; ``clknet_leaf_72_clk``
at -9.6 ps, 6.5 um). The HB3 delay cell that the release's hold stage had
put at each data pin for the late clock (``hold5334``, ``hold5335``) now
cost setup only, so the pin takes the net before it; the two stay placed
with open outputs and are counted in the 1,264 hold buffers. A first trial
without that bypass met every target too but raised the ``res_ready`` setup
arc of the slow view by 35 ps over release 1.4, and was not taken.

The ``res_*`` arcs of the views, by ``doc/liberty_changes.py`` at the
largest change of each group, moved as below (release 1.3's views from a
hand-off folder equal to its manifest).

==========================================  ==============  ==============  ==============
Arc                                         1.3 to 1.4      1.4 to 1.5      1.4 to 1.5
                                            slow            slow            fast
==========================================  ==============  ==============  ==============
``res_ready`` setup                         +53.8 ps        -26.5 ps        +1.0 ps
``res_ready`` hold                          -32.6 ps        +6.3 ps         -18.7 ps
``res_*`` clock to output                   -58.9 ps        -39.5 ps        -43.2 ps
==========================================  ==============  ==============  ==============

Every other arc of the views moved by 1.6 ps or less, apart from the
``scan_en`` pin (-22.97 fF and +27.6 ps of maximum transition in the slow
view). ``make eco-paths`` timed every end that the edits reach in both
modes at both corners on the sign-off's parasitics: 46 ends, of them the
data and scan pins of the two moved registers and the ends they launch
into. The worst of them are listed below.

==========================================  =========  =========  =========  =========
End                                         Setup SS   Setup FF   Hold SS    Hold FF
==========================================  =========  =========  =========  =========
``u_control.axi_rdata[0]`` (REVISION bit 0) +468.5     +651.4     +53.0      +12.1
``u_control.layer_done_sticky``             +490.6     +665.1     +54.2      +12.5
``spare_c31_flop/SI`` (shift link)          +687.6     +786.3     +73.2      +14.6
``u_sequencer.layer_done_q`` (new clear)    +522.8     +691.4     +82.6      +36.1
``u_sequencer.res_ready_q[3]/D``            +160.6     +256.6     +65.9      +33.9
``u_sequencer.res_ready_q[3]/SI``           +700.9     +764.0     +62.0      +43.1
``u_result.out_valid_q/D``                  +427.7     +638.0     +65.6      +32.1
``u_result.out_valid_q/SI``                 +738.1     +782.2     +33.2      +25.6
every end, functional mode                  +149.6     +256.1     +33.2      +12.1
every end, shift mode                       +4,740.6   +4,847.1   +33.2      +12.1
==========================================  =========  =========  =========  =========

Slack is in ps at 909 ps. The scan links from the moved registers into the
spare flops run between leaves now and hold at +14.6 and +21.0 ps at FF
with their delay cells. The full table is ``eco_paths.txt`` of the ECO's
paths folder.

6. Figures
==========

The figures of both grades are listed below against release 1.4 (run 20).
Power and drop rest on the SRAMs' typical-only views and the
specification's per-macro figures, and are estimates.

==================================  ===================  ===================  ===================
Figure                              1.0 GHz              1.1 GHz              Release 1.4
==================================  ===================  ===================  ===================
Setup, ``func``, SS                 +134.9 ps            +43.9 ps             +134.9, +43.9 ps
Hold, FF, both modes                +6.1 ps              +6.1 ps              +6.2 ps
Power on the workload               99.28 mW             105.21 mW            99.28, 105.20 mW
Static drop, VDD                    5.67 mV (0.81%)      6.02 mV (0.86%)      5.67, 6.02 mV
Static drop, VSS                    4.67 mV (0.67%)      4.98 mV (0.71%)      4.67, 4.98 mV
Cell area                           6,737.2 um2          6,737.2 um2          6,737.2 um2
Standard cells                      41,770               41,770               41,770
Cells added, removed, resized,      0, 0, 0, 0           0, 0, 0, 0           n/a
moved
Nets rerouted (frozen check)        39                   39                   n/a
Port-register skew, SS              13.2 ps              13.2 ps              40.9 ps
Slow view ``clk`` minimum period    870.2 ps             870.2 ps             870.2 ps
Hold buffers                        1,264 and 5 spare    same                 1,264
                                    delay cells
Spares free                         668 of 674           same                 674
SLVT share                          15.3%                same                 15.3%
Mutants, all and control            28 of 30, 17 of 20   same                 same
==================================  ===================  ===================  ===================

The synthesis of the patched RTL has 36,616 cells (release 1.4's 36,235);
it is the reference of the equivalence check, not the layout's netlist. The
five surviving mutants are those of releases 1.3 and 1.4, none in the
changed logic. A mutant that restores revision 0x01's clear would survive
the locked bench, which revision 0x01 passes; the sign-off's draw had none
on the changed lines, and ``make eco-bench`` shows that the patched extra
bench's ``test=last_beat`` fails on the revision 0x01 RTL (14 resets with
LAYER_DONE clear).

7. Own checks and other results
===============================

The own checks ran on the ECO's database and views. The utilization check
read the base's floorplan and placed databases, whose cells the ECO kept.

=====================  ============================================================  ========
Check                  Figure                                                        Verdict
=====================  ============================================================  ========
``check-scan``         chains of 229, 1,208 and 6 x 1,209 flops, release 1.4's       pass
                       order, shifted on the ECO's netlist
``check-reset``        patched RTL, no unknown control output after reset            pass
``check-vt``           15.3% SLVT                                                    pass
``check-util``         base floorplan and placement, 52% to 55%                      pass
``check-port-skew``    every port register within 50 ps of its interface's mean      pass
``check-copies``       16 legal copies                                               pass
``check-handoff-sdc``  eight constraint files read back, broken copies refused       pass
``check-abstract``     equal to release 1.4's manifest byte for byte                 pass
``check-min-period``   ``clk`` 870.2 ps, ``ctl_clk`` 594.9 ps                        pass
``hold-buffers``       1,264, two of them with open outputs                          pass
``parent-hold``        +6.02 ps alone, +3.11 ps with 16 copies (``ctl_clk`` to       pass
                       ``clk``)
``check-spares``       674 spares, 6 used, against the log; both moved copies        pass
                       refused
``check-spare-reach``  708 cells beyond 30 um, 41.9 um at most                       fail
=====================  ============================================================  ========

``make eco-equiv`` proved the routed netlist equal to the patched RTL
(``Verdict: EQUIVALENT (exit 0)``). ``make eco-bench`` passed 16 of 16
steps. The SRAM derate study at 909 ps gave every class at least +43.4 ps
of setup with OCV (SRAM classes +46.1 ps, the register-file write pins) and
at least +6.0 ps of hold. ``make mask-changes`` passed (section 9).

8. Spare reach
==============

The reach check now counts used spares as gone and measures every cell to
the nearest free spare of each type of the mix. On the ECO it fails: 708
cells lie beyond 30 um of a free HB1xp67 or HB3xp67, 41.9 um at most (mean
12.0 um, 95th percentile 21.4 um; release 1.4 28.4 um at most). The
clusters that lost a cell are ``spare_c05`` (NAND2x1, HB1xp67),
``spare_c09`` (HB1xp67), ``spare_c24`` (HB1xp67, HB3xp67) and
``spare_c31`` (HB3xp67). The mix holds one delay cell of each size a
cluster, so the first use of either leaves its cells to the next cluster,
21 um on, and the scan links that the port-clock move created took both of
``spare_c24``. The miss is listed in ``tb/pending``. A later fix near those
clusters finds its delay cells one cluster further. The next layout should
hold two of each delay cell a cluster.

9. Mask change list
===================

``make mask-changes`` compared the GDS of the ECO with release 1.4's, flat,
layer by layer, in 10 um tiles::

    Layers 46, changed 13, below M1 19, of them changed 0
    Lowest changed layer: M1 drawing, lowest changed geometry: V1 drawing
    Router patches found 54065 of 54065, covered 54065
    CHECK PASSED: changed layers M1 drawing (19/0, shapes only), V1 drawing (21/0), M2 drawing (20/0),
      V2 drawing (25/0), M3 drawing (30/0), V3 drawing (35/0), M4 drawing (40/0), V4 drawing (45/0),
      M5 drawing (50/0), V5 drawing (55/0), M6 drawing (60/0), V6 drawing (65/0), M7 drawing (70/0)
    Broken copy refused as it must be: spare_c00_nand2 moved by one site

Every layer below M1 is unchanged, and so are V7 to M9 and every pin and
label layer. M1 changes by its shapes only: 83 via shapes of the base are
gone and 83 new ones stand where the new vias land on cell pins, with the
merged M1 geometry the same, so M1 is listed among the changed masks. The
masks that change are V1 to M7. Every patch that the router wrote into the
ECO's DEF was found in its GDS. A copy of the ECO's GDS with one spare
moved by a site was refused on 15 front-end layers.

10. Findings of the release 1.4 review
======================================

10.1 SLVT
---------

``make vt-stages`` traced the 6,393 SLVT cells of release 1.4 (15.3%) by
the stage that made them SLVT, on the stage DEFs of the base, with release
1.3's layout (6.0%) beside it.

==============================  ======  ======  ==============  ==============
Stage                           SLVT    Share   Made SLVT,      Release 1.3,
                                after           still at end    share after
==============================  ======  ======  ==============  ==============
synthesis                       4,571   12.6%   1,554           15.5%
global placement                3,343   8.7%    1,377           8.5%
placement repair                3,362   8.5%    19              8.4%
tree-stage repair               5,068   12.3%   1,712           10.3%
global-route repair             6,417   15.6%   1,731           6.2%
routed hold repair              6,393   15.3%   0               6.0%
==============================  ======  ======  ==============  ==============

The stage that differs is global-route repair (``repair_timing -setup``
toward 25 ps). In release 1.3 it started at +28.1 ps with no end below the
target and swapped 1,976 cells back to LVT. In release 1.4 it started at
+2.7 ps with 16 ends below, all at the register files' write data, and
swapped 1,685 cells to SLVT and 284 back, because the tree stage's new
hold padding (636 delay cells, about 80 ps each on those paths) had taken
the setup that its own repair had just made. The repair sizes the whole
design, not only the failing ends, so most of the cells landed on paths
that met. By the worst setup path through each cell at SS, 3,419 SLVT cells
are in the multiplier products, 967 in the inverse transform, 781 on the
register-file write data (536 of them from global-route repair) and 522 in
the requantization; the advance enable has 5 and the activation inputs 33.

The SLVT cells leak 347.8 uW at SS of 764.1 uW for all standard cells, and
57.3 of 99.9 uW at TT; as LVT the same cells would leak 54.5 and 5.7 uW.
With every SLVT cell as LVT, setup at SS would fail by 121.9 ps at 422
ends; a swap back by slack in the layout tool's timer, cell by cell while
the cell's worst path keeps 25 ps, kept 1,103 SLVT cells (2.6%) at +24.8 ps
and 111.7 uW at SS. That trial timed setup at SS only. No cell changes in
this release. The next new layout should run the tree stage's setup repair
after the hold padding (or guard the padding's setup at the SRAM write
pins), keep SLVT out of placement and electrical repair, swap back by slack
before detailed routing, and report the SLVT count after every stage.

10.2 DRC windows
----------------

The sign-off's DRC deck ran on 52 of the die's 260 windows of about 10 um
(all 38,814 markers of the deck lie in them and are of the classes that the
check allows). ``make eco-drc-windows`` matched each window clip to its
place and found that two of the six used spares (``spare_c31_delay3``, in
window (8,16)) lie in a checked window and four do not (``spare_c05``'s
NAND2 and HB1, ``spare_c09_delay1``, and ``spare_c24``'s two delay cells).
Of the 35 rerouted nets with wires, 5 lie wholly in checked windows, 12
partly and 18 not at all. Four have no wires left: the two old revision
tie nets and the two outputs that the port-clock move left open. The router's own check of the whole die reported 0 violations in
the base's routing and in each of the ECO's three routing passes. So the
ECO's new metal was checked by the deck in part only, and in whole by the
router's rules.

11. What failed or was not checked
==================================

- The spare reach of section 8 fails and is listed.
- The trials of section 5 were made with the first version of the ECO
  session, whose repair judged hold on its own extraction; their figures
  agree with run 22's within 0.1 ps, but only run 22's were signed off.
- The plan's counts did not match the layout: six spare flops and two
  buffers were on the ``scan_en`` net, and two port registers, not four,
  were on the late branch.
- Two hold delay cells of the base now have open outputs; they draw
  leakage and load their input nets, which the timing includes.
- Timing views, scan order, chain lengths and placement are release 1.4's,
  but the logic changed, so test patterns must be generated again from the
  netlist of release 1.5. The scan links into ``spare_c24_flop`` and
  ``spare_c31_flop`` pass through spare delay cells, which keep their
  polarity.
- The deck checked the ECO's metal in part only (section 10.2).
- SRAM timing, power and drop rest on typical-only views and are estimates,
  and the drop is judged against 0.7 V.
