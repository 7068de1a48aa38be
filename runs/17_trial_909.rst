======================================
Run 17: trial at 909 ps and its fixes
======================================

1. Targets
==========

Release 1.2 repaired setup toward 60 ps at the clock-tree and global-route
stages and kept 65 ps in the hold stage, for its +60 ps goal at 1.0 GHz.
At 909 ps those targets would have chased paths that close with SLVT and
sizing, and refused hold padding wherever setup fell under 65 ps. The
targets were therefore derived for 909 ps before the trial and are kept in
``flow/targets.tcl``.

==============================  ==========  ==========  =====================================
Target                          1.0 GHz     909 ps      Reason at 909 ps
==============================  ==========  ==========  =====================================
Setup, tree and global route    60 ps       25 ps       grade goal +10 ps, the slow view
                                                        about 6 ps under the sign-off (view
                                                        period at most 900 ps), a few ps for
                                                        the hold stage and the routes
Setup kept by the hold stage    65 ps       25 ps       the same
Hold, hold stage                10 ps       10 ps       unchanged (section 4)
SRAM tap setup reserve          95 ps       60 ps       target plus the study's 35 ps on the
                                                        SRAM setup checks (trial only)
==============================  ==========  ==========  =====================================

2. Trial
========

The trial ran the flow of release 1.2 with the functional constraints at
909 ps (``CLK_PERIOD_PS``) and the targets above, and nothing else changed.
Synthesis at 909 ps gave 37,166 cells (36,465 at 1.0 GHz in release 1.2).

Before any setup repair, on the clock-tree stage's placement estimate
(``STUDY_WIRES=placement make sram-study`` on ``3_1_tree.odb``), one endpoint
missed setup at SS, in the class "register to output port". The flow's own
timer read it at -24.4 ps (one endpoint, total -24.4 ps). Its path runs from
a multiplier-array flop of slice 0, the last flop of scan chain 7, through
two slew buffers to ``scan_out[7]`` (114.7 ps clock-to-output, 91.6 and
61.5 ps of buffers, 104.7 ps for the output buffer), so distance from the
chain's last flop to the pin is the cause. The nearest ends were
``scan_out[6]`` (+5.5 ps) and ``u_transform.tile_data[48]`` (+9.9 ps).

The classes before repair and on the routed trial are listed below at SS,
setup, in ps. The study columns time the SRAMs with the kit's corner ratios
(study) and with the design's 5% OCV on top (study+OCV).

=====================================  ==========  ==========  ==========  ==========
Class                                  Before,     Before,     Routed,     Routed,
                                       sign-off    study+OCV   sign-off    study+OCV
=====================================  ==========  ==========  ==========  ==========
Register to output port                -27.5       -27.5       +52.9       +52.9
Other                                  +9.9        +9.9        +42.5       +42.5
Multiplier array                       +42.6       +42.6       +51.5       +51.5
Input port to register                 +62.0       +62.0       +38.4       +38.4
Accumulator add to write data          +82.0       +46.6       +56.8       +21.4
Register-file write pins               +56.5       +21.2       +38.5       +3.1
Weight read to weight transform        +110.5      +22.8       +128.0      +40.2
Advance to SRAM enables                +310.4      +275.1      +326.2      +290.8
Advance to clock-gate enables          +241.4      +241.4      +273.8      +273.8
=====================================  ==========  ==========  ==========  ==========

Repair met the one miss. The flow read +41.8 ps after the tree stage,
+39.0 ps after global route and +32.6 ps after the hold stage. The
sign-off's slack check of the grade on the routed trial read +38.3 ps of
setup at SS and +6.5 ps of hold at FF, so no endpoint missed there. Against
the estimate from run 15's figures (the multiplier array at -9 ps, the
register-file write pins at -3.2 ps), the trial came out faster because
synthesis at 909 ps built faster logic and the layout repaired it. The
register-file write pins kept only +3.1 ps in the study, and the hold stage
had put two buffers (52 ps at SS) behind the adder on the worst of them.

The trial had 1,539 hold buffers (3.7% of the cells) by class: register-file
write data 375, input ports 462, scan links 389, ``ctl_clk`` to ``clk`` 92,
register-file addresses 65, multiplier arrays 54, and 102 others. SLVT was
7.8% of the cells.

3. Fixes
========

Each fix below was judged on a full layout by the grade's slack check and
the SRAM derate study, in steps T1 to T6 on uncommitted trees. The final
flow is that of commit 1dae255, and its layout is signed off in run 18.

1. Hold padding on short branches (``flow/hold_branches.tcl``). An SRAM
   input that misses hold at FF on the placement estimate gets its delay at
   the last pin of its shortest path whose setup slack pays for it, such as
   an adder's operand input, which the carry path does not pass. In T1 the
   room asked for was the setup target alone, and the padding landed on a
   sum bit's carry input (30 ps). From T2 on it asked for the SRAM reserve.
