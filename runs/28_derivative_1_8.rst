=====================================================
Run 28: electra_wce_1ch, layout of release 1.8
=====================================================

1. Run
======

Run 28 lays out ``electra_wce_1ch`` again with two changes of its flow
settings, and signs it off with the testbench that now serves both blocks.
The layout was built by ``make BLOCK=electra_wce_1ch gds`` from the
floorplan on, with the flow of commit af6a915 and eight threads, in about
five minutes. Synthesis was unchanged from run 26. The whole sign-off ran
twice on this layout, first through ``make BLOCK=electra_wce_1ch
signoff-block`` with the own checks after it (commit a3a924c, with the
pending rows of section 5 taken out), then with ``--record`` at commit
c6efb83, which wrote the derivative's row of ``runs/signoff.csv``.

::

    SIGNOFF PASS electra_wce_1ch: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    OWN CHECKS PASSED: check-scan check-reset check-vt check-util check-port-skew check-port-taps check-copies
                       check-handoff-sdc check-side-by-side check-min-period check-scan-en-load hold-buffers
                       parent-hold check-spares check-spare-reach
    SIGN-OFF PARTS PASSED (electra_wce_1ch): signoff-run own-checks

The bench, gatesim, coverage and mutant checks that the locked clamp
comparison stopped in runs 26 and 27 pass, the planted fault of section
4 is caught, and both layout targets that run 26 missed are met.

2. Changes
==========

2.1 Spare clusters beside the bank pairs
----------------------------------------

Run 26's farthest cell was the clock leaf ``clkbuf_leaf_38_clk``, which the
tree stage makes at the north edge between the bank pair and the weight
SRAM, 30.9 um from a spare inverter. The spare grid's points at (34.1,
144.3) and (34.1, 18.3) um fall on the banks, and a point with no legal
spot within 7 um was dropped. With ``spare_move_dropped`` set in the
block's settings, such a point's cluster now goes to the nearest free
rows, unless a placed cluster lies within a quarter pitch of that spot. Of
the four dropped points, two gave new clusters east of the bank pairs and
two lay beside clusters already placed:

::

    Spare cluster spare_c31 for grid point (34.1, 18.3) at (42.8, 18.4)
    Spare cluster spare_c32 for grid point (34.1, 144.3) at (42.8, 144.2)
    Spare grid: 4 points dropped, 2 of them placed at the nearest free rows
    Spare cells: 33 clusters, 668 cells (41 flops, 8 on ctl_clk), 2.55% of 26203 standard cells

The grid pitch stays 21 um. The reach check reads the final DEF, where the
tree and hold buffers stand, and it prints both cases in full now. The
reading at placement, 27.1 um, was only a guide:

::

    == Every spare free
    Mean 9.9 um, median 9.8 um, 95th percentile 17.7 um, maximum 27.1 um
    CHECK PASSED: every cell within 30 um of a free spare of each type of the mix (maximum 27.1 um)
    == One cell of each delay size taken from every cluster
    Used spares     66 from build/electra_wce_1ch/checks/spares/delay_taken.txt, 602 free
    CHECK PASSED: every cell within 30 um of a free spare of each type of the mix (maximum 27.1 um)

The farthest cells are now the input buffers of the south pins
(``input1865`` to ``input1870``), 27.1 um from clusters ``spare_c00`` and
``spare_c01``.

2.2 The ``scan_en`` port net held
---------------------------------

In run 26 the tree stage's electrical repair hung ``rebuffer1`` on the
``scan_en`` port net and moved the root, upsized to BUFx12f, about 57 um
from the pin. With ``scan_root_held`` set, the scan-enable step marks the
port net and its root buffer dont_touch, so no later repair adds a load or
resizes or moves the root:

::

    Scan enable: 6 loads of the port net moved behind scan_en_root, 41 spare flops on the tree, 1 load on the port net
    Scan enable: port net scan_en and scan_en_root2219 held (dont_touch)

The new own check ``make check-scan-en-load`` reads the pin's capacitance
from the slow Liberty view and refuses a copy at 6 fF:

