======================
Run 10: release 1.0
======================

1. Build
========

Release 1.0 is commit 077350a, tagged ``v1.0``. It was cloned into a new
folder with an empty build folder, and the steps below ran there in turn.

1. ``make signoff`` rebuilt synthesis and every layout stage to the GDS, the
   picture and the hand-off views, then ran the whole sign-off and the
   project's own checks, in 33 min 53 s. The synthesized netlist and the final
   DEF equal those of run 9 byte for byte.
2. ``signoff run signoff/electra_wce.toml --release`` applied the release
   bars to the same build. Nothing is pending, so nothing was open.
3. ``make handoff`` wrote the views again from the final database, and
   ``make check-copies`` and ``make check-handoff-sdc`` judged them.
4. ``make handoff-manifest`` wrote ``runs/release_1.0_manifest.rst`` from
   that folder.

2. Verdicts
===========

The whole sign-off of step 1 ended::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_s1_cycles_per_tile=1.02 bench_s2_cycles_per_tile=2.032 synth_cells=35199
      die_area_um2=24748 core_area_um2=24060 cell_area_um2=6795.9 wire_length_um=3.0789e+05
      power_mw=99.103 period_ns=1 setup_slack_ns=0.086039 hold_slack_ns=0.00736 ...
    SIGNOFF PASS electra_wce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    OWN CHECKS PASSED: check-scan check-reset check-vt check-util check-port-skew check-copies check-handoff-sdc

The release run of step 2 ended::

    PASS  mutants      2 of 2 items passed, 1486 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS electra_wce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The checks of step 3 printed::

    CHECK PASSED: sixteen copies placed legally with every pin reachable
    CHECK PASSED: build/handoff/electra_wce_func_slow.sdc stands alone on the hand-off views at the slow corner
    CHECK PASSED: build/handoff/electra_wce_func_fast.sdc stands alone on the hand-off views at the fast corner
    CHECK PASSED: build/handoff/electra_wce_shift_slow.sdc stands alone on the hand-off views at the slow corner
    CHECK PASSED: build/handoff/electra_wce_shift_fast.sdc stands alone on the hand-off views at the fast corner
    Broken copy refused as it must be: get_ports scan_enable matches nothing
    Broken copy refused as it must be: wgt_valid has no set_input_delay

The figures equal those of run 9 (``runs/08_accumulator_read_register.rst``),
and the record check held them to ``runs/signoff.csv`` within its 2%. The
abstract and both Liberty views of step 1 also equal those that the hand-off
script of the release wrote from run 9's database, from which the integration
notes were written.

3. Hand-off views
=================

The views are those of the manifest, each written from the final database
of this build. The integration notes list each view with the stage and
corner it comes from and what it leaves out. The GDS, SPEF, netlist and
constraints are build output and are not committed.

4. Open at release
==================

Nothing failed, was pending or was waived. The open points of the README
stand: all SRAM timing, power and drop rest on the typical-only views (the
derate study, an estimate, keeps every class with positive slack), the
worst hold path has 7.4 ps at FF, 9.6% of the cells are hold buffers, and
the parent's supply connection, flat timing of sixteen copies and the FN
orientation were not tried at this level.
