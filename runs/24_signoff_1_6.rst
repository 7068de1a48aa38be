=====================================================
Run 24: release 1.6, new layout of revision 0x02
=====================================================

1. Run
======

Run 24 built the sources of commit d543e21, which hold revision 0x02, from
an empty build folder with ``make signoff`` (30 min 16 s on this machine):
synthesis, every layout stage to the GDS, the hand-off views, a whole
sign-off run of each speed grade and every own check. Both configurations
then ran again with ``--record`` on the same database, and ``make
sram-study`` timed the SRAM classes at 909 ps on the 1.1 GHz grade's
parasitics. The verdict lines follow.

::

    SIGNOFF PASS electra_wce: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS electra_wce-1g1: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    OWN CHECKS PASSED: check-scan check-reset check-vt check-util check-port-skew check-port-taps check-copies
                       check-handoff-sdc check-abstract check-min-period hold-buffers parent-hold check-spares
                       check-spare-reach
    SIGN-OFF PARTS PASSED: signoff-run own-checks

The ``faults`` check planted revision 0x01's clear of the layer-done toggle
in both grades, and ``make check-last-beat`` caught it with its failure
line. The ``record`` check compared the figures with release 1.5's
``runs/signoff.csv`` and passed within its 2%, and the recording runs then
wrote this layout's figures there.

2. Figures
==========

The figures of both grades are listed below against release 1.5 (run 22).
The layout is the same for both grades. Power and drop rest on the SRAMs'
typical-only views and are estimates.

==================================  ==============  ==============  ==================
Figure                              1.0 GHz         1.1 GHz         Release 1.5
==================================  ==============  ==============  ==================
Setup, ``func``, SS                 +129.7 ps       +38.7 ps        +134.9, +43.9 ps
Hold, both modes, FF                +8.1 ps         +8.1 ps         +6.1 ps
Power on the workload, TT           98.99 mW        104.89 mW       99.28, 105.21 mW
Static drop, ``VDD``                0.83%           0.88%           0.81%, 0.86%
Cell area                           6,809.7 um2     same            6,737.2 um2
Port-register skew (sign-off)       13.8 ps         same            13.2 ps
Clock slew at registers             28.3 ps         same            23.1 ps
Router and judged DRC violations    0, 0            0, 0            0, 0
==================================  ==============  ==============  ==================

The cell area misses its 6,800 um2 target by 9.7 um2 (0.14%) and is listed
in ``tb/pending``. The spares hold 85.5 um2 of it (80.1 um2 in release
1.5, two more delay cells in each of 37 clusters). A trial of the old flow
on the same merged sources came to about 6,802 um2, so most of the rise
over release 1.5 comes with the new synthesis and placement, not with the
changes of this release. A trial that stepped 1,866 cells down by one
drive size at global route saved only 10 um2 and took the stage's setup to
+4.2 ps, and was not kept.

The setup at 909 ps gives back 5.2 ps against release 1.5. The worst path
is the activation input ``act_valid`` into ``u_scatter.port_valid_q``,
through two buffers that the routed hold stage put there for hold at FF
(Specification, section 11.7). The study's "input port to register" class
fell from +47.9 ps (run 20) to +39.7 ps, while the multiplier array, the
worst class of release 1.4, rose from +43.4 to +46.2 ps.

The power breakdown of the workload is listed below. Release 1.5's own
build folder was lost with its machine, and its record gives only the
totals, so the breakdown has no column for it.

=======================  ==========  ==========
Part                     1.0 GHz     1.1 GHz
=======================  ==========  ==========
SRAM macros              77.12 mW    80.86 mW
Clock network            3.66 mW     4.03 mW
Registers                8.56 mW     9.40 mW
Other logic              9.65 mW     10.60 mW
Total                    98.99 mW    104.89 mW
Leakage, all, TT         1.35 mW     1.35 mW
=======================  ==========  ==========

The leakage line is a part of the four rows above it, not a fifth.

3. SLVT and leakage
===================

``make vt-trace`` gives the SLVT count that each step of the layout wrote.
Release 1.4's trace (run 22, section 10.1, by ``make vt-stages`` on its
stage databases) is beside it.

==============================  ========  ======  ==================
Step                            SLVT      Share   Release 1.4
==============================  ========  ======  ==================
synthesis                       5,312     14.5%   4,571, 12.6%
placement repair                967       2.4%    3,362, 8.5%
tree-stage electrical repair    967       2.4%
tree-stage hold padding         967       2.3%
tree-stage setup repair         3,960     9.5%    5,068, 12.3%
global-route repair             3,959     9.5%    6,417, 15.6%
swap back to LVT                1,000     2.4%
routed hold repair              1,000     2.4%    6,393, 15.3%
final                           1,000     2.4%    6,393, 15.3%
==============================  ========  ======  ==================

Global placement, timing-driven and with SLVT barred, returned 4,269 of
synthesis's 5,312 SLVT cells to LVT. The tree stage pads the SRAM inputs
before its setup repair, which then started with the padding's cost in
view and ended at +42.9 ps on the placement estimate. The global-route
repair started at +43.3 ps, found no end below its target and made no
SLVT cell, where in release 1.4 it made 1,685. The swap back by slack tried 3,954 SLVT cells,
gave 2,959 their LVT twins and kept 995 whose worst path would have fallen
under 40 ps. ``make vt-stages`` then timed the final layout.

==========================================  ==============  ==============
Standard-cell leakage                       Release 1.6     Release 1.5
==========================================  ==============  ==============
SS, all standard cells                      529.7 uW        764.1 uW
SS, the SLVT cells                          61.8 uW         347.8 uW
TT, all standard cells                      58.1 uW         99.9 uW
==========================================  ==============  ==============

