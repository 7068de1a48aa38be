======================
Run 13: release 1.1
======================

Paths: the ECO's build folder of commit 4b52caa is written ``$ECO`` below,
in the text and in the excerpts alike. The files named in ``eco/`` are those
of that commit; release 1.2 merged the clamp into the sources and removed
them.

1. Build
========

Release 1.1 is commit 4b52caa. It was cloned into a new folder with an empty
build folder, and the steps below ran there in turn.

1. ``make signoff`` rebuilt release 1.0's design from the frozen sources to
   its GDS and views and signed it off, ran its own checks, then applied the
   ECO patch to a copy of the sources, synthesized the patched RTL and the
   netlist change, checked the committed change list against a new one, ran
   the ECO's layout stages on release 1.0's final database, wrote the ECO's
   GDS, picture and views, signed the ECO off and ran its own checks, in
   36 min 30 s. The frozen final DEF and synthesis netlist, and the ECO's
   final DEF, synthesis netlists, abstract and Liberty views equal those of
   run 12 byte for byte.
2. ``signoff run signoff/electra_wce_clamp.toml --release`` (13 min 54 s) applied the
   release bars to the same build. Nothing is pending, so nothing was open.
3. ``make handoff-manifest`` wrote ``runs/release_1.1_manifest.rst`` from the
   ECO's hand-off folder, ``$ECO/handoff``, which step 1 wrote with
   ``make eco`` and judged with the sixteen-copy check and the read-back of
   the stand-alone constraints.

2. Verdicts
===========

The frozen design's sign-off in step 1 ended::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_s1_cycles_per_tile=1.02 bench_s2_cycles_per_tile=2.032 synth_cells=35199
      die_area_um2=24748 core_area_um2=24060 cell_area_um2=6795.9 wire_length_um=3.0789e+05
      power_mw=99.103 period_ns=1 setup_slack_ns=0.086039 hold_slack_ns=0.00736 ...
    SIGNOFF PASS electra_wce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    OWN CHECKS PASSED: check-scan check-reset check-vt check-util check-port-skew check-copies check-handoff-sdc

The ECO's sign-off and own checks in step 1 ended::

    PASS  frozen       3 of 3 items passed, 144 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_s1_cycles_per_tile=1.02 bench_s2_cycles_per_tile=2.032 synth_cells=35914
      die_area_um2=24748 core_area_um2=24060 cell_area_um2=6895 wire_length_um=3.2932e+05
      power_mw=99.349 period_ns=1 setup_slack_ns=0.085634 hold_slack_ns=0.007534 ...
    SIGNOFF PASS electra_wce-clamp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    CHECK PASSED: sixteen copies placed legally with every pin reachable
    CHECK PASSED: $ECO/handoff/electra_wce_func_slow.sdc stands alone on the hand-off views at the slow corner
    CHECK PASSED: $ECO/handoff/electra_wce_func_fast.sdc stands alone on the hand-off views at the fast corner
    CHECK PASSED: $ECO/handoff/electra_wce_shift_slow.sdc stands alone on the hand-off views at the slow corner
    CHECK PASSED: $ECO/handoff/electra_wce_shift_fast.sdc stands alone on the hand-off views at the fast corner
    Broken copy refused as it must be: get_ports scan_enable matches nothing
    Broken copy refused as it must be: wgt_valid has no set_input_delay
    OWN CHECKS PASSED: check-scan check-reset check-vt check-util check-port-skew check-copies check-handoff-sdc
    Abstract unchanged: $ECO/handoff/electra_wce.lef equals build/handoff/electra_wce.lef (3192 lines)
    Copy with a moved pin shape refused as it must be
    CHECK PASSED: abstract unchanged

The equivalence checker then proved the ECO's final netlist equal to the
patched RTL in full. The release run of step 2 ended::

    PASS  frozen       3 of 3 items passed, 175 s
    PASS  mutants      2 of 2 items passed, 823 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_s1_cycles_per_tile=1.02 bench_s2_cycles_per_tile=2.032 synth_cells=35914
      die_area_um2=24748 ... setup_slack_ns=0.085634 hold_slack_ns=0.007534 ...
    SIGNOFF PASS electra_wce-clamp: 30 passed; not applicable: antenna, rebuilt, levels, faults

3. Views
========

The hand-off views of release 1.1 are listed with their SHA-256 in
``runs/release_1.1_manifest.rst``. The abstract equals release 1.0's. The
views that step 1 rebuilt for release 1.0 (``build/handoff``) equal every
file of ``runs/release_1.0_manifest.rst`` but the GDS, which has the same
size and differs in 990 bytes, the first of them in the library's date
stamps; the rest were not traced.

4. Checks made once
===================

The committed change list was checked against a copy with the taps of
``w_data_q[16]`` and ``w_data_q[17]`` swapped: ``make eco-change-check``
refused it with the difference, and the equivalence of that copy applied to
the placed database with the patched RTL was refused too (CI's step).
