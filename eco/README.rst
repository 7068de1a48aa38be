=================
Revision 0x02 ECO
=================

Revision 0x02 of the function removes erratum 13.1 of the Electra-WCE
Interface Specification, so that a layer whose last result beat has left
sets LAYER_DONE whatever core reset follows it, and raises REVISION from
0x01 to 0x02. Release 1.5 is this change made in metal only, from spare
cells and the revision tie cells, on the routed database of release 1.4:
the base layers, pins, outline and abstract of release 1.4 with new metal.
The sources in ``rtl/``, ``tb/``, ``tests/``, ``model/`` and
``design.json`` stay those of revision 0x01, so that make still builds
release 1.4's database, which is the ECO's base. Everything that revision
0x02 changes in them is the patch in this folder, which make applies to a
copy.

1. Files
========

The folder holds the files below.

===========================  ===============================================
File                         Content
===========================  ===============================================
``layer_done.patch``         RTL, model, testbench notes, vectors and extra
                             bench of revision 0x02, against the sources of
                             revision 0x01
``layer_done_change.tcl``    the function part of the change: the logic and
                             revision edits, from spare cells in metal only
``scan_enable_moves.tcl``    physical part: the spare flops and spare
                             scan-enable buffers on the ``scan_en`` port net
                             moved onto the nearest nets of the scan-enable
                             tree
``port_clock_moves.tcl``     physical part: the clock pins of late result
                             port registers moved onto ungated leaves near
                             the interface's mean arrival
===========================  ===============================================

The patch changes the files below. The locked testbench takes the ID value
from ``regmap.hex``, so its only change is the folder it reads the vectors
from.

==============================  ============================================
File                            Change
==============================  ============================================
``rtl/wce_sequencer.sv``        clear of the layer-done toggle, output
                                ``core_reset_late``
``rtl/wce_control_regs.sv``     mask of the layer-done event
``rtl/electra_wce.sv``          ``core_reset_late`` wired between the two
``rtl/wce_pkg.sv``              ``REVISION`` 8'h02
``model/wce_model.py``          ``REVISION`` 0x02
``model/test_model.py``         ID 0x5743_0202
``tests/cases/regmap.hex``      ID 0x5743_0202, written by
                                ``tests/gen_cases.py``
``tests/wce_extra_tb.sv``       ``test=last_beat`` expects LAYER_DONE after
                                every reset, vectors read from the copy
``tb/wce_tb.sv``                vectors read from the copy
``tb/README.rst``               the same run described for revision 0x02
``design.json``                 the copy's files named from the project root
==============================  ============================================

The copy names its files and vectors from the project root, because the
ECO's sign-off configurations (section 4) read its design description and
run its benches from there.

2. Change
=========

2.1 Function
------------

The core flips the layer-done toggle at the edge E that takes a layer's
last result beat. In revision 0x01 a core reset clears the toggle at the
edge after the one that samples it, and the control registers ignore every
change of the toggle while ``core_reset_window`` is high, from the edge that
samples the reset until three edges after its last one. A reset sampled at
E hides the flip in both ways.

In revision 0x02 the toggle is cleared only after ``rst_n`` has been
sampled low at two edges in a row (``status_rst_q`` and
``status_hold_q[0]`` both high), so a flip at E stays for at least two
``clk`` cycles and always meets a ``ctl_clk`` edge. The layer-done event is
masked only by ``status_hold_q[1]``, which rises two edges after the reset
is first sampled. The clear changes the toggle at the earliest at the third
edge of the reset, and ``status_hold_q[1]`` is high from then until the
first ``ctl_clk`` edge after that change. A one-cycle reset leaves the
toggle alone. The load-done toggle and its mask are unchanged.

A change in the control registers alone cannot remove the erratum. When E
is a ``ctl_clk`` edge, a reset sampled at E lets the toggle flip at E and
clears it at E + 1, between two ``ctl_clk`` edges, so no ``ctl_clk``
register can see the flip. The toggle's clear in the ``clk`` domain must
wait one more cycle.

2.2 Gates
---------

