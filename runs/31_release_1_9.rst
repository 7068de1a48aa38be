=====================================================
Run 31: release 1.9 from a clean checkout
=====================================================

1. Run
======

Run 31 built commit 61486b9 from a clean clone with ``make signoff
SIGNOFF_FLAGS=--release``, in a build folder that was a plain directory
inside the clone, where run 30 had built through a link to a folder
elsewhere. That builds both blocks in turn, ``electra_wce`` first, each
from synthesis to its GDS, picture and hand-off views, and runs ``signoff
run --release`` on every configuration of the block and then the block's
own checks. The views of both blocks were then compared with their
manifests. The whole run took 2,505 s (41 min 45 s).

::

    SIGNOFF PASS electra_wce: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS electra_wce-1g1: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    OWN CHECKS PASSED: check-scan check-reset check-vt check-util check-port-skew check-port-taps check-copies
                       check-handoff-sdc check-abstract check-leakage check-min-period check-scan-en-load
                       hold-buffers parent-hold check-spares check-spare-reach
    SIGN-OFF PARTS PASSED (electra_wce): signoff-run own-checks
    SIGNOFF PASS electra_wce_1ch: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    OWN CHECKS PASSED: check-scan check-reset check-vt check-util check-port-skew check-port-taps check-copies
                       check-handoff-sdc check-side-by-side check-min-period check-scan-en-load hold-buffers
                       parent-hold check-spares check-spare-reach
    SIGN-OFF PARTS PASSED FOR: electra_wce electra_wce_1ch
    electra_wce views equal to runs/release_1.9_manifest.rst: 17 of 17
    electra_wce_1ch views equal to runs/release_1.8_electra_wce_1ch_manifest.rst: 13 of 13

Release 1.9 is signed off for both blocks: every configuration passed the
release bars with nothing open, and every own check of both blocks passed,
the tightened hold-buffer bound, the leakage check and the derivative's
side-by-side check against release 1.9's views among them.

2. Release bars
===============

At a release the extra bench does not count, and the pending list is not
read. The function checks and the project's items of the two
configurations of ``electra_wce`` are listed below. The derivative's equal
those of run 29.

=========================  ===================  ===================
Item                       ``electra_wce``      ``electra_wce-1g1``
=========================  ===================  ===================
bench                      13 of 13             13 of 13
gatesim                    18 of 18             18 of 18
coverage, lines, branches  100%, 100%           100%, 100%
mutants, all and control   93.3%, 85.0%         93.3%, 85.0%
faults                     1 of 1               1 of 1
goals                      7 of 7               10 of 10
lock                       3 of 3               2 of 2
record                     16 of 16             16 of 16
=========================  ===================  ===================

The goals of release 1.9 read as follows at 1.1 GHz:

::

    setup_slack_ns   0.035792 (at least 0.03)
    hold_slack_ns    0.00876 (at least 0.005)
    cell_area_um2    6757.4 (at most 6770)
    power_mw         104.83 (at most 104.89)
    clock_slew_ps    23.516 (at most 28.3)
    ir_drop_pct      0.89571 (at most 1.8)

The sign-off figures of ``electra_wce`` equal those of run 30 (setup
+126.8 ps at 1.0 ns and +35.8 ps at 909 ps, hold +8.8 ps, power 98.93 and
104.83 mW, cell area 6,757.4 um2), and the record item compared them with
``runs/signoff.csv`` as written from run 30.

3. Views
========

All 17 views of ``electra_wce`` equal ``runs/release_1.9_manifest.rst``,
which run 30 wrote through a linked build folder, and all 13 views of
``electra_wce_1ch`` equal ``runs/release_1.8_electra_wce_1ch_manifest.rst``,
byte for byte. The four stand-alone constraint files of each grade name
their database as ``build/pnr/6_final.odb`` in both builds. Run 30's
figures are therefore those of the release, and the derivative's stay
those of run 28.

4. CI
=====

``.ci/run`` ran on a clean clone of commit 61486b9 with an empty HOME after
the release run: ``ci: 5 passed, 0 failed`` in 392 s (6 min 32 s), within
the 20 minutes that CI aims at. The five steps are the source check, the
model tests, the vector check, both blocks' function checks side by side
(lock, design, bench, mutants and coverage) and each block's flow through
placement with its checks, equivalence and early sign-off run.

5. Not checked
==============

- The layout is a single build at eight threads, built twice (runs 30 and
  31), with no second seed.
- SRAM timing, power, leakage and drop rest on typical-only views and are
  estimates. The drop is judged against 0.7 V.
- The sign-off's DRC deck ran on a sample of windows, and test patterns
  were not generated for release 1.9's chain order.
- The ECO flow's base check was not run on release 1.9's layout.
