=================
Revision 0x02 ECO
=================

Revision 0x02 of the function removes erratum 13.1 of the Electra-WCE
Interface Specification, so that a layer whose last result beat has left
sets LAYER_DONE whatever core reset follows it. It is planned as a
metal-only change from spare cells on a routed database of revision 0x01,
and it raises REVISION from 0x01 to 0x02 in the tie cells of the ID
register. The sources in ``rtl/``, ``tb/``, ``tests/``, ``model/`` and
``design.json`` stay those of revision 0x01, so that make still builds that
database. Everything that revision 0x02 changes in them is the patch in
this folder, which make applies to a copy.

1. Files
========

The folder holds the files below.

===========================  ===============================================
File                         Content
===========================  ===============================================
``layer_done.patch``         RTL, model, testbench notes, vectors and extra
                             bench of revision 0x02, against the sources of
                             revision 0x01
``layer_done_change.tcl``    the same change as edits of a routed database
                             from spare cells in metal only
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
sign-off configuration of the rehearsal (section 4) reads its design
description and runs its benches from there.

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
1.4 every true output exists, and the change takes one spare NAND2x1 and,
for hold, one spare HB3xp67 (section 4).

3. Flow
=======

``make eco-source`` copies the sources to ``src`` in the ECO's build folder
and applies the patch. ``make eco-bench`` then runs, on that copy, every run
of the patched locked testbench listed in its ``design.json`` and every run
of the extra bench listed in ``signoff/electra_wce.toml``, the copy's model
tests and the four-state reset check. Last it runs ``test=last_beat`` of
the extra bench of revision 0x01 on the patched RTL, which must fail for
LAYER_DONE set where revision 0x01 leaves it clear. The target closes with
a line that counts the steps that passed and failed. Neither target is part
of ``make signoff``.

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
=============================================  ========  ==========================================

The locked testbench of revision 0x01 fails its ID reads on the patched RTL
(``test=axi`` was run), which is why the patch carries the new
``regmap.hex``.

4. Metal-only rehearsal
=======================

``make eco-rehearsal`` makes revision 0x02 on a copy of the final database
(``build/rehearsal``) from spare cells and the revision tie cells, with no
cell added, moved, resized or removed. ``layer_done_change.tcl`` finds each
gate by the registers around it and stops if the netlist does not have the
expected structure. It takes the nearest free spare of each type and moves
pins between nets with the commands of ``flow/eco_spares.tcl``, which
``flow/eco_metal.tcl`` provides together with the routing of the touched
nets, the extraction and the timing. Each end that then falls below the
hold target, or further below it than before, takes a spare delay cell,
and each pin over its slew limit a spare buffer, in up to three rounds.

The target then proves the routed netlist equal to the patched RTL with the
equivalence checker, and runs the sign-off configuration
``signoff/electra_wce_rehearsal.toml`` on the copy: the patched design
description, benches and vectors, the resynthesized patched RTL as the
netlist that equivalence compares with, and a frozen check that keeps the
base layers (the same cells in the same places, fill too), the pins and the
outline of the release. Last, the slack and electrical checks of the
1.1 GHz grade run on the same copy. The rehearsal's database is never
released. Its results on the layout of release 1.4 are those of run 20
(``runs/20_signoff_1_4.rst``, section 6).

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
copy's ``tests/cases``, because the rehearsal's sign-off runs them from
there.
