===========================
Run 4: first whole sign-off
===========================

1. Purpose
==========

The whole sign-off command ran on the routed design of run 3
(``signoff run signoff/electra_wce.toml``, working tree of commit 1eb777e
with the layout picture script changed).

2. Result
=========

26 checks passed, and gatesim, ir and record failed. The lines of the
report were::

    FAIL  gatesim      0 of 14 items passed
          fail synth/test=workload: fails from seed1, seed2, seed3, ones:
          [cycle 1] ERROR act_ready high while the core is in reset
    FAIL  ir           0 of 2 items passed
          fail drop/VDD: 3.2487 % (at most 3), 22.7 mV at
          g_slice[0].u_slice.u_accumulator.u_row0_sram.u_macro (123.476, 174.48)
          fail drop/VSS: 3.5287 % (at most 3), 24.7 mV at ... (123.476, 174.096)
    ERROR record       runs/signoff.csv has no row for electra_wce

3. Diagnosis and fixes
======================

The gate simulation starts from random register values. The testbench's
reset and result checkers judged the cycle before the first reset edge,
and its size checks read past the end of their vector table into random
words, which produced a START with an illegal size that the bench took as
legal. The RTL behaved as specified in both cases. The checkers now start
after the first edge that samples a reset, and the table is cleared before
it is read. All seven runs then passed on the RTL from three random starts.

The worst drop lay at the north-east accumulator register file, at the
east edge. The M9 straps stood 21.6 um apart and alternated between the
nets, so the nearest VDD strap was 35 um to the west of that macro. The
M8 and M9 pitch was halved to 10.8 um, which puts a strap of each net
within about 11 um of every point.

The record row is written by the next whole run.

4. Figures
==========

Power on the workload was 98.6 mW, of which 77.1 mW is the SRAMs' estimate
from their typical-only views and the specification's per-macro figures,
so power and drop are estimates.
