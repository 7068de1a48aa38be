===================================
Run 1: trial synthesis and the size
===================================

1. Purpose
==========

The first synthesis of the full RTL was to give the cell count on which the
number of output channels per engine is chosen. Synthesis ran at the SS
corner with LVT cells first and SLVT allowed, with every register kept under
its RTL name (``make synth`` at commit 15077a5). A copy of the same RTL with
``OUT_CHANNELS`` set to 1 was synthesized with the same script.

2. Result
=========

The synthesis report gave the figures below.

====================  ======================  ======================
Figure                ``OUT_CHANNELS`` = 1    ``OUT_CHANNELS`` = 2
====================  ======================  ======================
Cells                 23,116                  35,022
Registers             6,521                   8,340
Area with macros      8,406.0 um2             11,993.1 um2
Cell area             3,631 um2               5,252 um2
Estimated slack       -4 ps                   -6 ps
====================  ======================  ======================

The estimated slack is the synthesis tool's own layout estimate, and both
worst paths ran from the scatter's ``act_ready`` register to its port. The
report line was::

    35022 cells, 8340 of them registers, area 11993.1; the clock of 1000 ps
    is missed by 6 ps, by an estimate of the layout

3. Decision
===========

Two output channels come nearer the planned 50,000 cells, so
``OUT_CHANNELS`` stays at 2. Neither value reaches the plan, and the
planned size in the specification was corrected to about 35,000 cells at
synthesis. Nothing was added to or removed from the function to move the
count.
