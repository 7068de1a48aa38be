=====================
Run 23: release 1.5
=====================

1. Build
========

Release 1.5 is commit bdd2fcc. It was cloned into a new folder with an
empty build folder on a newly installed machine, the locked files were
copied in (``signoff lock`` passed: 0 of 306 locked files missing or
changed), and the steps below ran there in turn.

1. ``make signoff`` (65 min 57 s) synthesized the sources of revision 0x01,
   laid out release 1.4's database to the GDS, wrote its hand-off views,
   ran the whole sign-off of release 1.4's two configurations and the own
   checks on it, then made the ECO of revision 0x02 (``make eco``), ran the
   whole sign-off of the ECO's two configurations and every other part of
   the list ``SIGNOFF_PARTS``.
2. ``signoff run signoff/electra_wce_eco_1g1.toml --release`` (10 min
   21 s) and ``signoff run signoff/electra_wce_eco.toml --release`` (9 min
   45 s) applied the release bars to the same build.
3. ``make handoff-manifest``, given the ECO's hand-off folder, wrote
   ``runs/release_1.5_manifest.rst`` from the ECO's hand-off folder.

A second build of the same tree in another folder (``make eco``, 16 min
37 s, eight threads) then wrote every one of the seventeen files of the
manifest byte-equal to step 1's; only the tools' logs differ. Its base DEF
equals that of step 1 byte for byte.

2. Verdicts
===========

Base (release 1.4's configurations and own checks)::

    SIGNOFF PASS electra_wce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS electra_wce-1g1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    OWN CHECKS PASSED: check-scan check-reset check-vt check-util check-port-skew check-copies
        check-handoff-sdc check-abstract check-min-period hold-buffers parent-hold check-spares
        check-spare-reach

Base check and the ECO::

    CHECK PASSED: the base is the release of runs/release_1.4_manifest.rst
    Wrong base refused as it must be
    CHECK PASSED: the base's final database is up to date
    SIGNOFF PASS electra_wce-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS electra_wce-eco-1g1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    Verdict: EQUIVALENT (routed netlist against the resynthesis of the patched RTL)
    eco-bench: 16 passed, 0 failed
    OWN CHECKS FAILED: check-spare-reach
    SIGN-OFF PARTS FAILED: eco-own-checks

The only failed part is the spare reach of the ECO's own checks (708 cells
beyond 30 um of a free spare of some type, 41.9 um at most), the miss
listed in ``tb/pending`` and in section 8 of run 22's record. Every other
own check passed on the ECO database, and each broken copy was refused.
``record`` compared both ECO configurations with the rows of run 22 in
``runs/signoff.csv`` and passed 16 of 16 items in each.

Release runs of step 2::

    PASS  lock         2 of 2 items passed
    PASS  frozen       3 of 3 items passed
    PASS  goals        11 of 11 items passed
    PASS  record       16 of 16 items passed
    figures: ... cell_area_um2=6737.2 power_mw=105.21 period_ns=0.909
             setup_slack_ns=0.043874 hold_slack_ns=0.006139 ...
    SIGNOFF PASS electra_wce-eco-1g1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    ...
    figures: ... cell_area_um2=6737.2 power_mw=99.282 period_ns=1
             setup_slack_ns=0.13487 hold_slack_ns=0.006139 ...
    SIGNOFF PASS electra_wce-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

3. Against run 22
=================

The ECO made the same change as in run 22: the same 39 nets rerouted (6
new, 33 of the base, 0 beyond the touched nets), the same six spares used,
668 free, and the same figures within the record's tolerance. The mask
change list again named V1 to M7 and M1 via shapes as changed and every
layer below M1 unchanged, and refused the GDS with one moved cell. The
sign-off's DRC ran on 52 of the 260 windows, as in run 22; the router
reported 0 violations in each pass.

4. Not checked here
===================

- Hand-off views of run 22 were not compared byte for byte with these:
  run 22's build folder was lost with the earlier machine. The comparison
  is between the two builds of this run.
- Test patterns for the changed logic were not generated.
