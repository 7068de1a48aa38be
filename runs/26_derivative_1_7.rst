=====================================================
Run 26: electra_wce_1ch, layout of release 1.7
=====================================================

1. Run
======

Run 26 lays out and signs off ``electra_wce_1ch``, the engine at
``OUT_CHANNELS`` = 1 under its own top, with ``make BLOCK=electra_wce_1ch``
into ``build/electra_wce_1ch`` and ``clk`` at 1,000 ps. The block's own
synthesis gave 24,346 cells, of which 6,699 are registers, and 8,520.7 um2,
of which 4,775.2 um2 are the seven SRAMs. That leaves 3,745.5 um2 of
standard cells, or 4,330.9 um2 with every flop counted as its scan twin,
which is the area line of the floorplan stage (Specification, section 9).

This record holds the floorplan's reasoning, the failures of the first
layouts and their fixes, the trace of release 1.6 on its final database
that set the derivative's order of clock steps, and the hold-buffer bound of
the derivative, derived class by class.

2. Floorplan
============

The outline is derived in the Specification, section 10.6.1: 53% of
(4,330.9 + 4,775.2) um2 at 1.5 to 1 gives a core of 107.028 x 160.380 um
on whole sites and rows (53.05% starting utilization) and a die of
109.188 x 162.540 um (17,747 um2) with the pin margin of ``electra_wce``.
The floorplan check read 53.5% at the floorplan, tap cells included,
within its band of 52% to 55%.

The four phase banks are 42.0 um tall each, so one west column would need
168 um of a 160.4 um edge. They stand in two pairs at the north-west and
south-west corners, EE and EO in the north and OE and OO in the south, each
pair two columns wide and every bank mirrored with its pins facing east.
The columns stand two halos (4 um) apart, and the outer column's pins reach
the logic over the inner column on M5 and M6, which the banks leave free,
since they obstruct M1 to M4 only. The 76.4 um between the pairs takes the
activation pins on M6 at the middle of the west edge, as in
``electra_wce``, their input registers, the scatter and the input window.
No bank stands beside the activation band, so the input registers' region
starts at the west core edge. After placement the first activation
register lay at most 17.2 um from its pin, against a limit of 30 um.

The one weight SRAM stands at the north edge, centred between the bank
pairs and the accumulators with its pins facing west, which leaves the
south edge to the AXI4-Lite, weight, clock and reset pins from the
south-west pair to 16 um short of the south-east corner, and to the scan
ports in those last 16 um. The two accumulator SRAMs are stacked in the
north-east corner with their pins facing west, and the result pins sit on
the east edge below them. No SRAM is quarter-turned, because a turned
SRAM lays its M4 pins along an edge that the router cannot reach.

3. First layouts
================

3.1 Accumulator pins
--------------------

The first layout placed the accumulator SRAMs against the east core edge.
An M5 track then lay over their pin column, 213 pins 0.158 um apart. The
router took every pin straight up on that track, and left 581 shorts and
spacing faults at those pins.

The accumulators of ``electra_wce`` stand with their pin column a third of
an M5 pitch (0.016 um) east of an M5 track, and there the router leaves
each pin west on its own M4 track. Commit 59c4c96 moves the derivative's
accumulators west onto the first such place.

3.2 Port-tap clearing on the tree stage
---------------------------------------

The tree stage clears the port registers' clock nets twice, once after
the tree is built and once after the scan chains are restitched. On the
derivative the second clearing left two taps on a copy that the first
clearing had made, which carried port registers once the chains were
restitched, and the stage stopped. A first trial of the tree stage in
release 1.6's order, with the SRAM clock taps before the restitching,
failed the same way, so the failure did not come from the derivative's
order.

Commit d9c5fa2 repeats the clearing in up to three rounds, so that a tap
left on such a copy moves again, onto a copy of the copy. The stage still
fails if a tap is left after the third round.

3.3 Order of the SRAM clock taps
--------------------------------

The derivative moves its SRAM clock taps after the last clearing
(``sram_taps_after_clearing``, commit 37d8339), for the reason that section
4 gives. On release 1.6's placement this order left three first-clearing
copies with no load (trial E of section 4.4), and the hold-buffer report
fails on an open buffer output. Commit 59c4c96 removes clock buffers left
with no load after the SRAM taps. ``electra_wce`` keeps release 1.6's
order, so that its layout and views stay those of the release.

4. Release 1.6 traced on its final database
===========================================

4.1 Method
----------

