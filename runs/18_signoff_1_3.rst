==================================================
Run 18: release 1.3, sign-off of both speed grades
==================================================

1. Run
======

Run 18 signed off the layout of commit 1dae255, built by ``make gds`` from
its sources with the flow of run 17's fixes, in both speed grades. Each
configuration ran whole with ``--record`` on eight threads, one after the
other, and took about ten minutes. ``make handoff``, ``make own-checks``, the
SRAM derate study at both periods and ``make sram-clocks`` then ran on the
same database. The verdict lines follow.

::

    SIGNOFF PASS electra_wce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS electra_wce-1g1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    OWN CHECKS PASSED: check-scan check-reset check-vt check-util check-port-skew check-copies check-handoff-sdc
                       check-abstract check-min-period hold-buffers parent-hold

``record`` wrote the figures of both configurations to ``runs/signoff.csv``
and compared nothing, as a recording run does.

2. Figures
==========

The figures of both grades are listed below against release 1.2 (run 15).
The layout, its cells, parasitics and clock tree are the same for both
grades. Power and drop are those of the workload at each grade's period,
with the SRAMs from their typical-only views and the specification's
per-macro figures.

==================================  ===================  ===================  ===================
Figure                              1.0 GHz              1.1 GHz              Release 1.2, 1.0 GHz
==================================  ===================  ===================  ===================
Setup, ``func``, SS                 +125.9 ps            +34.9 ps             +82.1 ps
Hold, FF                            +5.8 ps              +5.8 ps              +7.7 ps
Power on the workload               99.34 mW             105.27 mW            98.91 mW
Static drop, VDD                    5.90 mV (0.84%)      6.28 mV (0.90%)      12.59 mV (1.80%)
Static drop, VSS                    4.98 mV (0.71%)      5.32 mV (0.76%)      11.3 mV (1.61%)
Cell area                           6,784.3 um2          6,784.3 um2          6,662.6 um2
Synthesis cells                     37,156               37,156               36,465
Port-register skew                  27.1 ps              27.1 ps              16.9 ps
Clock slew at registers, TT         22.7 ps              22.7 ps              23.1 ps
Mean ``clk`` register arrival, SS   307.4 ps             307.4 ps             305.4 ps
Hold buffers                        1,831                1,831                1,121
SLVT share                          6.0%                 6.0%                 8.8%
Slow view ``clk`` minimum period    857.2 ps             857.2 ps             924.5 ps
==================================  ===================  ===================  ===================

The drop is a share of 0.7 V, the supply of the sign-off's analysis. With
the per-SRAM figures (3, 5 and 4 mW) scaled by 1.1 for the faster clock, the
grade's power would be about 3.8 mW higher, 109.1 mW, and its drop at most
3.6% higher, 6.5 mV on VDD, if the worst node's current rose with the total.
That is an estimate, not a run.

The goals of both configurations passed: at 1.1 GHz ``period_ns`` 0.909,
setup at least +10 ps and the drop at most 1.80%, and at 1.0 GHz cell area
at most 7,330 um2 and power at most 104 mW.

3. Classes
==========

The SRAM derate study read the database with the sign-off's parasitics at
909 ps and at 1,000 ps. The setup classes at SS are listed below in ps, with
the study's SRAM ratios and the design's OCV kept on the SRAMs. Every class
is at least 0 at both periods.

=====================================  =========  =========  =========  =========
Class                                  909 ps,    909 ps,    1.0 ns,    1.0 ns,
                                       sign-off   study+OCV  sign-off   study+OCV
=====================================  =========  =========  =========  =========
Input port to register                 +34.8      +34.8      +125.8     +125.8
Register-file write pins               +76.5      +41.1      +167.5     +132.1
Register to output port                +60.2      +60.2      +151.2     +151.2
Multiplier array                       +60.7      +60.7      +151.7     +151.7
Accumulator add to write data          +100.1     +64.7      +191.1     +155.7
Weight read to weight transform        +164.6     +76.8      +255.6     +167.8
Other                                  +79.1      +79.1      +170.1     +170.1
``ctl_clk`` to ``clk``                 +108.3     +108.3     +199.3     +199.3
Advance to clock-gate enables          +271.9     +271.9     +362.9     +362.9
Advance to SRAM enables                +340.7     +305.3     +431.7     +396.3
=====================================  =========  =========  =========  =========

The advance enable, which must reach every pipeline clock gate and SRAM
enable in the cycle it is made, keeps +271.9 ps into the gates and +340.7 ps
into the SRAM enables at 909 ps. Hold at FF is the same at both periods. Its
tightest classes are the register-file addresses (+5.8 ps), the other class
(+7.6 ps) and the register-file write data (+7.3 ps), and the study leaves
every class at +7.6 ps or more.

4. Hold
=======

The hold buffers by class (``make hold-buffers``) are listed below.

========================================  =======  =======
Class                                     Buffers  Chains
========================================  =======  =======
Register-file write data                  520      283
Input ports                               562      251
Scan links                                404      359
``ctl_clk`` to ``clk``                    91       66
Input window (other)                      73       73
Multiplier arrays (other)                 64       64
Register-file addresses                   58       23
Phase-bank write data                     19       19
Others                                    40       33
Total                                     1,831    1,171
========================================  =======  =======

The tree stage put 477 of them on the short branches of SRAM inputs, the
setup repair of the tree and global-route stages inserted 38 and 45 to keep
hold while it worked, and the routed hold stage added 1,271. ``make parent-hold`` timed hold at FF on
the sign-off's FF parasitics for the macro alone and as copies in a parent
(section 4 of the run 17 record gives the method). Every class inside the
macro read the same in each copy as alone. The classes that differ are
listed below in ps.

======================  =======  ========  ========  =========  ==========
Class                   Alone    1 copy    2 copies  16 copies  Difference
======================  =======  ========  ========  =========  ==========
``clk`` to ``ctl_clk``  +16.58   +14.71    +14.58    +12.79     -3.79
``ctl_clk`` to ``clk``  +9.06    +8.03     +7.90     +6.11      -2.94
Input ports             +8.25    +25.15    +25.08    +24.68     +16.43
Output ports            +41.35   +4.30     +4.29     +3.87      -37.48
Every endpoint          +5.82    +4.30     +4.29     +3.87      -1.95
======================  =======  ========  ========  =========  ==========

The parent's clock pins were aligned (0 ps of modelled pin skew), and the
rule's 20 ps stays in the constraints' 28 ps between the clocks. The output
ports lose the reconvergence credit of the reference register and pay the
parent flop's own hold time, which the budget's 0 ps minimum output delay
does not cover. The 10 ps hold margin of the layout covers the 3.8 ps that
the crossings lose with sixteen copies. Each run's timing repeats only with
the layout tool's joint-switching model off (``tools/parent_timer.tcl``):
with it on, one full adder read 20 ps apart between copies of the same
netlist, by instance name.

5. Not checked
==============

The SRAM figures rest on typical-only views, and the study's ratios are
estimates. The power at 1.1 GHz with the SRAM figures scaled was estimated,
not run. The parent has no wires of its own, and was timed at FF in the
functional mode only. Five mutants survive the locked testbench, as in
release 1.2.

The layout is in ``runs/electra_wce.png``.
