===========================================
Runs 8 and 9: registered accumulator read
===========================================

1. Cause
========

The worst setup path of run 7 was the accumulator's read-modify-write in one
cycle: register-file read data, through the 32-bit adder, into the write data
of the same register file, +22.2 ps at SS in the sign-off. Both ends of that
path are arcs of the register file's typical-only view (0.7 V, 25 C), which
the constraints carry at SS with 10% added.

The SRAM derate study (``make sram-study``, ``study/sram_derate.tcl``)
replaces that 10% by the kit's own corner ratios, measured on the LVT flop
and on ``BUFx4_ASAP7_75t_L`` at mid-table slew and load by
``study/liberty_ratios.py``. It is a study and stays out of the sign-off
constraints. The figures below come from the LVT SEQ libraries of 220123 and
the INVBUF libraries of 220122 at SS, TT and FF.

======================================  ========  ========  ========  ======  ======
Table (40 ps slews, ps)                 SS        TT        FF        SS/TT   FF/TT
======================================  ========  ========  ========  ======  ======
DFFHQNx1 CLK to QN, rise (5.76 fF)      92.630    65.120    48.086    1.4225  0.7384
DFFHQNx1 CLK to QN, fall (5.76 fF)      90.186    63.022    46.633    1.4310  0.7399
BUFx4 A to Y, rise (23.04 fF)           64.300    46.688    35.703    1.3772  0.7647
BUFx4 A to Y, fall (23.04 fF)           64.538    47.972    37.421    1.3453  0.7801
DFFHQNx1 setup, rising data             11.406    6.680     4.453     1.7076  0.6667
DFFHQNx1 hold, falling data             19.462    13.359    12.500    1.4568  0.9357
======================================  ========  ========  ========  ======  ======

The largest and smallest delay ratios give the late and early clock-to-output
scale at each corner (SS 1.4310 and 1.3453, FF 0.7801 and 0.7384). The setup
and hold checks of the SRAMs (50 ps in their view) are scaled by the flop's
ratios. The flop's other two check figures are under 5 ps at TT, inside the
step noise of the tables, and are not used. The "study+OCV" column also keeps
the 5% OCV of every other cell on the SRAM delays.

On run 7 the accumulator path missed by 86.6 ps under the study, and by
102.2 ps with OCV kept. The register-file read into the sum register missed
by 25.4 ps. Every other class met.

2. Fix
======

Commits 0bbd5c7 and ddeaaa5 issue the partial-sum read one advance cycle
earlier, from the product stage, and register its data, so the adder starts
from a flop. The result latency is unchanged. A tile whose address is
written at the edge of its own read (a one-tile band row at stride 1, whose
tiles are two slots apart) takes the sum register into the read register.
The forward at the adder for tiles one slot apart was dropped, because the
head never issues them and a copy with it held at 0 passed every run
(design review finding R11, Electra-WCE Specification, section 5.3).
``test=forward`` sweeps one- and two-cycle ``res_ready`` drops and
``act_valid`` holes over every cycle of layers of one tile per band row, and
failed on a copy that lost the forward flag in a stall.

3. Run 8: outline goal missed
=============================

The first whole sign-off after the change (layout of commit d9c15cb) failed
two checks::

    FAIL  goals        2 of 3 items passed, 0 s
    FAIL  record       13 of 16 items passed, 0 s
    figures: ... die_area_um2=24901 core_area_um2=24210 ...

The floorplan still sized the core from the netlist at 53%, so the 258 added
registers grew the die to 129.168 x 192.780 um (24,901 um2), over the
outline goal of 24,750 um2. The record check failed because the figures had
moved from run 7 and the run did not write them. Commit b6dac07 holds the
core at the 126.576 x 190.080 um fixed at RTL freeze, which starts at 53.3%
utilization with the new cells.

4. Run 9: sign-off
==================

The whole sign-off with ``--record`` on the layout of commit b6dac07 ended::

    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_s1_cycles_per_tile=1.02 bench_s2_cycles_per_tile=2.032 synth_cells=35199
      die_area_um2=24748 core_area_um2=24060 cell_area_um2=6795.9 wire_length_um=3.0789e+05
      power_mw=99.103 period_ns=1 setup_slack_ns=0.086039 hold_slack_ns=0.00736 ...
    SIGNOFF PASS electra_wce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

All own checks passed on the same layout and its hand-off views, among them
the new read-back of the stand-alone constraints. The worst path of each
mode and corner in the sign-off reports is listed below.

