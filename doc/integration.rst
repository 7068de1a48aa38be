=============================
Electra-WCE Integration Notes
=============================

1. Design
=========

Electra-WCE (``electra_wce``) is a flat ASAP7 hard macro that computes two
output channels of a 3x3 convolution layer at 1.0 GHz (SS, 0.63 V, 100 C).
The detection NPU places sixteen copies, each owning one pair of output
channels, and broadcasts one activation stream to all of them. The function,
ports and registers are given in the Electra-WCE Specification and the
Electra-WCE Interface Specification. The integration rules of the
Specification, section 13, and of the Interface Specification, section 12,
apply to each copy.

These notes give the physical and timing data that placing and connecting the
copies needs, taken from the hand-off views. Every figure comes from run 9,
the layout of commit b6dac07 that passed the whole sign-off (SIGNOFF PASS,
28 checks), from the project's own checks of that layout and from the views
written from it. Figures that rest on the typical-only SRAM views are marked
as estimates.

Sections 1 to 8 describe release 1.0. Release 1.1 adds a programmable clamp
on the results as an ECO on that layout, and section 9 gives what it changes.
Sections 10 to 12 give what releases 1.2 to 1.4 change, each a new layout,
section 13 what release 1.5, a metal-only ECO on release 1.4's layout,
changes, and section 14 what release 1.6, a new layout of release 1.5's
function, changes. The abstract, the pin tables and the orientation rules hold for
every release of ``electra_wce`` unchanged. Section 15 describes
``electra_wce_1ch``, the single-output-channel macro that release 1.7 adds
beside ``electra_wce`` and release 1.8 lays out anew. Section 16 gives what
release 1.9, a new layout of ``electra_wce`` at release 1.6's function,
pins, outline and abstract, changes.

The tables of sections 2.2, 2.3, 3.1 and 3.2 were printed by
``doc/abstract_tables.py`` from the abstract of run 9, with the track script
of the ASAP7 platform::

    python3 doc/abstract_tables.py build/handoff/electra_wce.lef \
        --tracks $FLOW_HOME/platforms/asap7/openRoad/make_tracks.tcl

2. Outline and pins
===================

2.1 Outline
-----------

The abstract of run 9 describes the outline below, with the core rows of
the Specification, section 10.1, where the outline is derived.

==========================  ================================================
Item                        Value
==========================  ================================================
Macro and class             ``electra_wce``, BLOCK
Size                        128.736 x 192.240 um (24,748 um2)
Origin                      lower-left corner (FOREIGN at 0 0, no ORIGIN)
Core rows                   126.576 x 190.080 um, 1.080 um inside each edge
Signal pins                 381, on the west, south and east edges
Pin depth                   0.070 um on M6, 0.084 um on M4 and M5
Supply pins                 ``VDD`` and ``VSS``, M9
Obstructions                M1 to M7, LVTN, LVTP, SLVTN and SLVTP, each one
                            rectangle over the whole outline, and the supply
                            mesh on M8 and M9
Symmetry                    none stated
==========================  ================================================

The north edge carries no pins.

2.2 Signal pins
---------------

The signal pins of run 9 are grouped by interface below. Coordinates run
along the edge from the south-west corner, x on the south edge and y on the
west and east edges. The pitch is the distance between neighbouring pin
centres.

==========  ====  =====  =====  =========  =======  ============
Group       Pins  Edge   Layer  From (um)  To (um)  Pitch (um)
==========  ====  =====  =====  =========  =======  ============
``act_*``   130   west   M6     87.872     104.416  0.128
``wgt_*``   66    south  M5     42.768     57.672   0.192, 0.240
``res_*``   66    east   M4     89.904     102.408  0.192
``axi_*``   98    south  M5     19.920     42.120   0.192, 0.240
``clocks``  2     south  M5     42.288     57.864   15.552
``resets``  2     south  M5     42.528     58.104   15.552
``scan_*``  17    south  M5     80.064     116.184  2.256
==========  ====  =====  =====  =========  =======  ============

The AXI4-Lite and weight pins stand four or five M5 tracks apart. The clock
and reset pins of the control domain sit at the west end of the weight pins
and those of the core domain at the east end, as the centres below show
(run 9).

=============  =====  =====  ===========
Pin            Edge   Layer  Centre (um)
=============  =====  =====  ===========
``clk``        south  M5     57.852
``ctl_clk``    south  M5     42.300
``rst_n``      south  M5     58.092
``ctl_rst_n``  south  M5     42.540
``scan_en``    south  M5     80.076
=============  =====  =====  ===========

2.3 Supply pins
---------------

The supply pins of run 9 are M9 stripes over the height of the macro, as
listed below.

===  ======  =====  =======  ==========  =================  ==========  ====================
Net  Use     Layer  Stripes  Width (um)  First stripe (um)  Pitch (um)  Span (um)
===  ======  =====  =======  ==========  =================  ==========  ====================
VDD  power   M9     12       1.600       4.880 (x)          10.800      1.071 to 191.169 (y)
VSS  ground  M9     12       1.600       2.280 (x)          10.800      1.071 to 191.169 (y)
===  ======  =====  =======  ==========  =================  ==========  ====================

Each VSS stripe lies 1.0 um west of a VDD stripe, and the pairs repeat every
10.8 um. The stripes are the top straps of the macro's own M8 and M9 mesh
(Specification, section 10.3).

3. Placement
============

3.1 Orientation and origin
--------------------------

The kit lays its routing tracks from the die origin with the offsets and
pitches of its track script. A pin is on track when a track of its layer runs
along the centre line of the pin, as the pin placer put it in the macro. The
table below gives, for each pin layer of run 9, the origin steps of a copy
that keep its pins on track upright and mirrored across that axis.

=====  ====  ====  =========================  ====================  =====================
Layer  Axis  Pins  Track offset / pitch (um)  Origin, upright (um)  Origin, mirrored (um)
=====  ====  ====  =========================  ====================  =====================
M5     x     185   0.012 / 0.048              0.000 + k x 0.048     0.024 + k x 0.048
M4     y     66    0.012 / 0.048              0.000 + k x 0.048     0.024 + k x 0.048
M6     y     130   0.016 / 0.064              0.000 + k x 0.064     0.048 + k x 0.064
=====  ====  ====  =========================  ====================  =====================

The four orientations follow from the two axes, as listed below.

===========  ==========================================  =================  =================  =========
Orientation  Pin edges moved                             Origin x (um)      Origin y (um)      Pins
===========  ==========================================  =================  =================  =========
N            none                                        0.000 + k x 0.048  0.000 + k x 0.192  on track
FS           south to north                              0.000 + k x 0.048  none               off track
FN           west to east, east to west                  0.024 + k x 0.048  0.000 + k x 0.192  on track
S            west to east, east to west, south to north  0.024 + k x 0.048  none               off track
===========  ==========================================  =================  =================  =========

Because the kit's track offsets are not half a pitch, a mirror shifts each
layer's tracks by an amount that depends on the layer and on the size of the
macro. Across x only M5 carries pins, and a copy mirrored in x (FN) is on
track with its origin 0.024 um off the 0.048 um steps. Across y the M4 pins
of the result port need an origin of 0.024 um plus a multiple of 0.048 um
when mirrored, and the M6 pins of the activation port 0.048 um plus a
multiple of 0.064 um. These differ by 0.008 um modulo 0.016 um. No origin
puts both on track, and FS and S leave one of the two ports off track.

A copy is therefore placed N, or FN where the floorplan of the NPU wants the
activation port on the east. Its origin lies on a multiple of 0.048 um in x
(0.024 um plus a multiple in FN) and of 0.192 um in y from the die origin of
the parent. The sixteen-copy check of section 3.3 placed N only, on the
coarser steps of 1.728 um in x and 8.640 um in y, which also line up the
tracks of the other layers up to M7 and the 0.054 x 0.270 um site and row.

3.2 Layers over and around a copy
---------------------------------

The abstract blocks M1 to M7 and the Vt layers with one rectangle over the
whole outline, and lists on M8 and M9 only the macro's own supply mesh, as
given below for run 9. Every signal pin lies inside the obstruction of its
own layer.

=====  ======  ===================  ==================
Layer  Shapes  Outline covered (%)  Pin shapes covered
=====  ======  ===================  ==================
M1     1       100.0                no pins
M2     1       100.0                no pins
M3     1       100.0                no pins
M4     1       100.0                66 of 66
M5     1       100.0                185 of 185
M6     1       100.0                130 of 130
M7     1       100.0                no pins
M8     54      37.1                 no pins
M9     12      38.7                 24 of 24
LVTN   1       100.0                no pins
LVTP   1       100.0                no pins
SLVTN  1       100.0                no pins
SLVTP  1       100.0                no pins
=====  ======  ===================  ==================

The parent must not route over a copy on M1 to M7. Its wires there would
couple to the macro's nets, which neither its parasitics nor its timing
models account for, and the abstract leaves no free area over the outline on
these layers. The signal pins reach the outline with a depth of 0.070 to
0.084 um (section 2.1) and are entered from the channels on their own layers.

On M8 the macro's straps run east to west in pairs, one VSS and one VDD strap
of 1.6 um every 10.8 um from y = 2.28 um, each pair blocked as a band of
4.2 um. On M9 the 24 supply pins are blocked as twelve bands of 4.2 um, one
for each VSS and VDD pair, every 10.8 um from x = 2.28 um. The 6.6 um between
the bands is free on both layers. The parent can cross a copy there with its
own M8 and M9 wires, which couple only to the macro's supply mesh, and can
reach the supply pins from it (section 4.1).

3.3 Sixteen copies
------------------

The project's check of sixteen copies (``check-copies``) placed the hand-off
abstract of run 9 in a scratch design, as listed below.

==============================  ===========================================
Item                            Value
==============================  ===========================================
Arrangement                     4 columns of 4 copies, all N
Pitch                           139.968 um in x, 207.360 um in y
Channel between columns         11.232 um, about 234 M5 and 175 M7 tracks
Channel between rows            15.120 um, about 315 M4 and 236 M6 tracks
Origin of the first copy        (10.368, 17.280) um
Die                             570.240 x 855.360 um
Verdict                         pass
==============================  ===========================================

The pitch is the outline plus a channel of at least 10 um, rounded up to the
track steps of section 3.1. Between columns the result pins of one copy face
the activation pins of the next across the channel. Between rows the south
pins face the north edge of the copy below, which carries no pins.

The check judged that each timing view has exactly the pins of the abstract,
that the copies lie inside the die, on the manufacturing grid and on the
track steps without overlap, and that every signal pin reaches the outline on
a layer from M1 to M7 that crosses its edge, with a track of its layer
through it and free area one track pitch outside. It also judged that the
supply pins are ``VDD`` and ``VSS`` on M9 alone. The copies were left
unconnected. The check did not read the obstructions of the abstract, so it
judged neither the cover of section 3.2 nor how a pin is entered through it.
It routed no net, timed no path, built no supply grid, placed no mirrored
copy and ran no DRC on the array.

4. Power
========

4.1 Connection
--------------

The parent's grid must reach the 24 M9 stripes of every copy. It can lay M9
straps of the same net over the stripes, or cross the copy with M8 straps in
the free bands of section 3.2 and drop V8 vias onto the stripes from below.
Neither was tried, because the sixteen-copy check left the supplies
unconnected.

Because the stripes repeat every 10.8 um, one parent mesh of M9 straps at
that pitch lands on all copies only when the copy pitch in x is a multiple of
10.8 um, which is also a multiple of the 0.048 um origin step. The pitch of
the sixteen-copy check (139.968 um) is not. A pitch of 140.4 um
(13 x 10.8 um) would give a channel of 11.664 um, which was computed and not
placed. M8 straps of the parent in the free bands need the same in y, where
a multiple of 43.2 um also keeps the 0.192 um origin step.

Sixteen copies draw about 1.59 W on the workload of run 9 (16 x 99.10 mW at
TT, an estimate).

4.2 Static drop
---------------

The specification limits the static drop to 3% of 0.63 V (18.9 mV) per rail,
and the drops of the parent's grid up to the M9 pins and of the macro add.
The sign-off's static analysis of run 9 gave the drops inside the macro
below.

====  ==========  ==============  ===============  ===============================================
Rail  Worst (mV)  Of 0.7 V (%)    Of 0.63 V (%)    Location (um)
====  ==========  ==============  ===============  ===============================================
VDD   12.6        1.80            2.00             (123.476, 17.736), accumulator SRAM of
                                                   channel 1, tile row 0
VSS   11.3        1.61            1.79             (123.476, 174.096), accumulator SRAM of
                                                   channel 0, tile row 0
====  ==========  ==============  ===============  ===============================================

The sign-off judged the drop as a share of 0.7 V, the supply of its
analysis. Against the specification's 18.9 mV the share left to the parent's
grid up to the pins of each copy is the following (run 9).

====  ===========  ===========  =======================
Rail  Limit (mV)   Macro (mV)   Left to the parent (mV)
====  ===========  ===========  =======================
VDD   18.9         12.6         6.3 (1.0% of 0.63 V)
VSS   18.9         11.3         7.6 (1.2% of 0.63 V)
====  ===========  ===========  =======================

The analysis made the assumptions below. All of its power figures rest on
the typical-only SRAM views and on the specification's per-macro figures, so
the drops are estimates.

===================  ===================================================================
Item                 Assumption
===================  ===================================================================
Supply               0.7 V
Sources              ideal voltage along the whole length of the 12 M9 stripes of each
                     net
Power                99.10 mW on the workload test (``test=workload``), functional
                     mode, TT corner
Activity             from a simulation without cell delays, which leaves out glitches
SRAMs                the power of the typical view on the workload plus the
                     specification's figure (3, 5 and 4 mW), giving 5.8 mW per phase
                     bank, 7.8 mW per weight SRAM and 9.5 mW per accumulator SRAM
===================  ===================================================================

Because the sources were ideal along every stripe, the parent's grid must
hold each stripe within its share over the whole of its length, not only
where the parent feeds it. The worst points lie at the east edge, next to the
accumulator SRAMs.

5. Clocks, resets and scan
==========================

5.1 Clocks
----------

``ctl_clk`` must be ``clk`` divided by 2 in the clock controller of the NPU,
with every rising edge of ``ctl_clk`` on a rising edge of ``clk``. Paths
between the two clocks inside the macro are synchronous and fully timed,
without synchronizers. They were signed off with 20 ps of skew between the
two clock pins, of either sign, added to their setup and hold uncertainty
(50 ps and 28 ps in all). The parent must therefore balance the tree of
``ctl_clk``, divider included, against that of ``clk`` so that the two
arrive at the pins of every copy within 20 ps of each other at SS and at FF.
The parent's timing of the views cannot check this rule, because the views
hold no path between the two clocks (section 6.2). The stand-alone
constraints of section 7 cannot check it either, because they define both
clocks at the macro's own pins and carry the 20 ps in their uncertainty.

The timing views give the insertion delay of each clock, from its pin to the
registers, as its earliest and latest clock tree path
(``min_clock_tree_path`` and ``max_clock_tree_path``) against the transition
at the pin. The values at a rising transition of 20 ps are listed below with
the other clock-pin data of the views of run 9. The last row is the mean
arrival at the registers in the sign-off of run 9, which also counts the
``BUFx4_ASAP7_75t_R`` driver that the constraints put on the clock ports.

=======================================  ========  ============  ========  ============
Figure                                   ``clk``   ``ctl_clk``   ``clk``   ``ctl_clk``
                                         SS        SS            FF        FF
=======================================  ========  ============  ========  ============
Pin capacitance (fF)                     11.16     0.81          11.39     0.89
Insertion delay, earliest (ps)           210.6     245.9         126.5     144.9
Insertion delay, latest (ps)             239.6     253.5         145.5     150.1
Minimum period (ps)                      919.9     632.8         604.4     360.7
Mean arrival at the registers (ps)       279.9     278.8         156.0     157.2
=======================================  ========  ============  ========  ============

The parent balances its own registers of each interface against these
delays, because the port budgets of section 6.1 are taken against the mean
arrival at the macro's port registers. In the sign-off of run 9 those
registers lay within 9.6 ps of the mean of all registers of ``clk`` at SS,
and within 0.9 ps of that of ``ctl_clk``.

5.2 Resets
----------

Both resets are active low and synchronous to their own clock, with the
budgets of section 6.1. A domain is in reset in every cycle after an edge of
its clock at which its reset is sampled low, and no port accepts a transfer
while the logic behind it is in reset. Each reset may be asserted alone, with
the outcome below. The Interface Specification, section 11, gives it for
every port and register.

============================  ====================================  ====================================
Item                          ``rst_n`` alone                       ``ctl_rst_n`` alone
============================  ====================================  ====================================
Running layer or weight load  aborted, and an aborted load must be  completes with the configuration
                              repeated                              captured at its start
``act_ready``, ``wgt_ready``  low                                   unaffected
and ``res_valid``
AXI4-Lite                     runs, commands get SLVERR or are      transfers in progress are dropped
                              aborted by the edge of their B        without a response
                              (Interface Specification, 11.2)
Registers                     kept                                  cleared
SRAM contents                 kept                                  kept
============================  ====================================  ====================================

The AXI4-Lite fabric of the NPU must not wait for the response to a transfer
to a copy whose control reset is asserted, because that response never comes.

At power-up both resets must be asserted, with both clocks running, before
either is released, because the outputs of a domain released before the
other has been reset depend on unknown state. The project's four-state reset
check held both resets for four ``ctl_clk`` cycles and released them in
three runs, together, ``rst_n`` four ``ctl_clk`` cycles first and
``ctl_rst_n`` four cycles first. No control output was unknown in any of the
three runs (own checks of run 9).

5.3 Scan
--------

Scan replaces every flop of the macro, and no chain crosses between the two
clocks. The chains of run 9 are listed below from its stitching report.

=================  ======================================  ===========  ==========  ==================
Chain              Ports                                   Clock        Flops       Leaves inverted
=================  ======================================  ===========  ==========  ==================
0                  ``scan_in[0]`` to ``scan_out[0]``       ``ctl_clk``  212         no
1 and 4            ``scan_in[n]`` to ``scan_out[n]``       ``clk``      1,197 each  yes
2, 3 and 5 to 7    ``scan_in[n]`` to ``scan_out[n]``       ``clk``      1,198 each  no
=================  ======================================  ===========  ==========  ==================

Every scan flop feeds the next from its inverted output, so a chain of odd
length returns its pattern inverted. The order of the flops in each chain is
that of the hand-off netlist, in which the chains were restitched by clock
leaf after the clock tree was built.

``scan_en`` must be held at 0 in functional mode. It selects the scan input
of every flop and drives the test enable of every clock gate, and a 1 opens
all of them. In shift mode ``scan_en`` is 1 and both clocks run at 100 MHz
with their rising edges aligned. Only the functional and shift modes are
constrained (Specification, section 8).

6. Timing
=========

6.1 Port budgets
----------------

