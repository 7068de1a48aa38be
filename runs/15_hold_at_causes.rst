====================================
Run 15: release 1.2, hold at causes
====================================

1. Cause
========

Release 1.1 kept release 1.0's layout, whose cells were 9.5% hold buffers
(4,146 of 43,533 placed cells, ``make hold-buffers`` on the ECO database).
Laid out again from the merged sources with the flow of release 1.1, the
design came to 3,857 hold buffers (trial T1 below). The diagnosis of run 7
(``08_accumulator_read_register.rst``, section 6) named two causes that
together made up most of them.

- SRAM inputs. Each SRAM input needs the view's 50 ps of hold plus the 8 ps
  uncertainty, against a register one short hop away with about 30 ps of
  clock-to-output at FF. The tree builder put every SRAM clock pin on a leaf
  of its own at the register level, so the inputs missed hold at FF by up to
  26 ps without buffers, and the flow padded every data pin.
- Repair on estimates. Hold was repaired after the clock tree at a 10 ps
  margin and after global routing at 5 ps, on estimated wires, and the
  repair padded ends beyond its margin. On the routes of trial T2, the
  scan-link chains that it had padded to 17 to 34 ps at FF would have met
  hold without them in most cases.

2. Fix
======

Commits dc197b8 and 7bc8569 change the flow, not the RTL.

1. SRAM clock taps (``flow/sram_clocks.tcl``, Specification, section 11.4).
   After the tree is built, each SRAM clock pin's own leaf is fed from
   higher up its branch, half a level at a time, while the setup of the
   macro's inputs at SS stays at or above 95 ps and until their hold at FF
   without buffers reaches 8 ps. ``wclk`` and ``rclk`` of the register files
   are set apart, and the phase-bank wrappers' hold registers stay on the
   register tree.
2. Hold on the routes only (``flow/hold_repair.tcl``). The clock-tree and
   global-route stages repair setup alone. A new stage after detailed
   routing repairs hold on the extracted routes in both modes at both
   corners, only at the ends under a 10 ps margin and only up to it, in
   rounds that route the changed nets, extract and time again, and are
   taken back if timing or a limit got worse. Setup repair aims at 60 ps
   from the tree on, and at 65 ps in this stage, for the release's +60 ps.
3. Control clock late (``flow/cts.tcl``). The control tree ends one buffer
   step (+26 ps at SS) after the core tree's mean arrival in place of about
   2 ps after it, because hold from ``ctl_clk`` to ``clk`` carries the 28 ps
   of the pin-skew rule with no common path, while hold from ``clk`` to
   ``ctl_clk`` had over 40 ps to spare.

3. Trials
=========

The trials share the synthesis, floorplan and placement of the merged
sources and differ from the clock tree on. Their figures are the flow's own
timing after its final extraction, and the hold buffers are counted by
``make hold-buffers``. T3 was also judged by the sign-off's slack check,
which read setup 9 ps better and hold 3 ps worse than the flow.

=====  ===================================================  ========  ========  ========  ========
Trial  Change                                               Hold      Setup SS  Hold FF   Design
\                                                           buffers   (ps)      (ps)      area um2
=====  ===================================================  ========  ========  ========  ========
T1     flow of release 1.1                                  3,857     +25.1     +8.8      13,727
T2     T1 with the SRAM clock taps                          2,519     +38.5     +8.7      13,602
T3     T2, hold repaired on the routes only, 4 ps margin    707       +43.3     +4.0      13,446
T4     T3, setup repair aimed at 60 and 65 ps               706       +80.9     +4.0      13,464
T5     T4, hold margin 6 ps, aimed at the margin            818       +80.9     +6.1      13,475
T6     T5 with the control clock late (4 threads)           696       +75.5     +5.8      n/a
15     T6 with a 10 ps hold margin                          1,121     +75.5     +10.1     13,506
=====  ===================================================  ========  ========  ========  ========

Run 15 is the layout of commit 7bc8569. T5 run again on four threads gave
the same figures as on eight, so T6 was judged against it. The hold margin
went from 6 to 10 ps because sign-off read T5's layout at +3.6 ps, and a
parent's flat timing is expected to read hold a few ps tighter again. That
cost 303 buffers, most of them on scan links whose slack without buffers
lies between -9 and +11 ps at FF.

4. Hold buffers by class
========================

