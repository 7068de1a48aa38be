=========================================
Run 6: make signoff from a clean checkout
=========================================

1. Purpose
==========

``make signoff`` was run in a fresh clone of commit 2f183dd, with an empty
build folder, after ``make ci`` had passed there. It rebuilt every stage from
synthesis to the GDS and the hand-off views, ran the whole sign-off and then
the project's own checks.

2. Result
=========

The verdict was SIGNOFF PASS with 29 checks passed, now including record,
which held the figures within 2% of ``runs/signoff.csv`` from run 5. The
frozen, antenna, rebuilt, levels and faults checks were not applicable. The
last lines were::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS electra_wce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    OWN CHECKS PASSED: check-scan check-reset check-vt check-util check-port-skew check-copies

The synthesized netlist and the final DEF were byte for byte those of run 5,
and a separate clean rebuild at the pinned eight threads had shown the same
for the DEF of every stage. The GDS files were not compared byte for byte.
The whole command took about
35 minutes on a machine that was running other jobs.

3. Repeat after run 7
=====================

The same command ran again in a fresh clone of commit d9c58b4, which holds the
scan order by clock leaf of run 7, after ``make ci`` had passed there (five
steps passed, none failed). It gave SIGNOFF PASS with 29 checks passed,
record included against the figures of run 7, and every own check passed. The
final DEF was byte for byte that of run 7. The command took about 40 minutes.
