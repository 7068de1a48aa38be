===========================
Run 2: first placed timing
===========================

1. Purpose
==========

The flow through placement was brought up on the full RTL to see whether
the RTL meets 1.0 GHz with scan flops, clock gates, 5% OCV and 30 ps of
uncertainty at the SS corner, with ideal clocks. The RTL changed several
times during these runs, up to commit 6dc8a53, so the figures of the
earlier trials below belong to different RTL states and are indicative
only.

2. Trials
=========

The trials changed one synthesis setting at a time on the same RTL. The
table gives the worst setup slack after placement.

==================================================  ================
Synthesis setting                                   Worst setup slack
==================================================  ================
Normal effort, no extra derate                      -3.8 ps
Normal effort, paths built 5% faster                +60 ps
Normal effort, paths built 5% faster (later RTL)    +0.8 ps
High effort, paths built 5% faster                  +38.5 ps
==================================================  ================

High effort and the 5% margin were kept in ``tools/synth.tcl``. The
margin costs 0.25% of area.

3. Paths
========

The ten worst paths of the last trial all ended at product registers of
the multiplier slots and started at the slot's weight or tile register,
with 21 to 25 cells of logic::

    g_slice[0]...g_slot[7].weight[2]   ->  g_slot[7].u_multiplier.product[18]   38.5 ps  depth 23
    g_slice[0]...g_slot[1].weight[2]   ->  g_slot[1].u_multiplier.product[20]   40.0 ps  depth 24

The multiplier stage is alone in its cycle, as the plan review asked, and
the port paths had room: activation inputs +202 ps, ``act_ready`` +154 ps,
result outputs +243 ps. The activation input registers had drifted up to
48.9 um from their pins, so the placement script holds them in a region
between the middle banks, after which the farthest lay 24.4 um away.

4. Not checked
==============

Clock trees, hold and routing were not part of this run.