The change reads only existing registers and adds no flip-flop. The table
below gives each edit by RTL name. The cells named in it are those of a
synthesis of the revision 0x01 RTL (``make synth``), in which every
register has only its QN output and an inverter gives the true value.

========================  ==========================  ==============================  ============
Edit                      Reads                       Replaces                        New cells
========================  ==========================  ==============================  ============
Clear of                  true outputs of             QN of ``core_rst_q[0]`` at the  one NAND2x1
``layer_done_q``          ``status_rst_q`` and        two clear inputs (A1, B1) of
                          ``status_hold_q[0]``        the AO33 at its D pin
Mask of                   true output of              the OR3 of
``layer_done_event``      ``status_hold_q[1]``        ``core_reset_window`` at input  none
                                                      C of the AO221 that gives the
                                                      inverted event
REVISION bits 1 and 0     the tie cells of            bit 0 from its high to its low  none
                          ``wce_revision``            tie cell, bit 1 from its low
                                                      to its high tie cell
========================  ==========================  ==============================  ============

The NAND2x1 gives the inverted clear, which is the polarity that the AO33
takes. Where the layout's netlist lacks the true outputs, a NOR2x1 and an
INVx1 on the two QN outputs give the same, and an INVx1 on the QN of
``status_hold_q[1]`` gives the mask, so the change needs at most three
spare cells near the sequencer's status registers. In the layout of release
1.4 every true output exists, and the function part takes one spare
NAND2x1.

2.3 Physical moves
------------------

Two moves of the physical part fix findings of the release 1.4 review and
change no function.

- ``scan_en`` presented 23.7 fF in the slow view of release 1.4, because six
  spare flops near the pin and two buffers that serve only spare flops
  took their scan enable from the port's own net. Each of them moves to the
  nearest net of the design's scan-enable tree, and the port drives the
  tree's root alone (0.73 fF). ``scan_en`` is held by case analysis in both
  modes, so only the loads, slews and pin capacitance change.
- The port registers of the result interface lay up to 40.9 ps from their
  mean arrival at SS, because 16 clock-gate clock pins load the net above
  the branch of ``u_result.out_valid_q`` and ``u_sequencer.res_ready_q[3]``.
  Each result port register more than 20 ps late moves its clock pin to the
  nearest ungated leaf within 30 um whose registers arrive within 10 ps of
  the interface's mean. The hold delay cells that the release's hold stage
  had put at those registers' data pins for the late clock are bypassed and
  stay in place with open outputs. The scan links from the two registers
  into the spare flops on the old branch then need hold padding.

3. Flow
=======

``make eco`` builds release 1.5 from release 1.4's final database, which it
builds first if it is missing. The steps are listed below, each with its
result folder in the ECO's build folder.

1. ``eco-base-check`` compares the base's GDS, netlist and abstract with the
   SHA-256 of ``runs/release_1.4_manifest.rst`` and stops the ECO unless
   all three match. It then refuses a copy of the netlist with one cell
   renamed.
2. ``eco-source`` copies the sources to ``src`` and applies the patch, and
   ``eco-synth`` synthesizes the patched RTL into ``synth``.
3. The base's slack is read once by the sign-off's slack check of the
   1.1 GHz grade (``base_timing``).
4. A session of ``flow/eco_metal.tcl`` reads a copy of the final database
   and the sign-off's parasitics of the base, keeps the hold slack of
   every end below the hold target plus 20 ps, and applies the change list:
   the function part, then the physical moves, each routed in an
   incremental pass of its own (``rounds/0``).
5. Repair rounds follow, up to three. Each starts with the sign-off's slack
   check of the layout it starts from and reads that check's parasitics. An
   end below the hold target plus the offset between the two readings,
   which the change made more than 0.5 ps worse, takes a spare delay cell;
   a pin over its slew limit takes a spare buffer. A round that finds
   nothing ends the loop (``rounds/N``).
6. A last session writes the final database, DEF, netlist and parasitics
   (``pnr``), and holds the tie nets and revision nets again.
