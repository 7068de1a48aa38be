=====================================================
Run 27: release 1.7 from a clean checkout
=====================================================

1. Run
======

Run 27 built commit 521b0ca from a clean clone into an empty build folder
on this machine. It built both blocks side by side, each to its GDS,
picture and hand-off views (``make gds picture handoff`` and ``make
BLOCK=electra_wce_1ch gds picture handoff``, 269 s and 182 s), compared
``electra_wce``'s views with release 1.6's manifest, and then ran, one
after the other, ``signoff run --release`` on ``electra_wce``,
``electra_wce-1g1`` and ``electra_wce_1ch``, the own checks of both blocks
and the derivative's manifest. The whole run took 34 min 28 s.

::

    electra_wce views equal to runs/release_1.6_manifest.rst: 17 of 17
    SIGNOFF PASS electra_wce: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS electra_wce-1g1: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    OWN CHECKS PASSED: check-scan check-reset check-vt check-util check-port-skew check-port-taps check-copies
                       check-handoff-sdc check-abstract check-min-period hold-buffers parent-hold check-spares
                       check-spare-reach
    SIGNOFF FAIL electra_wce_1ch (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim;
                 not applicable: frozen, antenna, rebuilt, levels
    OWN CHECKS FAILED: check-spare-reach

Both configurations of ``electra_wce`` passed the release bars with the
lock, the goals (5 of 5 and 6 of 6), the planted revision 0x01 fault and
the record (16 of 16). Release 1.7 therefore holds ``electra_wce`` at
release 1.6's views and sign-off.

``electra_wce_1ch`` is not signed off. With ``--release`` the pending list
no longer holds its open items, and the four checks that the locked
testbench's clamp run stops fail::

    FAIL  bench        12 of 13 items passed
            fail run/test=clamp: BENCH FAIL: test=clamp stopped after 20 errors, after: [cycle 423]
            ERROR clamp_s1_n128_r0: result beat 0 is 0x0000000080808080, but every byte must be the bound 0x80
    FAIL  gatesim      16 of 18 items passed
    PASS  lock         3 of 3 items passed
    PASS  goals        4 of 4 items passed
    PASS  faults       1 of 1 items passed
    PASS  record       16 of 16 items passed

Every other check passed, among them slack, sdc, equiv, rtl, ir, drc and
lvs, and the record check passed all 16 figures against the row that run
26 wrote. Its own checks passed but the spare reach, which read 30.9
um as in run 26, and the parent hold of sixteen copies read +3.41 ps.

2. Views
========

All 17 views of ``electra_wce`` equal ``runs/release_1.6_manifest.rst``
byte for byte, so release 1.6's figures (runs 24 and 25) stand for it.

The 13 views of ``electra_wce_1ch`` are listed in
``runs/release_1.7_electra_wce_1ch_manifest.rst``, written by
``flow/handoff_manifest.py`` from run 27's hand-off folder. A second build
of the same commit in the project's own build folder gave all 13 with the
same bytes, and the final DEF, the GDS, the netlist, both Liberty views,
both SPEF files and both cell lists equal those of run 26 (the constraint
files of run 26 name another build folder in their header). Run 26's
figures are therefore those of the release.

3. CI
=====

``.ci/run`` ran on a clean clone of commit 521b0ca with an empty HOME
after the release run: ``ci: 6 passed, 0 failed`` in 371 s (6 min 11 s),
with both blocks' function checks side by side and each block's flow
through placement, equivalence and early run in turn.

4. Not checked
==============

- The spare reach with one delay cell of each size taken from every
  cluster was not measured on ``electra_wce_1ch``, since its rule stops at
  the first failure.
- Coverage and mutants of ``electra_wce_1ch`` were measured on a scratch
  copy of the testbench only (``tb/README.rst``, section 9).
- No test patterns were generated for either block.
- The sign-off's DRC deck ran on a sample of windows of each die.