The trace read release 1.6's database, whose 17 hand-off files equal the
SHA-256 sums of ``runs/release_1.6_manifest.rst``, and release 1.5's, which
run 25 rebuilt from commit bdd2fcc with every view equal to its manifest.
Timing used the layout tool with the flow's corner setup, the functional
constraints at 909 ps and each database's own final SPEF. The tree-stage
databases were timed on the placement estimate. The layout flow of commit
8850b56 was also run again from a copy of release 1.6's placed database,
on four threads. That rerun reproduced the release: the DEFs from the tree
stage to the final stage match byte for byte apart from their header
lines, with 1,357 hold buffers, phase banks 0 and 1 at +5.3 and +7.3 ps
and an activation port skew of 14.8 ps. The trial figures of section 4.4
can therefore be set against release 1.6 directly.

4.2 Cause of the lost bank advance
----------------------------------

The SRAM tap step put the tap buffers of banks 0 and 1
(``clkbuf_leaf_26_clk_tap`` and ``clkbuf_leaf_27_clk_tap``, step 2+d) on
``clkbuf_2_2__f_clk_taps_net``, the copy of ``clkbuf_2_2__f_clk`` that the
first clearing had made. The gate-tap step, which runs just after it, then
moved 24 late clock gates up their branches, and all of them landed on
that net: the entry gates of ``u_scatter.g_buffer[1]`` and of seven
``u_scatter`` queue entries, and the row gates of ``u_window.g_bank[0]``
and ``g_bank[1]``. The net's load rose from 4 pins (16 fF) to 28 pins
(75 fF). Neither step times again the SRAM pins or the gates that were
moved before. The second clearing then moved the same 27 loads, unchanged,
to ``clkbuf_2_2__f_clk_taps_taps``, a BUFx12 fed from
``clkbuf_1_1__f_clk``.

An in-memory test on the tree-stage database, at SS on the placement
estimate, separates the two steps:

::

    as written (after the second clearing)   mean 336.1  g_bank[0] 329.5 (adv  +6.6)  g_bank[1] 327.0 (adv  +9.2)  ..._taps_taps_net: 27 loads 72.8 fF slew 91.2
    second clearing undone                   mean 336.1  g_bank[0] 330.1 (adv  +6.1)  g_bank[1] 327.5 (adv  +8.6)  clkbuf_2_2__f_clk_taps_net: 28 loads 75.0 fF slew 93.6
    second clearing undone, gate taps off    mean 335.3  g_bank[0] 284.3 (adv +51.0)  g_bank[1] 281.1 (adv +54.1)  clkbuf_2_2__f_clk_taps_net: 4 loads 16.2 fF slew 29.3
    gate taps on a copy of their own         mean 334.7  g_bank[0] 286.0 (adv +48.7)  g_bank[1] 282.9 (adv +51.8)

On the final database at SS, with its SPEF, bank 0's clock passes the
loaded buffer, whose stage alone takes 77.7 ps:

::

    clkbuf_1_1__f_clk             BUFx12   10 loads  late 147.3  slew 51.5  36.8 fF
    clkbuf_2_2__f_clk_taps_taps   BUFx12   27 loads  late 225.0  slew 89.1  71.3 fF
    clkbuf_leaf_26_clk_tap        BUFx4     1        late 288.4
    g_bank[0].u_bank.u_macro/clk                    late 329.5

Release 1.5 reaches the same pin at 271.4 ps, through ``clkbuf_2_2__f_clk``
(12 loads, 25.1 fF).

4.3 Other regressions of release 1.6
------------------------------------

The class "other" of the hold-buffer report rose from 20 buffers in release
1.5 to 130. Of these, 104 lie on ``u_scatter``, on 100 paths from the
activation input registers ``u_scatter.port_data_q`` under
``u_scatter.u_port_gate`` through one inverter to
``u_scatter.g_buffer[1].entry_q``. In release 1.5 both gates hung on
``clkbuf_leaf_2_clk``. In release 1.6 their clocks part at
``clkbuf_1_1__f_clk``, because the tree builder hung the ``g_buffer[1]``
gate on a deep leaf 29.5 ps late at SS, and the gate-tap step moved it
onto the loaded net of section 4.2. The balancing of the port branches
keeps the port registers at their interface's mean, so the gap ends up as
hold at the capture registers. The final database at FF reads:

::

    1.6 launch : clkbuf_1_1__f_clk 71.4 > clkbuf_leaf_2_clk 96.0 > clkbuf_leaf_9_clk 112.2 > u_port_gate GCLK 122.9 > port_data_q[32]/CLK 160.1
    1.6 capture: clkbuf_1_1__f_clk 80.4 > clkbuf_2_2__f_clk_taps_taps (27 loads, 78.6 fF, slew 51.5, delay 46.0) 126.4
                 > g_buffer[1] entry gate GCLK 154.1 > entry_q[32]/CLK 200.2;  CRPR -9.0;  slack +24.8 with hold5466, hold5467 (21.0 ps)
    1.5 launch : clkbuf_leaf_2_clk 92.9 > u_port_gate GCLK 114.4 > port_data_q[32]/CLK 149.5
    1.5 capture: clkbuf_leaf_2_clk 104.9 > g_buffer[1] entry gate GCLK 132.0 > entry_q[32]/CLK 178.7;  CRPR -12.0;  slack +18.2, no buffer