7. ``eco-lists`` writes the ECO's spare, revision and scan lists and the
   hand-off spare list from the base's lists and the edit log, the GDS,
   picture and hand-off views are written as for the base, and the nets
   that the routing changed are listed. ``make eco`` fails if any net
   beyond the touched ones was rerouted, or if the base's final database
   would be rebuilt (``eco-base-kept``).

``make eco-signoff`` runs the two sign-off configurations of section 4.
``make eco-equiv`` proves the routed netlist equal to the patched RTL with
the equivalence checker. ``make eco-own-checks`` runs the project's own
checks on the ECO's database and views, ``make eco-paths`` times every end
that the edits reach, in both modes at both corners, ``make eco-study``
runs the SRAM derate study, ``make mask-changes`` writes the mask change
list, and ``make eco-drc-windows`` reports which windows of the sign-off's
DRC hold the ECO's cells and nets. ``make signoff`` runs them all after the
base's own sign-off. ``make eco-bench`` runs the patched benches and is a
step of CI.

CI also applies the function part of the change list to the placed base
(``make eco-function-equiv``). ``flow/eco_function.tcl`` reads the placed
database, sources ``flow/eco_spares.tcl`` and ``layer_done_change.tcl``,
and writes the edited netlist and the edit log to ``function`` without
routing or writing a database, so the placed database stays that of
revision 0x01. The netlist is proved equal to the patched RTL, taking the
synthesis of the patched RTL as hints. A copy with input B of the clear's
spare NAND2 on the QN of ``status_hold_q[0]`` must then be refused for a
difference at ``axi_rdata[2]``, the LAYER_DONE bit of STATUS. The physical
part needs the clock tree and the routes, so it runs only on the final
database.

The results of ``make eco-bench`` on the patch as committed are listed
below.

=============================================  ========  ==========================================
Step                                           Result    Note
=============================================  ========  ==========================================
patched locked testbench, 9 runs               pass      ID read as 0x5743_0202
patched extra bench, 3 runs                    pass      LAYER_DONE after all 32 resets of
                                                         ``test=last_beat``
patched model tests                            pass
four-state reset check, 3 orders               pass
``test=last_beat`` of revision 0x01            fails     14 resets set LAYER_DONE, 8 at E and
on the patched RTL                             as it     6 at E + 1 on a ``ctl_clk`` edge
                                               must
patched ``test=last_beat`` on the RTL of       fails     14 resets leave LAYER_DONE clear
revision 0x01                                  as it
                                               must
=============================================  ========  ==========================================

The locked testbench of revision 0x01 fails its ID reads on the patched RTL
(``test=axi`` was run), which is why the patch carries the new
``regmap.hex``.

4. Sign-off
===========

Each grade has its own configuration, ``signoff/electra_wce_eco.toml`` at
1.0 GHz and ``signoff/electra_wce_eco_1g1.toml`` at 1.1 GHz. Both read the
patched copy's design description, benches and vectors and the synthesis of
the patched RTL, so that equivalence compares the routed netlist with it and
the rtl check compares it with the patched sources. Their frozen table
starts from release 1.4's final DEF and keeps the base layers (the same
cells in the same places, fill too), the pins and the outline, and their
goals hold the cells added, removed, resized and moved at 0, hold at FF at
+5 ps or more, setup at SS at +40 ps or more at 909 ps, and the other goals
of release 1.4. The results of release 1.5 are those of run 22
(``runs/22_eco_1_5.rst``).

5. Changing the patch
=====================

Edit a copy made by ``make eco-source`` next to a second, untouched copy of
the sources, and write the patch again from the folder above both, with
the banner of the present file kept at its head::

    diff -ruN -x __pycache__ -x '*.pyc' base src | sed -E 's/^(---|\+\+\+) ([^\t]*)\t.*/\1 \2/'

``regmap.hex`` in the copy is written by running ``python3
tests/gen_cases.py`` there after the model's change, and every other case
comes out unchanged. The copy's ``design.json`` names its files from the
project root, and both benches of the copy read their vectors from the
copy's ``tests/cases``, because the ECO's sign-off runs them from there.
