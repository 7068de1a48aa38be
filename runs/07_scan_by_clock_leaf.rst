================================
Run 7: scan chains by clock leaf
================================

1. Cause
========

In run 5, 6,966 of the 45,176 placed cells were hold buffers, and 3,734 of
them sat on 3,327 of the 8,332 scan links. The chains were stitched by
location after global placement, and the clock tree later hung neighbouring
flops of a chain on different leaf buffers. The skew between leaves then
showed as hold misses on the short QN to SI links, which repair mended with
buffers. Only 3,668 links joined two flops of one leaf, and none of those
needed a buffer.

2. Fix
======

``flow/scan_reorder.tcl`` now restitches the chains in the clock-tree stage,
after the tree is built and before hold repair. Chain 0 keeps the
``ctl_clk`` flops, and the ``clk`` flops are grouped by their leaf clock net.
Groups are ordered in 6 um bands (the median size of a leaf cluster) with
alternating direction, each flop is followed by the nearest one left in its
group, and the order is cut into chains 1 to 7 of 1,161 or 1,162 flops,
south to north as before. The end of each chain is cut at the last net
towards ``scan_out`` that carries nothing else, because placement repair had
shared some of those buffers with functional loads. A first version without
that rule moved functional loads, and equivalence checking of the
restitched netlist reported NOT-EQUIVALENT while the scan shift check still
passed.

3. Result
=========

The whole sign-off ran with ``--record`` on the rebuilt layout (commit
414b085) and gave SIGNOFF PASS with 28 checks passed. The own checks all
passed, and every chain shifted its pattern. The figures against run 5 are
given below.

===============================  ===============  ===============
Figure                           Run 5            Run 7
===============================  ===============  ===============
Scan links within one leaf       3,668 of 8,332   7,726 of 8,332
Hold buffers                     6,966            3,791
Hold buffers on scan links       3,734            429
Placed cells                     45,176           41,983
Cell area                        6,913 um2        6,647 um2
Utilization                      57.2%            56.1%
Worst setup, func SS             +71.5 ps         +22.2 ps
Worst hold, func FF              +3.0 ps          +7.1 ps
Clock skew, port skew            28.2, 15.3 ps    24.9, 15.0 ps
Power on the workload            98.6 mW          98.4 mW
Static drop, worst rail          1.80%            1.80%
===============================  ===============  ===============

The worst setup path is the same in both runs: accumulator register file
read data through the adder into the write data of the same macro. In run
5 the repair after global routing started from +17.3 ps and resized 1,966
cells, which lifted it to +65.6 ps. In run 7 it started from +15.7 ps and
changed nothing, because the path already met its 5 ps margin. The scan
links are not timed in the functional mode, so the setup figure moved with
the repair, not with the new order. The worst hold path is still the weight
loader's write data into weight SRAM 0, against the macro's typical-only
hold time.
