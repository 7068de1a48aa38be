=========
Clamp ECO
=========

Release 1.1 adds the programmable output clamp of the Electra-WCE
Specification, section 3.4, as an ECO on the routed database of release 1.0.
The frozen sources in ``rtl/``, ``tb/``, ``tests/``, ``model/`` and
``design.json`` stay those of release 1.0, so that make still builds its
database. Everything that release 1.1 changes in them is the patch in this
folder, which make applies to a copy.

1. Files
========

The files of the ECO are listed below.

=======================  ===================================================
File                     Content
=======================  ===================================================
``clamp.patch``          Model, RTL, testbench, vectors and ``design.json``
                         of release 1.1, against the frozen sources
``clamp_delta.sv``       The netlist change at its taps on frozen registers,
                         built from the patched RTL's clamp modules
``clamp_delta.sdc``      Its synthesis constraints
``derive_change.py``     Writes the change list from the change's synthesis
``clamp_change.tcl``     The change list (generated, committed)
=======================  ===================================================

2. Flow
=======

``make eco-source`` copies the frozen sources to ``build/eco/src`` and applies
the patch. ``make eco-change`` synthesizes the change and writes
``clamp_change.tcl``, and ``make eco-change-check`` writes it again into the
build folder and fails if it differs. The layout stages start from the frozen
final database (``build/pnr/6_final.odb``):

=================  =========================  =====================================
Stage              Script                     Result
=================  =========================  =====================================
Change and place   ``flow/eco_place.tcl``     ``build/eco/pnr/7_1_place.odb``
Repair             ``flow/eco_repair.tcl``    ``build/eco/pnr/7_2_repair.odb``
Route and finish   ``flow/eco_route.tcl``     ``build/eco/pnr/6_final.odb``
=================  =========================  =====================================

``make eco`` runs them and writes the GDS, the picture and the hand-off views
into ``build/eco``. The sign-off configuration is
``signoff/electra_wce_clamp.toml``.

3. Changing the patch
=====================

Edit a copy made by ``make eco-source`` next to a second, untouched copy,
and write the patch again from the folder above both::

    diff -ruN -x __pycache__ base src | sed -E 's/^(---|\+\+\+) ([^\t]*)\t.*/\1 \2/' > clamp.patch

The paths in the patched ``design.json`` and the testbench's vector folder
point into ``build/eco/src``, because the sign-off command and the testbench
run from the project's root.
