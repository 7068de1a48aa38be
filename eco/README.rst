================
Metal-only ECO
================

A metal-only ECO changes the function of a released layout from spare cells
and the revision tie cells, with new metal only and the base layers, pins,
outline and abstract of the release kept. The flow was built for revision
0x02 on release 1.4's database, which became release 1.5. Release 1.6 took
revision 0x02 into the sources and laid the block out anew, and release
1.10 made revision 0x03 in the sources and new layouts too, so no change is
in hand and this folder holds only this description. The flow's scripts
stay in ``flow/``, outside the build and CI, for the next revision on
release 1.10's database. They last ran with a change at commit ``34ea28e``
(run 22), and release 1.5's commit ``bdd2fcc`` holds that change.

1. Inputs of a change
=====================

A change is given to make on the command line with the variables below.
With any of them empty the ECO's rules stop at once with ``ECO FAILED: no
change in hand``.

=====================  =====================================================
Variable               Content
=====================  =====================================================
``ECO_PATCH``          patch of the sources (RTL, model, benches, vectors)
                       against the release, for ``patch -p1``
``ECO_FUNCTION``       change list of the function: logic and revision
                       edits from spare cells, in the layout tool's Tcl
``ECO_PHYSICAL``       change list of clock or scan moves, may be empty
                       when ``ECO_FUNCTION`` is given
``ECO_CONFIGS``        sign-off configurations of the ECO, one for each
                       speed grade; the last one times the repair rounds
``ECO_BASE_MANIFEST``  manifest of the release that is the base, by default
                       ``runs/release_1.10_manifest.rst``
=====================  =====================================================

The patch is applied to a copy of the sources in the ECO's build folder,
whose design description then names the copy's files. Its configurations
read that description and the synthesis of the patched RTL. Release 1.5's
commit (``bdd2fcc``) holds such a patch, change list and configurations in
full, with the flow as it ran.

2. Flow
=======

``make eco`` runs the steps below.

1. ``eco-base-check`` compares the base's GDS, netlist and abstract with the
   SHA-256 of the base manifest and stops unless all three match. It then
   refuses a copy of the netlist with one cell renamed.
2. ``eco-source`` copies the sources and applies the patch, and
   ``eco-synth`` synthesizes the patched RTL.
3. The base's slack is read once by the sign-off's slack check of the
   1.1 GHz grade.
4. A session of ``flow/eco_metal.tcl`` applies the change list to a copy of
   the final database, the function part first, each part routed in an
   incremental pass of its own.
5. Up to three repair rounds follow, each judged by the sign-off's slack
   check of the layout it starts from. An end that the change made worse
   and that lies below the hold target takes a spare delay cell, and a pin
   over its slew limit takes a spare buffer.
6. A last session writes the final database, DEF, netlist and parasitics,
   and ``eco-lists`` writes the spare, revision and scan lists. ``make eco``
   fails if any net beyond the touched ones was rerouted, or if the base's
   final database would be rebuilt.

``make eco-signoff``, ``eco-equiv``, ``eco-own-checks``, ``eco-paths``,
``eco-study``, ``mask-changes`` and ``eco-drc-windows`` then sign off the
ECO, prove it equal to the patched RTL, run the own checks on it, time the
ends that the edits reach, write the mask change list (which must leave
every layer below M1 alone) and report which of the sign-off's DRC windows
hold the ECO's cells and nets. Each is seen failing on a broken copy as
release 1.5's record gives (``runs/22_eco_1_5.rst``).

3. What runs without a change
=============================

The spare cells and their checks are part of every layout. ``make
check-spares`` holds every spare cluster to its mix and its place, and
``make check-spare-reach`` measures every cell to a free spare of each type,
with all spares free and after one cell of each delay size has been taken
from every cluster, so that the first use of a cluster leaves the reach as
it was. Both are own checks of ``make signoff``. The base check reads the
manifest of the release that it is run on, which for release 1.6 exists
only since its release run (``runs/release_1.6_manifest.rst``). Run 25's
record gives ``flow/eco_base_check.py`` run by hand on release 1.6's
database against it, which passed, and on a copy of the netlist with one
spare renamed, which it refused. From release 1.10 the base is that
release's layout, whose manifest was written from run 32 before its release
run (``runs/release_1.10_manifest.rst``). The base check was not run on it.
The ECO steps that need a change list were last run for release 1.5.
