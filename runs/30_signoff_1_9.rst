=====================================================
Run 30: electra_wce, layout of release 1.9
=====================================================

1. Run
======

Run 30 lays ``electra_wce`` out anew from release 1.6's placement with four
clock-tree steps that the trace of run 26, section 4 proposed, and signs it
off in both grades. The sources, constraints, pins, outline and synthesis
netlist are release 1.6's. The layout was built by ``make signoff`` at
commit 583d017 with eight threads. Floorplan and placement ran again and
gave a placed DEF equal to release 1.6's apart from its header, so the
layout from the tree stage on is the one compared in section 3. The same
``make signoff`` rebuilt the derivative from its tree stage, since the tree
scripts changed, and its 13 views equal
``runs/release_1.8_electra_wce_1ch_manifest.rst`` byte for byte.

::

    SIGNOFF FAIL electra_wce (not signed off): 29 passed; failed: record
    SIGNOFF FAIL electra_wce-1g1 (not signed off): 29 passed; failed: record
            fail wire_length_um: 3.2455e+05, recorded as 3.3163e+05 (within 6.63e+03)
    OWN CHECKS PASSED: check-scan check-reset check-vt check-util check-port-skew check-port-taps
                       check-copies check-handoff-sdc check-abstract check-leakage check-min-period
                       check-scan-en-load hold-buffers parent-hold check-spares check-spare-reach

The record item failed because the wire length fell by 2.1%, past the
record's 2%. Both configurations were then run again with ``--record``
(``make signoff-run SIGNOFF_FLAGS=--record``), which gave SIGNOFF PASS for
each and wrote their rows of ``runs/signoff.csv``. Every other check passed
in both grades in the first run, the goals of release 1.9 included (7 of 7
at 1.0 GHz and 10 of 10 at 1.1 GHz). The derivative's own checks failed
only on ``check-side-by-side``, which still compared ``electra_wce``'s views
with release 1.6's manifest (section 5.2).

2. Tree-stage steps
===================

Each step is a setting in ``flow/blocks/electra_wce.tcl``. Every new
setting is off by default, so the derivative keeps release 1.8's flow.

- Gate-tap guard (``gate_tap_guard``, 3 ps). The gate-tap step refuses a
  step that makes an SRAM clock pin, or the first sink of a gate moved
  before, more than 3 ps later at SS on the estimate, and logs the count.
- Port-gate feed (``port_gate_feed``). The entry gates of
  ``u_scatter.g_buffer[0]`` and ``g_buffer[1]``, which capture from the
  128 activation port registers, take their clock from the first net above
  the port-tap levels (``clknet_leaf_2_clk``, level 5) through a copy of the
  BUFx12 that drives level 4 there. The gate-tap step leaves them alone.
- Leaf slew (``leaf_slew_bound``, 32.6 ps, the tree builder's own aim at the
  registers). Before the SRAM taps, each leaf whose worst slew at its
  registers is above the bound at SS takes the next size of the tree's
  buffer list, and each resized leaf that clocks port registers is
  balanced again to its clock's mean from its new size up, with or without
  a delay buffer.
- SRAM taps after the last clearing (``sram_taps_after_clearing``, trial
  E), with the removal of clock buffers left with no load.

The tree stage of run 30 logged:

::

    Port capture gate                  ports feed net            feed cell            CLK SS    after
    u_scatter.g_buffer[0].u_entry_gate   128 clknet_leaf_2_clk   BUFx12_ASAP7_75t_L    222.5    213.5
    u_scatter.g_buffer[1].u_entry_gate   128 clknet_leaf_2_clk   BUFx12_ASAP7_75t_L    220.2    214.9
    Clock leaves above 32.6 ps of slew at SS: 13 resized
    clkbuf_leaf_0__09485_   BUFx4 -> BUFx6f   40.2 -> 28.1 ps   13 ports  -17.5 ->  +7.7 ps, with delay
    ...                     (eight leaves of the activation port gate, five others)
    Gate-tap guard of 3.0 ps on 21 SRAM clock pins and moved gates: 6 steps refused
    Empty clock buffers after the SRAM clock taps: 4 removed

With the SRAM taps after the gate taps, the guard refused only 6 steps,
since the SRAM pins still hang on their own leaves while the gates move.
In release 1.6's order (layout A+B+D of section 3) it refused 232. In both
orders the gates stayed off the SRAM tap nets. Seven gates moved in run
30, against 39 in release 1.6.