``make hold-buffers`` on release 1.1's ECO database and on run 15's final
database gave the classes below. Release 1.1's column was counted with the
same script, so its hold-register rows are comparable. The "other" row sums
the register-to-register classes of the multiplier arrays, window,
accumulator and transform.

=======================================  ===========  ========
Class                                    Release 1.1  Run 15
=======================================  ===========  ========
fakeram_256x64 address, enables          89           0
fakeram_256x64 write data                968          0
fakeram_256x128 address, enables         50           1
fakeram_256x128 write data               327          3
fakeregfile_128x64 address, enables      111          30
fakeregfile_128x64 write data            591          13
clk to ctl_clk                           9            20
ctl_clk to clk                           488          67
input ports                              506          511
macro read data into the hold register   0            0
hold register into the input window      0            0
scan links                               532          430
other (register to register)             475          46
Total                                    4,146        1,121
Share of the placed cells                9.5%         2.7%
=======================================  ===========  ========

The stage added 1,093 buffers in its first round and 9 in its second, and
took out none (``5_1_hold.log``). The worst slack of each scene before and
after it, read from the extraction, was as follows.

===========  ============  ============  ===========  ===========
Scene        Setup before  Setup after   Hold before  Hold after
===========  ============  ============  ===========  ===========
func SS      +75.5 ps      +75.5 ps      -33.8 ps     +25.1 ps
func FF      +222.6 ps     +221.7 ps     -32.9 ps     +10.1 ps
shift SS     +4,622.5 ps   +4,622.4 ps   -33.8 ps     +25.1 ps
shift FF     +4,779.0 ps   +4,778.9 ps   -32.9 ps     +10.1 ps
===========  ============  ============  ===========  ===========

In the shift mode the flow's timer passes no clock edge through a clock
gate whose test enable is held at 1, so the registers behind the gates go
untimed there, where the sign-off times them. The sign-off's timing of the
final database therefore decides (section 6).

The classes that keep buffers were read on samples of their chains at FF,
the slack without a chain taken as the endpoint's slack less the chain's
delay.

- Input ports (511). The min input delay of 0 counts from the early mean
  clock arrival and the capture from the register's late arrival, with no
  common path between them. For ``act_data[54]`` into
  ``u_scatter.port_data_q[54]`` the data leaves at 166.2 ps and reaches the
  register at 192.7 ps without its two buffers, against a required 202.9 ps
  (capture clock 189.2 ps, 8 ps uncertainty, 5.7 ps hold). The 32 chains
  sampled miss by 0.7 to 8.8 ps without buffers. The budget and the pins
  stay as specified, and the port registers are already within 17 ps of
  the mean, so the class keeps its buffers.
- Scan links (430). Links between two clock leaves carry the skew between
  the leaves, with common path only down to their branch point. The 38
  chains sampled lie between -8.8 and +10.8 ps without buffers, so the
  10 ps margin gives most of them one buffer. With the 6 ps margin of T5
  the class held 180.
- ``ctl_clk`` to ``clk`` (67). No common clock path, and 28 ps of
  uncertainty. With the control clock late the sampled chains lie between
  -2.5 and +12.7 ps without buffers.
- ``clk`` to ``ctl_clk`` (20). Four flags that the control domain samples
  from the core (``load_done_seen_q``, ``layer_done_seen_q`` and
  ``core_reset_flag_q`` among them) miss by 30 to 32 ps without buffers
  since the control clock is late. Five buffers each meet them.
- Register files (43). The write port of slice 1 row 0 stayed on its leaf,
  since its inputs' setup was already under the 95 ps floor, and that of
  slice 1 row 1 reached -2.7 ps of its 8 ps target. Their address inputs
  miss by up to 11.1 ps without buffers.
- Multiplier arrays, window and other register classes (46). These met
  hold on the routes, as run 7's diagnosis foresaw, but for a few paths
  between gated subtrees.

5. SRAM clocks and study
========================

``make sram-clocks`` read the clock arrival at every SRAM clock pin against
the mean of the 8,425 ``clk`` flops, from the extracted final database. The
mean advance of each kind is listed below (mid arrival, the mean of the late
and early arrival under the derates).

===================  ========  ========  ========  ==================
Kind                 SS (ps)   TT (ps)   FF (ps)   Release 1.1, SS/FF
===================  ========  ========  ========  ==================
Register mean        305.4     222.0     174.9     276.2 / 153.6
Phase bank clk       +49.7     +35.7     +27.9     -0.9 / -2.1
Weight SRAM clk      +24.1     +15.8     +11.2     -2.8 / -4.9
Register file wclk   +31.3     +21.6     +16.2     +3.2 / -0.9
Register file rclk   +24.0     +15.8     +11.2     +6.0 / +1.2
===================  ========  ========  ========  ==================

