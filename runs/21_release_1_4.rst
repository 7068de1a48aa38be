=====================
Run 21: release 1.4
=====================

1. Build
========

Release 1.4 is commit 9ed2b57. It was cloned into a new folder with an empty
build folder, the locked files were copied in (``signoff lock`` passed), and
the steps below ran there in turn.

1. ``make signoff`` synthesized the sources, laid them out to the GDS,
   wrote the hand-off views, ran the whole sign-off of both speed grades and
   then the project's own checks, in 27 min 22 s. The final DEF equals that
   of run 20 byte for byte.
2. ``signoff run signoff/electra_wce_1g1.toml --release`` (11 min 37 s) and
   ``signoff run signoff/electra_wce.toml --release`` (10 min 51 s)
   applied the release bars to the same build. Nothing is pending, so
   nothing was open.
3. ``make handoff-manifest`` wrote ``runs/release_1.4_manifest.rst`` from
   the hand-off folder, which step 1 wrote with ``make handoff`` and judged
   with the sixteen-copy check, the read-back of all eight stand-alone
   constraint files, the abstract check, the minimum-period check and the
   two spare checks.

The metal-only rehearsal is not part of the release and did not run here.
Its record is that of run 20.

2. Verdicts
===========

The sign-off runs of step 1 ended::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS electra_wce: 29 passed; not applicable: frozen, antenna,
             rebuilt, levels, faults
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS electra_wce-1g1: 29 passed; not applicable: frozen, antenna,
             rebuilt, levels, faults

The own checks of step 1 ended::

    OWN CHECKS PASSED: check-scan check-reset check-vt check-util
        check-port-skew check-copies check-handoff-sdc check-abstract
        check-min-period hold-buffers parent-hold check-spares
        check-spare-reach

The release runs of step 2 ended::

    figures: ... cell_area_um2=6737.2 power_mw=105.2 period_ns=0.909
             setup_slack_ns=0.043856 hold_slack_ns=0.006153 ...
    SIGNOFF PASS electra_wce-1g1: 29 passed; not applicable: frozen, antenna,
             rebuilt, levels, faults
    figures: ... cell_area_um2=6737.2 power_mw=99.28 period_ns=1
             setup_slack_ns=0.13486 hold_slack_ns=0.006153 ...
    SIGNOFF PASS electra_wce: 29 passed; not applicable: frozen, antenna,
             rebuilt, levels, faults

3. Views
========

The seventeen views of the manifest (GDS, LEF, netlist, Liberty and SPEF at
SS and FF, the eight stand-alone constraint files, the spare list and the
list of revision cells) equal those of run 20 byte for byte. Run 20's build
was made stage by stage in the project's working folder, and run 21's from
an empty folder, so a rebuild from the release commit gives every view of
the manifest with the same SHA-256. The abstract has the SHA-256 of release
1.3's (and 1.2's, 1.1's and 1.0's) manifest.