::

    scan_en  rise   1.266 fF, fall   1.266 fF, largest   1.266 fF, limit  5.00 fF: within
    CHECK PASSED
    Broken copy refused as it must be: scan_en at 6 fF

``electra_wce`` reads 0.656 fF with the same check. Both settings are off
in ``electra_wce``'s settings, and its 17 views built by this flow equal
release 1.6's manifest but the constraint files, whose header line names
the build folder (a build under ``/var/cache``, section 6).

3. Figures
==========

3.1 Targets
-----------

The figures of the new layout are listed below against the targets and
run 26. Timing is at SS, 0.63 V, 100 C for setup and at FF for hold.
Figures that touch the SRAMs rest on their typical-only views and are
estimates.

=====================================  ==============================  ====================  ====================
Target                                 Limit                           Run 26                Run 28
=====================================  ==============================  ====================  ====================
Setup, ``func``, SS, 1,000 ps          at least +30 ps                 +54.4 ps              +53.5 ps
Hold, both modes, FF                   at least +5 ps                  +6.49 ps              +8.94 ps
Slow view ``clk`` minimum period       at most 1,000 ps                951.77 ps             952.87 ps
SRAM derate study with OCV             every class at least 0 ps       setup +54.2 ps,       setup +53.0 ps,
                                                                       hold +6.42 ps         SRAM classes +58.9
                                                                                             ps, hold +8.39 ps
SLVT share                             at most 6.0%                    1.1% (297)            1.1% (298)
Standard-cell leakage, SS              at most 400 uW                  355.1 uW              352.3 uW (TT 37.3)
Power on the workload, TT              reported                        64.03 mW              64.08 mW
Static IR drop, worst rail             goal at most 1.80% of 0.7 V     1.01% (7.10 mV)       1.06% (7.45 mV)
Hold buffers                           at most 4.0% of standard cells  773 of 27,875         969 of 28,356
                                                                       (2.77%)               (3.42%)
Die area                               at most 18,000 um2              17,747 um2            17,747 um2
Port-register skew, SS and FF          within 20 ps, no tap            18.5 ps, 9.2 ps       14.7 ps, 10.8 ps
Sign-off port skew                     reported                        25.9 ps               18.4 ps
``scan_en`` pin capacitance, slow      at most 5 fF                    8.97 fF               1.27 fF
Scan chains                            eight, within one flop          229, 929, 6 x 930     229, 6 x 930, 931
Spare reach, all free / delay taken    at most 30 um                   30.9 um / not run     27.1 um / 27.1 um
Hold of sixteen copies, FF             at least 0 ps                   +3.41 ps              +1.56 ps
Throughput, stride 1 and 2             at most 1.05 and 2.10           1.02 and 2.032        1.02 and 2.032
Bench, gatesim                         every run passes                clamp fails           9 of 9, 18 of 18
Coverage, lines and branches           at least 90%                    not measured          100%, 100%
Mutants, all and control               26 of 30 and 14 of 20           not measured          26 of 30, 20 of 20
Routed netlist                         equivalent to the RTL           equivalent            equivalent
=====================================  ==============================  ====================  ====================

The worst setup paths stand in the multiplier array, from a slot's tile
register into its product register, and the worst hold path at FF runs
from the slice's ``product_last`` into the accumulator's ``fetch_last``:

::

    setup SS  +53.5 ps  g_slot[5].tile_value[2] -> g_slot[5].u_multiplier.product[20]
    setup SS  +54.3 ps  g_slot[0].tile_value[3] -> g_slot[0].u_multiplier.product[20]
    hold FF   +8.9 ps   g_slice[0].u_slice.product_last -> u_accumulator.fetch_last
    hold FF   +9.1 ps   u_control.bias0_q[15] -> u_sequencer.layer_bias[15]

The equivalence checker proved the routed netlist equal to the RTL with
``scan_en`` = 0 (``make BLOCK=electra_wce_1ch equiv
NETLIST_DB=build/electra_wce_1ch/pnr/6_final.odb
EQUIV_DIR=build/electra_wce_1ch/equiv_final``, 10 s), beside the sign-off's
equiv and rtl checks, which passed.