=====  ======  =====  ========  ==============================================================
Mode   Corner  Check  Slack     Path
=====  ======  =====  ========  ==============================================================
func   SS      setup  +86.0 ps  slot 7 ``tile_value[2]`` to ``product[20]``, multiplier, slice 0
func   SS      hold   +26.7 ps  slot 13 ``tile_value[1]`` to ``weight[8]`` scan input, slice 1
func   FF      setup  +214.2    ``act_data[120]`` to ``u_scatter.port_data_q[120]``
func   FF      hold   +7.4 ps   ``axi_wstrb[3]`` to ``u_control.w_strb_q[3]``
shift  SS      setup  +4.61 ns  ``wgt_valid`` to ``u_loader.take_channel[1]``
shift  SS      hold   +26.7 ps  as func
shift  FF      setup  +4.78 ns  ``wgt_valid`` to ``u_loader.take_channel[1]``
shift  FF      hold   +7.4 ps   as func
=====  ======  =====  ========  ==============================================================

The figures against run 7 are given below.

=============================  ==============  ==============
Figure                         Run 7           Run 9
=============================  ==============  ==============
Registers at synthesis         8,340           8,596
Cells at synthesis             34,936          35,199
Placed cells                   41,983          42,742
Cell area                      6,647 um2       6,796 um2
Utilization at the floorplan   53.4%           53.7%
Worst setup, func SS           +22.2 ps        +86.0 ps
Worst hold, func FF            +7.1 ps         +7.4 ps
Power on the workload          98.4 mW         99.1 mW
Static drop, worst rail        1.80%           1.80%
=============================  ==============  ==============

The utilization is that of ``check-util``, which counts the tap cells. Without
them run 9 starts at 53.3%.

5. Study before and after
=========================

The study ran on the routed database and the sign-off parasitics of each
run, in the ``func`` mode. The sign-off column is the study script's own
timing with the constraints as written. It is within 1.3 ps of the sign-off
command at the worst endpoint of run 7. Slacks in ps.

=================================  ===========  ===========  ===========  ===========  ===========  ===========
Class, setup at SS                 Run 7        Run 7        Run 7        Run 9        Run 9        Run 9
\                                  sign-off     study        study+OCV    sign-off     study        study+OCV
=================================  ===========  ===========  ===========  ===========  ===========  ===========
Accumulator read-modify-write      20.94        -86.60       -102.20      n/a          n/a          n/a
Accumulator read                   n/a          n/a          n/a          635.80       563.64       548.04
Accumulator add to write data      n/a          n/a          n/a          126.00       90.62        90.62
Bank read to input window          503.21       431.05       415.45       504.92       432.77       417.17
Weight read to weight transform    99.40        27.24        11.64        131.60       59.44        43.85
Into fakeram_256x64                180.74       145.36       145.36       191.55       156.17       156.17
Into fakeram_256x128               459.14       423.76       423.76       391.20       355.82       355.82
Into fakeregfile_128x64            20.94        -86.60       -102.20      108.24       72.86        72.86
Advance to SRAM enables            410.70       375.32       375.32       434.38       399.00       399.00
Advance to clock-gate enables      251.25       251.25       251.25       177.25       177.25       177.25
Input port to register             129.52       129.52       129.52       115.64       115.64       115.64
Register to output port            131.39       131.39       131.39       140.65       140.65       140.65
Multiplier array                   36.29        36.29        36.29        85.99        85.99        85.99
clk to ctl_clk                     575.56       575.56       575.56       582.53       582.53       582.53
ctl_clk to clk                     347.57       347.57       347.57       248.04       248.04       248.04
Other                              46.79        -25.37       -40.97       102.16       102.16       102.16
Every endpoint                     20.94        -86.60       -102.20      85.99        59.44        43.85
=================================  ===========  ===========  ===========  ===========  ===========  ===========

=================================  ===========  ===========  ===========  ===========  ===========  ===========
Class, hold at FF                  Run 7        Run 7        Run 7        Run 9        Run 9        Run 9
\                                  sign-off     study        study+OCV    sign-off     study        study+OCV
=================================  ===========  ===========  ===========  ===========  ===========  ===========
Accumulator read-modify-write      178.81       146.80       138.75       n/a          n/a          n/a
Accumulator read                   n/a          n/a          n/a          177.78       142.56       134.51
Accumulator add to write data      n/a          n/a          n/a          18.74        21.96        21.96
Bank read to input window          186.11       150.88       142.83       186.67       151.44       143.39
Weight read to weight transform    171.27       136.04       127.99       177.23       142.00       133.95
Into fakeram_256x64                14.44        17.65        17.65        14.83        18.05        18.05
Into fakeram_256x128               9.30         12.52        12.52        12.03        15.24        15.24
Into fakeregfile_128x64            16.85        20.06        20.06        16.44        19.66        19.66
Advance to SRAM enables            23.49        26.70        26.70        37.64        40.86        40.86
Advance to clock-gate enables      96.51        96.51        96.51        89.82        89.82        89.82
Input port to register             7.14         7.14         7.14         7.32         7.32         7.32
Register to output port            43.94        43.94        43.94        44.60        44.60        44.60
Multiplier array                   10.44        10.44        10.44        9.74         9.74         9.74
clk to ctl_clk                     15.51        15.51        15.51        13.75        13.75        13.75
ctl_clk to clk                     18.90        18.90        18.90        30.48        30.48        30.48
Other                              9.09         9.09         9.09         8.33         8.33         8.33
Every endpoint                     7.14         7.14         7.14         7.32         7.32         7.32
=================================  ===========  ===========  ===========  ===========  ===========  ===========

