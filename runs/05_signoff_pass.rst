====================================
Run 5: whole sign-off after the grid
====================================

1. Purpose
==========

The layout was rebuilt from the floorplan with the M8 and M9 straps at half
the pitch, and the whole sign-off ran again with ``--record``
(``make gds picture handoff`` and ``signoff run signoff/electra_wce.toml
--record`` at commit 59aabca, which holds the testbench fixes of run
4). The project's own checks ran on the same layout (``make own-checks``).

2. Result
=========

The verdict was SIGNOFF PASS, with 28 checks passed and frozen, antenna,
rebuilt, levels, faults and record not applicable. The report's verdict
lines were::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 79 s
    PASS  placement    4 of 4 items passed, 80 s
    PASS  structure    6 of 6 items passed, 92 s
    PASS  design       14 of 14 items passed, 97 s
    PASS  grid         7 of 7 items passed, 163 s
    PASS  bench        11 of 11 items passed, 171 s
    PASS  equiv        6 of 6 items passed, 211 s
    PASS  crossings    2 of 2 items passed, 226 s
    PASS  parasitics   3 of 3 items passed, 312 s
    PASS  electrical   13 of 13 items passed, 312 s
    PASS  corners      11 of 11 items passed, 328 s
    PASS  slack        36 of 36 items passed, 330 s
    PASS  coverage     3 of 3 items passed, 334 s
    PASS  lvs          7 of 7 items passed, 428 s
    PASS  macros       15 of 15 items passed, 496 s
    PASS  routing      6 of 6 items passed, 636 s
    PASS  rtl          7 of 7 items passed, 732 s
    PASS  power        4 of 4 items passed, 761 s
    PASS  gatesim      14 of 14 items passed, 846 s
    PASS  exceptions   3 of 3 items passed, 889 s
    PASS  constrained  19 of 19 items passed, 890 s
    PASS  clocks       16 of 16 items passed, 890 s
    PASS  sdc          21 of 21 items passed, 891 s
    PASS  ir           2 of 2 items passed, 1004 s
    PASS  mutants      2 of 2 items passed, 1128 s
    PASS  drc          3 of 3 items passed, 1158 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS electra_wce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures that moved against run 4 are given below.

=======================  ===============  ===============
Figure                   Run 4            Run 5
=======================  ===============  ===============
Static drop, VDD         3.25%            1.80% (worst rail)
Static drop, VSS         3.53%
Setup slack, func SS     +25.4 ps         +71.5 ps
Hold slack, func FF      +7.9 ps          +3.0 ps
Gate simulation          0 of 14 runs     14 of 14 runs
Placed cells             45,272           45,176
Cell area                6,908 um2        6,913 um2
Power on the workload    98.6 mW          98.6 mW
=======================  ===============  ===============

The project's own checks all passed: every scan chain shifted its pattern
(chain 0 of 212 flops and chains 1 to 7 of 1,161 or 1,162), no control
output was unknown after either reset alone or both, SLVT was 4.5% of the
cells, utilization was 53.4% at the floorplan with a core aspect of 1.502,
the largest port-register offset from its interface mean was 8.9 ps at SS
(``act_ready``), and sixteen copies of the LEF abstract placed legally.

3. Notes
========

The hold slack of 3.0 ps at FF is the smallest margin of the design. It
lies on the weight loader's write data into weight SRAM 0
(``u_loader.low_half[26]`` to ``u_weight_sram.u_macro/wd_in[26]``), against
the 50 ps hold time of the macro's typical-only view, so it is an estimate.
The same path is the worst in the shift mode.
Power and drop rest on the SRAMs' typical-only views and the
specification's per-macro figures, so both are estimates.