The parent of sixteen copies reads +1.56 ps at FF on the output ports,
where the copy alone has +38.65 ps. The margin of the output hold stage
(Specification, section 10.6) holds them above zero, 1.85 ps closer than
in run 26.

The layout is shown below.

.. image:: electra_wce_1ch_1_8.png

3.2 Clock tree beside run 26
----------------------------

Each spare cluster holds a flop on ``clk``, so the two new clusters moved
the tree, as the 19 um grid of run 26 did. The hold buffers by class, the
port-register arrival and the SRAM clock advance of both layouts are set
side by side below.

============================================  ======  ======
Hold-buffer class                             Run 26  Run 28
============================================  ======  ======
fakeram_256x64 address and write data         30      45
fakeram_256x128 address and write data        2       0
fakeregfile_128x64 address and enables        30      27
fakeregfile_128x64 write data                 176     175
clk to ctl_clk, ctl_clk to clk                51      55
input ports                                   317     319
output ports                                  31      31
hold register into the input window           0       10
scan links                                    24      22
other, slice control and accumulators         9       7
other, multiplier arrays                      12      12
other, ``u_scatter``                          33      131
other, ``u_sequencer`` and ``u_transform``    1       14
other, ``u_window``                           57      121
Total                                         773     969
============================================  ======  ======

``u_scatter`` and ``u_window`` took 162 more buffers, and the phase banks
lost advance (table below): bank 0's clock pin moved from +71.4 to +25.7 ps
ahead of the register mean. Which tree change moved these classes was not
traced in this run. The total stays under the bound of 1,134 (4.0% of
28,356).

===============================  ==============================  ==============================
SRAM clock, advance at SS        Run 26                          Run 28
===============================  ==============================  ==============================
Phase banks 0 to 3               +71.4, +37.8, +27.1, +43.0 ps   +25.7, +29.7, +35.2, +35.7 ps
Weight SRAM                      +76.2 ps                        +79.7 ps
Accumulators, read clock         +47.5, +48.9 ps                 +27.0, +53.6 ps
Accumulators, write clock        -16.0, -12.6 ps                 -2.1, -1.7 ps
===============================  ==============================  ==============================

The register mean is 295.8 ps at SS (313.2 ps in run 26). The port
registers at SS lie within 14.7 ps of their interface's mean (scan group
of ``clk``), and the weight and result interfaces within 12.0 and 10.4 ps.
``make check-port-taps`` found no tap on levels 1 to 4 and refused its
broken copy.

4. Testbench and planted fault
==============================

Both blocks now run ``tb/wce_tb.sv``, with the design's name, vector
folder and output channel count from the defines ``WCE_DUT``,
``WCE_CASES`` and ``WCE_OUT_CHANNELS`` of each design file. Its diff
against release 1.6's testbench (commit 72b6ece) has eight hunks:

=====  ==============================================  ==============================================
Hunk   Change                                          Reason
=====  ==============================================  ==============================================
1      banner names both blocks; the three defines     one testbench for both blocks, the defaults
       with electra_wce's values as defaults           giving the old text
2      ``CASES_DIR`` from ``WCE_CASES``;               vector folder and channel count by block
       ``OUT_CHANNELS`` from ``WCE_OUT_CHANNELS``