Under the study every class of run 9 meets. The tightest SRAM class at SS is
the weight read into the weight transform, +43.9 ps with OCV kept, and it was
left as it is. At FF the kit's hold ratio (0.9357) lowers the SRAM hold
checks below the view's 50 ps, so the SRAM input classes read a few ps better
than in the sign-off. The shift mode gave the same hold figures and more than
4.5 ns of setup slack. All study figures rest on the typical-only views and
are estimates. Run 7's tables were made by the study script of commit
4edd0fc, which had one accumulator class, and run 9's by that of commit
37cb697.

6. Hold buffers by class
========================

``make hold-buffers`` (``flow/report_hold_buffers.tcl``) counts the
buffers that hold repair inserted (instances ``hold<N>``) by the pins that
each chain of them drives. A chain that reaches several classes counts under
the first in the table's order. Run 9 holds 4,115 hold buffers, 9.6% of its
42,742 cells.

=====================================  =======  ======  ======
Class                                  Buffers  Share   Chains
=====================================  =======  ======  ======
fakeram_256x64 write data              968      23.5%   259
fakeram_256x64 address and enables     89       2.2%    36
fakeram_256x128 write data             327      7.9%    131
fakeram_256x128 address and enables    50       1.2%    14
fakeregfile_128x64 write data          591      14.4%   262
fakeregfile_128x64 address, enables    111      2.7%    37
ctl_clk to clk                         463      11.3%   134
clk to ctl_clk                         9        0.2%    5
Input ports                            506      12.3%   268
Scan links                             526      12.8%   454
Multiplier arrays                      328      8.0%    325
Input window                           57       1.4%    57
Rest (sequencer, transform, others)    90       2.2%    72
Total                                  4,115    100%    2,054
=====================================  =======  ======  ======

The diagnosis below was made on run 7 (3,791 buffers), whose classes have
the same shape, by timing sample paths of each class at FF with the sign-off
parasitics.

- SRAM inputs (2,136 buffers in run 9). These are real misses. Every SRAM
  input needs the view's 50 ps of hold plus 8 ps of uncertainty at every
  corner, while its data comes from a register one short hop away. The SRAM
  clock pins were found within -4 to +6 ps of the register mean at FF, so
  the clock tree is not the cause.
- ``ctl_clk`` to ``clk`` (463). No common clock path exists between the two
  clock ports, and the 28 ps inter-clock hold uncertainty of the pin-skew
  rule applies. Most end at the sequencer's layer registers.
- Input ports (506). The minimum input delay of 0 is taken against the early
  arrival of the reference register, and the capture against the late
  arrival, with no common-path credit.
- Scan links (526). Links that cross clock leaves. No link within one leaf
  has a buffer, and with about one crossing per leaf already, reordering
  cannot remove them.
- Multiplier arrays and window (385). Register-to-register transfers between
  different gated subtrees. In run 7 none of them failed without its buffers
  at final parasitics.

In run 7, 964 of the 975 buffers added after global routing sat on paths
that already met the 5 ps repair margin at that stage, and about 1,670
buffers in all sat on chains that would still meet hold at 0 ps without
them. The repair pads paths beyond its margin, which is a behaviour of the
repair and not of a design class. The cheap changes that the diagnosis found
are listed as estimates from a simple model of run 7 and were not made:
aligning ``ctl_clk`` on ``clk`` in the clock-tree step (about 50 to 80
buffers), and a repair that pads only missed endpoints (600 to 960 at global
route). Moving the SRAM clock pins one leaf earlier (about 800 to 1,000) would
cost setup into the register files and once gave hold misses of up to 117 ps,
so it needs a trial layout. No class was changed at its cause.

7. Not checked
==============

The study times the SRAMs with ratios of the kit's flop and buffer, not with
a characterized SRAM view at SS or FF. It was run in the ``func`` and
``shift`` modes only at SS and FF. The hold-buffer savings are model
estimates, and no layout was built to test them.