The 600 uW target at SS is met. Of the 1,000 SLVT cells, 583 lie on the
multiplier products, 152 in the inverse transform, 98 on the register-file
write data and 92 in the requantization, by their worst setup path at SS.

4. Clocks, scan enable and hold
===============================

The tree stage moved the taps off 12 port-register clock nets, and off 3
more after the scan chains were restitched, and removed 8 clock buffers
left with no load. ``make check-port-taps`` found no tap on the first four
nets above any of the 398 port registers and refused a copy with one
clock gate moved onto a result-register leaf. Its arrival spread at SS on
the tree stage's estimate was 19.8 ps at most (result); on the
extracted final database ``make check-port-skew`` read every port register
within 14.8 ps of its interface's mean at SS (``u_scatter.act_ready_q``)
and 11.8 ps at FF, and the sign-off's clock check read 13.8 ps.

The ``scan_en`` port net drives one buffer, which took the port's 8 loads
with the 45 spare flops below it. The pin presents 0.66 fF in the slow
Liberty view (0.75 fF in release 1.5, 23.7 fF in release 1.4).

``make hold-buffers`` counted 1,357 hold buffers (limit 1,400) and no
buffer or delay cell with an open output, and refused a copy with the
output of ``hold_branch_04322`` cut. The classes are listed below against
release 1.4's layout, which release 1.5 kept (run 20).

=========================================  ===========  ======
Class                                      Release 1.5  Run 24
=========================================  ===========  ======
fakeram_256x64 address and write data      78           201
fakeram_256x128 address                    3            0
fakeregfile_128x64 address and enables     80           32
fakeregfile_128x64 write data              548          354
clk to ctl_clk                             8            5
ctl_clk to clk                             57           97
input ports                                297          328
hold register into the input window        3            1
scan links                                 42           21
other, multiplier arrays                   45           92
other, input window                        83           96
other                                      20           130
Total                                      1,264        1,357
From the tree stage                        636          574
=========================================  ===========  ======

The phase-bank address and write data took 123 more buffers and the
register-file write data 194 fewer. ``make sram-clocks`` on the final
databases of run 24 and of release 1.5 (rebuilt in run 25) traced the
first to phase banks 0 and 1, clocked +5.3 and +7.3 ps ahead of the
register mean at SS where release 1.5 had +38.7 and +40.5 ps. The tree
stage had advanced them by 44.2 and 45.6 ps on its estimate, but the second
pass of the port-tap clearing, after the scan chains were restitched,
found their tap buffers (``clkbuf_leaf_26_clk_tap`` and
``clkbuf_leaf_27_clk_tap``) on a copied branch that had become a port
register's clock net and moved them to a copy of that copy, which took most
of the advance back. The register-file write clocks lie nearer the mean
than in release 1.5 (-0.9 to -6.9 ps against -7.6 to -43.3 ps), which
explains the second. The next layout should run the SRAM clock steps again
after the second clearing, or keep the clearing off SRAM tap chains that
the first pass built. The 104 buffers of ``u_scatter`` were not traced. A trial that swapped synthesis's SLVT cells to LVT at
placement left the SRAM taps less setup room and took 2,347 buffers, so
the flow leaves those cells for the swap back.

5. Spares
=========

The 37 clusters hold 748 cells (85.5 um2, 1.3% of the standard-cell area),
20 in each cluster with two HB1xp67 and two HB3xp67, and 45 flops (8 on
``ctl_clk``). ``make check-spare-reach`` read every cell within 26.0 um of
a free spare of each type, both with every spare free and with one HB1xp67
and one HB3xp67 taken from every cluster (74 taken), and refused the copy
whose clusters lost their XOR. ``make check-spares`` refused a copy with
``spare_c00_nand2`` moved by a site and a copy in which ``spare_c00`` lost
both HB1xp67.

6. Other checks
===============

=======================================  ==========================================
Check                                    Result
=======================================  ==========================================
Slow view ``clk`` minimum period         869.05 ps (limit 900 ps)
SRAM derate study at 909 ps, with OCV    every class +39.7 ps or more at SS
                                         (SRAM classes +40.5 ps), hold +8.05 ps
                                         or more at FF
Hold of sixteen copies in a parent, FF   +5.37 ps at every endpoint, +8.05 ps
                                         alone
Hand-off constraints                     8 of 8 read back, both broken copies
                                         refused
Abstract                                 byte-equal to the release 1.3 manifest
Scan                                     chains of 229, 1,208 and 6 x 1,209
                                         flops, the shift check passed
Coverage and mutants                     100% lines, 100% branches, 93.3% and
                                         85.0% of mutants
Equivalence                              routed netlist equal to the RTL
=======================================  ==========================================

``flow/stream.py`` and ``flow/picture.tcl`` were each run once by hand on a
bad input in a scratch folder, a kit without the LVT cell layouts and a
picture path that was a folder, and ended with status 1 after their
messages, where they had ended with 0 before.

7. Not checked
==============

- The sign-off's DRC deck ran on 52 of the die's 260 windows, as in every
  release.
- SRAM timing, power and drop rest on typical-only views, and the drop is
  judged against 0.7 V.
- Release 1.5's power breakdown is not known, since only its totals were
  recorded.
- The trials of the SLVT and padding order were single layouts with no
  second seed. They ran with four threads, and the release layout with
  eight, so their figures are not those of run 24.
- Test patterns for the new chains were not generated, since no pattern
  generator is on this machine.
- The clock slew at the registers rose from 23.1 to 28.3 ps at TT (limit
  60 ps) and the drop from 0.86% to 0.88% at 1.1 GHz. Neither was traced
  to a cause.