The SRAM tap reserve of ``electra_wce`` is 30 ps, the 1.1 GHz grade's
setup goal, where release 1.6 used the 25 ps setup target. On the three
layouts of section 3 the sign-off read setup at 909 ps 1.6 to 2.3 ps above
the final stage's figure, so no offset was added to the reserve.

3. Fixes compared on full layouts
=================================

Each column is one layout from release 1.6's placed database, routed and
hold-repaired by the flow at eight threads. The base is release 1.6's own
layout, rebuilt in run 29. A+B+D ran the guard, the port-gate feed and the
leaf slew in release 1.6's order, with the 30 ps reserve. A+B+D+E added
the SRAM taps after the last clearing and is run 30's layout, whose final
DEF equals that trial's byte for byte. Setup, hold, cell area, slew and port
skew are the sign-off's figures at 909 ps (``--only slack,clocks`` and
``placement`` for A+B+D), and the hold buffers come from ``make
hold-buffers``.

===================================  ================  ================  ================
Figure                               Base (rel. 1.6)   A+B+D             A+B+D+E (run 30)
===================================  ================  ================  ================
Hold buffers, total                  1,357             1,150             1,046
Phase-bank address and write data    201               77                9
Register-file address                32                33                39
Register-file write data             354               378               371
Input ports                          328               374               375
ctl_clk to clk                       97                101               91
Hold register into the input window  1                 0                 18
Other, ``u_scatter``                 104               0                 0
Other, ``u_window``                  96                71                20
Other, multiplier arrays             92                72                81
Setup, ``func``, SS, 909 ps          +38.7 ps          +33.0 ps          +35.8 ps
Final-stage setup, SS                +36.4 ps          +31.4 ps          +34.1 ps
Hold, FF                             +8.1 ps           +8.9 ps           +8.8 ps
Cell area                            6,809.7 um2       6,792.7 um2       6,757.4 um2
Clock slew at registers, TT          28.3 ps           23.2 ps           23.5 ps
Sign-off port skew                   13.8 ps           13.8 ps           13.2 ps
===================================  ================  ================  ================