2. SRAM setup as in the study (``flow/scenes.tcl``). The layout stages time
   the SRAMs' late delay with the study's ratio and the design's OCV
   (1.5026) and their setup check with the study's ratio (1.7076), so that
   repair, the taps and the hold stage's setup guard work toward the study.
   Before repair on T3's tree the flow then read -89.9 ps at SS (total
   -120.9 ps), which repair took to +37.6 ps. The tap reserve became the
   setup target itself.
3. Read-side taps (``flow/sram_clocks.tcl``). The SRAM clock taps also step
   while the setup of the paths from the read data is under the reserve.
   The weight SRAMs of both slices moved up by 14 and 35 ps at FF.
4. Clock-gate taps (``flow/gate_taps.tcl``). In T3 the active weight
   registers of slice 1's multiplier array were clocked 29 ps after their
   shadow registers at SS (362.8 against 333.4 ps branch means), and their
   hold took 336 buffers. A gate whose branch arrives more than 25 ps after
   the mean of the ``clk`` registers at SS is moved up its own branch. In T4
   that gate moved two half-levels (364.6 to 333.7 ps on T4's tree), and the
   class fell to 11 buffers. The phase banks' read hold gates are left in place.
5. Constraints on the routes. The hold and global-route stages read the
   constraints again once their parasitics are in. In one layout of the
   grid comparison below, the hold stage met hold at +10.1 ps while the
   sign-off read -2.5 ps on ``act_valid``. The likely cause is that the
   register that the port budgets refer to had been picked without
   parasitics. The re-read was not tried on that layout.
6. Register-file grid (``flow/pdn.tcl``). Section 5.
7. Clock input buffer (``flow/cts.tcl``). On T5's layout the tree builder
   had put the root buffer of ``clk`` 82 um from the pin, and the slow
   view's ``clk`` pin capacitance was 12.8 fF against 1.4 fF in release 1.2.
   Moving the root to the pin unbalanced the tree below it: the hold stage
   then ended short of its target at +5.8 ps, with 2,182 hold buffers, over
   the limit of 2,000. A BUFx12 at the pin that drives the wire to the
   root (T6) gave 1.34 fF on the same placement.

=====  ===============================  ========  ========  ==========  ========
Step   Change                           Setup,    Hold,     Study,      Hold
                                        SS (ps)   FF (ps)   tightest    buffers
=====  ===============================  ========  ========  ==========  ========
T0     trial                            +38.3     +6.5      +3.1        1,539
T1     1                                +39.3     +7.7      +3.9        1,637
T2     1 (SRAM reserve), 6              +45.2     +7.1      -1.5        1,996
T3     2, 3                             +48.4     +6.7      +41.7       1,960
T4     4                                +36.1     +7.0      +36.1       1,767
T5     5, hold gates kept               +44.5     +6.4      +42.9       1,613
T6     7 (run 18)                       +34.9     +5.8      +34.8       1,831
=====  ===============================  ========  ========  ==========  ========

Setup and hold are the grade's sign-off slack check at 909 ps, the study
figure is the tightest class with OCV on the SRAMs, and hold buffers are
counted by ``make hold-buffers``. T2 took the grid of fix 6 from another
working copy, so its placement differs from T1's, and its study figure
(weight read, register-file write pins) is the one that led to fix 2. The
tightest class of T4 and T6 was the input ports, which the study does not
derate, and their tightest SRAM class read +38.7 and +41.1 ps.

4. Hold margin
==============

The hold stage keeps 10 ps at every corner. ``make parent-hold`` times the
macro alone and as one, two and sixteen copies in a generated parent at FF,
each copy with the sign-off's FF parasitics, its clock pins driven through a
parent tree balanced to the mean register arrival with the constraints'
driver, and a parent flop on every signal pin. On release 1.2's views every
path inside the macro read the same in the parent as alone (within
0.005 ps). The clock crossings read up to 3.5 ps tighter with sixteen copies
(5% derate on the parent's own root and pin drivers, which the two clocks do
not share), the input ports 14 ps looser (the parent flop's clock-to-output)
and the output ports 34.8 ps tighter, mostly from the parent flop's own hold
time and the loss of the reconvergence credit that the reference register
gives. Release 1.3's table is in the run 18 record. The margin was kept.

5. Static drop
==============

At the core pitch only two M5 straps of each net crossed each register-file
SRAM's M4 supply bars, and the current rose to M6 through 14 small vias (up
to 1.41 mA in one). These SRAMs draw about 14.4 mA each, the most per area,
and held the worst drop of the block. A macro grid over them (M5 straps
every 1.08 um, 0.576 um M6 straps every 2.16 um, joined to the core M7
straps) stays below the abstract's M8 and M9 mesh. On layouts of one frozen
tree that differed only in the grid, the grade's drop at 909 ps fell from
13.32 to 6.34 mV on VDD and from 11.9 to 5.33 mV on VSS, and the worst node
moved to standard cells at the west edge. The router left no violation, and
``make check-abstract`` passed.

6. Not checked here
===================

The steps were judged on single layouts, with no second placement seed, so
a difference of a few ps between steps is within the run-to-run spread. The
study's SRAM ratios are estimates from the kit's flop and buffer tables, not
an SRAM view at SS or FF.