3      ``WCE_DUT dut (`` in place of                   the design's module name by block, same
       ``electra_wce dut (``                           ports
4      new function ``bound_beat``: the bound in the   expected beat of the mended bound-only
       bytes of each present channel, 0 in the others  comparison
5      bound-only comparison against                   the mend: bytes 4 to 7 of one channel are 0
       ``bound_beat(bound_byte)`` in place of          (Interface Specification, result stream);
       ``{8{bound_byte}}``, message names the          at two channels both expressions are equal
       expected beat                                   for all 256 bounds
6      new tasks ``control_reset_pulse`` and           added check: control resets of one control
       ``control_reset_pulses``                        cycle, no transfer taken for 64 cycles, STATUS
                                                       0, then a layer bit-exact; catches the
                                                       derivative's mutant 99 without the extra bench
7      ``test_resets`` calls them last                 the check runs inside ``test=resets``, so the
                                                       bench keeps nine runs
8      the low byte of ID in the vectors must equal    added check that the defines and the vector
       ``OUT_CHANNELS``                                folder agree, seen failing with the
                                                       derivative's vectors at two channels
=====  ==============================================  ==============================================

No comparison was removed or loosened. At ``electra_wce``'s defaults the
old and new testbench were built against ``electra_wce`` and run side by
side: eight runs printed the same output line for line, and
``test=resets`` differs only by its added layer (2,650 cycles before,
3,250 after, both passing).

The derivative's configuration gains the fault ``one_channel_mirror``
beside the revision 0x01 one. Its patch makes ``electra_wce_1ch`` repeat
channel 0's bytes in bytes 4 to 7 and makes the model write one-channel
vectors that match (the generator's own check of bytes 4 to 7 is changed
with it), and its build runs ``tests/gen_one_channel.py``. Every run but
the clamp run then passes, since each beat equals its vector. The sign-off
found the fault caught only by ``bench:run/test=clamp``:

::

    ERROR clamp_s1_n128_r0: result beat 0 is 0x8080808080808080, but the bound in each channel gives 0x0000000080808080

A scratch copy with the patch applied and the old eight-byte comparison
passed the clamp run (30 clamped layers bit-exact, bench 13 of 13), which
shows that the mended comparison, and not another, catches the fault.

The function figures, by the design's own bench alone, as a release
counts them, are listed below.

===============  ========  ===================  =========  ===========
Block            Bench     Coverage, lines and  Mutants,   Mutants,
                           branches             all        control
===============  ========  ===================  =========  ===========
electra_wce_1ch  9 of 9    100%, 100%           26 of 30   20 of 20
electra_wce      9 of 9    100%, 100%           28 of 30   17 of 20
===============  ========  ===================  =========  ===========

``electra_wce`` stays at release 1.6's figures. The derivative meets 85%
of 30 exactly. Its survivors are mutants 1 and 4, which show only on
``res_data`` while ``res_valid`` is low after a core reset, where the
Interface Specification leaves the data free, and mutants 24 and 25, for
which release 1.7's side-by-side runs found no differing result beat in 5
million cycles. The sign-off's own proof attempt found an output
difference for 1, 4 and 24 from a start of zeros with the SRAM read data
free, and left 25 undecided, so none of the four is proved harmless.
Reading the RTL gives a reason for the last two, which no run has
confirmed. Mutant 24 requests the next channel's kernels with every tile
of a band instead of the first, always at the same channel within the
band, so the slot registers take the same kernels again while the weight
SRAM holds them. Mutant 25 resets the load-done toggle to 1, and the
control side ignores a toggle change inside the core reset window, so
only the toggle's parity after a reset differs, which no register shows.

5. Pending list
===============

The rows of the derivative's bench, coverage and mutants went with the
mended comparison, since the sign-off fails a row under which nothing
fails. The gate-level clamp row, ``spare-reach-1ch`` and ``scan-en-1ch``
went after the whole sign-off and the own checks of this layout passed.
``cell-area`` of ``electra_wce`` stays.

6. Not checked
==============

- The layout is one build at eight threads with no second seed. Run 29
  rebuilt it from a clean checkout, and all 13 views came out equal byte
  for byte.
- Test patterns for the chains were not generated, since no pattern
  generator is on this machine.
- SRAM timing, power, leakage and drop rest on typical-only views and are
  estimates. The drop is judged against 0.7 V, and the parent's share of
  11.4 mV is the 18.9 mV of 3% at 0.63 V less the macro's 7.45 mV.
- The sign-off's DRC deck ran on 38 of the die's 187 windows.
- ``electra_wce``'s views of this flow were compared with release 1.6's
  manifest from a build under ``/var/cache``. The GDS, abstract, netlist,
  Liberty, SPEF and cell lists are equal, and the eight constraint files
  differ only in the header line that names the build folder. Run 29
  found all 17 equal from a clean checkout.
- On the derivative, bytes 4 to 7 of ``res_data`` are compared with 0 on
  result beats and across a core reset, not in every cycle (Top-Level
  Testbench, section 8).
- The derivative's mutant score has no margin, and no proof covers its
  four survivors.
