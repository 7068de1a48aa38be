======================
Run 16: release 1.2
======================

1. Build
========

Release 1.2 is commit 09ef579. It was cloned into a new folder with an empty
build folder, and the steps below ran there in turn.

1. ``make signoff`` synthesized the sources, laid them out to the GDS,
   wrote the hand-off views, ran the whole sign-off and then the project's
   own checks, in 18 min 27 s. The final DEF equals that of run 15 byte for
   byte.
2. ``signoff run signoff/electra_wce.toml --release`` (14 min 23 s) applied
   the release bars to the same build. Nothing is pending, so nothing was open.
3. ``make handoff-manifest`` wrote ``runs/release_1.2_manifest.rst`` from
   the hand-off folder, which step 1 wrote with ``make handoff`` and judged
   with the sixteen-copy check, the read-back of the stand-alone
   constraints and the abstract check.

2. Verdicts
===========

The sign-off of step 1 ended::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_s1_cycles_per_tile=1.02 bench_s2_cycles_per_tile=2.032
             synth_cells=36465 die_area_um2=24748 core_area_um2=24060
             cell_area_um2=6662.6 wire_length_um=3.2416e+05 power_mw=98.912
             period_ns=1 setup_slack_ns=0.082141 hold_slack_ns=0.007707
             timed_endpoints=36710 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS electra_wce: 29 passed; not applicable: frozen, antenna,
             rebuilt, levels, faults

The own checks of step 1 ended::

    CHECK PASSED: abstract equal to the manifest's byte for byte
    CHECK PASSED: 1121 hold buffers, at most 2000
    OWN CHECKS PASSED: check-scan check-reset check-vt check-util
        check-port-skew check-copies check-handoff-sdc check-abstract hold-buffers

The release run of step 2 ended::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS electra_wce: 29 passed; not applicable: frozen, antenna,
             rebuilt, levels, faults

3. Views
========

The views of the manifest equal those of run 15 byte for byte, all eleven
of them and the GDS among them. Run 15's build was made stage by stage in
the project's working folder from commit 7bc8569, and run 16's from an
empty folder, so a rebuild from the release commit gives every view of the
manifest with the same SHA-256. The abstract has the
SHA-256 of release 1.1's (and 1.0's) manifest.

4. Figures
==========

The figures equal those of run 15, whose record
(``15_hold_at_causes.rst``) gives the hold buffers by class before and
after, the SRAM clock arrivals by kind at SS, TT and FF, the SRAM derate
study before and after, and the sample paths of the classes that keep
buffers. Run 16's own ``make hold-buffers`` counted the same 1,121 buffers.
The picture below is the layout of the release.

.. image:: electra_wce.png
