=====================================================
Run 29: release 1.8 from a clean checkout
=====================================================

1. Run
======

Run 29 built commit bc367ec from a clean clone into an empty build folder
on this machine, with ``make signoff SIGNOFF_FLAGS=--release``. That
builds both blocks in turn, ``electra_wce`` first, each to its GDS,
picture and hand-off views, and runs ``signoff run --release`` on every
configuration of the block and then the block's own checks. The views of
``electra_wce`` were then compared with release 1.6's manifest, and the
derivative's manifest was written. The whole run took 2,924 s (48 min
44 s).

::

    SIGNOFF PASS electra_wce: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS electra_wce-1g1: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    OWN CHECKS PASSED: check-scan check-reset check-vt check-util check-port-skew check-port-taps check-copies
                       check-handoff-sdc check-abstract check-min-period check-scan-en-load hold-buffers
                       parent-hold check-spares check-spare-reach
    SIGN-OFF PARTS PASSED (electra_wce): signoff-run own-checks
    SIGNOFF PASS electra_wce_1ch: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    OWN CHECKS PASSED: check-scan check-reset check-vt check-util check-port-skew check-port-taps check-copies
                       check-handoff-sdc check-side-by-side check-min-period check-scan-en-load hold-buffers
                       parent-hold check-spares check-spare-reach
    SIGN-OFF PARTS PASSED FOR: electra_wce electra_wce_1ch
    electra_wce views equal to runs/release_1.6_manifest.rst: 17 of 17

``electra_wce_1ch`` is signed off: its sign-off passed the release bars,
with nothing open, and every own check passed. Both configurations of
``electra_wce`` passed the release bars as well, on the testbench that now
serves both blocks.

2. Release bars
===============

At a release the extra bench does not count, and the pending list is not
read. The function checks and the project's items of the three
configurations are listed below.

=========================  ===================  ===================  ===================
Item                       ``electra_wce_1ch``  ``electra_wce``      ``electra_wce-1g1``
=========================  ===================  ===================  ===================
bench                      13 of 13             13 of 13             13 of 13
gatesim                    18 of 18             18 of 18             18 of 18
coverage, lines, branches  100%, 100%           100%, 100%           100%, 100%
mutants, all               26 of 30             28 of 30             28 of 30
mutants, control           20 of 20             17 of 20             17 of 20
faults                     2 of 2               1 of 1               1 of 1
goals                      4 of 4               5 of 5               6 of 6
lock                       3 of 3               3 of 3               2 of 2
record                     16 of 16             16 of 16             16 of 16
=========================  ===================  ===================  ===================

The derivative's second fault was caught by its clamp run alone::

    caught by bench:run/test=clamp: BENCH FAIL: test=clamp stopped after 20 errors, after: [cycle 423] ERROR clamp...

The sign-off figures of ``electra_wce_1ch`` equal those of run 28 (setup
+53.5 ps, hold +8.94 ps, power 64.08 mW, drop 1.06%), and those of
``electra_wce`` equal run 24's (setup +129.7 ps at 1.0 ns and +38.7 ps at
909 ps, hold +8.1 ps, power 98.99 and 104.89 mW). The own checks of the
derivative gave the figures of run 28: spare reach 27.1 um in both cases,
``scan_en`` 1.27 fF, 969 hold buffers, parent hold +1.56 ps. Those of
``electra_wce`` gave release 1.6's, with ``scan_en`` at 0.66 fF in the new
check.

3. Views
========

All 17 views of ``electra_wce`` equal ``runs/release_1.6_manifest.rst``
byte for byte, so release 1.6's views and figures (runs 24 and 25) stand
for it in release 1.8.

The 13 views of ``electra_wce_1ch`` are listed in
``runs/release_1.8_electra_wce_1ch_manifest.rst``, written by
``flow/handoff_manifest.py`` from run 29's hand-off folder. Each equals the
view of run 28's build byte for byte, so run 28's figures are those of the
release. The abstract equals release 1.7's.

4. CI
=====

``.ci/run`` ran on a clean clone of commit bc367ec with an empty HOME after
the release run: ``ci: 5 passed, 0 failed`` in 378 s (6 min 18 s), within
the 20 minutes that CI aims at. The five steps are the source check, the
model tests, the vector check, both blocks' function checks side by side
(lock, design, bench, mutants and coverage) and each block's flow through
placement with its checks, equivalence and early sign-off run.

5. Not checked
==============

- The layouts are single builds at eight threads, the derivative's
  repeated once (runs 28 and 29), with no second seed.
- SRAM timing, power, leakage and drop rest on typical-only views and are
  estimates. The drop is judged against 0.7 V.
- The sign-off's DRC deck ran on a sample of windows, and test patterns
  were not generated, as in runs 24 to 28.
- The derivative meets the mutant bar of 26 of 30 with no margin (run 28,
  section 4).
