=====================================================
Run 25: release 1.6 from a clean checkout
=====================================================

1. Run
======

Run 25 built commit 72b6ece from a clean clone into an empty build folder
on this machine and ran, one after the other:

1. ``make signoff`` (26 min 32 s): synthesis, every layout stage, the GDS,
   the hand-off views, a whole sign-off run of each grade and every own
   check.
2. ``signoff run signoff/electra_wce_1g1.toml --release`` and ``signoff run
   signoff/electra_wce.toml --release`` on the same build.

::

    SIGNOFF PASS electra_wce: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS electra_wce-1g1: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    OWN CHECKS PASSED: check-scan check-reset check-vt check-util check-port-skew check-port-taps check-copies
                       check-handoff-sdc check-abstract check-min-period hold-buffers parent-hold check-spares
                       check-spare-reach
    SIGN-OFF PARTS PASSED: signoff-run own-checks

    signoff run signoff/electra_wce_1g1.toml --release (9 min 39 s)
    PASS  lock         2 of 2 items passed
    PASS  goals        6 of 6 items passed
    PASS  faults       1 of 1 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS electra_wce-1g1: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    signoff run signoff/electra_wce.toml --release (10 min 15 s)
    PASS  lock         3 of 3 items passed
    PASS  goals        5 of 5 items passed
    PASS  faults       1 of 1 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS electra_wce: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The lock passed with the vectors of ID 0x5743_0202, the goals of both
grades held, the planted revision 0x01 fault was caught in both, and the
record check found every figure within 2% of ``runs/signoff.csv`` as run
24 wrote it.

2. Views
========

Run 25's final DEF and GDS equal run 24's byte for byte, and so does every
one of the 17 hand-off views, which ``runs/release_1.6_manifest.rst``
lists (written by ``flow/handoff_manifest.py`` from run 25's hand-off
folder). The figures of run 24's record are therefore those of the
release. The abstract equals release 1.5's, and so release 1.0's, byte for
byte.

The routed netlist was proved equal to the RTL by the equivalence checker
(``make equiv`` on the final database of run 24, which equals run 25's):
EQUIVALENT, with ``scan_en`` held at 0. The sign-off's own rtl check notes
that 795 of its 27,232 compare points rest on 20,000 random cycles, and it
passed.

``flow/eco_base_check.py`` found release 1.6's GDS, netlist and abstract
equal to the new manifest, and refused a copy of the netlist with
``spare_c00_nand2`` renamed, so a metal-only ECO can start from this
release.

3. Release 1.5 rebuilt
======================

Commit bdd2fcc was cloned and built with ``make eco`` (15 min 48 s) into an
empty folder. Its base check found release 1.4's GDS, netlist and abstract
equal to ``runs/release_1.4_manifest.rst`` and refused the renamed copy,
and all 17 views of release 1.5 equal ``runs/release_1.5_manifest.rst``
byte for byte. Integration Notes, section 14.6, compares release 1.6's
Liberty views with these.

4. Not checked
==============

- The sign-off's DRC deck ran on 52 of the die's 260 windows.
- No test patterns were generated for the new chains.
- Release 1.4 was not rebuilt on its own; its GDS, netlist and abstract
  were checked inside release 1.5's rebuild.