The specification gives every port an external delay against the mean clock
arrival at the macro's port registers of its clock. A parent register clocked
at that arrival has the maximum input delay from its clock edge to an input
pin, and the maximum output delay from an output pin to its own capture,
setup included. The budgets are listed below in ps.

==================================================  ===========  ===========  ============
Ports                                               Clock        Input, max   Output, max
==================================================  ===========  ===========  ============
``act_data``, ``act_valid``, ``act_ready``          ``clk``      650          650
``wgt_data``, ``wgt_valid``, ``wgt_ready``          ``clk``      450          450
``res_ready``, ``res_data``, ``res_valid``          ``clk``      500          500
``axi_*``                                           ``ctl_clk``  900          900
``rst_n``, ``scan_en``, chains 1 to 7               ``clk``      500          500
``ctl_rst_n``, chain 0                              ``ctl_clk``  1,000        1,000
Every port, shift mode                              both         5,000        5,000
==================================================  ===========  ===========  ============

With every minimum delay at 0 ps, the macro was signed off for hold against
an input that changes at the mean arrival and an output path of no external
delay. The sign-off timed every input as driven by ``BUFx4_ASAP7_75t_R`` and
every output into 10 fF. The timing views were written without the input
drivers, and the parent's own drivers and loads apply to them. The
stand-alone constraints of section 7 keep the drivers and loads of the
sign-off.

Every input is registered next to its pin except ``res_ready``, which feeds
every copy of the registered result ready. Every output comes from a register
except ``res_valid``, which is the AND of two registers. Because the
activation stream reaches all sixteen copies, the broadcast tree of the NPU,
from its launching register to the farthest ``act_data`` pin, must fit in
the 650 ps.
Where the parent forms ``act_valid`` from the ``act_ready`` outputs of the
copies in the same cycle (Interface Specification, section 12), that path
holds the output and the input budget of the macro in one cycle. By the
specification's budgets it leaves the parent 300 ps (1,000 - 350 - 350 ps),
before uncertainty, for the AND of the sixteen outputs and the broadcast of
``act_valid``, and it is the parent's to time with the views.

6.2 Timing models
-----------------

The Liberty views model the macro as one cell at SS (0.63 V, 100 C) and at
FF (0.77 V, 0 C). Their content in run 9 is listed below.

=============  ===================================================================
Pins           Content
=============  ===================================================================
Inputs         setup and hold against the clock pin of their domain, on 262 of
               the 263 inputs
Outputs        clock to output against the clock pin of their domain, on all 116
Clock pins     insertion delay (earliest and latest), minimum period, minimum
               pulse width
Every pin      capacitance and maximum transition
=============  ===================================================================

The views cannot show the following:

- Paths between ``clk`` and ``ctl_clk`` inside the macro. No arc relates the
  two clock pins, so the parent's timing does not see what skew between them
  does, and the 20 ps rule of section 5.1 stands in for it.
- The shift mode. The views were written from the functional constraints
  only, in which ``scan_en`` is held at 0 and has no arc. The shift mode can
  be timed on the hand-off netlist and SPEF with its stand-alone constraints
  (section 7).
- Internal paths of either clock one by one. The views give only a minimum
  period for each clock.
- Power. The views carry no power data.

6.3 Estimates
-------------

The SRAM views of the kit are typical-only (0.7 V, 25 C), and the sign-off
timed their arcs at SS and FF with a derate of 10% added. Every slack of a
path that starts or ends at an SRAM is therefore an estimate, as is any
minimum period of the views that such a path sets. The power and the drops
of section 4 are estimates as well. Every port arc starts or ends at a flop
next to its pin, so the port timing of the views does not rest on an SRAM
view.

In run 9 the worst setup path (+86.0 ps, functional mode, SS) runs from a
slot register of the transformed tile through a multiplier into its product
register, and the worst hold path (+7.4 ps, functional mode, FF) runs from
the ``axi_wstrb[3]`` input to its register. Neither passes through an SRAM.
Since run 7 the RTL registers the accumulator read data (Electra-WCE Design
Review, finding R11), so the read of an accumulator register file no longer
reaches its write data through the adder in the same cycle. The change left
every port as it was.

The SRAM derate study (``make sram-study``, ``study/sram_derate.tcl``) timed
the routed database of run 9 with the SRAM arcs scaled by the ratios of the
kit's own flop and buffer tables between SS or FF and TT, in place of the
added 10%. The ratios are 1.431 (late delay), 1.345 (early delay), 1.708
(setup) and 1.457 (hold) at SS, and 0.780, 0.738, 0.667 and 0.936 at FF. A
second pass also kept the cells' 5% OCV on the SRAMs. The worst slack of the
classes that decide the result is listed below in ps, for the functional
mode. The first column is the study's own timing of the constraints as
written, which gives the sign-off's worst slacks to within 0.1 ps.

======================================  ======  =====  =========  ==========  ===============
Path class                              Corner  Check  10% added  Kit ratios  Kit ratios, OCV
======================================  ======  =====  =========  ==========  ===============
Weight SRAM read into weight transform  SS      setup  131.6      59.4        43.9
Accumulator sum into its write data     SS      setup  126.0      90.6        90.6
Every endpoint                          SS      setup  86.0       59.4        43.9
Into a weight SRAM                      FF      hold   12.0       15.2        15.2
Every endpoint                          FF      hold   7.3        7.3         7.3
======================================  ======  =====  =========  ==========  ===============

With the kit's ratios the worst setup path at SS becomes the weight SRAM read
into the weight transform (+43.9 ps with the OCV kept, +59.4 ps without it).
The worst hold path at FF stays at the input port (+7.3 ps), and every class
of paths into or out of an SRAM keeps at least +15.2 ps. The study is not the
sign-off, and its figures are estimates too, because the ratios of the kit's
cells stand in for SRAM views at SS and FF that the kit does not have.

7. Hand-off views
=================

``make handoff`` writes the views below into ``build/handoff`` from the
final database of run 9, which is the routed database of the finishing
stage. Each corner is written in a session of its own, and each stand-alone
constraint file in another.

==============================  ==================================  ======  ========================================
File                            Made from                           Corner  Leaves out
==============================  ==================================  ======  ========================================
``electra_wce.gds``             final DEF merged with the kit's     none    the layouts of the ten SRAMs, which stay
                                cell layouts                                empty cells because the kit has
                                                                            abstract views only
``electra_wce.lef``             abstract of the final database,     none    the drawn shapes under the obstructions,
                                every layer it uses blocked over            a symmetry statement, antenna data
                                the outline (section 3.2)
``electra_wce_slow.lib``        final database, own extraction and  SS      paths between the clocks, the shift
                                functional constraints without              mode, power
                                ``set_driving_cell``
``electra_wce_fast.lib``        the same                            FF      the same
``electra_wce.v``               final netlist of the finishing      none    supply connections, fillers, SRAM
                                stage                                       models
``electra_wce_slow.spef``       extraction in the slow session      SS      corner-specific resistance and
                                                                            capacitance
``electra_wce_fast.spef``       extraction in the fast session      FF      the same
``electra_wce_func_slow.sdc``   final database with the slow SPEF   SS      the reconvergence credit of output
                                and the functional constraints,             paths against the reference register,
                                every value resolved                        the parent's clocks and paths
``electra_wce_func_fast.sdc``   the same with the fast SPEF         FF      the same
``electra_wce_shift_slow.sdc``  final database with the slow SPEF   SS      the same
                                and the shift constraints, every
                                value resolved
``electra_wce_shift_fast.sdc``  the same with the fast SPEF         FF      the same
==============================  ==================================  ======  ========================================

Both SPEF files carry the same resistance and capacitance, because the kit
has one set of extraction rules. The extraction guessed the resistance of
M8, M9, Pad and V9 from their sizes. The netlist holds the 3,484 tap cells of
run 9. The stitching report of the scan chains is not among the views, and
the chain order must be traced in the netlist.

The project's constraints give every port delay against a reference
register, the one nearest the mean clock arrival of its clock. In the
stand-alone files each delay is a plain number in ps from the clock edge at
the clock port, with the clock arrival of that register at the file's corner
added. A file is therefore valid at its own corner only. The reference
registers of run 9 arrive at the times below, and both modes use the same
registers.

===========  ======  =============  ============
Clock        Corner  Early (ps)     Late (ps)
===========  ======  =============  ============
``clk``      SS      256.3          295.2
``ctl_clk``  SS      261.6          295.9
``clk``      FF      142.0          164.8
``ctl_clk``  FF      147.8          166.5
===========  ======  =============  ============

In ``electra_wce_func_slow.sdc``, for example, ``act_valid`` has a max input
delay of 945.226 ps (650 ps plus 295.226 ps) and a min input delay of
256.348 ps. The files keep the clocks, the uncertainties (those between the
two clocks included), the case analysis of ``scan_en``, the 5% derate, the
10% SRAM derate, and the drivers and loads of the project's constraints.

Plain numbers carry no reconvergence credit between the register that
launches an output and the reference register, so output paths read tighter
than in the flow. The worst output paths of the functional mode in run 9
are compared below. Paths from inputs and internal paths kept their slack to
within 0.001 ps.

======  =====  =====================  ===========  ==========
Corner  Check  With reference (ps)    Plain (ps)   Lost (ps)
======  =====  =====================  ===========  ==========
SS      setup  129.7                  118.7        11.0
SS      hold   92.4                   67.4         25.0
FF      setup  223.5                  214.0        9.5
FF      hold   43.5                   31.5         12.0
======  =====  =====================  ===========  ==========

The project's check of the hand-off constraints (``check-handoff-sdc``) read
each of the four files of run 9 back on the hand-off netlist, the SPEF of its
corner and the cell and SRAM Liberty of that corner, without the database or
any LEF. Every file was read without a warning or an unmatched object, all
379 ports other than the clocks had a min and a max delay, and
``check_setup`` reported nothing. The worst slack of all paths was +80.1 ps
for setup (functional mode, SS) and +7.2 ps for hold (FF, both modes). These
differ from the sign-off figures of section 6.3, because the hand-off SPEF
comes from the router's own extraction and the sign-off extracts its own.

8. Not checked at this level
============================

The items below were not checked on the macro or its views, and fall to the
NPU:

- Flat timing of the NPU with sixteen copies, the 20 ps skew between the
  clock pins of every copy, the activation broadcast and the ``act_valid``
  path of section 6.1. Flat timing across a hierarchy did not apply to the
  sign-off of the macro, which has one level.
- The parent's supply grid, its connection to the M9 stripes and its drop up
  to them. Only the static drop inside the macro was analysed, with ideal
  sources, and the currents that the analysis reported were not judged
  against a limit. Neither way of reaching the supply pins in section 4.1
  was tried.
- Routing of the channels and of the buses between the copies, and DRC of
  the array. The sixteen-copy check judged only placement and pin access,
  and it did not read the obstructions of the abstract.
- The FN orientation, which was computed in section 3.1 and never placed.
- A comparison of the timing views with timing of the netlist and SPEF in a
  parent.
- Noise and crosstalk. The sign-off of run 9 ran no such analysis.
- Antennas, because the kit has no antenna rules. DRC of the macro in run 9
  ran on 52 of the 260 windows of the die, and 38,155 markers in 14 rules
  that stock blocks also break were not judged. LVS traced the metal to the cells' pins
  without device extraction, with the SRAMs as black boxes.
- Test modes other than shift, such as a capture at other than functional
  clock rates.

9. Revision history
===================

9.1 Releases
------------

The releases of the macro are listed below. Release 1.1 was made as an ECO
on the routed database of release 1.0, which ``make`` at commit 4b52caa
rebuilds from the sources of release 1.0. Sections 1 to 8 describe release
1.0, and where a figure of release 1.1 differs from them this section gives
it or says that it is not given. Release 1.2 is a new layout of release
1.1's function, and section 10 gives what changed in it. Release 1.3 is a
new layout of the same function at two speed grades, and section 11 gives
what changed in it. Release 1.4 is a new layout with spare cells and a
metal-selectable REVISION field, and section 12 gives what changed in it.