Ten more buffers lie between ``u_sequencer.u_head_gate`` and the control
gates of both slices. Release 1.5's gate taps had advanced those gates,
and release 1.6's new tree put them within the 25 ps bound of the gate
taps, which left them in place. The clearing played no part in them.

The clock slew at the registers rose from 23.1 to 28.3 ps at TT. The nine
worst leaves, 24.4 to 28.8 ps on the trace's own TT measure, all belong
to the gated tree of ``u_scatter.u_port_gate``, which holds the 130
activation port registers. All ten of its leaves are BUFx4 in release 1.6,
from the tree stage on, where release 1.4's tree stage had BUFx8. None of
the flow's own tree edits touches them. Why the tree builder chose BUFx4
there was not found.

4.4 Trials from release 1.6's placement
---------------------------------------

Each trial is one layout from the tree stage on, from release 1.6's placed
database on four threads. None went through the sign-off.

- A: the gate-tap step refuses a step that makes any SRAM clock pin, or the
  first sink of a gate already moved, more than 3 ps later at SS on the
  estimate. It refused 246 steps.
- B: A, and the ``u_scatter.g_buffer[1]`` entry gate fed through a copy of
  the port gate's feed buffer, from the net above the port-tap levels
  (``clknet_leaf_2_clk``, level 5).
- C: before the SRAM taps, every leaf buffer whose slew on the estimate is
  above 34 ps at SS takes the next size of the tree's buffer list. Seven
  leaves of ``_09485_`` were resized.
- D: B and C, with the tree builder's own leaf aim of 32.6 ps. Ten leaves
  were resized.
- E: the flow of commit 37d8339 with ``sram_taps_after_clearing`` set to 1,
  the derivative's order, on release 1.6's placement. Banks 0 and 1
  stepped to level 3+d.

The hold buffers by class and the main figures are listed below. The base
column is the rerun of section 4.1, which equals release 1.6.

===================================  =============  ===========  ===========  ===========  ===========  ===========  ===========
Figure                               Release 1.5    Base         A            B            C            D            E
===================================  =============  ===========  ===========  ===========  ===========  ===========  ===========
Hold buffers, total                  1,264          1,357        1,069        1,087        1,313        978          1,293
Phase-bank address and write data    78             201          9            3            200          4            0
Register-file write data             548            354          379          379          354          377          366
Input ports                          296            328          313          367          284          272          380
Other, ``u_scatter``                 0              104          93           1            124          50           130
Other, ``u_window``                  83             96           22           69           80           25           20
Other, multiplier arrays             45             92           82           84           88           78           185
Banks 0 and 1, advance at SS (ps)    +38.7, +40.5   +5.3, +7.3   +44.6,       +45.5,       +5.6, +7.6   +45.7,       +69.0,
                                                                 +46.7        +47.7                     +47.8        +70.8
Final-stage setup, SS, 909 ps                       +36.4 ps     +35.4 ps     +36.6 ps     +36.6 ps     +32.8 ps     +29.1 ps
Final-stage hold, FF                                +10.1 ps     +10.2 ps     +10.1 ps     +10.1 ps     +10.1 ps     +10.2 ps
Activation port skew, SS                            14.8 ps      10.9 ps      8.2 ps       17.2 ps      13.6 ps      15.2 ps
Clock slew at registers, TT          23.6 ps        28.8 ps                                24.8 ps      24.3 ps
Design area, macros included (um2)                  13,653       13,635       13,626       13,651       13,604       13,611
===================================  =============  ===========  ===========  ===========  ===========  ===========  ===========

The slew row is the trace's own TT measure, which reads about 0.5 ps above
the sign-off's. Run 20 found that hold counts move by tens to hundreds
from one layout to the next, and the classes that no trial touches, such
as the input ports (272 to 380), show that movement here.

In A most late gates stay late, yet the ``u_window`` buffers fell from 96
to 22. In C the faster port-register leaves launch earlier, so
``u_scatter`` rose to 124, and the leaf sizing must come with B. D's stage
setup is 3.6 ps below the base, which is unverified against the +30 ps of
the 1.1 GHz grade at sign-off, and its area is 49 um2 below the base, which
was not checked at sign-off either. E gives the banks more advance than
release 1.5 had, but ``u_scatter`` rose to 130, the multiplier arrays to
185, the stage setup at SS fell to +29.1 ps, and its final layout held
three clock buffers with no load (``clkbuf_4_3__f_clk_taps``,
``clkbuf_5_0__f_clk_taps`` and ``clkbuf_6_3__f_clk_taps``), first-clearing
copies that the moved SRAM taps had left empty, so ``make hold-buffers``
failed with "CHECK FAILED: 3 buffer or delay cell outputs drive nothing".

