====================================
Run 3: clock trees and first routing
====================================

1. Purpose
==========

The placed design was taken through the clock trees, repair in both modes
at SS and FF, global and detailed routing, fill and the GDS
(``make gds``, commit 1eb777e), and checked with the sign-off command's
timing, layout and deck groups.

2. Decisions
============

Two attempts took the SRAM clock pins off the tree before it was built and
joined them to the nearest leaf afterwards. The pins then lay 50 to 106 um
from that leaf, and hold into the SRAMs missed by up to 117 ps. With the
pins left on the tree, the builder gave each SRAM clock pin a leaf buffer
of its own, clocked with the registers around it, and hold closed.

Without added delay the ``ctl_clk`` tree arrived about 180 ps ahead of the
``clk`` tree, which broke hold on paths between the two clocks. Buffers at
the ``ctl_clk`` root now bring its mean arrival to that of ``clk``.

3. Result
=========

The sign-off command passed slack, clocks, electrical, sdc, constrained,
exceptions, placement, routing, macros, grid, drc and lvs. The figures by
mode and corner were as follows.

==============  ==========  ==========  =====
Mode, corner    Setup WNS   Hold WNS    TNS
==============  ==========  ==========  =====
func SS         +25.4 ps    +22.5 ps    0
func TT         +182 ps     +12.6 ps    0
func FF         +214 ps     +7.9 ps     0
shift SS        +4.59 ns    +22.5 ps    0
==============  ==========  ==========  =====

Port-register skew was 11.6 ps against the limit of 30 ps, and clock slew
at the registers 23 ps at TT against 60 ps. Global routing ended with no
overflow and the router with no violation. The design held 45,272 placed
cells with 6,908 um2 of cell area at 57.2% utilization, of which 7,187 were
hold buffers and 811 clock buffers.

The worst setup path runs from the read data of an accumulator register
file through the 32-bit adder to the write data of the same macro::

    g_slice[1]...u_row0_sram.u_macro/rdata_out[3]  ->  .../wdata_in[30]   slack 22.2 ps (MET)

It rests on the macro's typical-only timing view, so its slack is an
estimate.

4. Open
=======

3,756 of the hold buffers sit on scan links, where neighbouring flops of a
chain hang on different leaf buffers. Ordering each chain by clock leaf
after the tree would remove most of them, and is not done yet.
