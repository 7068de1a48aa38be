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

The final layout is that of commit ae26017. It was built from the
tree-stage database of the layout before it, because the stages up to the
tree take the same inputs at that commit and are deterministic, and the
hold stage and every stage after it ran again with the output hold margin
of section 3.5. The sign-off then ran with ``--record``, and the own
checks after it. Their verdict lines follow.

::

    SIGNOFF OPEN electra_wce_1ch (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, record
    OWN CHECKS FAILED: check-spare-reach

Every open check of the sign-off is stopped by the clamp run of the locked
testbench, and the own checks fail on the spare reach alone (section 7).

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

3. Layout history
=================

3.1 Accumulator pins
--------------------

The first layout placed the accumulator SRAMs against the east core edge.
Its detailed route left 581 violations, all at the accumulators' pins
(x 95 to 100 um, y 90 to 160 um). A first guess put the cause in the core
M5 straps that stood in the pin-side halo of the macros. Moving the M5
strap offset still left 561 violations at the same pins, so the guess was
wrong and the change was taken back.

The cause lay in the M5 tracks. One track ran 0.004 um from the pin column,
whose pins are 0.024 um squares 0.158 um apart, and the router stacked its
vias up that track. The accumulators of ``electra_wce`` stand with the
column a third of an M5 pitch (0.016 um) east of a track, and there the
router leaves each pin west on its own M4 track. Commit 59c4c96 places the
derivative's accumulators on the same phase, at x 99.712 um, 0.036 um west
of the core edge. The router's violations before and after are listed
below.

=========================  ===============  ==================
Violation                  At core edge     On the track phase
=========================  ===============  ==================
M4 spacing                 248              0
Shorts                     161              0
End-of-line keep-out       140              0
Cut spacing                7                0
Total                      581              0
=========================  ===============  ==================

3.2 Tree stage
--------------

The tree stage clears the port registers' clock nets twice, once after the
tree is built and once after the scan chains are restitched. In the first
layout a trial of the stage in release 1.6's order, with the SRAM clock
taps before the restitching, left one tap (``clkbuf_leaf_8_clk_delay``) on
a port register's clock net, and the stage stopped. With the SRAM taps
after the last clearing the stage passed.

In the second layout the second clearing left two taps, of
``clkbuf_leaf_3_clk_delay`` and of a bank hold gate, on
``clkbuf_2_1__f_clk_taps_net``. The first clearing had made that copy, and
it carried port registers once the chains were restitched. Commit d9c5fa2
repeats the clearing in up to three rounds, so that a tap left on such a
copy moves again, onto a copy of the copy. Two rounds were used. The stage
still fails if a tap is left after the third.

The late SRAM clock taps then failed on a copied buffer with an open input.
When the balancing of the port branches removed a delay buffer, a copy that
a later pass had hung on the delay's net was left unconnected. Commit
1e99fec returns every load of the delay's net to the feed.

The derivative moves its SRAM clock taps after the last clearing
(``sram_taps_after_clearing``, commit 37d8339), for the reason that section
4 gives. Moved there, they can leave first-clearing copies with no load, as
in trial E of section 4.4, and the hold-buffer report fails on an open
buffer output. Commit 59c4c96 removes the clock buffers left with no load
after the SRAM taps, four in this layout. ``electra_wce`` keeps release
1.6's order, so that its layout and views stay those of the release.

3.3 First sign-off
------------------

The first complete layout, on the 21 um spare grid of ``electra_wce``, ran
through the sign-off and the own checks. The failures and their fixes are
listed below.

=========================  ==========================================  ==============================
Check                      Finding                                     Fix
=========================  ==========================================  ==============================
structure                  the 32 names of the configuration's         allowance removed, commit
                           constant-output allowance matched no        f1ce897
                           finding
ir, goals                  ``VSS`` 8.74% of 0.7 V (61.2 mV) at the     core M7 offset 3.016 um,
                           row 0 accumulator SRAM                      commit f1ce897
record                     no row of the derivative in                 figures written by
                           ``runs/signoff.csv``                        ``--record``
gatesim                    clamp run of the locked testbench on        listed (section 7)
                           both netlists
Spare reach (own)          30.9 um, five cells                         section 3.4
Hold of sixteen copies     -1.40 ps, output ports                      section 3.5
(own)
=========================  ==========================================  ==============================

The accumulators have their own grid up to M6, which joins the core M7
straps that cross the macros. At the M7 offset of ``electra_wce`` the core
``VSS`` strap stood in the accumulators' halo at x 99.28 um, and only the
``VDD`` strap crossed them. An offset of 3.016 um puts both straps over the
macros, 1.584 and 2.288 um from their west edge, as in ``electra_wce``. On
the final layout both rails pass, the worst at 1.01% (7.10 mV).

3.4 Spare grid of 19 um
-----------------------

The five cells beyond reach lie at the north edge between the north-west
bank pair and the weight SRAM, where the grid points fall on macros. The
reach report of the final layout, on the same grid, reads:

::

    Mean 10.1 um, median 10.0 um, 95th percentile 18.3 um, maximum 30.9 um
    Farthest cells:
        30.9 um  clkbuf_leaf_38_clk  (worst INVx1_ASAP7_75t_L at spare_c28)
    CHECK FAILED: 5 cells lie beyond 30 um of a free spare of some type of the mix

Trial B set a grid pitch of 19 um for the derivative alone (commit
91e6db9). It reached every cell, but the moved cells changed the clock
tree, and the layout missed two other targets. The figures of both grids
are listed below.

=======================================  ===============  ====================
Figure                                   21 um grid       19 um grid (B)
=======================================  ===============  ====================
Spare reach, every spare free            30.9 um          21.1 um
Hold buffers                             742              1,395 (bound 1,145)
Port-register skew at SS, worst          within 20 ps     +43.7 ps
=======================================  ===============  ====================

Trial B's input ports took 710 buffers, and ``core.u_scatter.act_ready_q``
stood 43.7 ps after the mean of its ``core_reset`` group (319.4 ps).
Commit 792cb51 restored the 21 um grid, and the reach miss is listed.

3.5 Hold margin at the output ports
-----------------------------------

In a parent of sixteen copies, the parent's flops are clocked at each
copy's mean register arrival. The result registers launch about 30 ps
before that mean (``res_data[48]`` was the worst), so the output ports,
with +28.9 ps of hold alone, fell to -1.40 ps in the parent. Commit ae26017
lets the hold stage pad a block's output ports by an extra margin, and the
derivative pads ``res_data*``, ``res_valid``, ``act_ready`` and
``wgt_ready`` by 24 ps more (``output_hold_extra``). The parent's hold
table of the final layout reads:

::

    Class                                        Alone   u_copy0
    ctl_clk to clk                                6.42      3.41
    output ports                                 35.95      4.67
    every endpoint                                6.42      3.41

The figures before and after are listed below.

=======================================  ===============  ===============
Figure                                   Before           After
=======================================  ===============  ===============
Output ports, hold alone, FF             +28.9 ps         +35.95 ps
Output ports, sixteen copies, FF         -1.40 ps         +4.67 ps
Every endpoint, sixteen copies, FF       -1.40 ps         +3.41 ps
Hold buffers                             742              773
=======================================  ===============  ===============

The worst endpoint in the parent is now ``ctl_clk`` to ``clk``.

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

An in-memory test on the tree-stage database of the rerun in section 4.1,
at SS on the placement estimate, separates the two steps. It came from a
trial script that was not kept in the project.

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
database on four threads. None went through the sign-off. Trials A to D
came from trial scripts that were not kept in the project, each run on a
copy of the placed database of the rerun in section 4.1 (``2_place.odb``
of commit 8850b56's flow, equal to release 1.6's). Trial E ran the flow of
commit 37d8339 unchanged but for its setting, on the same placed database.
The base column is that rerun itself. The figures of A to D cannot be
rebuilt from the project.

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

On the derivative's own layout the regressions that the three changes
not taken address stayed small without them. Its class "other" holds 112 buffers, 33 of them on ``u_scatter`` against
104 in release 1.6, and the clock slew at its registers is 23.2 ps at TT
against 28.3 ps.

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

5. Hold buffers
===============

The bound of 4.0% of the standard cells is derived from the classes of
release 1.6 (run 24's layout, read by ``make hold-buffers`` on run 25's
database, which equals it). A class tied to the channel slice is halved,
and every other class is kept, because the derivative has the same four
phase banks, ports, clocks, input window and eight scan chains. The
estimate of each class is listed below beside the count of release 1.6
and that of the derivative's final layout.

============================================  ======  ================  ========  ======
Class                                         Run 24  With one channel  Estimate  Run 26
============================================  ======  ================  ========  ======
fakeram_256x64 address and write data         201     same              201       30
fakeram_256x128 address and write data        0       halved            0         2
fakeregfile_128x64 address and enables        32      halved            16        30
fakeregfile_128x64 write data                 354     halved            177       176
clk to ctl_clk, ctl_clk to clk                102     same              102       51
input ports                                   328     same              328       317
output ports                                  0       same              0         31
hold register into the input window           1       same              1         0
scan links                                    21      same              21        24
other, slice control and accumulators         14      halved            7         9
other, multiplier arrays                      92      halved            46        12
other, ``u_scatter``                          104     same              104       33
other, ``u_sequencer`` and ``u_transform``    12      same              12        1
other, ``u_window``                           96      same              96        57
Total                                         1,357                     1,111     773
============================================  ======  ================  ========  ======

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

On the final layout ``make hold-buffers`` counted 773 hold buffers among
27,875 standard cells, with none open:

::

    Standard cells  27875, of which 773 hold buffers (2.8%)
    Limit: 4.0% of 27875 standard cells is 1115 buffers (2.77% held)
    CHECK PASSED: 773 hold buffers, at most 1115, and no open buffer output

The phase banks took 30 buffers where the estimate kept release 1.6's 201,
because the late SRAM taps kept the banks' advance (section 6.2). The
clock crossings, the multiplier array, ``u_scatter`` and ``u_window`` came
out below the estimate as well. The output ports hold the 31 buffers of
the margin of section 3.5, where release 1.6 had none.

6. Figures
==========

6.1 Targets
-----------

The figures of the final layout are listed below against the targets of
the derivative (Specification, section 10.6.5) and those it shares with
``electra_wce``. Timing is at SS, 0.63 V, 100 C for setup and at FF for
hold. Figures that touch the SRAMs rest on their typical-only views and
are estimates.

=====================================  ==============================  ==============================  ========
Target                                 Limit                           Run 26                          Result
=====================================  ==============================  ==============================  ========
Setup, ``func``, SS, 1,000 ps          at least +30 ps                 +54.4 ps                        met
Hold, both modes, FF                   at least +5 ps                  +6.49 ps                        met
Slow view ``clk`` minimum period       at most 1,000 ps                951.77 ps                       met
SRAM derate study with OCV, SS         every class at least 0 ps       +54.2 ps, SRAM classes          met
                                                                       +64.1 ps or more
SLVT share                             at most 6.0%                    1.1% (297 of 27,875)            met
Standard-cell leakage, SS              at most 400 uW                  355.1 uW                        met
Power on the workload, TT              reported against 98.99 mW       64.03 mW                        reported
Static IR drop, worst rail             goal at most 1.80% of 0.7 V     1.01% (7.10 mV)                 met
Hold buffers                           at most 4.0% of the standard    773 of 27,875 (2.77%)           met
                                       cells (1,115)
Die area                               at most 18,000 um2              17,747 um2                      met
Port-register skew, SS and FF          within 20 ps of the             18.5 ps at SS, 9.2 ps at FF     met
                                       interface's mean
Clock slew at registers, TT            at most 60 ps                   23.2 ps                         met
``scan_en`` pin capacitance, slow      at most 5 fF                    8.97 fF                         miss
Scan chains                            eight, chains 1 to 7 within     229, 929 and 6 x 930            met
                                       one flop
Spare reach, every spare free          at most 30 um                   30.9 um                         miss
Hold of sixteen copies, FF             at least 0 ps                   +3.41 ps                        met
Throughput, stride 1 and stride 2      at most 1.05 and 2.10 cycles    1.02 and 2.032                  met
                                       per tile
Bit-exact results, locked testbench    every run passes                12 of 13 runs, clamp fails      miss
Hand-off views beside release 1.6's    no clash of names               no clash, both broken copies    met
                                                                       refused
Routed netlist                         equivalent to the RTL           equivalent (``scan_en`` = 0)    met
Views of two builds                    equal byte for byte             run 27                          not run
=====================================  ==============================  ==============================  ========

The layout is shown below.

.. image:: electra_wce_1ch_1_7.png

6.2 Clocks
----------

The SRAM clock pins are clocked ahead of the register mean of 313.2 ps at
SS by the amounts below (``make sram-clocks``).

===============================  ==============================
SRAM clock                       Advance at SS
===============================  ==============================
Phase banks 0 to 3               +71.4, +37.8, +27.1, +43.0 ps
Weight SRAM                      +76.2 ps
Accumulators, read clock         +47.5, +48.9 ps
Accumulators, write clock        -16.0, -12.6 ps
===============================  ==============================

Banks 0 and 1 keep their advance, where release 1.6 had +5.3 and +7.3 ps.
``make check-port-skew`` found every port register within 20 ps of its
interface's mean at SS and FF. The worst at SS are
``u_scatter.act_ready_q``, -18.5 ps from the activation mean (312.7 ps)
and -13.5 ps from the ``core_reset`` mean, the weight register
``beat_data[6]`` at -13.5 ps and the scan group at +13.4 ps. At FF the
worst is -9.2 ps. The sign-off's own measure of the port skew read
25.9 ps. ``make check-port-taps`` found no tap on the port registers'
clock nets at levels 1 to 4 and refused the broken copy. The ``ctl_clk``
latency is 350 ps at SS.

6.3 Power
---------

The power on the workload at TT and 1.0 GHz is listed below against
``electra_wce`` in run 24, with the ratio of each part. The leakage line
is a part of the four rows above it, not a fifth.

=======================  ===============  ===============  ======
Part                     electra_wce_1ch  electra_wce      Ratio
=======================  ===============  ===============  ======
SRAM macros              50.26 mW         77.12 mW         0.65
Clock network            2.42 mW          3.66 mW          0.66
Registers                5.79 mW          8.56 mW          0.68
Other logic              5.56 mW          9.65 mW          0.58
Total                    64.03 mW         98.99 mW         0.65
Leakage, all, TT         0.94 mW          1.35 mW          0.70
=======================  ===============  ===============  ======

Each ratio follows from what the block holds.

- SRAM macros. The derivative holds 7 SRAMs against 10. Both blocks have
  the four phase banks, and the derivative has one weight SRAM against two
  and two accumulator SRAMs against four. Only the larger weight macros
  and the two-port accumulators are halved. Weighted by the per-macro
  estimates of the IR analysis (3, 5 and 4 mW), the seven come to 25 of
  38 mW, a ratio of 0.66.
- Other logic. The array has 16 multipliers against 32, with the weight
  transform, merge and inverse transform of one slice, while the input
  transform, scatter and input window stay whole. The part therefore falls
  to 0.58, not to one half.
- Registers. The block holds 6,699 registers against about 8,340 (0.80),
  and their power falls further. The 1,640 or so registers of the second
  slice carry products and sums on most cycles of the workload, while many
  registers of the shared units hold settings or wait behind gated clocks.
  The power was not split by unit to confirm this.
- Clock network. The tree reaches 0.80 times the registers and 7 SRAM
  clock pins against 10, on a die of 0.72 times the area (17,747 against
  24,748 um2), so its buffers and wires shrink with the die as well. The
  split between sinks, buffers and wire was not measured.
- Leakage. The SRAMs' typical views give 902.3 uW of the 940.0 uW, about
  129 uW a macro in both blocks, so the leakage follows the macro count of
  7 to 10. The standard cells leak 37.7 uW at TT, against 58.1 uW in
  release 1.6.

6.4 Other figures
-----------------

The remaining figures of the final layout are listed below.

==========================================  ==================================================
Figure                                      Run 26
==========================================  ==================================================
Setup and hold at TT                        +191.7 ps, +16.4 ps
Flow's final stage                          setup +48.2 ps at SS, hold +10.1 ps at FF
Slow view ``ctl_clk`` minimum period        556.68 ps
SRAM derate study, hold at FF               +6.42 ps at every endpoint
Leakage, all cells, SS and TT               1,257.4 uW, 940.0 uW (SRAMs 902.3 uW)
Die and core                                109.188 x 162.540 um, 107.028 x 160.380 um
                                            (17,165 um2)
Utilization                                 53.0% at the floorplan stage, 53.5% by the
                                            floorplan check, 55.6% final
Cell area                                   4,693.7 um2
Standard cells placed                       27,875
Wire                                        201,975 um
Router and judged DRC violations            0, 0
Spares                                      628 cells (39 flops) in 31 clusters, mean reach
                                            10.1 um
Hand-off                                    13 views, 4 constraint files read back, both
                                            broken copies refused, 16 copies placed legally
Scan                                        shift check passed on the final netlist
==========================================  ==================================================

The SRAM derate study's worst setup class is the multiplier array. Its
worst SRAM class is "into fakeregfile_128x64 write pins" at +64.1 ps, and
the weight read into the weight transform has +86.3 ps. ``make ci`` on a
clean clone of commit 1e99fec passed 6 of 6 in 390 s, with the machine
loaded by a layout. Run 27 times it again on the release commit.

7. Misses
=========

Three targets are missed, and each stands in ``tb/pending`` with its
figure.

The spare reach is 30.9 um against 30 um, at the five cells of section
3.4 (``spare-reach-1ch``). The one other grid that was tried reached every
cell but missed the hold-buffer bound and the port-register skew.

``scan_en`` presents 8.97 fF in the slow view against 5 fF
(``scan-en-1ch``). Placement had the root buffer alone at the pin, at
(92.4, 1.35) um. The tree stage's electrical repair then put
``rebuffer1`` on the port net beside the root and moved the root, upsized
from BUFx6f to BUFx12f, to (72.9, 37.5) um, about 57 um of wire from the
pin. The fix is to hold the port net and its root after the scan-enable
step, and it is not made in this release.

The clamp run of the locked testbench fails on every netlist and on the
RTL, and it stops four checks of the sign-off:

::

    [cycle 423] ERROR clamp_s1_n128_r0: result beat 0 is 0x0000000080808080, but every byte must be the bound 0x80

The locked testbench requires all eight result bytes to equal the clamp
bound when the LAYER word alone fixes the outcome, but with one output
channel bytes 4 to 7 are 0 (Interface Specification, result stream). The
bench passes 12 of its 13 runs, and the gate-level simulation 16 of its
18, the clamp run failing on the synthesized and the routed netlist.
Coverage and mutants are not measured, because their draws need a passing
bench.
The testbench is locked, so the miss stays until it changes to serve one
channel.

8. Not checked
==============

- The spare reach with one delay cell of each size taken from every
  cluster was not measured, because the reach check stops after the first
  failure.
- Coverage and mutants of the derivative were measured only on a scratch
  copy of the testbench with the four-byte comparison, which is not
  committed. It gave 762 of 762 lines, 288 of 288 branches and 26 of 30
  and 20 of 20 mutants (Top-Level Testbench, section 9).
- SRAM timing, power, leakage and drop rest on typical-only views and are
  estimates.
- The drop is judged against 0.7 V. The parent's share of 11.8 mV is the
  18.9 mV of 3% at 0.63 V less the 7.10 mV of the macro.
- Test patterns for the chains were not generated, since no pattern
  generator is on this machine.
- The sign-off's DRC deck ran on 38 of the die's 187 windows. Its RTL check
  rests 445 of 20,957 compare points on 20,000 random cycles, and both
  equivalence checks compare with ``scan_en`` = 0 only.
- The views of two builds and a timed ``make ci`` on the release commit are
  left to run 27.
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
