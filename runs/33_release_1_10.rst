======================================================
Run 33: release of release 1.10 from a clean checkout
======================================================

1. Run
======

Run 33 builds release 1.10 from a clean clone of the repository into a
plain build folder (``build`` in the clone, no link) with ``make signoff
SIGNOFF_FLAGS=--release`` at eight threads, both blocks in turn. The clone
was taken at commit e008445 and brought forward by fast-forward to 8238129
before its first sign-off run and to 798dfcf before the derivative's; the
commits between hold only the rows of ``runs/signoff.csv`` that run 32
wrote with ``--record``, which no build step reads. Every sign-off run of
run 33 therefore read the files of commit 798dfcf. The run started at
21:44 and ended at 22:35, 51 min 6 s, with a clean clone of ``make ci`` running beside it for 8 minutes.

::

    SIGNOFF PASS electra_wce: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS electra_wce-1g1: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    OWN CHECKS PASSED: check-scan check-reset check-vt check-util check-port-skew check-port-taps
                       check-copies check-handoff-sdc check-abstract check-leakage check-min-period
                       check-scan-en-load hold-buffers parent-hold check-spares check-spare-reach
                       sram-study
    SIGN-OFF PARTS PASSED (electra_wce): signoff-run own-checks
    SIGNOFF PASS electra_wce_1ch: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    OWN CHECKS PASSED: check-scan check-reset check-vt check-util check-port-skew check-port-taps
                       check-copies check-handoff-sdc check-side-by-side check-min-period
                       check-scan-en-load hold-buffers parent-hold check-spares check-spare-reach
                       sram-study
    SIGN-OFF PARTS PASSED FOR: electra_wce electra_wce_1ch

2. Views
========

The 17 views of ``electra_wce`` equal ``runs/release_1.10_manifest.rst``
and the 13 views of ``electra_wce_1ch`` equal
``runs/release_1.10_electra_wce_1ch_manifest.rst`` byte for byte, both
written from run 32's linked build folder. The figures are those of run 32
(``runs/32_signoff_1_10.rst``).

3. Not checked
==============

- ``make ci`` ran on a clean clone of commit 798dfcf with an empty HOME
  beside this run and passed 5 of 5 steps in 8 min 3 s; it was not run
  alone.
- The power goals of release 1.9 stand as a recorded figure, not a bound,
  and are missed by 0.06 and 0.07 mW (README, open points).
