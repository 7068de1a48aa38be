=====================
Run 19: release 1.3
=====================

1. Build
========

Release 1.3 is commit 90ac8d9. It was cloned into a new folder with an empty
build folder, the locked files were copied in (``signoff lock`` passed), and
the steps below ran there in turn.

1. ``make signoff`` synthesized the sources, laid them out to the GDS,
   wrote the hand-off views, ran the whole sign-off of both speed grades and
   then the project's own checks, in 26 min 22 s. The final DEF and GDS
   equal those of run 18 byte for byte.
2. ``signoff run signoff/electra_wce.toml --release`` (10 min 2 s) and
   ``signoff run signoff/electra_wce_1g1.toml --release`` (10 min 31 s)
   applied the
   release bars to the same build. Nothing is pending, so nothing was open.
3. ``make handoff-manifest`` wrote ``runs/release_1.3_manifest.rst`` from
   the hand-off folder, which step 1 wrote with ``make handoff`` and judged
   with the sixteen-copy check, the read-back of all eight stand-alone
   constraint files, the abstract check and the minimum-period check.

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
        check-min-period hold-buffers parent-hold

The release runs of step 2 ended::

    figures: bench_s1_cycles_per_tile=1.02 bench_s2_cycles_per_tile=2.032
             synth_cells=37156 die_area_um2=24748 core_area_um2=24060
             cell_area_um2=6784.3 wire_length_um=3.2649e+05 power_mw=99.338
             period_ns=1 setup_slack_ns=0.12594 hold_slack_ns=0.005812
             timed_endpoints=36710 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS electra_wce: 29 passed; not applicable: frozen, antenna,
             rebuilt, levels, faults
    figures: ... power_mw=105.27 period_ns=0.909 setup_slack_ns=0.034941
             hold_slack_ns=0.005812 ...
    SIGNOFF PASS electra_wce-1g1: 29 passed; not applicable: frozen, antenna,
             rebuilt, levels, faults

3. Views
========

The fifteen views of the manifest (GDS, LEF, netlist, Liberty and SPEF at
SS and FF, and the eight stand-alone constraint files) equal those of run
18 byte for byte. Run 18's build was made stage by stage in the project's
working folder, and run 19's from an empty folder, so a rebuild from the
release commit gives every view of the manifest with the same SHA-256. The
abstract has the SHA-256 of release 1.2's (and 1.1's and 1.0's) manifest.