The SRAM clock advance at SS on the final layouts (``make sram-clocks``,
register mean minus the pin's mid arrival) is set beside release 1.6's and
the tree-stage trials of run 26 below.

===============================  ==================  ===========  ===========  ==================
SRAM clock, advance at SS        Base (rel. 1.6)     Trial D      A+B+D        A+B+D+E (run 30)
                                                     (run 26)
===============================  ==================  ===========  ===========  ==================
Phase banks 0 and 1              +5.3, +7.3 ps       +45.7,       +43.2,       +41.3, +43.3 ps
                                                     +47.8 ps     +45.3 ps
Phase banks 2 and 3              +48.2, +54.6 ps     not read     +51.0,       +51.4, +60.2 ps
                                                                  +59.8 ps
Weight SRAMs                     +55.7, +58.8 ps     not read     +67.7,       +70.2, +71.7 ps
                                                                  +67.2 ps
Accumulators, write clock        -1.2 to -6.9 ps     not read     +2.8 to      +2.1 to -5.3 ps
                                                                  -3.5 ps
Accumulators, read clock         +0.3 to +27.9 ps    not read     +4.5 to      +24.1 to +32.0 ps
                                                                  +32.2 ps
===============================  ==================  ===========  ===========  ==================

Trial D's figures are run 26's tree-stage estimate from a trial script
that was not kept. The other columns are final layouts with their own
extraction. At the tree stage itself, on the placement estimate, the SRAM
tap step gave banks 0 and 1 +44.2 and +45.6 ps in release 1.6's order
(base and A+B+D alike, before the later steps) and +35.8 and +36.8 ps in
E's order. The base lost that advance to the gate taps that followed,
A+B+D kept it under the guard, and in E's order the final layout came to
within 2 ps of A+B+D. The estimate at the tap step does not show what the
later steps take.

Both new layouts give banks 0 and 1 their advance back, and the port-gate
feed takes the ``u_scatter`` class from 104 buffers to none. Without E the
phase banks still took 77 buffers on their write data, and ``u_window``
71. With E the bank class fell to 9 and ``u_window`` to 20, the setup at
909 ps stayed at +35.8 ps, and the cell area fell by 52.3 um2, so E was
taken. The input-port class rose from 328 to about 375 in both new layouts.
Its buffers lie on the activation port registers, whose leaves the slew
step made faster. The class that no step touches, the register-file write
data, moved by 17 to 24 buffers, which is the layout-to-layout movement
that run 20 found.

4. The derivative's trace
=========================

Run 28 of ``electra_wce_1ch`` lost most of phase bank 0's clock advance
(+71.4 to +25.7 ps) and took 162 more hold buffers on ``u_scatter`` and
``u_window`` than run 26, both in E's order. The trace read both runs'
tree-stage and final databases with ``make trace-tap-loads``
(``flow/trace_tap_loads.tcl``), which prints each SRAM clock pin's arrival
and tap net with its loads and the gates on it, and makes in-memory
changes on the placement estimate at SS.

Bank 0's advance was not taken by a later step. No gate that the gate-tap
step moved sits on bank 0's clock path in either run. The SRAM tap step
stopped at its hold target: bank 0's inputs started at -0.1 ps of hold in
run 28 (-13.3 ps in run 26), so one level up gave +21.9 ps of advance and
12.4 ps of hold, over the 8 ps target. Run 26 needed level 2 (+55.5 ps).
The tap net of run 28 was a copy made by the first clearing, with four
gates that the clearing put there, and the later taps of bank 1 and of an
accumulator read clock took bank 0's hold to 5.2 ps.

::

    run 28 tree, as written                        bank 0 advance +14.3 ps  hold  5.2 ps  setup 302.5 ps
    the four clearing gates on a copy of their own  bank 0 advance +21.1 ps  hold  8.7 ps
    bank 0 fed from level 2, as in run 26           bank 0 advance +61.9 ps  hold 33.5 ps  setup 258.6 ps

Why bank 0 started so near its hold target was not traced. The trees of
runs 26 and 28 part during placement, where the two spare clusters, the
restitched chains and the held ``scan_en`` root act, and these were not
separated.

The ``u_scatter`` and ``u_window`` rise is the gate-tap load of section 1
of the plan. All 131 ``u_scatter`` buffers lie on paths from
``u_scatter.port_data_q`` to ``g_buffer[0].entry_q``, whose capture clock
runs through ``clkbuf_2_0__f_clk_taps_net``, where the gate-tap step hung
20 gates (23 loads, 48.9 fF, 63.9 ps of slew at SS). The capture registers
came +22.8 ps late against the mean while the port registers sat at -10.8
ps. Moving those 20 gates to a copy of their own, in memory, took the
entry registers to -3.1 ps and their data pins under the 10 ps hold target
from 128 to 10. The largest ``u_window`` group (62 buffers, ``g_bank[1]``
row 0, ``next_q`` to ``current_q``) follows from the gate-tap step moving
the launching gate two half-levels up and leaving the capturing gate. With
that gate put back, no data pin of the group stays under the target.

The derivative's bank advance is therefore an effect of the SRAM tap
step's hold-target stop on a different tree, not of the order of E, and
the classes that grew are the ones that the guard and the port-gate feed
address. E was decided for ``electra_wce`` on that basis and on the full
layouts of section 3. No new layout of the derivative was made.

5. Figures
==========

5.1 Targets
-----------

The figures are listed below against the targets of release 1.9 and
release 1.6's figures (runs 24 and 25). Timing is at SS, 0.63 V, 100 C for
setup and at FF for hold. Figures that touch the SRAMs rest on their
typical-only views and are estimates.

=====================================  ==============================  ====================  ====================
Target                                 Limit                           Release 1.6           Run 30
=====================================  ==============================  ====================  ====================
Cell area, spares included             goal at most 6,770 um2          6,809.7 um2           6,757.4 um2
Hold buffers                           at most 1,100, no open output   1,357                 1,046
Phase-bank address and write data      at most 40                      201                   9
Setup, ``func``, SS, 909 ps            goal at least +30 ps            +38.7 ps              +35.8 ps
Setup, ``func``, SS, 1,000 ps          reported                        +129.7 ps             +126.8 ps
Hold, both modes, FF, both grades      goal at least +5 ps             +8.1 ps               +8.8 ps
Slow view ``clk`` minimum period       at most 900 ps                  869.05 ps             873.53 ps
SRAM derate study, 909 ps, with OCV    every class at least 0 ps       setup +39.7 ps,       setup +35.7 ps,
                                                                       hold +8.05 ps         SRAM classes +41.3
                                                                                             ps, hold +8.70 ps
Power on the workload, TT, 1.0 GHz     goal at most 98.99 mW           98.99 mW              98.93 mW
Power on the workload, TT, 1.1 GHz     goal at most 104.89 mW          104.89 mW             104.83 mW
Standard-cell leakage, SS              at most 529.7 uW                529.7 uW              526.1 uW
SLVT share                             at most 6.0%                    2.4%                  2.2%
Static IR drop, 1.1 GHz                goal at most 1.80% of 0.7 V     0.88% (6.16 mV)       0.90% (6.27 mV)
Clock slew at registers, TT            goal at most 28.3 ps            28.3 ps               23.5 ps
Port-register skew, SS and FF          within 20 ps, no tap            14.8 ps, 11.8 ps      12.9 ps, 7.9 ps
``scan_en`` pin capacitance, slow      at most 5 fF                    0.66 fF               3.41 fF
Spare reach, all free / delay taken    at most 30 um                   26.0 um / 26.0 um     26.0 um / 26.0 um
Scan chains                            eight, within one flop          229, 1208, 6 x 1209   229, 1208, 6 x 1209
Hold of sixteen copies, FF             at least 0 ps                   +5.37 ps              +5.41 ps
Throughput, stride 1 and 2             at most 1.05 and 2.10           1.02 and 2.032        1.02 and 2.032
Routed netlist                         equal to the RTL                equal                 equal (sign-off)
Router and judged DRC violations       zero                            0, 0                  0, 0
Abstract                               release 1.6's byte for byte     release 1.3's         equal to both
=====================================  ==============================  ====================  ====================

The worst setup path at 909 ps is the activation input window, as in
release 1.6, and the worst hold path at FF runs from the bias registers of
the control unit into the sequencer:

::

    setup SS  +35.8 ps  act_valid -> u_scatter.port_valid_q
    setup SS  +92.0 ps  u_scatter.act_ready_q -> act_ready
    hold FF   +8.8 ps   u_control.bias1_q[14] -> u_sequencer.layer_bias[46]
    hold SS   +26.5 ps  g_slot[4].tile_value[1] -> g_slot[4].tile_value[0] (scan input)

The power breakdown at TT on the workload is set beside release 1.6's
below.

=====================  ======================  ======================
Power, TT, workload    1.0 GHz, rel. 1.6/30    1.1 GHz, rel. 1.6/30
=====================  ======================  ======================
SRAMs                  77.12 / 77.12 mW        80.86 / 80.86 mW
Clock tree             3.66 / 3.69 mW          4.03 / 4.06 mW
Registers              8.56 / 8.65 mW          9.40 / 9.50 mW
Other logic            9.65 / 9.47 mW          10.60 / 10.40 mW
Total                  98.99 / 98.93 mW        104.89 / 104.83 mW
=====================  ======================  ======================

The clock tree and registers draw 0.1 to 0.2 mW more, from the 13 larger
leaves, their delay buffers and the two feed buffers, and the other logic
0.2 mW less, from 311 fewer hold buffers. The power goals hold with 0.06 mW
to spare in both grades, so they leave no room for a later layout that
adds clock buffers.

The layout is shown below.

.. image:: electra_wce_1_9.png

5.2 Hand-off views
------------------

The 17 views are listed in ``runs/release_1.9_manifest.rst``. The LEF, the
spare list and the revision-cell list equal release 1.6's, and the other
14 views are new. The derivative's side-by-side check, which loads its
views beside ``electra_wce``'s from the build, failed in this run against
release 1.6's manifest, on the four views that moved, and passed once
``SIDE_RELEASE_MANIFEST`` named release 1.9's (commit e6c3f07).

6. What failed
==============

- The record item of both configurations, on the wire length, until
  ``--record`` (section 1).
- The derivative's ``check-side-by-side`` against release 1.6's manifest,
  as planned.

7. Not checked
==============

- Each layout of section 3 is a single build at eight threads, with no
  second seed.
- The A+B+D layout went through the sign-off's slack, clocks and
  placement checks only.
- The input-port class rose by about 47 buffers in both new layouts, and
  was not traced path by path. The likely cause is the balancing of the
  resized activation leaves. In ``make check-port-skew`` the activation
  port registers' mean arrival moved from 10.3 ps before the ``clk`` mean
  to 0.9 ps after it at SS (300.8 against 311.1 ps, then 314.0 against
  313.1 ps) and from 7.7 to 1.0 ps before it at FF, and the input hold
  budgets count from the clock's mean. Hold buffers on the ``act_data``
  port nets themselves rose from 6 to 20, read from the final DEFs.
- The ``scan_en`` pin capacitance rose from 0.66 to 3.41 fF and stays under
  5 fF. The final DEF shows the cause: the timing repair made
  ``rebuffer59`` (BUFx2) the port net's only load, 5.9 um from the pin on
  M5 and M4, where release 1.6's root buffer stood at the pin. The
  derivative's ``scan_root_held`` would hold the root, and was left off for
  ``electra_wce``.
- The cause of bank 0's start near its hold target in the derivative's run
  28 (section 4).