=======  ===========================================  ========  =============
Release  Layout                                       Sign-off  ID register
=======  ===========================================  ========  =============
1.0      commit 077350a (views equal to run 9's)      run 10    0x5743_0002
1.1      ECO on release 1.0, commit fef82cc           run 12    0x5743_0102
1.2      new layout, commit 09ef579                   run 16    0x5743_0102
1.3      new layout at 909 ps, commit 90ac8d9         run 19    0x5743_0102
1.4      new layout with spares, commit 9ed2b57       run 21    0x5743_0102
=======  ===========================================  ========  =============

Run 12 passed the whole sign-off of the ECO on the layout of commit fef82cc
(SIGNOFF PASS, 29 checks, with the antenna, rebuilt, levels, faults and
record checks not applicable). The worst setup slack is +85.6 ps
(functional mode, SS), in the multiplier array as in release 1.0, and the
worst hold slack +7.5 ps (functional mode, FF). Run 11, the first sign-off
of the ECO on the layout of commit 8134ba3, failed (section 9.3).

9.2 Registers and function
--------------------------

Release 1.1 adds an upper clamp after saturation and ReLU, set per layer in
LAYER and captured at START with the other layer fields (Interface
Specification, sections 4.3 and 4.7). The register changes are listed below.

========  ===========  =====  ==========================================================
Register  Field        Bits   Release 1.1
========  ===========  =====  ==========================================================
LAYER     CLAMP        2      read and write, reset 0, 1 enables the clamp
LAYER     CLAMP_MAX    23:16  read and write, reset 0, bound in two's complement
ID        REVISION     15:8   reads 0x01, so ID reads 0x5743_0102
========  ===========  =====  ==========================================================

With CLAMP at 0 every result equals that of release 1.0. Bit 2 of LAYER was
unused in release 1.0 and ignored writes, so software written for 1.0 must
write 0 there, and LAYER now reads back bits 2 and 23:16 as written.
Software that identifies the engine by the whole ID word must accept the new
value. A core reset still loads 0 into ``res_data``, whatever the captured
clamp holds.

9.3 Layout, netlist and scan
----------------------------

The abstract of release 1.1 equals that of release 1.0 byte for byte.
``make check-lef-unchanged`` compared the two files (``Abstract unchanged ...
(3192 lines)``) and refused a copy with one pin shape moved. The outline, the
signal and supply pins, the obstructions and the orientation rules of
sections 2 and 3 therefore hold for release 1.1, and the sixteen-copy check
of section 3.3 read the same abstract.

The ECO adds cells to the netlist of release 1.0 and removes, moves or
resizes none of its cells. The cells added are listed below, with the total
that the frozen check of run 12 counted.

=================================================  =====
Cells added                                        Count
=================================================  =====
Cells of the change list, 50 of them registers     715
Buffers on the taps of port registers              3
Slew buffers added by repair at global route       42
Hold buffers added by repair at global route       31
In all                                             791
=================================================  =====

Repair also resized 59 of the new cells. The new cells took the place of
3,662 fillers of release 1.0. The ECO stage routed again the 1,184 nets that
join a new cell, and the router moved 267 more nets of release 1.0 beside
them, 4 of them clock leaves of other gated trees (``flow/eco_rerouted.py``).
The sign-off counted 1,449 nets routed again, the 791 new nets included,
against the ECO's goal of at most 4,000, and the 791 cells against a goal of
at most 2,000. The placed design holds 43,533 cells.

A tap on a register that drives an output port goes through a buffer beside
that register, and no scan splice follows a port register. In run 11, before
this rule, ``axi_rvalid`` came out up to 23 ps later at SS, because the new
loads hung on the net of its output register.

The synthesis netlist that the sign-off compares with the final netlist is
that of release 1.0 with the change list applied (35,914 cells). In run 11 a full
synthesis of the patched RTL stood in its place. That synthesis builds the
multiplier arrays otherwise than the frozen netlist that the ECO keeps, and
the equivalence check left 51 multiplier registers undecided. The final
netlist of release 1.1 is also proved equal to the patched RTL in full by
the equivalence checker.

The new registers are CLAMP and CLAMP_MAX in the control registers on
``ctl_clk`` (9 flops) and the captured bound and threshold in the layer
capture register of the core (41 flops). The 9 control flops joined 3 leaves
of ``ctl_clk``, and the 41 capture flops 11 of the 12 leaves of the layer
capture gate, with no leaf taking more than half its own sink count. At SS
the latest clock arrival of every new flop is within 2 ps of the other sinks
of its leaf, and at most 1.4 ps later than the latest of them (leaf
``clknet_leaf_0`` of the capture tree). The new flops also joined the scan
chains, which now have the lengths below.

==========  ===========  ===================  ===================  ===============
Chain       Clock        Flops, release 1.0   Flops, release 1.1   Leaves inverted
==========  ===========  ===================  ===================  ===============
0           ``ctl_clk``  212                  221                  yes (was no)
1 and 4     ``clk``      1,197 each           1,203 each           yes
7           ``clk``      1,198                1,203                yes (was no)
2, 3, 5, 6  ``clk``      1,198 each           1,204 each           no
==========  ===========  ===================  ===================  ===============

A chain of odd length returns its pattern inverted (section 5.3), so chains 0
and 7 now invert. Test patterns written for release 1.0 must be generated
again. The scan shift check on the ECO netlist shifted a pattern through all
eight chains.

9.4 Timing views
----------------

The Liberty views of release 1.1 have the same cell, pins and arcs as those
of release 1.0, and their values moved as listed below. The tables compare
the views of release 1.0 with those that ``make eco`` wrote from the ECO
database at commit 4b52caa (its hand-off folder is written ``ECO`` here),
and were printed by ``doc/liberty_changes.py``::

    python3 doc/liberty_changes.py build/handoff/electra_wce_slow.lib \
        ECO/electra_wce_slow.lib
    python3 doc/liberty_changes.py build/handoff/electra_wce_fast.lib \
        ECO/electra_wce_fast.lib

A row covers one kind of arc of one group of pins. Arcs counts the timing
groups compared (the pins, for capacitance and maximum transition), and each
output has two, the early one marked with ``sdf_cond`` and the late one.
Moved counts those that changed by 0.01 ps or 0.01 fF or more. The largest
change is the value of release 1.1 less that of release 1.0, taken at the
table points that both views hold, and Where gives its arc, table and point
(input, clock and data transition, output load). The script lists any arc
found in one view only, and found none. The views at SS are compared below.

==========  =========================  ====  =====  ==============  ====================================================================================
Group       Arc                        Arcs  Moved  Largest change  Where
==========  =========================  ====  =====  ==============  ====================================================================================
``act_*``   setup                      129   129    -0.11 ps        ``act_data[0]`` from ``clk``, rise_constraint, clock 305.959 ps, data 40 ps
``act_*``   hold                       129   129    +0.13 ps        ``act_valid`` from ``clk``, fall_constraint, clock 5 ps, data 160 ps
``act_*``   clock to output, rise      2     2      +0.12 ps        ``act_ready`` from ``clk``, cell_rise, input 0 ps, load 5.76 fF
``act_*``   clock to output, fall      2     2      +0.12 ps        ``act_ready`` from ``clk``, cell_fall, input 0 ps, load 2.3657 fF
``act_*``   output transition, rise    2     0      +0.00 ps
``act_*``   output transition, fall    2     0      +0.00 ps
``act_*``   pin capacitance            130   0      +0.00 fF
``act_*``   maximum transition         130   0      +0.00 ps
``wgt_*``   setup                      65    65     -0.41 ps        ``wgt_data[39]`` from ``clk``, fall_constraint, clock 5 ps, data 40 ps
``wgt_*``   hold                       65    65     +0.44 ps        ``wgt_data[62]`` from ``clk``, fall_constraint, clock 10 ps, data 10 ps
``wgt_*``   clock to output, rise      2     2      +0.44 ps        ``wgt_ready`` from ``clk`` (sdf_cond 1'b1), cell_rise, input 40 ps, load 92.16 fF
``wgt_*``   clock to output, fall      2     2      +0.44 ps        ``wgt_ready`` from ``clk`` (sdf_cond 1'b1), cell_fall, input 0 ps, load 0.4765 fF
``wgt_*``   output transition, rise    2     0      +0.00 ps
``wgt_*``   output transition, fall    2     0      +0.00 ps
``wgt_*``   pin capacitance            66    0      +0.00 fF
``wgt_*``   maximum transition         66    0      +0.00 ps
``res_*``   setup                      1     1      +3.56 ps        ``res_ready`` from ``clk``, rise_constraint, clock 5 ps, data 10 ps
``res_*``   hold                       1     1      -3.16 ps        ``res_ready`` from ``clk``, rise_constraint, clock 10 ps, data 10 ps
``res_*``   clock to output, rise      130   130    +20.74 ps       ``res_data[13]`` from ``clk`` (sdf_cond 1'b1), cell_rise, input 20 ps, load 46.08 fF
``res_*``   clock to output, fall      130   130    +22.23 ps       ``res_data[13]`` from ``clk`` (sdf_cond 1'b1), cell_fall, input 20 ps, load 46.08 fF
``res_*``   output transition, rise    130   106    +0.71 ps        ``res_data[13]`` from ``clk`` (sdf_cond 1'b1), rise_transition, load 0.9438 fF
``res_*``   output transition, fall    130   113    +0.68 ps        ``res_data[13]`` from ``clk`` (sdf_cond 1'b1), fall_transition, load 0.9438 fF
``res_*``   pin capacitance            66    1      +0.03 fF        ``res_ready``, fall_capacitance
``res_*``   maximum transition         66    1      -0.03 ps        ``res_ready``, max_transition
``axi_*``   setup                      57    57     -0.71 ps        ``axi_wstrb[0]`` from ``ctl_clk``, fall_constraint, clock 0 ps, data 0 ps
``axi_*``   hold                       57    57     +0.96 ps        ``axi_wstrb[0]`` from ``ctl_clk``, fall_constraint, clock 160 ps, data 80 ps
``axi_*``   clock to output, rise      82    82     +7.85 ps        ``axi_rvalid`` from ``ctl_clk``, cell_rise, input 80 ps, load 2.88 fF
``axi_*``   clock to output, fall      82    82     +8.19 ps        ``axi_rvalid`` from ``ctl_clk``, cell_fall, input 0 ps, load 2.88 fF
``axi_*``   output transition, rise    82    57     +0.29 ps        ``axi_rdata[1]`` from ``ctl_clk``, rise_transition, load 1.2437 fF
``axi_*``   output transition, fall    82    57     +0.21 ps        ``axi_rdata[13]`` from ``ctl_clk`` (sdf_cond 1'b1), fall_transition, load 0.8636 fF
``axi_*``   pin capacitance            98    11     +0.05 fF        ``axi_rdata[19]``, capacitance
``axi_*``   maximum transition         98    1      -0.01 ps        ``axi_wstrb[1]``, max_transition
``scan_*``  setup                      8     8      +2.34 ps        ``scan_in[3]`` from ``clk``, rise_constraint, clock 5 ps, data 10 ps
``scan_*``  hold                       8     8      -2.01 ps        ``scan_in[3]`` from ``clk``, rise_constraint, clock 160 ps, data 20 ps
``scan_*``  clock to output, rise      16    16     +21.85 ps       ``scan_out[7]`` from ``clk`` (sdf_cond 1'b1), cell_rise, input 0 ps, load 11.52 fF
``scan_*``  clock to output, fall      16    16     +21.89 ps       ``scan_out[7]`` from ``clk``, cell_fall, input 305.959 ps, load 92.16 fF
``scan_*``  output transition, rise    16    16     +1.29 ps        ``scan_out[7]`` from ``clk`` (sdf_cond 1'b1), rise_transition, load 1.1964 fF
``scan_*``  output transition, fall    16    15     +1.34 ps        ``scan_out[7]`` from ``clk`` (sdf_cond 1'b1), fall_transition, load 1.1964 fF
``scan_*``  pin capacitance            17    1      +3.25 fF        ``scan_en``, fall_capacitance
``scan_*``  maximum transition         17    1      -10.17 ps       ``scan_en``, max_transition
resets      setup                      2     2      +0.58 ps        ``ctl_rst_n`` from ``ctl_clk``, rise_constraint, clock 0 ps, data 80 ps
resets      hold                       2     2      +0.38 ps        ``rst_n`` from ``clk``, rise_constraint, clock 0 ps, data 0 ps
resets      pin capacitance            2     0      +0.00 fF
resets      maximum transition         2     0      +0.00 ps
others      pin capacitance            2     0      +0.00 fF
others      maximum transition         2     1      -0.02 ps        ``clk``, max_transition
others      insertion delay, earliest  2     2      +0.42 ps        ``clk``, cell_rise, input 5 ps
others      insertion delay, latest    2     2      +2.25 ps        ``clk``, cell_fall, input 5 ps
others      minimum period             2     2      +29.65 ps       ``ctl_clk``, fall_constraint
others      minimum pulse width        2     2      +0.37 ps        ``ctl_clk``, rise_constraint, clock 160 ps
==========  =========================  ====  =====  ==============  ====================================================================================

The views at FF are compared below.

==========  =========================  ====  =====  ==============  ====================================================================================
Group       Arc                        Arcs  Moved  Largest change  Where
==========  =========================  ====  =====  ==============  ====================================================================================
``act_*``   setup                      129   129    -0.07 ps        ``act_valid`` from ``clk``, fall_constraint, clock 5 ps, data 0 ps
``act_*``   hold                       129   129    +0.07 ps        ``act_data[0]`` from ``clk``, fall_constraint, clock 0 ps, data 0 ps
``act_*``   clock to output, rise      2     2      +0.07 ps        ``act_ready`` from ``clk``, cell_rise, input 0 ps, load 46.08 fF
``act_*``   clock to output, fall      2     2      +0.07 ps        ``act_ready`` from ``clk`` (sdf_cond 1'b1), cell_fall, input 20 ps, load 92.16 fF
``act_*``   output transition, rise    2     0      +0.00 ps
``act_*``   output transition, fall    2     0      +0.00 ps
``act_*``   pin capacitance            130   0      +0.00 fF
``act_*``   maximum transition         130   0      +0.00 ps
``wgt_*``   setup                      65    65     -0.23 ps        ``wgt_data[62]`` from ``clk``, fall_constraint, clock 0 ps, data 40 ps
``wgt_*``   hold                       65    65     +0.26 ps        ``wgt_valid`` from ``clk``, fall_constraint, clock 0 ps, data 5 ps
``wgt_*``   clock to output, rise      2     2      +0.25 ps        ``wgt_ready`` from ``clk``, cell_rise, input 0 ps, load 23.04 fF
``wgt_*``   clock to output, fall      2     2      +0.25 ps        ``wgt_ready`` from ``clk``, cell_fall, input 0 ps, load 46.08 fF
``wgt_*``   output transition, rise    2     0      +0.00 ps
``wgt_*``   output transition, fall    2     0      +0.00 ps
``wgt_*``   pin capacitance            66    0      +0.00 fF
``wgt_*``   maximum transition         66    0      +0.00 ps
``res_*``   setup                      1     1      +1.73 ps        ``res_ready`` from ``clk``, fall_constraint, clock 305.422 ps, data 317.754 ps
``res_*``   hold                       1     1      -1.54 ps        ``res_ready`` from ``clk``, rise_constraint, clock 0 ps, data 0 ps
``res_*``   clock to output, rise      130   130    +10.50 ps       ``res_data[13]`` from ``clk`` (sdf_cond 1'b1), cell_rise, input 0 ps, load 2.88 fF
``res_*``   clock to output, fall      130   130    +10.86 ps       ``res_data[13]`` from ``clk`` (sdf_cond 1'b1), cell_fall, input 0 ps, load 23.04 fF
``res_*``   output transition, rise    130   85     +0.23 ps        ``res_data[13]`` from ``clk``, rise_transition, load 0.9438 fF
``res_*``   output transition, fall    130   89     +0.26 ps        ``res_data[13]`` from ``clk``, fall_transition, load 0.9438 fF
``res_*``   pin capacitance            66    1      +0.03 fF        ``res_ready``, fall_capacitance
``res_*``   maximum transition         66    1      -0.03 ps        ``res_ready``, max_transition
``axi_*``   setup                      57    57     -0.40 ps        ``axi_wstrb[0]`` from ``ctl_clk``, fall_constraint, clock 80 ps, data 20 ps
``axi_*``   hold                       57    57     +0.52 ps        ``axi_wstrb[0]`` from ``ctl_clk``, fall_constraint, clock 10 ps, data 40 ps
``axi_*``   clock to output, rise      82    81     +3.91 ps        ``axi_rvalid`` from ``ctl_clk``, cell_rise, input 20 ps, load 23.04 fF
``axi_*``   clock to output, fall      82    82     +3.74 ps        ``axi_rvalid`` from ``ctl_clk``, cell_fall, input 20 ps, load 46.08 fF
``axi_*``   output transition, rise    82    53     +0.14 ps        ``axi_rdata[1]`` from ``ctl_clk`` (sdf_cond 1'b1), rise_transition, load 1.2437 fF
``axi_*``   output transition, fall    82    55     +0.12 ps        ``axi_rdata[1]`` from ``ctl_clk``, fall_transition, load 1.2437 fF
``axi_*``   pin capacitance            98    11     +0.05 fF        ``axi_rdata[19]``, capacitance
``axi_*``   maximum transition         98    1      -0.01 ps        ``axi_wstrb[1]``, max_transition
``scan_*``  setup                      8     8      +1.50 ps        ``scan_in[3]`` from ``clk``, fall_constraint, clock 5 ps, data 319.198 ps
``scan_*``  hold                       8     8      -1.20 ps        ``scan_in[3]`` from ``clk``, fall_constraint, clock 0 ps, data 319.198 ps
``scan_*``  clock to output, rise      16    16     +12.36 ps       ``scan_out[7]`` from ``clk`` (sdf_cond 1'b1), cell_rise, input 0 ps, load 184.32 fF
``scan_*``  clock to output, fall      16    16     +13.73 ps       ``scan_out[7]`` from ``clk`` (sdf_cond 1'b1), cell_fall, input 20 ps, load 184.32 fF
``scan_*``  output transition, rise    16    14     +0.97 ps        ``scan_out[7]`` from ``clk`` (sdf_cond 1'b1), rise_transition, load 1.1964 fF
``scan_*``  output transition, fall    16    15     +0.96 ps        ``scan_out[7]`` from ``clk`` (sdf_cond 1'b1), fall_transition, load 1.1964 fF
``scan_*``  pin capacitance            17    1      +3.84 fF        ``scan_en``, capacitance
``scan_*``  maximum transition         17    1      -11.49 ps       ``scan_en``, max_transition
resets      setup                      2     2      +0.25 ps        ``ctl_rst_n`` from ``ctl_clk``, rise_constraint, clock 0 ps, data 0 ps
resets      hold                       2     2      +0.23 ps        ``rst_n`` from ``clk``, rise_constraint, clock 10 ps, data 10 ps
resets      pin capacitance            2     0      +0.00 fF
resets      maximum transition         2     0      +0.00 ps
others      pin capacitance            2     0      +0.00 fF
others      maximum transition         2     1      -0.02 ps        ``clk``, max_transition
others      insertion delay, earliest  2     2      +0.11 ps        ``ctl_clk``, cell_rise, input 5 ps
others      insertion delay, latest    2     2      +0.22 ps        ``ctl_clk``, cell_fall, input 80 ps
others      minimum period             2     2      +14.01 ps       ``ctl_clk``, fall_constraint
others      minimum pulse width        2     2      +0.49 ps        ``clk``, fall_constraint, clock 160 ps
==========  =========================  ====  =====  ==============  ====================================================================================

At SS the setup and hold of the inputs moved by at most 3.6 ps
(``res_ready``), and every arc of the activation and weight ports and of the
resets by less than 0.6 ps. The clock to output of every result output rose.
``res_data`` rose by 2.5 to 22.2 ps at SS, by less than 10 ps on 54 of its
64 bits, and by 1.4 to 10.9 ps at FF. The rise comes from a clock a few ps
later at the result registers and from the coupling of the new wires beside
each result register onto its output net. The clock to output of the
AXI4-Lite outputs rose by up to about 8 ps at SS and 4 ps at FF
(``axi_rvalid``), and that of ``scan_out`` by up to 21.9 ps at SS
(``scan_out[7]``). ``scan_en``, which also reaches the new scan flops, has
3.3 fF more capacitance at SS. The minimum period of ``ctl_clk`` rose by
29.7 ps at SS, to 662.4 ps against its period of 2,000 ps. The clock-pin
data of section 5.1 become the following in release 1.1.

=======================================  ========  ============  ========  ============
Figure                                   ``clk``   ``ctl_clk``   ``clk``   ``ctl_clk``
                                         SS        SS            FF        FF
=======================================  ========  ============  ========  ============
Pin capacitance (fF)                     11.16     0.81          11.39     0.89
Insertion delay, earliest (ps)           211.0     246.1         126.6     145.0
Insertion delay, latest (ps)             241.6     254.6         145.6     150.3
Minimum period (ps)                      920.4     662.4         604.4     374.7
=======================================  ========  ============  ========  ============

The ECO drives anew the D pins of the result register (``res_data``) and of
ten bits of the AXI4-Lite read data (``axi_rdata[2]``, ``[8]`` and
``[23:16]``). The worst slack of each class of endpoint that the change
touches is listed below in ps, from the sign-off timing of run 10
(release 1.0) and run 12 (release 1.1), functional mode, setup at SS and
hold at FF.

=======================================  =========  ========  =========  ========
Endpoints                                1.0 setup  1.0 hold  1.1 setup  1.1 hold
=======================================  =========  ========  =========  ========
Result register, D (``res_data``)        +142.2     +34.9     +86.7      +51.9
Read data register, D, bits 2, 8, 23:16  +1416.6    +33.9     +1362.1    +48.5
New control registers, D                 n/a        n/a       +1553.6    +43.1
New capture registers, D                 n/a        n/a       +109.9     +36.1
New registers, scan input                n/a        n/a       +763.0     +13.5
Result outputs (``res_data``)            +239.9     +58.5     +219.9     +60.7
AXI4-Lite outputs                        +888.5     +49.9     +887.5     +49.7
=======================================  =========  ========  =========  ========

The select of the clamp adds one AO22 gate after the requantizer, about
31 ps at SS. The coupling of the new select wires beside each result
register and a clock a few ps later take the rest of the 55.5 ps that the
result register lost. In the flow's own extraction its setup slack at SS
went from +136.1 ps in release 1.0 to +80.2 ps in release 1.1.

9.5 Stand-alone constraints
---------------------------

The port budgets of section 6.1 are unchanged. The stand-alone constraint
files of release 1.1 differ from those of release 1.0 only in their plain
port delays, each of which moved by exactly the change of the clock arrival
at its reference register (section 7), and in the comment that names the
database they were written from. The arrivals of release 1.1 are listed
below. The clocks, uncertainties, case analysis, derates, drivers and loads
of the files are those of release 1.0.

===========  ======  ===========  ==========  ======================
Clock        Corner  Early (ps)   Late (ps)   Change, early / late
===========  ======  ===========  ==========  ======================
``clk``      SS      256.7        295.6       +0.4 / +0.4
``ctl_clk``  SS      262.1        296.3       +0.5 / +0.5
``clk``      FF      143.9        163.4       +1.9 / -1.5
``ctl_clk``  FF      148.0        166.7       +0.2 / +0.3
===========  ======  ===========  ==========  ======================

In ``electra_wce_func_slow.sdc`` of release 1.1, for example, ``act_valid``
has a max input delay of 945.586 ps (650 ps plus 295.586 ps) and a min input
delay of 256.744 ps.

The project's check of the hand-off constraints read the four files of
release 1.1 back on the views of release 1.1, as in section 7. Every file
gave a min and a max delay to all 379 ports other than the clocks, and the
check refused a copy without the delays of ``wgt_valid`` and a copy that
names a port that does not exist. The worst slack of all paths was +79.6 ps
for setup (functional mode, SS) and +7.5 ps for hold (FF, both modes).

9.6 Other figures
-----------------

The items below are the same in release 1.1 as in release 1.0:

- the abstract, byte for byte, and with it the outline, the pins, the supply
  pins, the obstructions and the orientation and origin rules
- the port budgets, the clock rules of section 5.1 and the reset rules of
  section 5.2
- the ports and their protocols, and every register other than LAYER and ID

Run 12 gave the power and the static drop of release 1.1 again, and the SRAM
derate study of section 6.3 (``make sram-study``) was run on the ECO
database. Their figures are listed below against those of release 1.0. All
of them rest on the typical-only SRAM views and are estimates. The study
figures are those with the kit's ratios and the cells' OCV kept on the
SRAMs.

=========================================================  ===========  ===========
Figure                                                     Release 1.0  Release 1.1
=========================================================  ===========  ===========
Power on the workload, TT (mW)                             99.10        99.35
Static drop, ``VDD`` (% of 0.7 V)                          1.80         1.80
Static drop, ``VSS`` (% of 0.7 V)                          1.61         1.62
Study, weight SRAM read into weight transform, SS (ps)     +43.9        +43.6
Study, accumulator sum into its write data, SS (ps)        +90.6        +88.3
Study, every endpoint, hold at FF (ps)                     +7.3         +7.5
=========================================================  ===========  ===========

Sixteen copies draw about 1.59 W on the workload (16 x 99.35 mW). The drops
inside the macro are 12.6 mV on ``VDD`` and 11.3 mV on ``VSS``, so the
shares left to the parent's grid in section 4.2 are unchanged. In the study
every class of paths was met. The writes into the accumulator register files
keep +69.6 ps at SS, and the worst hold path at FF still runs from an
``axi_wstrb`` input to its register (``u_control.w_strb_q[0]``).

The comparison of output paths with and without the reference register in
section 7 was not redone for release 1.1.

10. Release 1.2
===============

10.1 Release
------------

Release 1.2 has exactly the function of release 1.1. Its RTL is release
1.1's patched sources merged into the repository, and it passes the same
locked testbench and vectors. The ID register still reads 0x5743_0102,
because no register, field or result changed. The layout is new: the
netlist was synthesized, placed, clocked and routed again from those
sources, so that the hold buffers of release 1.0 could be removed at their
causes rather than padded around (Specification, section 11.4). Run 15
signed it off on the layout of commit 7bc8569 with SIGNOFF PASS, +82.1 ps of
setup at SS and +7.7 ps of hold at FF, and run 16 released it as commit
09ef579, rebuilding every view of run 15 byte for byte.

10.2 Abstract, pins and cells
-----------------------------

The abstract of release 1.2 equals release 1.1's byte for byte (SHA-256
67b082bf...1663 in both manifests). ``make check-abstract`` compares the
hand-off LEF with the release 1.1 manifest and refused a copy with one pin
shape moved by 48 nm. The outline, the signal and supply pins, the pin
order, the obstructions and the orientation and origin rules of sections 2
and 3 therefore hold unchanged, and the sixteen-copy check of section 3.3
passed on the views of release 1.2.

The netlist is a new synthesis of the merged RTL (36,465 cells) and holds
40,869 placed cells, against 43,533 in release 1.1. Of these, 1,121 are
hold buffers (2.7%), against 4,146 (9.5%). The cell area is 6,663 um2
against 6,895 um2.

10.3 Clocks and scan
--------------------

The SRAM clock pins are clocked ahead of the registers around them by an
amount set for each instance (Specification, section 11.4). The mean
advance of each kind against the mean arrival of the ``clk`` flops is listed
below, read from the extracted final database with ``make sram-clocks``
(mid arrival, the mean of the late and the early arrival). The SRAMs lie
inside the macro, so the advance changes no port budget. It shows in the earliest insertion delay of ``clk`` in the timing
views (section 10.4).

===================  ========  ========  ========  ===================
Kind                 SS (ps)   TT (ps)   FF (ps)   Release 1.1, SS, FF
===================  ========  ========  ========  ===================
Register mean        305.4     222.0     174.9     276.2, 153.6
Phase bank clk       +49.7     +35.7     +27.9     -0.9, -2.1
Weight SRAM clk      +24.1     +15.8     +11.2     -2.8, -4.9
Register file wclk   +31.3     +21.6     +16.2     +3.2, -0.9
Register file rclk   +24.0     +15.8     +11.2     +6.0, +1.2
===================  ========  ========  ========  ===================

The tree of ``ctl_clk`` now ends about 26 ps after the mean arrival of
``clk`` at SS (341.4 against 315.4 ps in the clock-tree stage), where the
flow of release 1.1 ended it about 2 ps after it on the same placement
(trial T5 of run 15). Hold from ``ctl_clk`` to ``clk``
carries the 28 ps of the pin-skew rule with no common clock path, and the
later control clock gives it that much more room. The rule of section 5.1
is unchanged: the parent keeps the two clock pins within 20 ps of each
other. The port registers of ``clk`` lie within 16.9 ps of their mean at SS
and those of ``ctl_clk`` within 1.5 ps.

The scan chains were stitched anew from the new placement and restitched
by clock leaf after the tree, as in release 1.0. Their lengths are listed
below from the stitching report of the final database.

==========  ===========  ===================  ===================  ===============
Chain       Clock        Flops, release 1.1   Flops, release 1.2   Leaves inverted
==========  ===========  ===================  ===================  ===============
0           ``ctl_clk``  221                  221                  yes
1           ``clk``      1,203                1,203                yes
3, 5        ``clk``      1,204 each           1,203 each           yes (was no)
4, 7        ``clk``      1,203 each           1,204 each           no (was yes)
2, 6        ``clk``      1,204 each           1,204 each           no
==========  ===========  ===================  ===================  ===============

Test patterns of release 1.1 do not apply to release 1.2. The order of the
flops in every chain follows the new placement, and four chains changed
polarity. Patterns must be generated again from the hand-off netlist of
release 1.2. The scan shift check shifted a pattern through all eight
chains of that netlist.

10.4 Timing views
-----------------

The Liberty views of release 1.2 have the same cell, pins and arcs as those
of release 1.1, and their values come from the layout of release 1.2. The
tables below compare the views of release 1.1, rebuilt from commit 4b52caa
in run 14 with the SHA-256 of its manifest (that hand-off folder is written
``release_1.1`` here), with those that ``make handoff`` wrote from the final
database of release 1.2. They were printed by ``doc/liberty_changes.py``::

    python3 doc/liberty_changes.py release_1.1/electra_wce_slow.lib \
        build/handoff/electra_wce_slow.lib
    python3 doc/liberty_changes.py release_1.1/electra_wce_fast.lib \
        build/handoff/electra_wce_fast.lib

The columns are those of section 9.4, and the largest change is the value of
release 1.2 less that of release 1.1. At neither corner did the script find
an arc or attribute in one view only. The views at SS are compared below.

==========  =========================  ====  =====  ==============  =========================================================================================
Group       Arc                        Arcs  Moved  Largest change  Where
==========  =========================  ====  =====  ==============  =========================================================================================
``act_*``   setup                      129   129    -87.30 ps       ``act_data[13]`` from ``clk``, rise_constraint, clock 160 ps, data 318.777 ps
``act_*``   hold                       129   129    +90.35 ps       ``act_data[13]`` from ``clk``, fall_constraint, clock 160 ps, data 318.777 ps
``act_*``   clock to output, rise      2     2      +55.71 ps       ``act_ready`` from ``clk``, cell_rise, input 160 ps, load 2.3657 fF
``act_*``   clock to output, fall      2     2      +54.32 ps       ``act_ready`` from ``clk``, cell_fall, input 160 ps, load 2.3657 fF
``act_*``   output transition, rise    2     2      -78.57 ps       ``act_ready`` from ``clk``, rise_transition, load 92.16 fF
``act_*``   output transition, fall    2     2      -49.48 ps       ``act_ready`` from ``clk`` (sdf_cond 1'b1), fall_transition, load 92.16 fF
``act_*``   pin capacitance            130   127    +1.72 fF        ``act_data[11]``, capacitance
``act_*``   maximum transition         130   127    +2.97 ps        ``act_data[38]``, max_transition
``wgt_*``   setup                      65    65     -103.57 ps      ``wgt_data[50]`` from ``clk``, fall_constraint, clock 160 ps, data 319.798 ps
``wgt_*``   hold                       65    65     +101.47 ps      ``wgt_data[50]`` from ``clk``, fall_constraint, clock 160 ps, data 319.798 ps
``wgt_*``   clock to output, rise      2     2      +35.26 ps       ``wgt_ready`` from ``clk``, cell_rise, input 160 ps, load 92.16 fF
``wgt_*``   clock to output, fall      2     2      +36.20 ps       ``wgt_ready`` from ``clk``, cell_fall, input 160 ps, load 92.16 fF
``wgt_*``   output transition, rise    2     2      +3.73 ps        ``wgt_ready`` from ``clk``, rise_transition, load 92.16 fF
``wgt_*``   output transition, fall    2     2      +4.23 ps        ``wgt_ready`` from ``clk``, fall_transition, load 92.16 fF
``wgt_*``   pin capacitance            66    65     +0.56 fF        ``wgt_data[33]``, capacitance
``wgt_*``   maximum transition         66    56     -0.25 ps        ``wgt_data[33]``, max_transition
``res_*``   setup                      1     1      -56.11 ps       ``res_ready`` from ``clk``, rise_constraint, clock 160 ps, data 160 ps
``res_*``   hold                       1     1      +62.42 ps       ``res_ready`` from ``clk``, rise_constraint, clock 160 ps, data 160 ps
``res_*``   clock to output, rise      130   130    +105.83 ps      ``res_data[15]`` from ``clk``, cell_rise, input 160 ps, load 2.88 fF
``res_*``   clock to output, fall      130   130    +110.87 ps      ``res_data[15]`` from ``clk``, cell_fall, input 160 ps, load 2.88 fF
``res_*``   output transition, rise    130   130    +28.81 ps       ``res_data[59]`` from ``clk``, rise_transition, load 92.16 fF
``res_*``   output transition, fall    130   130    +32.93 ps       ``res_data[59]`` from ``clk``, fall_transition, load 92.16 fF
``res_*``   pin capacitance            66    63     +1.88 fF        ``res_data[59]``, fall_capacitance
``res_*``   maximum transition         66    1      +0.46 ps        ``res_ready``, max_transition
``axi_*``   setup                      57    57     -71.00 ps       ``axi_wdata[17]`` from ``ctl_clk``, rise_constraint, clock 80 ps, data 319.729 ps
``axi_*``   hold                       57    57     +75.37 ps       ``axi_wdata[17]`` from ``ctl_clk``, rise_constraint, clock 40 ps, data 319.729 ps
``axi_*``   clock to output, rise      82    82     +106.28 ps      ``axi_rdata[29]`` from ``ctl_clk`` (sdf_cond 1'b1), cell_rise, input 40 ps, load 92.16 fF
``axi_*``   clock to output, fall      82    82     +104.42 ps      ``axi_rdata[29]`` from ``ctl_clk``, cell_fall, input 80 ps, load 92.16 fF
``axi_*``   output transition, rise    82    82     -77.73 ps       ``axi_rdata[22]`` from ``ctl_clk``, rise_transition, load 92.16 fF
``axi_*``   output transition, fall    82    82     -48.37 ps       ``axi_rdata[22]`` from ``ctl_clk``, fall_transition, load 92.16 fF
``axi_*``   pin capacitance            98    89     +1.58 fF        ``axi_rdata[17]``, fall_capacitance
``axi_*``   maximum transition         98    47     -0.39 ps        ``axi_wstrb[1]``, max_transition
``scan_*``  setup                      8     8      -82.76 ps       ``scan_in[1]`` from ``clk``, rise_constraint, clock 160 ps, data 10 ps
``scan_*``  hold                       8     8      +83.48 ps       ``scan_in[1]`` from ``clk``, rise_constraint, clock 160 ps, data 10 ps
``scan_*``  clock to output, rise      16    16     +180.62 ps      ``scan_out[7]`` from ``clk`` (sdf_cond 1'b1), cell_rise, input 160 ps, load 92.16 fF
``scan_*``  clock to output, fall      16    16     +130.91 ps      ``scan_out[7]`` from ``clk`` (sdf_cond 1'b1), cell_fall, input 160 ps, load 92.16 fF
``scan_*``  output transition, rise    16    16     +373.98 ps      ``scan_out[7]`` from ``clk`` (sdf_cond 1'b1), rise_transition, load 92.16 fF
``scan_*``  output transition, fall    16    16     +256.67 ps      ``scan_out[7]`` from ``clk``, fall_transition, load 92.16 fF
``scan_*``  pin capacitance            17    17     -16.36 fF       ``scan_en``, fall_capacitance
``scan_*``  maximum transition         17    9      +33.89 ps       ``scan_en``, max_transition
resets      setup                      2     2      -79.14 ps       ``rst_n`` from ``clk``, fall_constraint, clock 160 ps, data 160 ps
resets      hold                       2     2      +98.67 ps       ``rst_n`` from ``clk``, fall_constraint, clock 160 ps, data 160 ps
resets      pin capacitance            2     2      +1.41 fF        ``rst_n``, fall_capacitance
resets      maximum transition         2     2      -1.02 ps        ``rst_n``, max_transition
others      pin capacitance            2     2      -9.78 fF        ``clk``, fall_capacitance
others      maximum transition         2     2      +13.73 ps       ``clk``, max_transition
others      insertion delay, earliest  2     2      +64.67 ps       ``ctl_clk``, cell_fall, input 0 ps
others      insertion delay, latest    2     2      +65.88 ps       ``ctl_clk``, cell_fall, input 20 ps
others      minimum period             2     2      +41.53 ps       ``ctl_clk``, fall_constraint
others      minimum pulse width        2     2      +14.30 ps       ``ctl_clk``, fall_constraint, clock 5 ps
==========  =========================  ====  =====  ==============  =========================================================================================

The views at FF are compared below.

==========  =========================  ====  =====  ==============  ====================================================================================
Group       Arc                        Arcs  Moved  Largest change  Where
==========  =========================  ====  =====  ==============  ====================================================================================
``act_*``   setup                      129   129    -51.99 ps       ``act_data[13]`` from ``clk``, rise_constraint, clock 160 ps, data 318.72 ps
``act_*``   hold                       129   129    +54.42 ps       ``act_data[13]`` from ``clk``, rise_constraint, clock 160 ps, data 318.72 ps
``act_*``   clock to output, rise      2     2      +31.95 ps       ``act_ready`` from ``clk`` (sdf_cond 1'b1), cell_rise, input 160 ps, load 2.3657 fF
``act_*``   clock to output, fall      2     2      +31.64 ps       ``act_ready`` from ``clk`` (sdf_cond 1'b1), cell_fall, input 160 ps, load 2.3657 fF
``act_*``   output transition, rise    2     2      -20.34 ps       ``act_ready`` from ``clk`` (sdf_cond 1'b1), rise_transition, load 92.16 fF
``act_*``   output transition, fall    2     2      -14.31 ps       ``act_ready`` from ``clk``, fall_transition, load 92.16 fF
``act_*``   pin capacitance            130   127    +1.72 fF        ``act_data[11]``, fall_capacitance
``act_*``   maximum transition         130   127    +3.04 ps        ``act_data[38]``, max_transition
``wgt_*``   setup                      65    65     -57.69 ps       ``wgt_data[50]`` from ``clk``, fall_constraint, clock 160 ps, data 319.774 ps
``wgt_*``   hold                       65    65     +58.63 ps       ``wgt_data[43]`` from ``clk``, fall_constraint, clock 160 ps, data 319.772 ps
``wgt_*``   clock to output, rise      2     2      +24.21 ps       ``wgt_ready`` from ``clk``, cell_rise, input 160 ps, load 92.16 fF
``wgt_*``   clock to output, fall      2     2      +24.04 ps       ``wgt_ready`` from ``clk``, cell_fall, input 160 ps, load 92.16 fF
``wgt_*``   output transition, rise    2     2      +4.19 ps        ``wgt_ready`` from ``clk``, rise_transition, load 92.16 fF
``wgt_*``   output transition, fall    2     2      +4.49 ps        ``wgt_ready`` from ``clk``, fall_transition, load 92.16 fF
``wgt_*``   pin capacitance            66    65     +0.56 fF        ``wgt_data[33]``, capacitance
``wgt_*``   maximum transition         66    56     -0.27 ps        ``wgt_data[33]``, max_transition
``res_*``   setup                      1     1      -30.17 ps       ``res_ready`` from ``clk``, rise_constraint, clock 160 ps, data 0 ps
``res_*``   hold                       1     1      +33.60 ps       ``res_ready`` from ``clk``, fall_constraint, clock 160 ps, data 10 ps
``res_*``   clock to output, rise      130   130    +55.75 ps       ``res_data[15]`` from ``clk`` (sdf_cond 1'b1), cell_rise, input 160 ps, load 2.88 fF
``res_*``   clock to output, fall      130   130    +55.38 ps       ``res_data[15]`` from ``clk``, cell_fall, input 160 ps, load 2.88 fF
``res_*``   output transition, rise    130   130    +33.50 ps       ``res_data[59]`` from ``clk``, rise_transition, load 92.16 fF
``res_*``   output transition, fall    130   130    +36.66 ps       ``res_data[59]`` from ``clk`` (sdf_cond 1'b1), fall_transition, load 92.16 fF
``res_*``   pin capacitance            66    63     +1.88 fF        ``res_data[59]``, fall_capacitance
``res_*``   maximum transition         66    1      +0.47 ps        ``res_ready``, max_transition
``axi_*``   setup                      57    57     -43.39 ps       ``axi_wdata[17]`` from ``ctl_clk``, rise_constraint, clock 40 ps, data 319.701 ps
``axi_*``   hold                       57    57     +45.61 ps       ``axi_wdata[17]`` from ``ctl_clk``, rise_constraint, clock 160 ps, data 319.701 ps
``axi_*``   clock to output, rise      82    82     +61.76 ps       ``axi_rdata[29]`` from ``ctl_clk``, cell_rise, input 319.763 ps, load 92.16 fF
``axi_*``   clock to output, fall      82    82     +60.64 ps       ``axi_rdata[29]`` from ``ctl_clk``, cell_fall, input 40 ps, load 92.16 fF
``axi_*``   output transition, rise    82    82     +21.50 ps       ``axi_rdata[17]`` from ``ctl_clk``, rise_transition, load 92.16 fF
``axi_*``   output transition, fall    82    82     +23.53 ps       ``axi_rdata[17]`` from ``ctl_clk`` (sdf_cond 1'b1), fall_transition, load 92.16 fF
``axi_*``   pin capacitance            98    89     +1.58 fF        ``axi_rdata[17]``, fall_capacitance
``axi_*``   maximum transition         98    47     -0.42 ps        ``axi_wstrb[1]``, max_transition
``scan_*``  setup                      8     8      -46.46 ps       ``scan_in[1]`` from ``clk``, rise_constraint, clock 160 ps, data 0 ps
``scan_*``  hold                       8     8      +49.13 ps       ``scan_in[1]`` from ``clk``, fall_constraint, clock 160 ps, data 5 ps
``scan_*``  clock to output, rise      16    16     +65.25 ps       ``scan_out[7]`` from ``clk`` (sdf_cond 1'b1), cell_rise, input 160 ps, load 92.16 fF
``scan_*``  clock to output, fall      16    16     +48.86 ps       ``scan_out[7]`` from ``clk`` (sdf_cond 1'b1), cell_fall, input 160 ps, load 92.16 fF
``scan_*``  output transition, rise    16    16     +141.52 ps      ``scan_out[7]`` from ``clk``, rise_transition, load 92.16 fF
``scan_*``  output transition, fall    16    16     +114.83 ps      ``scan_out[0]`` from ``ctl_clk``, fall_transition, load 184.32 fF
``scan_*``  pin capacitance            17    17     -17.26 fF       ``scan_en``, capacitance
``scan_*``  maximum transition         17    9      +36.12 ps       ``scan_en``, max_transition
resets      setup                      2     2      -47.49 ps       ``rst_n`` from ``clk``, rise_constraint, clock 160 ps, data 160 ps
resets      hold                       2     2      +54.44 ps       ``rst_n`` from ``clk``, fall_constraint, clock 160 ps, data 160 ps
resets      pin capacitance            2     2      +1.46 fF        ``rst_n``, rise_capacitance_range 0
resets      maximum transition         2     2      -1.10 ps        ``rst_n``, max_transition
others      pin capacitance            2     2      -9.78 fF        ``clk``, fall_capacitance
others      maximum transition         2     2      +14.20 ps       ``clk``, max_transition
others      insertion delay, earliest  2     2      +34.20 ps       ``ctl_clk``, cell_fall, input 40 ps
others      insertion delay, latest    2     2      +35.45 ps       ``ctl_clk``, cell_fall, input 40 ps
others      minimum period             2     2      -19.41 ps       ``clk``, fall_constraint
others      minimum pulse width        2     2      +9.08 ps        ``clk``, fall_constraint, clock 0 ps
==========  =========================  ====  =====  ==============  ====================================================================================

Every setup, hold, clock to output and output transition arc of every port
moved at both corners. The setup of every input fell and its hold rose, at
every table point that both views hold. The ranges below run over the pins
of each group, each pin taken at its own largest change, and the last column
gives the median change of the hold at a clock and data transition of 40 ps.
They were computed from the same views and points as the tables above.

=========  ======  ===============  ===============  =====================
Inputs     Corner  Setup (ps)       Hold (ps)        Hold, median at 40 ps
=========  ======  ===============  ===============  =====================
``act_*``  SS      -48.9 to -87.3   +55.9 to +90.4   +60.9
``wgt_*``  SS      -54.1 to -103.6  +61.8 to +101.5  +76.7
``axi_*``  SS      -17.3 to -71.0   +47.5 to +75.4   +56.1
``act_*``  FF      -28.6 to -52.0   +33.3 to +54.4   +36.6
``wgt_*``  FF      -34.6 to -57.7   +39.4 to +58.6   +47.0
``axi_*``  FF      -11.0 to -43.4   +28.3 to +45.6   +32.1
=========  ======  ===============  ===============  =====================

At 40 ps transitions the median rise of the hold is 60.9 ps on the
activation inputs and 76.7 ps on the weight inputs at SS, and 36.6 ps and
47.0 ps at FF. The largest rise is 101.5 ps (``wgt_data[50]``, SS). Over the
same views the early arrival of the reference register of ``clk``, which
sets the min input delay of the stand-alone constraints, rose by 27.7 ps at
SS and 19.0 ps at FF (section 10.5). Section 6.1 allows an input to change
at the mean clock arrival at the port registers (min input delay 0 ps), and
the stand-alone files place that arrival at the early arrival of the
reference register. The hold of one activation and one weight input at a
clock and data transition of 40 ps, the larger of its rise and fall
constraints, is compared below with that min input delay. The difference is
the time left between the hold at the pin and the earliest change that the
budget allows, before the parent's driver, wire and uncertainty are counted.

=============  ======  =========  ==============  =========  ==============  ===============
Input          Corner  Hold, 1.1  Min input, 1.1  Hold, 1.2  Min input, 1.2  Difference (ps)
                       (ps)       (ps)            (ps)       (ps)            1.1 / 1.2
=============  ======  =========  ==============  =========  ==============  ===============
``act_valid``  SS      174.3      256.7           228.2      284.5           82.5 / 56.3
``wgt_valid``  SS      154.2      256.7           229.4      284.5           102.5 / 55.1
``act_valid``  FF      108.3      143.9           141.3      162.9           35.6 / 21.6
``wgt_valid``  FF      97.7       143.9           141.1      162.9           46.2 / 21.8
=============  ======  =========  ==============  =========  ==============  ===============

Over all activation and weight inputs at the same transitions, the smallest
difference fell from 82.5 ps (``act_valid``) to 54.4 ps (``act_data[12]``)
at SS, and from 35.3 ps (``act_data[117]``) to 19.5 ps (``act_data[99]``) at
FF. Over every input, each against the min input delay of its own clock, it
went from 45.7 ps (``axi_wstrb[0]``) to 46.9 ps (``scan_in[0]``) at SS and
from 18.2 ps (``axi_wstrb[0]``) to 19.5 ps at FF. The setup and hold of
``res_ready``, the resets, ``scan_in`` and ``scan_en`` moved in the same
way, by up to 56.1 and 62.4 ps, 79.1 and 98.7 ps, and 82.8 and 83.5 ps at
SS.

At SS the clock to output of every output rose at every table point except
on ``scan_out[1]``, which fell by 25 to 30 ps, and on ``res_data[13]``,
which moved by -5.8 to +4.3 ps. It rose by up to 110.9 ps on ``res_data``,
106.3 ps on ``axi_rdata`` and 180.6 ps on ``scan_out[7]``. At FF it rose
everywhere except on ``scan_out[1]`` (-5.3 to -9.6 ps) and at a few points
of ``scan_out[7]``, by up to 55.4 ps on ``res_data`` and 61.8 ps on
``axi_rdata``. The output transitions of ``act_ready`` fell at every point,
by up to 78.6 ps at SS at 92.16 fF, and those of ``axi_rdata[12]`` and
``axi_rdata[23:18]`` by up to 77.7 ps. At SS the output transitions of
``scan_out[7]`` rose by up to 374.0 ps and those of ``scan_out[0]`` by up to
93.8 ps.

The output buffer changed on the nine outputs below, as read from the
hand-off netlists. The Liberty ``max_capacitance`` of all 116 outputs was
compared between the two views at SS and at FF, and changed on
``scan_out[7]`` only. Every other output keeps 92.16 fF, except
``scan_out[0]``, which keeps 184.32 fF.

=======================================  =======================  ======================  ====================
Outputs                                  Buffer, release 1.1      Buffer, release 1.2     max_capacitance (fF)
                                                                                          1.1 / 1.2
=======================================  =======================  ======================  ====================
``act_ready``                            ``BUFx2_ASAP7_75t_L``    ``BUFx2_ASAP7_75t_SL``  92.16 / 92.16
``axi_rdata[12]``, ``axi_rdata[23:18]``  ``BUFx2_ASAP7_75t_L``    ``BUFx2_ASAP7_75t_SL``  92.16 / 92.16
``scan_out[7]``                          ``BUFx6f_ASAP7_75t_SL``  ``BUFx2_ASAP7_75t_L``   184.32 / 92.16
=======================================  =======================  ======================  ====================

The rising transition of ``scan_out[7]`` at 92.16 fF went from 214.9 ps to
588.9 ps at SS. By linear interpolation in its table it reaches the pin's
``max_transition`` of 320 ps at about 50 fF, against 138 fF in release 1.1.
Note that ``max_capacitance`` and ``max_transition`` disagree on every
output at SS in both releases. At its own ``max_capacitance`` the output
transition of each of the 116 outputs exceeds 320 ps (``act_ready`` rises in
516.3 ps at 92.16 fF), so at SS the transition limit is the one that bounds
the load. At FF this holds for four outputs in release 1.2 (``scan_out[0]``,
``[1]``, ``[3]`` and ``[6]``) and three in release 1.1.

``clk`` and ``scan_en`` present far less capacitance than in release 1.1.
``clk`` drives one ``BUFx12_ASAP7_75t_L`` in both netlists, and its
capacitance fell from 11.16 fF to 1.38 fF at SS. ``scan_en`` drove nine
cells in release 1.1 (five buffers and four scan flops) and drives two
``BUFx2_ASAP7_75t_L`` in release 1.2, and its capacitance fell from 17.55 fF
to 1.20 fF at SS. The capacitance of every other pin moved by at most 2.0
fF. The insertion delays of both clocks rose. At a rising transition of 20
ps the latest insertion delay of ``clk`` rose by 53.9 ps at SS and 31.7 ps
at FF and the earliest by 1.6 ps and 2.8 ps, so the two are now 82.8 ps
apart at SS against 30.5 ps in release 1.1. Both insertion delays of
``ctl_clk`` rose by 56 to 57 ps at SS and 33 to 34 ps at FF. The minimum
period of ``ctl_clk`` rose by 41.5 ps at SS, to 704.0 ps against its period
of 2,000 ps, and that of ``clk`` rose by 4.0 ps at SS and fell by 19.4 ps at
FF. The clock-pin data of section 5.1 become the following in release 1.2.
The last row is the mean arrival at the registers read by
``make check-port-skew`` on the extracted final database, with the drivers
of the constraints.

=======================================  ========  ============  ========  ============
Figure                                   ``clk``   ``ctl_clk``   ``clk``   ``ctl_clk``
                                         SS        SS            FF        FF
=======================================  ========  ============  ========  ============
Pin capacitance (fF)                     1.38      0.68          1.61      0.75
Insertion delay, earliest (ps)           212.7     302.2         129.4     177.9
Insertion delay, latest (ps)             295.5     311.8         177.3     184.3
Minimum period (ps)                      924.5     704.0         585.0     384.4
Mean arrival at the registers (ps)       305.4     335.9         174.9     190.7
=======================================  ========  ============  ========  ============

10.5 Stand-alone constraints
----------------------------

The port budgets of section 6.1 are unchanged. The four stand-alone
constraint files of release 1.2 hold the lines of release 1.1 in the same
order, 1,455 lines each. They differ only in the comment that names the
database they were written from (the final database of release 1.2 in
place of the ECO's) and in the plain port delays, of which all
758 in each file (a min and a max for each of the 379 ports other than the
clocks) moved. The clocks, uncertainties, case analysis, derates, drivers
and loads are those of release 1.1.

Each plain delay is the budget of section 6.1 with the clock arrival of the
reference register at the file's corner applied (section 7). The late
arrival is therefore a max input delay less its budget, or a min output
delay negated. The early arrival is a min input delay, whose budget is 0 ps,
or the budget less a max output delay. In each file every port of one clock
gives the same two arrivals, and the files of both modes give the same
arrivals at one corner. Every max input delay and min output delay moved by
the change of the late arrival, and every min input delay and max output
delay by that of the early arrival. Input delays rose and output delays
fell. The arrivals are listed below.

===========  ======  ===========  ==========  ======================
Clock        Corner  Early (ps)   Late (ps)   Change, early / late
===========  ======  ===========  ==========  ======================
``clk``      SS      284.489      326.240     +27.745 / +30.654
``ctl_clk``  SS      315.642      356.150     +53.539 / +59.816
``clk``      FF      162.909      186.834     +19.020 / +23.462
``ctl_clk``  FF      179.440      201.972     +31.449 / +35.228
===========  ======  ===========  ==========  ======================

The reference register of ``ctl_clk`` now arrives 31.2 ps (early) and 29.9
ps (late) after that of ``clk`` at SS, against 5.4 ps and 0.7 ps in release
1.1, and 16.5 ps and 15.1 ps after it at FF, against 4.1 ps and 3.4 ps. Both
modes use the same reference registers, which differ from those of release
1.1 at both clocks and both corners. They are listed below.

===========  ======  =======================================================  ======================================================
Clock        Corner  Release 1.1                                              Release 1.2
===========  ======  =======================================================  ======================================================
``clk``      SS      ``g_slice[1].u_slice.u_inverse_transform.merge[7][11]``  ``g_slice[0].u_slice.operand_index[5]``
``clk``      FF      ``g_slice[0].u_slice.product_layer_last``                ``g_slice[1].u_slice.u_inverse_transform.merge[1][0]``
``ctl_clk``  SS      ``u_control.ar_addr_q[0]``                               ``u_control.w_data_q[24]``
``ctl_clk``  FF      ``u_control.cfg_bands_m1[0]``                            ``u_control.axi_rdata[25]``
===========  ======  =======================================================  ======================================================

In ``electra_wce_func_slow.sdc`` of release 1.2, for example, ``act_valid``
has a max input delay of 976.240 ps (650 ps plus 326.240 ps) and a min input
delay of 284.489 ps, against 945.586 ps and 256.744 ps in release 1.1. On
the output side, ``res_valid`` has a max output delay of 215.511 ps (500 ps
less 284.489 ps) and a min output delay of -326.240 ps, against 243.256 ps
and -295.586 ps. The constraint files of one release are valid with the
views of that release only, because their arrivals differ by up to 59.8 ps.

The sessions that wrote the files of release 1.2 report a worst slack
against the reference registers of +75.5 ps for setup (functional mode, SS)
and +10.1 ps for hold (FF, both modes), where those of release 1.1 report
+79.6 ps and +7.5 ps. The hand-off constraint check of section 7 read the
four files of release 1.2 back in run 16, on the views of the release clone,
which equal the manifest. Each file named 2,205 objects, gave all 379 ports
other than the clocks a min and a max delay and passed. The check read the
worst slack below, and it refused both broken copies (a port that does not
exist, and ``wgt_valid`` without input delays).

======================  ==============  ==============
File                    Setup (ps)      Hold (ps)
======================  ==============  ==============
``func``, SS            +75.539         +25.076
``func``, FF            +213.147        +10.079
``shift``, SS           +4,621.953      +25.076
``shift``, FF           +4,778.062      +10.079
======================  ==============  ==============


10.6 Other figures
------------------

The items below are the same in release 1.2 as in release 1.1:

- the function, every port and protocol, and every register, ID included
- the abstract, byte for byte, and with it the outline, the pins, the supply
  pins, the obstructions and the orientation and origin rules
- the port budgets, the clock rules of section 5.1 and the reset rules of
  section 5.2
- the chain count, the chain ports and the chain lengths as a set

Run 15 gave the power and the static drop of release 1.2, and the SRAM
derate study was run on its final database. Their figures are listed below
against those of release 1.1. All of them rest on the typical-only SRAM
views and are estimates. The study figures are those with the kit's ratios
and the cells' OCV kept on the SRAMs.

===========================================================  ===========  ===========
Figure                                                       Release 1.1  Release 1.2
===========================================================  ===========  ===========
Power on the workload, TT (mW)                               99.35        98.91
Static drop, ``VDD`` (% of 0.7 V)                            1.80         1.80
Static drop, ``VSS`` (% of 0.7 V)                            1.62         1.61
Study, weight SRAM read into weight transform, SS (ps)       +43.6        +82.0
Study, register-file writes, SS (ps)                         +69.6        +52.5
Study, accumulator sum into its write data, SS (ps)          +88.3        +59.2
Study, every endpoint, hold at FF (ps)                       +7.5         +7.7
===========================================================  ===========  ===========

Sixteen copies draw about 1.58 W on the workload (16 x 98.91 mW). The drops
inside the macro are 12.6 mV on ``VDD`` and 11.3 mV on ``VSS``, so the
shares left to the parent's grid in section 4.2 are unchanged. In the study
every class of paths was met. The worst hold path at FF in the sign-off runs
from ``u_control.bias0_q[24]`` on ``ctl_clk`` into the sequencer's layer
capture on ``clk``, +7.7 ps.

The comparison of output paths with and without the reference register in
section 7 was not redone for release 1.2.


11. Release 1.3
===============

11.1 Release and speed grades
-----------------------------

Release 1.3 has exactly the function of release 1.2 in a new layout, laid
out for a ``clk`` period of 909 ps and signed off in two speed grades on one
set of views. The integrator picks the grade by the constraints. The ID
register still reads 0x5743_0102. Run 18 signed off the layout of commit
1dae255 with SIGNOFF PASS in both grades, and run 19 released it as commit
90ac8d9, rebuilding every view of run 18 byte for byte and passing the
release bars of both grades.

=============  ===========  ============  ====================================  ================================
Grade          ``clk``      ``ctl_clk``   Sign-off configuration                Stand-alone constraints
=============  ===========  ============  ====================================  ================================
1.1 GHz        909 ps       1,818 ps      ``signoff/electra_wce_1g1.toml``      ``electra_wce_1g1_MODE_CORNER.sdc``
1.0 GHz        1,000 ps     2,000 ps      ``signoff/electra_wce.toml``          ``electra_wce_MODE_CORNER.sdc``
=============  ===========  ============  ====================================  ================================

MODE is ``func`` or ``shift`` and CORNER ``slow`` or ``fast``, eight files in
all. The 1.0 GHz files keep the names of release 1.2. The port budgets are
the same absolute delays in both grades (section 6.1), and the shift mode
runs both clocks at 10 ns in both. The functional constraints of the
repository take the period from ``CLK_PERIOD_PS``. The Liberty views, LEF,
GDS, netlist and SPEF serve both grades.

11.2 Abstract, pins and cells
-----------------------------

The abstract of release 1.3 equals release 1.2's byte for byte (SHA-256
67b082bf...1663, ``make check-abstract`` against the release 1.2 manifest),
so the outline, the signal and supply pins, the obstructions and the
orientation and origin rules of sections 2 and 3 hold unchanged, and the
sixteen-copy check passed on the views of release 1.3. Below M8 the grid
changed: the four register-file SRAMs have dense M5 and wide M6 straps of
their own (Specification, section 10.3), which the abstract hides.

The netlist is a new synthesis at 909 ps (37,156 cells, against 36,465).
The cell area is 6,784 um2 (6,663 um2), of which 1,831 cells are hold
buffers (1,121), and SLVT is 6.0% of the cells (8.8%).

11.3 Clocks and scan
--------------------

The ``clk`` pin now drives a buffer placed at the pin, which drives the
tree's root, so the pin's capacitance is 1.34 fF in the slow view. The mean
arrival of the ``clk`` registers at SS is 307.4 ps (305.4 ps in release
1.2), at TT 222.8 ps and at FF 175.4 ps, read with ``make sram-clocks`` on
the extracted final database. The SRAM clock pins are clocked ahead of the
registers by an amount set for each instance (Specification, section 11.4),
and ten clock gates whose branches arrived late were moved up their branch
(Specification, section 11.5). The mean advance of each kind of SRAM clock
pin against the register mean is listed below (mid arrival).

===================  ========  ========  ========  ===================
Kind                 SS (ps)   TT (ps)   FF (ps)   Release 1.2, SS, FF
===================  ========  ========  ========  ===================
Register mean        307.4     222.8     175.4     305.4, 174.9
Phase bank clk       +39.0     +28.2     +22.2     +49.7, +27.9
Weight SRAM clk      +23.6     +17.0     +13.5     +24.1, +11.2
Register file wclk   -6.2      -5.9      -5.4      +31.3, +16.2
Register file rclk   +25.1     +16.0     +10.8     +24.0, +11.2
===================  ========  ========  ========  ===================

The register files' ``wclk`` is no longer early, because their write setup
at 909 ps has no room for it, and their write data take hold padding on
their short branches instead (Specification, section 11.6). The tree of
``ctl_clk`` ends after that of ``clk`` as in release 1.2 (338.6 against
315.9 ps at SS in the clock-tree stage). The rule of section 5.1 is
unchanged.

The scan chains were stitched anew from the new placement. Their lengths
and polarities equal release 1.2's (chain 0 221 flops, chains 1, 3 and 5
1,203, chains 2, 4, 6 and 7 1,204, and the odd chains return their pattern
inverted), but the order of the flops in every chain follows the new
placement: of each core chain's flops, 1,068 to 1,159 are the same as in
release 1.2 and at most 35 stand at the same position. Test patterns of
release 1.2 do not apply and must be generated again from the hand-off
netlist of release 1.3. The scan shift check shifted a pattern through all
eight chains of that netlist.

11.4 Timing views
-----------------

The Liberty views of release 1.3 have the same cell, pins and arcs as those
of release 1.2. Both were written from the constraints at 909 ps, but their
arcs do not depend on the period, with the exception of the minimum period,
which is the period less the worst setup of the session that wrote the
view. The ``clk`` minimum period of the slow view is 857.2 ps (924.5 ps in
release 1.2), which ``make check-min-period`` holds to at most 900 ps, and
that of ``ctl_clk`` 608.6 ps. In the fast view they are 549.5 and 343.0 ps.
The insertion delay of ``clk`` rose by about 13 ps at SS (earliest 220.2 to
266.8 ps, latest 301.7 to 348.3 ps over the table's input transitions) and
by 6 to 11 ps at FF, because of the pin's own buffer. That of ``ctl_clk``
moved by less than 3 ps. A parent balanced to release 1.2 must balance
again.

The tables below compare the views of release 1.2 (written
``release_1.2`` here, the hand-off folder of run 15, whose views equal the
release 1.2 manifest) with those of release 1.3. They were printed by
``doc/liberty_changes.py``::

    python3 doc/liberty_changes.py release_1.2/electra_wce_slow.lib \
        build/handoff/electra_wce_slow.lib
    python3 doc/liberty_changes.py release_1.2/electra_wce_fast.lib \
        build/handoff/electra_wce_fast.lib

The slow view changed as follows.

==========  =========================  ====  =====  ==============  =====================================================================================
Group       Arc                        Arcs  Moved  Largest change  Where
==========  =========================  ====  =====  ==============  =====================================================================================
``act_*``   setup                      129   129    -29.26 ps       ``act_data[65]`` from ``clk``, fall_constraint, clock 10 ps, data 318.895 ps
``act_*``   hold                       129   129    +23.42 ps       ``act_data[65]`` from ``clk``, fall_constraint, clock 0 ps, data 318.895 ps
``act_*``   clock to output, rise      2     2      -79.19 ps       ``act_ready`` from ``clk`` (sdf_cond 1'b1), cell_rise, input 160 ps, load 92.16 fF
``act_*``   clock to output, fall      2     2      -63.60 ps       ``act_ready`` from ``clk``, cell_fall, input 160 ps, load 92.16 fF
``act_*``   output transition, rise    2     2      -167.53 ps      ``act_ready`` from ``clk`` (sdf_cond 1'b1), rise_transition, load 92.16 fF
``act_*``   output transition, fall    2     2      -128.38 ps      ``act_ready`` from ``clk``, fall_transition, load 92.16 fF
``act_*``   pin capacitance            130   128    +1.83 fF        ``act_data[25]``, capacitance
``act_*``   maximum transition         130   128    +3.54 ps        ``act_data[26]``, max_transition
``wgt_*``   setup                      65    65     -42.51 ps       ``wgt_valid`` from ``clk``, fall_constraint, clock 5 ps, data 0 ps
``wgt_*``   hold                       65    65     +20.72 ps       ``wgt_valid`` from ``clk``, rise_constraint, clock 0 ps, data 0 ps
``wgt_*``   clock to output, rise      2     2      +34.02 ps       ``wgt_ready`` from ``clk`` (sdf_cond 1'b1), cell_rise, input 0 ps, load 2.88 fF
``wgt_*``   clock to output, fall      2     2      +32.28 ps       ``wgt_ready`` from ``clk`` (sdf_cond 1'b1), cell_fall, input 0 ps, load 2.88 fF
``wgt_*``   output transition, rise    2     2      -9.93 ps        ``wgt_ready`` from ``clk``, rise_transition, load 92.16 fF
``wgt_*``   output transition, fall    2     2      -11.33 ps       ``wgt_ready`` from ``clk``, fall_transition, load 92.16 fF
``wgt_*``   pin capacitance            66    60     +0.58 fF        ``wgt_data[50]``, fall_capacitance_range 0
``wgt_*``   maximum transition         66    48     -0.45 ps        ``wgt_data[50]``, max_transition
``res_*``   setup                      1     1      -5.16 ps        ``res_ready`` from ``clk``, fall_constraint, clock 10 ps, data 318.279 ps
``res_*``   hold                       1     1      -1.95 ps        ``res_ready`` from ``clk``, rise_constraint, clock 160 ps, data 0 ps
``res_*``   clock to output, rise      130   130    -71.87 ps       ``res_data[41]`` from ``clk`` (sdf_cond 1'b1), cell_rise, input 160 ps, load 46.08 fF
``res_*``   clock to output, fall      130   130    -77.45 ps       ``res_data[41]`` from ``clk`` (sdf_cond 1'b1), cell_fall, input 160 ps, load 5.76 fF
``res_*``   output transition, rise    130   130    -77.93 ps       ``res_data[9]`` from ``clk``, rise_transition, load 92.16 fF
``res_*``   output transition, fall    130   130    -48.87 ps       ``res_data[9]`` from ``clk``, fall_transition, load 92.16 fF
``res_*``   pin capacitance            66    63     +1.43 fF        ``res_data[12]``, capacitance
``res_*``   maximum transition         66    1      -0.02 ps        ``res_ready``, max_transition
``axi_*``   setup                      57    57     +21.52 ps       ``axi_wdata[24]`` from ``ctl_clk``, fall_constraint, clock 0 ps, data 0 ps
``axi_*``   hold                       57    57     -25.67 ps       ``axi_awvalid`` from ``ctl_clk``, fall_constraint, clock 40 ps, data 10 ps
``axi_*``   clock to output, rise      82    82     +65.79 ps       ``axi_rdata[20]`` from ``ctl_clk``, cell_rise, input 0 ps, load 92.16 fF
``axi_*``   clock to output, fall      82    82     +67.32 ps       ``axi_rdata[9]`` from ``ctl_clk``, cell_fall, input 319.847 ps, load 2.88 fF
``axi_*``   output transition, rise    82    82     +83.00 ps       ``axi_rdata[19]`` from ``ctl_clk``, rise_transition, load 92.16 fF
``axi_*``   output transition, fall    82    82     +54.41 ps       ``axi_rdata[19]`` from ``ctl_clk``, fall_transition, load 92.16 fF
``axi_*``   pin capacitance            98    94     -1.49 fF        ``axi_rdata[17]``, fall_capacitance
``axi_*``   maximum transition         98    45     -0.48 ps        ``axi_wstrb[3]``, max_transition
``scan_*``  setup                      8     8      +33.39 ps       ``scan_in[0]`` from ``ctl_clk``, rise_constraint, clock 80 ps, data 319.686 ps
``scan_*``  hold                       8     8      -32.07 ps       ``scan_in[0]`` from ``ctl_clk``, rise_constraint, clock 5 ps, data 319.686 ps
``scan_*``  clock to output, rise      16    16     -57.69 ps       ``scan_out[3]`` from ``clk``, cell_rise, input 160 ps, load 92.16 fF
``scan_*``  clock to output, fall      16    16     +49.61 ps       ``scan_out[7]`` from ``clk`` (sdf_cond 1'b1), cell_fall, input 0 ps, load 5.76 fF
``scan_*``  output transition, rise    16    16     -230.40 ps      ``scan_out[7]`` from ``clk``, rise_transition, load 92.16 fF
``scan_*``  output transition, fall    16    16     -160.52 ps      ``scan_out[7]`` from ``clk``, fall_transition, load 92.16 fF
``scan_*``  pin capacitance            17    17     +3.44 fF        ``scan_en``, fall_capacitance
``scan_*``  maximum transition         17    9      -2.71 ps        ``scan_en``, max_transition
resets      setup                      2     2      +21.13 ps       ``ctl_rst_n`` from ``ctl_clk``, fall_constraint, clock 40 ps, data 319.399 ps
resets      hold                       2     2      -4.18 ps        ``rst_n`` from ``clk``, fall_constraint, clock 160 ps, data 0 ps
resets      pin capacitance            2     2      -0.21 fF        ``rst_n``, fall_capacitance
resets      maximum transition         2     2      +0.32 ps        ``rst_n``, max_transition
others      pin capacitance            2     2      +0.07 fF        ``ctl_clk``, rise_capacitance
others      maximum transition         2     2      -0.03 ps        ``ctl_clk``, max_transition
others      insertion delay, earliest  2     2      +13.32 ps       ``clk``, cell_rise, input 10 ps
others      insertion delay, latest    2     2      +13.04 ps       ``clk``, cell_fall, input 319.672 ps
others      minimum period             2     2      -95.34 ps       ``ctl_clk``, fall_constraint
others      minimum pulse width        2     2      +3.76 ps        ``clk``, fall_constraint, clock 319.672 ps
==========  =========================  ====  =====  ==============  =====================================================================================

The fast view changed as follows.

==========  =========================  ====  =====  ==============  ===================================================================================
Group       Arc                        Arcs  Moved  Largest change  Where
==========  =========================  ====  =====  ==============  ===================================================================================
``act_*``   setup                      129   129    -15.54 ps       ``act_data[65]`` from ``clk``, rise_constraint, clock 160 ps, data 318.842 ps
``act_*``   hold                       129   129    +10.75 ps       ``act_data[65]`` from ``clk``, rise_constraint, clock 160 ps, data 318.842 ps
``act_*``   clock to output, rise      2     2      -38.23 ps       ``act_ready`` from ``clk`` (sdf_cond 1'b1), cell_rise, input 0 ps, load 92.16 fF
``act_*``   clock to output, fall      2     2      -34.98 ps       ``act_ready`` from ``clk`` (sdf_cond 1'b1), cell_fall, input 0 ps, load 92.16 fF
``act_*``   output transition, rise    2     2      -87.11 ps       ``act_ready`` from ``clk``, rise_transition, load 92.16 fF
``act_*``   output transition, fall    2     2      -79.06 ps       ``act_ready`` from ``clk`` (sdf_cond 1'b1), fall_transition, load 92.16 fF
``act_*``   pin capacitance            130   128    +1.83 fF        ``act_data[25]``, fall_capacitance_range 0
``act_*``   maximum transition         130   128    +3.62 ps        ``act_data[26]``, max_transition
``wgt_*``   setup                      65    65     -22.65 ps       ``wgt_valid`` from ``clk``, fall_constraint, clock 160 ps, data 0 ps
``wgt_*``   hold                       65    65     +14.82 ps       ``wgt_valid`` from ``clk``, rise_constraint, clock 160 ps, data 0 ps
``wgt_*``   clock to output, rise      2     2      +16.37 ps       ``wgt_ready`` from ``clk`` (sdf_cond 1'b1), cell_rise, input 160 ps, load 2.88 fF
``wgt_*``   clock to output, fall      2     2      +16.55 ps       ``wgt_ready`` from ``clk`` (sdf_cond 1'b1), cell_fall, input 160 ps, load 2.88 fF
``wgt_*``   output transition, rise    2     2      -10.97 ps       ``wgt_ready`` from ``clk``, rise_transition, load 92.16 fF
``wgt_*``   output transition, fall    2     2      -11.93 ps       ``wgt_ready`` from ``clk``, fall_transition, load 92.16 fF
``wgt_*``   pin capacitance            66    61     +0.58 fF        ``wgt_data[50]``, rise_capacitance
``wgt_*``   maximum transition         66    48     -0.47 ps        ``wgt_data[50]``, max_transition
``res_*``   setup                      1     1      -4.43 ps        ``res_ready`` from ``clk``, fall_constraint, clock 160 ps, data 40 ps
``res_*``   hold                       1     1      +2.72 ps        ``res_ready`` from ``clk``, fall_constraint, clock 160 ps, data 20 ps
``res_*``   clock to output, rise      130   130    -34.75 ps       ``res_data[41]`` from ``clk`` (sdf_cond 1'b1), cell_rise, input 0 ps, load 5.76 fF
``res_*``   clock to output, fall      130   130    -33.42 ps       ``res_data[41]`` from ``clk`` (sdf_cond 1'b1), cell_fall, input 0 ps, load 46.08 fF
``res_*``   output transition, rise    130   130    -27.75 ps       ``res_data[56]`` from ``clk``, rise_transition, load 92.16 fF
``res_*``   output transition, fall    130   130    -30.32 ps       ``res_data[56]`` from ``clk``, fall_transition, load 92.16 fF
``res_*``   pin capacitance            66    63     +1.43 fF        ``res_data[12]``, capacitance
``res_*``   maximum transition         66    1      -0.02 ps        ``res_ready``, max_transition
``axi_*``   setup                      57    57     +11.00 ps       ``axi_wdata[24]`` from ``ctl_clk``, fall_constraint, clock 160 ps, data 0 ps
``axi_*``   hold                       57    57     -12.84 ps       ``axi_awvalid`` from ``ctl_clk``, fall_constraint, clock 10 ps, data 0 ps
``axi_*``   clock to output, rise      82    82     +34.26 ps       ``axi_rdata[9]`` from ``ctl_clk``, cell_rise, input 20 ps, load 5.76 fF
``axi_*``   clock to output, fall      82    82     +33.18 ps       ``axi_rdata[9]`` from ``ctl_clk``, cell_fall, input 0 ps, load 46.08 fF
``axi_*``   output transition, rise    82    82     +25.35 ps       ``axi_rdata[19]`` from ``ctl_clk``, rise_transition, load 92.16 fF
``axi_*``   output transition, fall    82    82     -22.94 ps       ``axi_rdata[17]`` from ``ctl_clk`` (sdf_cond 1'b1), fall_transition, load 92.16 fF
``axi_*``   pin capacitance            98    94     -1.49 fF        ``axi_rdata[17]``, fall_capacitance
``axi_*``   maximum transition         98    46     -0.51 ps        ``axi_wstrb[3]``, max_transition
``scan_*``  setup                      8     8      +13.94 ps       ``scan_in[0]`` from ``ctl_clk``, rise_constraint, clock 319.828 ps, data 319.638 ps
``scan_*``  hold                       8     8      -12.88 ps       ``scan_in[0]`` from ``ctl_clk``, rise_constraint, clock 40 ps, data 319.638 ps
``scan_*``  clock to output, rise      16    16     -19.40 ps       ``scan_out[5]`` from ``clk``, cell_rise, input 20 ps, load 92.16 fF
``scan_*``  clock to output, fall      16    16     +26.90 ps       ``scan_out[7]`` from ``clk`` (sdf_cond 1'b1), cell_fall, input 160 ps, load 5.76 fF
``scan_*``  output transition, rise    16    16     -88.41 ps       ``scan_out[7]`` from ``clk``, rise_transition, load 92.16 fF
``scan_*``  output transition, fall    16    16     -72.86 ps       ``scan_out[7]`` from ``clk``, fall_transition, load 92.16 fF
``scan_*``  pin capacitance            17    17     +3.51 fF        ``scan_en``, fall_capacitance
``scan_*``  maximum transition         17    8      -2.85 ps        ``scan_en``, max_transition
resets      setup                      2     2      -13.93 ps       ``rst_n`` from ``clk``, rise_constraint, clock 160 ps, data 160 ps
resets      hold                       2     2      -2.71 ps        ``rst_n`` from ``clk``, fall_constraint, clock 5 ps, data 0 ps
resets      pin capacitance            2     2      -0.25 fF        ``rst_n``, fall_capacitance
resets      maximum transition         2     2      +0.37 ps        ``rst_n``, max_transition
others      pin capacitance            2     2      +0.07 fF        ``ctl_clk``, fall_capacitance_range 0
others      maximum transition         2     2      -0.03 ps        ``ctl_clk``, max_transition
others      insertion delay, earliest  2     2      +10.51 ps       ``clk``, cell_fall, input 160 ps
others      insertion delay, latest    2     2      +5.80 ps        ``clk``, cell_fall, input 160 ps
others      minimum period             2     2      -41.44 ps       ``ctl_clk``, fall_constraint
others      minimum pulse width        2     2      +14.96 ps       ``clk``, fall_constraint, clock 160 ps
==========  =========================  ====  =====  ==============  ===================================================================================

The input hold arcs rose by up to 23.4 ps on ``act_*`` and 20.7 ps on
``wgt_*`` at SS, so a parent holds its inputs longer than for release 1.2,
and the clock to output of ``res_data`` and ``act_ready`` fell by up to
79 ps at SS while that of ``axi_rdata`` rose by up to 67 ps.

11.5 Power and static drop
--------------------------

Each grade's workload runs at its own clock. The power and the static drop
of run 18 are listed below, with the SRAMs from their typical-only views and
the specification's per-macro figures (3, 5 and 4 mW), so all are
estimates.

============================  ==============  ==============  ==============
Figure                        1.0 GHz         1.1 GHz         Release 1.2
============================  ==============  ==============  ==============
Power on the workload, TT     99.34 mW        105.27 mW       98.91 mW
Static drop, ``VDD``          5.90 mV         6.28 mV         12.6 mV
Static drop, ``VSS``          4.98 mV         5.32 mV         11.3 mV
Left to the parent, ``VDD``   13.0 mV         12.6 mV         6.3 mV
Left to the parent, ``VSS``   13.9 mV         13.6 mV         7.6 mV
============================  ==============  ==============  ==============

The share left to the parent is what remains of the specification's 18.9 mV
(3% of 0.63 V) per rail, and section 4.2's table holds for release 1.3 with
these figures. The worst drop no longer lies at the register-file SRAMs but
at standard cells near the west edge. With the per-SRAM figures scaled by
1.1 for the faster clock, the 1.1 GHz grade would draw about 109.1 mW, and
its drop would rise by at most 3.6%, to about 6.5 mV on ``VDD``. That
estimate was not run. Sixteen copies draw about 1.68 W at 1.1 GHz.

11.6 Stand-alone constraints
----------------------------

``make handoff`` writes the eight files of section 11.1, each with the port
delays resolved at its corner (section 7). The hand-off constraint check
read every file back on the netlist, SPEF and Liberty of its corner in run
18, found no warning, unmatched object or unconstrained port (379 ports with
a min and a max delay in each file), and refused both broken copies. The
files of the two grades differ only in the periods of ``clk`` and
``ctl_clk`` and in the comment that names the period, because the budgets
are absolute and the arrivals are those of the same layout.

11.7 Hold of copies in a parent
-------------------------------

``make parent-hold`` times the macro alone and as one, two and sixteen
copies in a generated parent at FF in the functional mode, each copy with
the sign-off's FF parasitics, its clock pins driven through a parent tree
balanced to the mean register arrival with the constraints' driver, the two
clock pins aligned, and a parent flop on every signal pin at its 0 ps
minimum budget. In run 18 every path inside a copy read as alone. The
crossings between ``clk`` and ``ctl_clk`` read up to 3.8 ps tighter with
sixteen copies, the input ports 16.4 ps looser and the output ports 37.5 ps
tighter, at +3.87 ps (run 18 record, section 4). The output ports lose the
reconvergence credit of the reference register and pay the parent flop's
own hold time, which the 0 ps minimum output delay does not cover, so a
parent must allow for its capture flops' hold time on the macro's outputs.

11.8 What did not change
------------------------

The items below are the same in release 1.3 as in release 1.2:

- the function, every port and protocol, and every register, ID included
- the abstract, byte for byte, and with it the outline, the pins, the supply
  pins, the obstructions and the orientation and origin rules
- the port budgets, the uncertainties, the 20 ps pin-skew rule of section
  5.1 and the reset rules of section 5.2
- the chain count, the chain ports, the chain lengths and their polarities

12. Release 1.4
===============

12.1 Release
------------

Release 1.4 has the function of release 1.3 in a new layout that carries
spare cells and a REVISION field that metal alone can change, so that a
later fix can be made in the metal layers alone (Specification, sections
10.4 and 10.5). It is signed off in the same two speed grades on one set of
views, with the constraint files of section 11.1. The ID register still
reads 0x5743_0102. The Interface Specification now states what REVISION
counts (section 4.7) and publishes erratum 13.1, a core reset at the edge of
a layer's last result beat that leaves LAYER_DONE unset, whose fix is
revision 0x02. Run 20 signed off the layout of commit 8bb2bed with SIGNOFF
PASS in both grades, and run 21 released it as commit 9ed2b57, rebuilding
every view of run 20 byte for byte and passing the release bars of both
grades. From release 1.4 on, both configurations also run the
extra bench (``tests/wce_extra_tb.sv``), which release 1.3's sign-off did
not.

12.2 Abstract, pins and cells
-----------------------------

The abstract equals release 1.3's byte for byte (``make check-abstract``
against the release 1.3 manifest), so the outline, the pins, the supply
pins, the obstructions and the orientation and origin rules hold unchanged,
and the sixteen-copy check passed on the views of run 20.

The netlist is a new synthesis (36,235 cells, against 37,156), whose RTL
differs from release 1.3's by the 16 revision tie cells. The layout holds
41,770 standard cells and 6,737.2 um2 of cell area (6,784.3 um2 in release
1.3), of which 674 cells and 80.1 um2 are spares, 1,264 cells are hold
buffers (1,831) and 15.3% are SLVT (6.0%). The hold buffers fell because the scan
chains now follow the clock tree and the SRAM inputs are padded with delay
cells before routing (Specification, sections 10.3 and 11.6).

12.3 Spare and revision cells
-----------------------------

The hand-off holds two lists written by the flow from the final database.
Each line gives the instance, the cell, the lower left corner in um, the
orientation, the cluster and the nets on the pins that a change must move.

==================================  ============================================
File                                Content
==================================  ============================================
``electra_wce_spares.txt``          674 spare cells in 37 clusters: 592 logic
                                    spares, 74 tie cells and 45 scan flops, 8 of
                                    them on ``ctl_clk``
``electra_wce_revision_cells.txt``  16 tie cells of the REVISION field, the
                                    high and the low cell of each bit, with the
                                    net of each output (``open`` where unused)
==================================  ============================================

Every spare's name begins with ``spare_``. Logic spares have their inputs on
the tie nets of their cluster and their outputs open, so they hold a static
state and draw leakage only. The spare flops are clocked, sit in the scan
chains and capture their tied D input in the functional mode, so they add
45 clock pins to the trees. The spares cost 80.1 um2 and about 0.07 mW, the
layout tool's report of the spare cells themselves at SS with its default
activity; the share of the clock tree that drives the spare flops was not
separated.

12.4 Clocks and scan
--------------------

The mean arrival of the ``clk`` registers at SS is 293.5 ps and that of the
``ctl_clk`` registers 328.2 ps (``make check-port-skew`` on the extracted
final database). The port registers of ``clk`` lie within 40.9 ps of their
mean at SS in the sign-off's clock check (limit 45.5 ps at 909 ps), against
27.1 ps in release 1.3. The latest is the result valid register
``u_result.out_valid_q`` with three of the replicated ``res_ready``
registers, on one branch: the clock-gate taps of the flow (Specification,
section 11.5) hang 16 gate clock pins on the net above it, whose delay then
holds its whole subtree about 40 ps after the mean. The ``res_*`` views
carry it (section 12.5).

The scan chains were stitched anew and are now ordered along the clock tree.
Chain 0 holds 229 flops (221 and 8 spare flops), chain 1 1,208 and chains 2
to 7 1,209 each, from the stitching report of the final database. Chains 0
and 2 to 7 have odd lengths and return their pattern inverted, chain 1 does
not. The lengths, the polarities of chains 1 to 7 and the order all differ
from release 1.3, so its test patterns must be generated again from the
hand-off netlist of release 1.4. The scan shift check shifted a pattern
through all eight chains of that netlist.

``scan_en`` now presents 23.7 fF in the slow view (4.6 fF in release 1.3),
because the eight spare flops nearest the pin hang on the port's own net.

12.5 Timing views
-----------------

The Liberty views of release 1.4 have the same cell, pins and arcs as those
of release 1.3. The ``clk`` minimum period of the slow view is 870.2 ps
(857.2 ps), within the 900 ps that ``make check-min-period`` allows, and
that of ``ctl_clk`` 595.1 ps (608.6 ps). In the fast view they are 546.0
and 325.2 ps. Over the rise and fall tables, the earliest ``clk`` insertion
delay is 198.3 to 272.6 ps at SS (220.2 to 293.5 ps) and the latest 306.1 to
386.6 ps (301.7 to 382.6 ps), and at FF 117.4 to 167.2 ps (134.3 to 184.5
ps) and 196.9 to 256.1 ps (177.9 to 230.2 ps). A parent balanced to release
1.3 must balance again.

The largest change of each group of arcs is listed below, printed by
``doc/liberty_changes.py`` from release 1.3's views (a hand-off folder
whose fifteen views equal the release 1.3 manifest byte for byte) against
those of run 20, slow view first and fast view second.

==========  =============================  ==============  ==============
Group       Arc                            Slow view       Fast view
==========  =============================  ==============  ==============
``act_*``   setup                          +28.0 ps        +14.8 ps
``act_*``   hold                           -27.8 ps        -14.8 ps
``wgt_*``   setup                          -16.2 ps        +10.0 ps
``wgt_*``   hold                           -14.7 ps        -9.0 ps
``res_*``   setup (``res_ready``)          +53.8 ps        +18.0 ps
``res_*``   clock to output                -58.9 ps        -32.1 ps
``axi_*``   setup                          +50.3 ps        +28.8 ps
``axi_*``   clock to output                -55.6 ps        -28.9 ps
``scan_*``  clock to output                -98.7 ps        -41.4 ps
resets      setup                          +39.5 ps        +21.0 ps
==========  =============================  ==============  ==============

Every port budget is met in both grades. The hand-off constraint check read
all eight constraint files back on the views of run 20 and refused both
broken copies.

12.6 Power and static drop
--------------------------

The power and the static drop of run 20 are listed below, with the SRAMs
from their typical-only views and the specification's per-macro figures, so
all are estimates. The spare cells are included.

============================  ==============  ==============  ==============
Figure                        1.0 GHz         1.1 GHz         Release 1.3
============================  ==============  ==============  ==============
Power on the workload, TT     99.28 mW        105.20 mW       99.34, 105.27
Static drop, ``VDD``          5.67 mV         6.02 mV         5.90, 6.28 mV
Static drop, ``VSS``          4.67 mV         4.98 mV         4.98, 5.32 mV
Left to the parent, ``VDD``   13.2 mV         12.9 mV         13.0, 12.6 mV
Left to the parent, ``VSS``   14.2 mV         13.9 mV         13.9, 13.6 mV
============================  ==============  ==============  ==============

12.7 Hold of copies in a parent
-------------------------------

``make parent-hold`` ran on the views of run 20 as in section 11.7. Every
path inside a copy read as alone, and the macro alone had +6.04 ps of hold
at FF. With sixteen copies the crossings between ``clk`` and ``ctl_clk``
read 3.8 and 2.9 ps tighter, ``ctl_clk`` to ``clk`` at +3.13 ps being the
worst endpoint, and the output ports read +3.60 ps, for the reason given in
section 11.7.

12.8 What did not change
------------------------

The items below are the same in release 1.4 as in release 1.3:

- the function, every port and protocol, and every register, ID included
- the abstract, byte for byte, and with it the outline, the pins, the supply
  pins, the obstructions and the orientation and origin rules
- the port budgets, the uncertainties, the 20 ps pin-skew rule of section
  5.1 and the reset rules of section 5.2
- the speed grades and the names of the eight constraint files
- the chain count and the chain ports

13. Release 1.5
===============

13.1 Release
------------

Release 1.5 is revision 0x02 of the function, made in metal only on the
layout of release 1.4. A core reset no longer hides the end of a layer
whose last result beat has left (Interface Specification, erratum 13.1),
and the ID register reads 0x5743_0202. Every other port, protocol, register
and cycle is as in release 1.4. The cells, their places and every layer
below the first metal are those of release 1.4; the ECO took six spare
cells and the revision tie cells, and moved the clock pins of two result
port registers and the scan-enable pins of eight spare loads. Run 22 signed
off both grades, with the constraint files of section 11.1.

13.2 Masks, abstract and pins
-----------------------------

The mask change list of the project compares every GDS layer of release 1.5
with release 1.4's, flat and shape by shape. The masks that change are V1
to M7. M1 changes by its via shapes only, where new vias land on cell pins
(83 shapes gone and 83 new, with the merged M1 geometry the same), so M1 is
on the list of changed masks too. Every layer below M1 (wells, fins, gate,
active, implants, the Vt layers, contacts and V0) and V7 to M9 is
unchanged, and so are every pin and label layer.

The abstract equals release 1.4's byte for byte (``make check-abstract``
against the release 1.4 manifest), and so release 1.0's, so the outline,
the pins, the supply pins, the obstructions and the orientation and origin
rules hold unchanged, and the sixteen-copy check passed on the views of
run 22. Copies of release 1.4 are replaced in place.

13.3 Spare and revision cells
-----------------------------

The spare list of the hand-off now marks each spare as free or used, gives
each used one its new function under it, and ends with the count of free
spares by type and by cluster. Six spares are used and 668 are free.

====================  ===========  ==========================================================
Spare                 Cell         Function
====================  ===========  ==========================================================
``spare_c05_nand2``   NAND2x1      clear of the layer-done toggle
``spare_c05_delay1``  HB1xp67      hold of ``u_control.layer_done_sticky``
``spare_c09_delay1``  HB1xp67      hold of ``u_sequencer.layer_bias[63]``
``spare_c24_delay3``  HB3xp67      hold of the scan link into ``spare_c24_flop``
``spare_c24_delay1``  HB1xp67      the same link
``spare_c31_delay3``  HB3xp67      hold of the scan link into ``spare_c31_flop``
====================  ===========  ==========================================================

Clusters ``spare_c05``, ``spare_c09``, ``spare_c24`` and ``spare_c31`` have
lost cells, so a later fix near them finds its delay cells one cluster
further. 708 cells now lie beyond 30 um of a free delay cell of one size,
41.9 um at most. The revision cells read 0x02: bit 0 from its low tie
cell and bit 1 from its high tie cell.

13.4 Clocks and scan
--------------------

``u_result.out_valid_q`` and ``u_sequencer.res_ready_q[3]`` take their
clock from leaves near the result interface's mean arrival, so the port
registers of ``clk`` lie within 13.2 ps of their mean at SS in the
sign-off's clock check (40.9 ps in release 1.4, limit 45.5 ps at 909 ps).
``scan_en`` now drives only the root of its buffer tree and presents
0.75 fF in the slow view (23.7 fF in release 1.4, 4.6 fF in release 1.3).

The chains keep release 1.4's order, lengths and polarities, and the scan
shift check shifted a pattern through all eight chains of the netlist of
release 1.5. The scan links into ``spare_c24_flop`` and ``spare_c31_flop``
pass through spare delay cells now. The logic changed, so the test patterns
of release 1.4 must be generated again from the netlist of release 1.5.

13.5 Timing views
-----------------

The Liberty views of release 1.5 have the same cell, pins and arcs as those
of release 1.4. The ``clk`` minimum period of the slow view is 870.2 ps,
as in release 1.4, and that of ``ctl_clk`` 594.9 ps (595.1 ps). The largest
changes of the arcs that moved by more than 2 ps are listed below, printed
by ``doc/liberty_changes.py`` from release 1.4's views against those of run
22. Every other arc moved by 1.6 ps or less.

==========  =============================  ==============  ==============
Group       Arc                            Slow view       Fast view
==========  =============================  ==============  ==============
``res_*``   setup (``res_ready``)          -26.5 ps        +1.0 ps
``res_*``   hold (``res_ready``)           +6.3 ps         -18.7 ps
``res_*``   clock to output                -39.5 ps        -43.2 ps
``scan_*``  ``scan_en`` pin capacitance    -22.97 fF       -24.01 fF
``scan_*``  ``scan_en`` maximum            +27.6 ps        +29.0 ps
            transition
==========  =============================  ==============  ==============

Every port budget is met in both grades. The hand-off constraint check read
all eight constraint files back on the views of run 22 and refused both
broken copies.

13.6 Power, drop and hold in a parent
-------------------------------------

Power and static drop are those of release 1.4 to within 0.01 mW and
0.01 mV: 99.28 mW and 5.67 mV on ``VDD`` at 1.0 GHz, 105.21 mW and 6.02 mV
at 1.1 GHz, estimates from the SRAMs' typical-only views. ``make
parent-hold`` ran on the views of run 22 as in section 11.7: the macro
alone has +6.02 ps of hold at FF, and with sixteen copies ``ctl_clk`` to
``clk`` reads +3.11 ps (+3.13 ps in release 1.4).

13.7 What did not change
------------------------

The items below are the same in release 1.5 as in release 1.4:

- the abstract, byte for byte, and the placement of every cell, fill
  included
- every port and protocol, and every register but the REVISION field of ID
- the port budgets, the uncertainties, the 20 ps pin-skew rule of section
  5.1 and the reset rules of section 5.2
- the speed grades and the names of the eight constraint files
- the chain count, order, lengths and ports

14. Release 1.6
===============

14.1 Release
------------

Release 1.6 is revision 0x02 of the function, the function of release 1.5,
in a new layout at release 1.5's pins, outline and abstract, built from
sources that now hold revision 0x02. The ID register reads 0x5743_0202, and
every port, protocol, register and cycle is as in release 1.5. The REVISION
field keeps its tie-cell pairs, now wired for 0x02, so that a later
revision can again be made in metal. Run 24 signed off both grades with the
constraint files of section 11.1.

14.2 Abstract, pins and placement
---------------------------------

The abstract equals release 1.5's byte for byte (``make check-abstract``
against the release 1.3 manifest, which releases 1.4 and 1.5 also equal),
so the outline, the pins, the supply pins, the obstructions and the
orientation and origin rules hold unchanged, and the sixteen-copy check
passed on the views of run 24. Copies of release 1.5 are replaced in place.
Every standard cell is placed anew, so the GDS, the netlist, the parasitics
and both timing views are new.

14.3 Scan
---------

The scan chains were stitched anew along the new clock tree. Chain 0 holds
229 flops, chain 1 1,208 and chains 2 to 7 1,209 each, the same lengths as
in release 1.4, but the order differs. The test patterns of release 1.5
therefore do not apply, and patterns must be generated for release 1.6
from its hand-off netlist and the chain order of its stitching report. No
pattern generator is on the machine that built the release, so none were
generated here. The scan shift check shifted a pattern through all eight
chains of the hand-off netlist.

``scan_en`` drives one buffer at the pin, and the whole scan-enable tree,
the 45 spare flops included, hangs below it. The pin presents 0.66 fF in
the slow view (0.75 fF in release 1.5, 23.7 fF in release 1.4).

14.4 Spare and revision cells
-----------------------------

The spare list of the hand-off gives 748 spare cells in 37 clusters (85.5
um2). Each cluster now holds two HB1xp67 and two HB3xp67 delay cells, so
that a metal fix that takes one of a size from a cluster leaves every cell
within 30 um of a free spare of each type. Every spare is free. The
revision cells read 0x02 as in release 1.5, with bit 1 on its high tie cell
and every other bit on its low one.

14.5 Clocks
-----------

No clock-gate clock pin, SRAM clock pin or tap buffer loads the first four
clock nets above any port register. The port registers of ``clk`` lie
within 13.8 ps of their interface's mean arrival at SS in the sign-off's
clock check (13.2 ps in release 1.5 after its clock-pin move, 40.9 ps in
release 1.4), against the 20 ps that ``make check-port-skew`` now allows
and the 45.5 ps that the port budgets count on at 909 ps.

14.6 Timing views
-----------------

The Liberty views of release 1.6 have the same cell, pins and arcs as those
of release 1.5, with new values. The ``clk`` minimum period of the slow
view is 869.05 ps (870.2 ps), within the 900 ps that ``make
check-min-period`` allows, and that of ``ctl_clk`` 622.12 ps (594.9 ps).
The largest change of each group of arcs is listed below, printed by
``doc/liberty_changes.py`` from release 1.5's views, rebuilt from commit
bdd2fcc with every file equal to the release 1.5 manifest, against those
of run 24, slow view first and fast view second.

==========  =============================  ==============  ==============
Group       Arc                            Slow view       Fast view
==========  =============================  ==============  ==============
``act_*``   setup                          -30.8 ps        -18.4 ps
``act_*``   hold                           +31.7 ps        +18.2 ps
``act_*``   clock to output (fall)         +44.2 ps        +26.6 ps
``wgt_*``   setup                          +61.1 ps        +25.2 ps
``wgt_*``   hold                           +22.1 ps        +15.4 ps
``res_*``   hold (``res_ready``)           +12.7 ps        +12.8 ps
``res_*``   clock to output (fall)         +75.0 ps        +41.4 ps
``axi_*``   setup                          -40.3 ps        -18.9 ps
``axi_*``   clock to output (fall)         -42.1 ps        -19.6 ps
``scan_*``  clock to output (rise)         +172.6 ps       +63.6 ps
resets      setup                          -37.0 ps        -15.5 ps
``clk``     insertion delay, latest        +26.4 ps        +2.8 ps
==========  =============================  ==============  ==============

The ``act_*`` hold and ``wgt_*`` setup arcs moved most, since every
register and the clock tree are placed anew. Every port budget is met in
both grades. The hand-off constraint check read all eight constraint files
back on the views of run 24 and refused both broken copies. A parent
balanced to release 1.5 must balance again.

14.7 Power, drop and hold in a parent
-------------------------------------

Power on the workload is 98.99 mW at 1.0 GHz and 104.89 mW at 1.1 GHz
(99.28 and 105.21 mW in release 1.5), and the static drop on ``VDD`` is
5.80 and 6.16 mV (0.83% and 0.88% of 0.7 V), estimates from the SRAMs'
typical-only views. The standard cells leak 529.7 uW at SS (764.1 uW in
release 1.5) and 58.1 uW at TT, since 2.4% of them are SLVT cells in place
of 15.3%. ``make parent-hold`` ran on the views of run 24 as in section
11.7: the macro alone has +8.05 ps of hold at FF, and with sixteen copies
every endpoint reads +5.37 ps or more (the output ports).

14.8 What did not change
------------------------

The items below are the same in release 1.6 as in release 1.5:

- the function, every port and protocol, and every register, ID included
- the abstract, byte for byte, and with it the outline, the pins, the
  supply pins, the obstructions and the orientation and origin rules
- the port budgets, the uncertainties, the 20 ps pin-skew rule of section
  5.1 and the reset rules of section 5.2
- the speed grades and the names of the eight constraint files
- the chain count, the chain lengths and the chain ports

15. electra_wce_1ch
====================

15.1 Block
----------

``electra_wce_1ch`` is the engine with one output channel
(``OUT_CHANNELS`` = 1), for an NPU configuration that gives each engine a
single output channel. It is a second macro built from the same sources by
the same flow, and ``electra_wce`` and its views of release 1.6 do not
change. The ports, their names, widths, directions, protocols and budgets
are those of ``electra_wce``, and the block runs at 1.0 GHz only, with
``ctl_clk`` at 500 MHz and the shift mode at 100 MHz. The ID register reads
0x5743_0201, REVISION reads 0x02 from the same tie-cell pairs, and BIAS1 is
not used. Result bytes 4 to 7 are always 0, so a parent may leave
``res_data[63:32]`` unconnected. Each beat of the result stream carries the
four results of one tile of the single output channel. A layer of N output
channels takes N passes, against N/2 on ``electra_wce``, at the same cycles
per tile: 1.02 at stride 1 and 2.032 at stride 2 per input channel on the
workload of run 28.

The block was first released in release 1.7 (run 26's layout), which was
not signed off. Release 1.8 has a new layout at the same outline, pins and
abstract, with spare clusters beside the bank pairs and the ``scan_en``
root held at its pin. The figures of this section come from run 28
(``runs/28_derivative_1_8.rst``), whose whole sign-off gave SIGNOFF PASS
with every own check passing, and the release run 29. Figures that rest
on the typical-only SRAM views are estimates.

15.2 Views
----------

The hand-off holds thirteen views, named after the block so that they load
beside those of ``electra_wce`` without a clash (``make BLOCK=electra_wce_1ch
check-side-by-side`` passed on them against release 1.6's views, and from
release 1.9 against release 1.9's, and refused copies with the macro
renamed to ``electra_wce``):

- ``electra_wce_1ch.gds``, ``.lef`` and ``.v``
- ``electra_wce_1ch_slow.lib``, ``_fast.lib``, ``_slow.spef`` and ``_fast.spef``
- ``electra_wce_1ch_func_slow.sdc``, ``_func_fast.sdc``, ``_shift_slow.sdc``
  and ``_shift_fast.sdc``, for the one grade
- ``electra_wce_1ch_spares.txt`` and ``electra_wce_1ch_revision_cells.txt``

The standard cells and the SRAM macros inside are the kit's own cells under
the kit's names, shared with ``electra_wce``. The views and their SHA-256
are listed in ``runs/release_1.8_electra_wce_1ch_manifest.rst``, written
by release run 29. The abstract equals that of release 1.7 byte for byte,
while the GDS, netlist, timing views, SPEF and cell lists are new.

15.3 Outline and pins
---------------------

The die is 109.188 x 162.540 um (17,747 um2), with the core at 1.08 um
inside each edge, and the pins stand on the same edges and layers as those
of ``electra_wce``, at other positions. The table below was printed by
``doc/abstract_tables.py`` from the abstract of run 26, which run 28
keeps.

==========  ====  =====  =====  =========  =======
Group       Pins  Edge   Layer  From (um)  To (um)
==========  ====  =====  =====  =========  =======
``act_*``   130   west   M6     73.024     89.568
``wgt_*``   66    south  M5     70.176     89.400
``res_*``   66    east   M4     39.408     51.912
``axi_*``   98    south  M5     40.656     69.288
``scan_*``  17    south  M5     92.496     105.720
==========  ====  =====  =====  =========  =======

``ctl_clk`` and ``ctl_rst_n`` stand at 69.612 and 69.900 um on the south
edge, and ``clk`` and ``rst_n`` at 89.676 and 89.964 um. The supply pins are
ten ``VDD`` and ten ``VSS`` stripes on M9, 1.6 um wide at a pitch of 10.8
um, the first at x = 4.880 and 2.280 um. M1 to M7 are obstructed over the
whole outline. The orientation and origin rules of section 3 hold, with the
block's own track offsets.

15.4 Clocks and timing views
----------------------------

At SS and 1.0 GHz the block has +53.5 ps of setup, and +8.94 ps of hold at
FF in both modes. The ``clk`` minimum period of the slow view is 952.87 ps,
that of ``ctl_clk`` 555.96 ps. The port registers of every interface lie
within 14.7 ps of their interface's mean ``clk`` or ``ctl_clk`` arrival at
SS, the mean ``clk`` arrival at the registers is 295.8 ps at SS, and the
clock slew at the registers is 23.3 ps at TT. The four stand-alone
constraint files were read back on the views at both corners. The ``clk``
and ``ctl_clk`` pins keep the 20 ps skew rule of section 5.1.

``scan_en`` presents 1.27 fF in the slow view, within the 5 fF of the
block's targets: the port drives one root buffer at the pin, which no
repair after the scan-enable step may move or resize.

15.5 Power and static drop
--------------------------

Power on the workload at TT and 1.0 GHz is 64.08 mW, against 98.99 mW for
``electra_wce`` in run 24, estimates from the SRAMs' figures. The parts are
listed below.

=======================  ===============  ===============  =====
Part                     electra_wce_1ch  electra_wce      Ratio
=======================  ===============  ===============  =====
SRAM macros              50.25 mW         77.12 mW         0.65
Clock network            2.48 mW          3.66 mW          0.68
Registers                5.77 mW          8.56 mW          0.67
Other logic              5.58 mW          9.65 mW          0.58
Total                    64.08 mW         98.99 mW         0.65
Leakage, all, TT         0.94 mW          1.35 mW          0.70
=======================  ===============  ===============  =====

The four phase banks carry the same traffic in both blocks, while the weight
SRAM and the accumulator SRAMs, one and two against two and four, halve,
which leaves the SRAMs at 0.65. The multiplier arrays and the accumulator
logic halve, while the activation path does not, which puts the other logic
at 0.58 and the registers and clock at about two thirds. The standard cells
leak 352.3 uW at SS and 37.3 uW at TT, with 1.1% of them SLVT cells.

The static drop is 7.45 mV (1.06% of the 0.7 V that the sign-off judges
against), within the block's goal of 1.80%. Of the 18.9 mV that 3% of
0.63 V allows, 11.4 mV are left for the parent's grid.

15.6 Scan, spares and test
--------------------------

The eight chains hold 229 flops (chain 0, ``ctl_clk``), 930 (chains 1 to
6) and 931 (chain 7), on the scan ports of ``electra_wce``. Test patterns
must be generated for this block from its hand-off netlist and stitching
report. No pattern generator is on the machine that built it, so none were
generated. The spare list gives 668 spare cells (41 flops) in 33 clusters
of the same mix as ``electra_wce``, two of them in the gaps east of the
bank pairs. Every standard cell lies within 27.1 um of a free spare of
each type, also with one delay cell of each size taken from every
cluster.

15.7 Hold in a parent
---------------------

``make BLOCK=electra_wce_1ch parent-hold`` ran on the views of run 28 as in
section 11.7: the macro alone has +8.90 ps of hold at FF, and with sixteen
copies every endpoint reads +1.56 ps or more, on the output ports. The
result and ready outputs were padded in the layout for this check (+38.65
ps alone), and the crossings read +6.16 ps (``ctl_clk`` to ``clk``) and
+7.76 ps (``clk`` to ``ctl_clk``) in the parent.

16. Release 1.9
===============

16.1 Release
------------

Release 1.9 is a new layout of ``electra_wce`` at release 1.6's function,
sources, pins, outline and abstract, in both speed grades. The ID register
reads 0x5743_0202, and every port, protocol, register and cycle is as in
release 1.6. The clock tree is built with the fixes that run 26 traced on
release 1.6's database (Electra-WCE Specification, sections 10.3, 11.4 and
11.5), which take the hold buffers from 1,357 to 1,046 and the cell area
from 6,809.7 to 6,757.4 um2. The figures of this section come from run 30
(``runs/30_signoff_1_9.rst``), whose whole sign-off passed in both grades
with every own check passing. ``electra_wce_1ch`` keeps release 1.8's
views.

16.2 Abstract, pins and placement
---------------------------------

The abstract equals release 1.6's byte for byte, so the outline, the pins,
the supply pins, the obstructions and the orientation and origin rules
hold unchanged, and the sixteen-copy check passed on the views of run 30.
Copies of release 1.6 are replaced in place. The placement equals release
1.6's, and the clock tree, hold buffers and routes are new, so the GDS, the
netlist, the parasitics, both timing views and the eight constraint files
are new. The spare list and the revision-cell list equal release 1.6's.
The views are listed in ``runs/release_1.9_manifest.rst``.

16.3 Scan
---------

The chains were restitched along the new clock tree. Chain 0 holds 229
flops, chain 1 1,208 and chains 2 to 7 1,209 each, as in release 1.6, in a
new order, so test patterns must be generated for release 1.9 from its
hand-off netlist and the chain order of its stitching report. The scan
shift check shifted a pattern through all eight chains of the hand-off
netlist. ``scan_en`` presents 3.41 fF in the slow view (0.66 fF in release
1.6), within the 5 fF of ``make check-scan-en-load``.

16.4 Clocks
-----------

No clock-gate clock pin, SRAM clock pin or tap buffer loads the first four
clock nets above any port register. The port registers of ``clk`` lie
within 12.9 ps of their interface's mean arrival at SS and 7.9 ps at FF in
``make check-port-skew`` (14.8 and 11.8 ps in release 1.6), and within
13.2 ps in the sign-off's clock check (13.8 ps). The mean ``clk`` arrival
at the registers is 312.7 ps at SS and 180.5 ps at FF (310.2 and 179.0 ps),
and the clock slew at the registers is 23.5 ps at TT (28.3 ps). The SRAM
clocks are set beside release 1.6's below, as the advance of each pin on
the register mean at SS (``make sram-clocks``).

=======================================  ==================  ==================
SRAM clock, advance at SS                Release 1.6         Release 1.9
=======================================  ==================  ==================
Phase banks 0 to 3                       +5.3, +7.3, +48.2,  +41.3, +43.3,
                                         +54.6 ps            +51.4, +60.2 ps
Weight SRAMs, slices 0 and 1             +55.7, +58.8 ps     +70.2, +71.7 ps
Register files, ``wclk``                 -6.9 to -0.9 ps     -5.3 to +2.1 ps
Register files, ``rclk``                 +0.3 to +27.9 ps    +24.1 to +32.0 ps
=======================================  ==================  ==================

16.5 Timing views
-----------------

The Liberty views have the same cell, pins and arcs as those of release
1.6, with new values. The ``clk`` minimum period of the slow view is 873.53
ps (869.05 ps), within the 900 ps that ``make check-min-period`` allows,
and that of ``ctl_clk`` 623.02 ps. The latest ``clk`` insertion delay fell
by 28.6 ps in the slow view and 19.4 ps in the fast view. The largest
change of each group of arcs is listed below, printed by
``doc/liberty_changes.py`` from release 1.6's views, rebuilt in run 29 with
every file equal to the release 1.6 manifest, against those of run 30,
slow view first and fast view second.

==========  =============================  ==============  ==============
Group       Arc                            Slow view       Fast view
==========  =============================  ==============  ==============
``act_*``   setup                          +19.9 ps        +10.3 ps
``act_*``   hold                           -14.2 ps        +8.7 ps
``act_*``   clock to output (fall)         -21.7 ps        -5.2 ps
``wgt_*``   setup                          -28.2 ps        -20.2 ps
``wgt_*``   hold                           +25.3 ps        +18.3 ps
``res_*``   hold (``res_ready``)           -3.1 ps         -1.2 ps
``res_*``   clock to output (fall)         -39.9 ps        -20.1 ps
``axi_*``   setup                          +22.9 ps        -14.8 ps
``axi_*``   clock to output (fall)         -16.7 ps        -8.5 ps
``scan_*``  clock to output (fall)         -92.5 ps        -50.2 ps
resets      setup                          -20.5 ps        -9.4 ps
``clk``     insertion delay, latest        -28.6 ps        -19.4 ps
==========  =============================  ==============  ==============

Every port budget is met in both grades. The hand-off constraint check
read all eight constraint files back on the views of run 30 and refused
both broken copies. A parent balanced to release 1.6 must balance again.

16.6 Power, drop and hold in a parent
-------------------------------------

Power on the workload at TT is set beside release 1.6's below, as
estimates from the SRAMs' typical-only views.

=====================  ======================  ======================
Power, TT, workload    1.0 GHz, 1.6 / 1.9      1.1 GHz, 1.6 / 1.9
=====================  ======================  ======================
SRAMs                  77.12 / 77.12 mW        80.86 / 80.86 mW
Clock tree             3.66 / 3.69 mW          4.03 / 4.06 mW
Registers              8.56 / 8.65 mW          9.40 / 9.50 mW
Other logic            9.65 / 9.47 mW          10.60 / 10.40 mW
Total                  98.99 / 98.93 mW        104.89 / 104.83 mW
=====================  ======================  ======================

The static drop is worst on ``VDD`` at the activation input registers,
5.90 mV at 1.0 GHz and 6.27 mV at 1.1 GHz (0.84% and 0.90% of 0.7 V), and
``VSS`` drops 5.20 mV at 1.1 GHz. Of the specification's 18.9 mV per rail
(section 4.2), 12.6 mV is left to the parent's grid up to the pins of each
copy at 1.1 GHz (13.7 mV on ``VSS``). The standard cells leak 526.1 uW at
SS (529.7 uW in release 1.6), and 2.2% of them are SLVT cells. ``make
parent-hold`` ran on the views of run 30 as in section 11.7: the macro
alone has +8.70 ps of hold at FF, and with sixteen copies every endpoint
reads +5.41 ps or more (the output ports).

16.7 What did not change
------------------------

The items below are the same in release 1.9 as in release 1.6:

- the function, every port and protocol, and every register, ID included
- the abstract, byte for byte, and with it the outline, the pins, the
  supply pins, the obstructions and the orientation and origin rules
- the placement, the spare cells and the revision cells
- the port budgets, the uncertainties, the 20 ps pin-skew rule of section
  5.1 and the reset rules of section 5.2
- the speed grades and the names of the eight constraint files
- the chain count, the chain lengths and the chain ports

17. Release 1.10
================

17.1 Release
------------

Release 1.10 is revision 0x03 of the function, laid out anew for both
blocks at the pins, outline and abstract of the releases before. Two
defects of revision 0x02 are mended in the RTL (Interface Specification,
errata 13.2 and 13.3): ``act_ready`` now stays high in every cycle in
which no beat is transferred, so a source that offers beats only in some
cycles always passes the last beat of a layer, and CORE_RESET now reads 1
after every core reset, one cycle long included. ID reads 0x5743_0302
(``electra_wce``) and 0x5743_0301 (``electra_wce_1ch``). CORE_RESET shows a core reset of one cycle for one ``ctl_clk`` cycle
(Interface Specification, section 11.2), and the slave answers one read in
two ``ctl_clk`` cycles at most, so a host that polls STATUS back to back
can miss such a reset. A command that it had answered OKAY is then aborted
without a trace, and the host must rely on the layer or load not ending. The figures of
this section come from run 32 (``runs/32_signoff_1_10.rst``).

17.2 Views
----------

The abstract of ``electra_wce`` equals release 1.9's byte for byte, and the
outline, pins, supply pins, obstructions, orientation and origin rules hold
unchanged. The placement, clock tree and routes are new, so the GDS, the
netlist, the parasitics, both timing views, the eight constraint files and
the spare and revision-cell lists are new. The views are listed in
``runs/release_1.10_manifest.rst``. The constraint files now derate the
SRAMs' setup and hold check arcs by 1.10 (``set_timing_derate -cell_check``),
beside the derate of their delay arcs, as Specification section 11.1
gives. A parent that reads the block's constraints into its own session
takes this margin with them.

17.3 Clocks, timing and scan
----------------------------

The port registers of ``clk`` lie within 18.0 ps of their interface's mean
arrival at SS and 9.7 ps at FF in ``make check-port-skew``, and within
18.4 ps in the sign-off's clock check. The mean ``clk`` arrival at the
registers is 338.3 ps at SS and 194.0 ps at FF, and ``ctl_clk`` arrives at
354.7 and 201.1 ps. The clock slew at the registers is 23.7 ps at TT. The
``clk`` minimum period of the slow view is 868.52 ps, within 900 ps, and
that of ``ctl_clk`` 622.23 ps. Setup at SS is +37.4 ps at 909 ps and
+128.4 ps at 1.0 ns, hold at FF +7.45 ps in both modes. The chains hold
229, 1,208 and six times 1,209 flops in a new order, so test patterns must
be generated from the hand-off netlist and the stitching report of this
release. ``scan_en`` presents 1.32 fF in the slow view.

17.4 Power, drop and hold in a parent
-------------------------------------

Power on the workload at TT is set beside release 1.9's below, as
estimates from the SRAMs' typical-only views. Release 1.10 draws 0.12 and
0.13 mW more, above release 1.6's 98.99 and 104.89 mW, which were the
goals of release 1.9 (run 32 record, section 3).

=====================  ======================  ======================
Power, TT, workload    1.0 GHz, 1.9 / 1.10     1.1 GHz, 1.9 / 1.10
=====================  ======================  ======================
SRAMs                  77.12 / 77.12 mW        80.86 / 80.86 mW
Clock tree             3.69 / 3.63 mW          4.06 / 3.99 mW
Registers              8.65 / 8.74 mW          9.50 / 9.60 mW
Other logic            9.47 / 9.57 mW          10.40 / 10.51 mW
Total                  98.93 / 99.05 mW        104.83 / 104.96 mW
=====================  ======================  ======================

The static drop is worst on ``VDD``, 5.89 mV at 1.0 GHz and 6.25 mV at
1.1 GHz (0.84% and 0.89% of 0.7 V), and ``VSS`` drops 5.47 mV at 1.1 GHz,
so 12.6 mV of the 18.9 mV per rail is left to the parent's grid at 1.1 GHz.
The standard cells leak 508.7 uW at SS, and 1.7% of them are SLVT cells.
``make parent-hold`` ran on the views of run 32 as in section 11.7: the
macro alone has +7.41 ps of hold at FF, and with sixteen copies every
endpoint reads +2.17 ps or more (release 1.9: +5.41 ps).

17.5 electra_wce_1ch
--------------------

The derivative is laid out anew with the same RTL mends and ID 0x5743_0301.
Its abstract, outline and pins are those of release 1.8, and its views are
listed in ``runs/release_1.10_electra_wce_1ch_manifest.rst``. Its figures
stand in the README and in the run 32 record.