The SRAM derate study (``make sram-study``) ran on the final database with
run 15's parasitics. Its classes in the functional mode are listed below,
as the sign-off timing of the constraints and with the kit's ratios and
the cells' OCV kept on the SRAMs (study+OCV), in ps. Every class meets.

=======================================  ===========  ===========  ===========  ===========
Class                                    Release 1.1  Release 1.1  Run 15       Run 15
\                                        sign-off     study+OCV    sign-off     study+OCV
=======================================  ===========  ===========  ===========  ===========
Setup at SS
Weight read to weight transform          131.3        43.6         169.8        82.0
Accumulator add to write data            123.7        88.3         94.6         59.2
Into fakeregfile_128x64 write pins       105.0        69.6         87.8         52.5
Into fakeregfile_128x64 read pins        524.5        489.2        545.1        509.7
Into fakeram_256x64                      191.5        156.1        275.4        240.0
Into fakeram_256x128                     390.5        355.2        483.9        448.5
Bank read to input window                504.9        417.2        558.4        470.7
Macro read data into the hold register   670.4        582.6        727.9        640.1
Hold register into the input window      677.9        677.9        665.6        665.6
Accumulator read                         636.0        548.3        649.7        561.9
Multiplier array                         85.6         85.6         82.0         82.0
Every endpoint                           83.6         43.6         82.0         52.5
Hold at FF
Into fakeram_256x64                      14.8         18.1         10.1         13.3
Into fakeram_256x128                     12.8         16.1         8.9          12.1
Into fakeregfile_128x64 write pins       19.4         22.6         9.1          12.3
Into fakeregfile_128x64 read pins        20.2         23.5         9.7          12.9
Macro read data into the hold register   171.1        127.8        139.8        96.5
Hold register into the input window      24.6         24.6         27.0         27.0
Bank read to input window                186.7        143.4        159.2        115.9
Ctl_clk to clk                           28.9         28.9         7.7          7.7
Every endpoint                           7.5          7.5          7.7          7.7
=======================================  ===========  ===========  ===========  ===========

The tightest SRAM class is now the register-file writes, +52.5 ps with OCV
kept (release 1.1: the weight read, +43.6 ps). Their setup fell from the
placement estimate at the tree to sign-off as hold buffers joined the add
into the write data, 13 of them at the 10 ps margin against 5 at 6 ps
(T5's study read +75.9 ps). The macros' inputs now meet hold with 9 to
10 ps in sign-off and almost no buffers. All study figures rest on the
typical-only SRAM views and are estimates.

6. Sign-off
===========

``signoff run signoff/electra_wce.toml --record`` on run 15's database ended::

    PASS  slack        36 of 36 items passed, 401 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=6662.6 ... power_mw=98.912 period_ns=1
             setup_slack_ns=0.082141 hold_slack_ns=0.007707 ...
    SIGNOFF PASS electra_wce: 28 passed; not applicable: frozen, antenna,
             rebuilt, levels, faults, record

Setup is +82.1 ps (functional mode, SS, multiplier array) and hold +7.7 ps
(FF, ``bias0_q[24]`` in the control registers into the sequencer's layer
capture, ``ctl_clk`` to ``clk``). TT hold is +15.2 ps. The clock slew at TT
is at most 23.1 ps, the port registers of ``clk`` are within 16.9 ps of
their mean at SS, and the static drop is 1.80% (``VDD``). ``make
own-checks`` then passed every check, among them the abstract against
release 1.1's manifest and the hold-buffer count::

    CHECK PASSED: abstract equal to the manifest's byte for byte
    CHECK PASSED: 1121 hold buffers, at most 2000
    OWN CHECKS PASSED: check-scan check-reset check-vt check-util
        check-port-skew check-copies check-handoff-sdc check-abstract hold-buffers

7. Not checked
==============

The sample paths of section 4 were read at FF in the functional mode only,
and the slack without a chain is an estimate from the chain's delay, not a
timing run without it. The hold margin that a parent's flat timing needs
was not measured here. Trials T1 to T6 were not signed off, except T3's
slack check. The study's SRAM ratios and the SRAM views are estimates.