4.5 Changes taken into the derivative's flow
--------------------------------------------

The changes that the trace proposed are listed below with their state in
this release.

=========================================================  ===================================
Change                                                     State
=========================================================  ===================================
SRAM clock taps after the last clearing (trial E)          taken, commit 37d8339, for
                                                           ``electra_wce_1ch`` alone
Clock buffers with no load removed after the SRAM taps     taken, commit 59c4c96
Gate-tap guard on SRAM pins and moved gates (trial A)      not taken in this release
Capture gate of the port registers fed from above the      not taken in this release
port-tap levels (trial B)
Leaf buffers above the tree builder's aim upsized          not taken in this release
(trials C and D)
=========================================================  ===================================

The order alone does not take the gate-tap load off the tree. In trial E
it cost about 7 ps of stage setup at SS on release 1.6's placement and left
``u_scatter`` at 130 buffers. The guard and the port-gate feed together
were not tried with it.

4.6 Correction of run 24, section 4
-----------------------------------

The run 24 record gives the second pass of the port-tap clearing as the
cause of the lost advance of banks 0 and 1, and proposes to run the SRAM
clock steps again after that clearing or to keep the clearing off SRAM
tap chains. The trace shows that the gate-tap step took the advance, by
loading the SRAM tap net with 24 late gates. Undoing the second clearing
moves bank 0 by 0.6 ps, and taking the gate-tap loads off the net gives
about 46 ps back. Keeping the clearing off SRAM tap chains would not help.
Running the SRAM taps after the last clearing does help, but because they
then run after the gate taps and step past the loaded net, not because
they run after the clearing.

5. Hold-buffer bound
====================

The bound of 4.0% of the standard cells is derived below from the classes
of release 1.6 (run 24's layout, read by ``make hold-buffers`` on run 25's
database, which equals it). A class tied to the channel slice is halved,
and every other class is kept, because the derivative has the same four
phase banks, ports, clocks, input window and eight scan chains.

============================================  ==========  ==================  ==========
Class                                         Run 24      With one channel    Estimate
============================================  ==========  ==================  ==========
fakeram_256x64 address and write data         201         same                201
fakeram_256x128 address                       0           halved              0
fakeregfile_128x64 address                    32          halved              16
fakeregfile_128x64 write data                 354         halved              177
clk to ctl_clk, ctl_clk to clk                102         same                102
input ports                                   328         same                328
hold register into the input window           1           same                1
scan links                                    21          same                21
other, slice control and accumulators         14          halved              7
other, multiplier arrays                      92          halved              46
other, ``u_scatter``                          104         same                104
other, ``u_sequencer`` and ``u_transform``    12          same                12
other, ``u_window``                           96          same                96
Total                                         1,357                           1,111
============================================  ==========  ==================  ==========

The release 1.6 database holds 42,539 standard cells, spares included, of
which 1,357 are hold buffers (3.2%), from 36,616 cells at synthesis. Its
cells other than hold buffers are therefore 12.5% more than synthesis gave.
At the same growth the derivative's 24,346 cells become about 27,380, and
with the 1,111 hold buffers of the estimate about 28,490, of which the
buffers are 3.9%. The bound of 4.0% allows about 1,140, so it holds about
30 buffers above the estimate. That is less than the movement from one
layout to the next that section 4.4 shows, and the derivative's order of
clock steps moves buffers between classes (trial E). The class table of
the derivative's own layout decides.

6. Not checked
==============

- The trials of section 4.4 went through no sign-off. Their figures come
  from the flow's final-stage timing and the trace's own scripts, which
  are not part of the project.
- The trials used one placement and one seed, and every one of them ran
  on ``electra_wce``. No trial of the gate-tap guard, the port-gate feed
  or the leaf sizing was run on ``electra_wce_1ch``.
- Why the tree builder chose BUFx4 leaves on the port-gate branch of
  release 1.6 was not found.
- The ten hold buffers between the head gate and the control gates of the
  slices have no proposed fix beyond the gate-tap guard.
- ``make hold-buffers`` holds the derivative to 1,400 buffers, the limit
  of ``electra_wce``, and prints the share of the standard cells. The bound
  of 4.0% is judged on that share in this record, not by the check.
- The comment at the order setting of the tree stage still gives the
  second clearing as the cause of release 1.6's lost bank advance.
