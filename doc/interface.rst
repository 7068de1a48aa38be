===================================
Electra-WCE Interface Specification
===================================

1. Design
=========

Electra-WCE (``electra_wce``) computes 3x3 convolution layers for two output
channels. Weights are loaded over a 64-bit stream before a layer, and the
layer's activations arrive on a 128-bit stream. Results leave as one 64-bit
beat per 2x2 output tile, and an AXI4-Lite slave on the control clock holds
the configuration, the commands and the status. The arithmetic, memories and
timing are given in the Electra-WCE Specification.

This document states what is seen at the ports and registers of the
function with REVISION 0x03 (section 4.7), which release 1.10 carries.
``OUT_CHANNELS`` is 2 unless stated otherwise. The errata of the earlier
revisions are listed in section 13, and the differences between releases in
section 14.

Release 1.7 adds the block ``electra_wce_1ch``, the same engine at
``OUT_CHANNELS`` = 1 under a top of its own. Its ports have the same names,
widths, directions, clocks, edges and budgets as those of ``electra_wce``
(section 2), and its protocols, registers and cycle timing are the same. It
differs only where this document names ``OUT_CHANNELS``, in the points
below:

- ID reads 0x5743_0301 (section 4.7).
- BIAS1 is held but unused (section 4.6).
- A weight load takes two beats per input channel (section 8).
- Result bytes 4 to 7 are 0 (section 9.1).

2. Ports
========

Every port is listed below. The delay column is the specification's external
delay at the pin, against the mean clock arrival at the port registers.

===============  =====  =====  ========  =====  ===========
Port             Dir    Width  Clock     Edge   Delay (ps)
===============  =====  =====  ========  =====  ===========
``clk``          in     1                south
``ctl_clk``      in     1                south
``rst_n``        in     1      clk       south  500
``ctl_rst_n``    in     1      ctl_clk   south  1,000
``act_data``     in     128    clk       west   650
``act_valid``    in     1      clk       west   650
``act_ready``    out    1      clk       west   650
``wgt_data``     in     64     clk       south  450
``wgt_valid``    in     1      clk       south  450
``wgt_ready``    out    1      clk       south  450
``res_data``     out    64     clk       east   500
``res_valid``    out    1      clk       east   500
``res_ready``    in     1      clk       east   500
``axi_awaddr``   in     8      ctl_clk   south  900
``axi_awvalid``  in     1      ctl_clk   south  900
``axi_awready``  out    1      ctl_clk   south  900
``axi_wdata``    in     32     ctl_clk   south  900
``axi_wstrb``    in     4      ctl_clk   south  900
``axi_wvalid``   in     1      ctl_clk   south  900
``axi_wready``   out    1      ctl_clk   south  900
``axi_bresp``    out    2      ctl_clk   south  900
``axi_bvalid``   out    1      ctl_clk   south  900
``axi_bready``   in     1      ctl_clk   south  900
``axi_araddr``   in     8      ctl_clk   south  900
``axi_arvalid``  in     1      ctl_clk   south  900
``axi_arready``  out    1      ctl_clk   south  900
``axi_rdata``    out    32     ctl_clk   south  900
``axi_rresp``    out    2      ctl_clk   south  900
``axi_rvalid``   out    1      ctl_clk   south  900
``axi_rready``   in     1      ctl_clk   south  900
``scan_en``      in     1      both      south  half period
``scan_in``      in     8      both      south  half period
``scan_out``     out    8      both      south  half period
===============  =====  =====  ========  =====  ===========

Every input bit is registered close to its pin, except ``res_ready``, which
feeds every copy of the registered result ready directly. Every output is
driven by a register, except ``res_valid``, which is the AND of two registers.
Inputs are timed as driven by ``BUFx4_ASAP7_75t_R``, and every output drives a
10 fF load. Scan chain 0 (``scan_in[0]`` to ``scan_out[0]``) runs on
``ctl_clk`` and chains 1 to 7 on ``clk``. Before scan insertion
``scan_out`` is 0 and ``scan_in`` is unconnected. ``electra_wce_1ch`` has
the same ports, and drives ``res_data[63:32]`` to 0.

3. Clocks and modes
===================

``clk`` has a 909 ps period in the 1.1 GHz speed grade and a 1.0 ns period
in the 1.0 GHz grade, and ``ctl_clk`` twice that, in functional mode
(``scan_en`` = 0). Every figure of this specification counted in cycles is
the same in both grades. Every rising edge of ``ctl_clk`` falls on a rising edge of
``clk``. In scan shift (``scan_en`` = 1) both clocks run at 100 MHz. Both
resets are active low and synchronous to their own clock. The registers
below are in the ``ctl_clk`` domain and the three streams in the ``clk``
domain. ``electra_wce_1ch`` has the 1.0 GHz grade alone.

4. Register map
===============

The registers are 32 bits wide at the byte addresses below. Reset values are
those after a control reset.

=======  ==========  ==========================  ==============  ==========================
Address  Name        Access                      Reset           Content
=======  ==========  ==========================  ==============  ==========================
0x00     CONTROL     write, reads 0              0               commands
0x04     STATUS      read, W1C on bits 3 and 2   see below       state and sticky events
0x08     LAYER       read and write              0               stride, ReLU, clamp, shift
0x0C     SIZE        read and write              0               channels, tiles, beats
0x10     BANDS       read and write              0               band rows
0x14     BIAS0       read and write              0               bias of output channel 0
0x18     BIAS1       read and write              0               bias of output channel 1
0x1C     ID          read                        0x5743_0302     identification
=======  ==========  ==========================  ==============  ==========================

Unused bits read 0 and ignore writes. Each field is given below, with its
access and reset value.

4.1 CONTROL (0x00)
------------------

A write with ``axi_wstrb[0]`` set gives a command, with the fields below.
Section 6 gives the outcome of every write.

=====  ========  ======  =====  ================================
Bits   Field     Access  Reset  Description
=====  ========  ======  =====  ================================
0      START     W       0      run a layer
1      LOAD      W       0      load weights
31:2   unused    W       0      ignored
=====  ========  ======  =====  ================================

4.2 STATUS (0x04)
-----------------

A bit marked W1C is cleared by writing 1 to it with ``axi_wstrb[0]`` set.
Writing 0 has no effect, and writes to the other bits are ignored.

=====  ===========  ======  =====  ====================================================
Bits   Field        Access  Reset  Description
=====  ===========  ======  =====  ====================================================
0      BUSY         R       0      a layer is running
1      LOADING      R       0      a weight load is running
2      LAYER_DONE   R/W1C   0      sticky, set when a layer ends
3      LOAD_DONE    R/W1C   0      sticky, set when a weight load ends
4      CORE_RESET   R       live   the core domain is in reset
31:5   unused       R       0
=====  ===========  ======  =====  ====================================================

BUSY and LOADING show the action running in the core, so after a control
reset they read 1 until an action that was running before the reset has
ended. A STATUS read accepted at a ``ctl_clk`` edge returns CORE_RESET 1
when ``rst_n`` was sampled low at either of the two ``clk`` edges before that
edge, so every core reset shows in it, one cycle long included. For a read
that waits behind a held R, that edge is the one section 5 gives. Section
11.2 gives the edges at which it is set and cleared.

4.3 LAYER (0x08)
----------------

LAYER sets the arithmetic of the next layer.

=====  =========  ======  =====  ==========================================
Bits   Field      Access  Reset  Description
=====  =========  ======  =====  ==========================================
0      STRIDE2    RW      0      0 for stride 1, 1 for stride 2
1      RELU       RW      0      1 enables ReLU
2      CLAMP      RW      0      1 enables the upper clamp
12:8   SHIFT      RW      0      right shift, 0 to 31
23:16  CLAMP_MAX  RW      0      upper bound, two's complement, -128 to 127
=====  =========  ======  =====  ==========================================

STRIDE2, RELU and CLAMP are written with ``axi_wstrb[0]``, SHIFT with
``axi_wstrb[1]`` and CLAMP_MAX with ``axi_wstrb[2]``. Where CLAMP is 1, a
result greater than CLAMP_MAX after saturation and ReLU is replaced by
CLAMP_MAX (Electra-WCE Specification, section 3.4). With CLAMP at 0,
CLAMP_MAX has no effect.

4.4 SIZE (0x0C)
---------------

SIZE sets the shape of the next layer, and CHANNELS_M1 also the length of the
next weight load.

=====  ============  ======  =====  ================================================
Bits   Field         Access  Reset  Description
=====  ============  ======  =====  ================================================
7:0    CHANNELS_M1   RW      0      input channels minus 1
14:8   TILES_M1      RW      0      output tiles per band row minus 1
21:16  BEATS_M1      RW      0      16-byte beats per input row minus 1
=====  ============  ======  =====  ================================================

The output width is 2 x (TILES_M1 + 1).

4.5 BANDS (0x10)
----------------

BANDS sets the number of band rows of the next layer.

=====  ========  ======  =====  ================================================
Bits   Field     Access  Reset  Description
=====  ========  ======  =====  ================================================
15:0   BANDS_M1  RW      0      band rows minus 1
=====  ========  ======  =====  ================================================

The output height is 2 x (BANDS_M1 + 1).

4.6 BIAS0 and BIAS1 (0x14, 0x18)
--------------------------------

Each bias register holds one field.

=====  ========  ======  =====  ================================================
Bits   Field     Access  Reset  Description
=====  ========  ======  =====  ================================================
31:0   BIAS      RW      0      initial partial sum, two's complement
=====  ========  ======  =====  ================================================

BIAS1 is held but unused when ``OUT_CHANNELS`` is 1.

4.7 ID (0x1C)
-------------

ID is a constant with the fields below.

=====  =============  ======  ======  ================================
Bits   Field          Access  Value   Description
=====  =============  ======  ======  ================================
31:24  LETTER_W       R       0x57    ASCII W
23:16  LETTER_C       R       0x43    ASCII C
15:8   REVISION       R       0x03    revision of the function
7:0    OUT_CHANNELS   R       2       output channels per engine
=====  =============  ======  ======  ================================

REVISION counts the revisions of the function. It is raised with every
change of function, whether the change is made in metal only or in a new
layout, and a new layout of the same function keeps it. It reads 0x03 from
release 1.10 on. It read 0x02 in releases 1.5 to 1.9, whose function
differs from the one described here by errata 13.2 and 13.3, and 0x01 in
releases 1.1 to 1.4, whose function has errata 13.1 to 13.3. Release 1.0
had no REVISION field and read 0x00 in these bits. Each bit is set in
metal, from one high and one low tie cell placed side by side, so a
metal-only change can raise the value.

In ``electra_wce_1ch`` OUT_CHANNELS reads 1, so ID reads 0x5743_0301 with
the same REVISION, 0x03. It read 0x5743_0201 in releases 1.7 to 1.9.

5. AXI4-Lite protocol
=====================

The slave follows AXI4-Lite with 32-bit data and without the PROT signals. A
transfer on any channel takes place at a rising edge of ``ctl_clk`` at which
its valid and ready are both high, and the master must hold valid and the
payload until then. Besides one response of each direction that waits to
be taken, the slave holds one write and one read not yet answered, and it
may hold the ready outputs of a direction low while that direction's
response waits.

The write address and write data are accepted independently, in either
order or in the same cycle, with the same result. The write takes effect
once both have been accepted, and one B response is formed at the next
``ctl_clk`` edge. A read returns the registers as they stand when its one R
response is formed, one ``ctl_clk`` cycle after the read address is
accepted, so a write accepted at or after the read's acceptance edge is not
seen by it. ``axi_bresp`` and ``axi_rresp`` are OKAY (2'b00) or SLVERR
(2'b10).

A response is formed later while an earlier response of the same direction
waits for ``axi_bready`` or ``axi_rready``. A read accepted while an earlier
R waits is served before any write that has not yet been carried out, so a
write accepted after a read that waits behind a held R gets its B once that
R has been taken. This cannot deadlock a master that takes R independently
of B, as AXI requires. A write that waits in either way takes effect one
``ctl_clk`` cycle before its B is formed, and the rules of this document
that name the edge at which a write is accepted then apply to that edge. A
read whose R is formed later, behind an R that waits, returns the registers
as a read accepted one ``ctl_clk`` cycle before its R is formed, and the
rules of this document that name the edge at which a read is accepted,
those of CORE_RESET in sections 4.2 and 11.2 among them, then apply to that
edge.

Byte lanes are written only where their strobe is set. An address that is
not in the register map, or whose bits 1:0 are not zero, gets SLVERR, the
write has no effect and a read returns 0. A write to ID or to a read-only
field has no effect and gets OKAY. A read of CONTROL returns 0 with OKAY.

6. Commands
===========

A write to CONTROL gives a command when ``axi_wstrb[0]`` is set and exactly
one of START and LOAD is set in byte 0. The outcome of every write to CONTROL
is listed below. The first matching row applies, and every SLVERR leaves
every action and register as it was.

=============================================================  ========  ===========================================
Condition at the write                                         Response  Effect
=============================================================  ========  ===========================================
``axi_wstrb[0]`` clear, or START and LOAD both 0 or both 1     SLVERR    none
CORE_RESET reads 1 at the write or at the next edge            SLVERR    none
BUSY or LOADING is 1                                           SLVERR    none, the running action continues
START with illegal sizes                                       SLVERR    none
START                                                          OKAY      a layer starts and BUSY is set
LOAD                                                           OKAY      a weight load starts and LOADING is set
=============================================================  ========  ===========================================

The conditions are judged at the ``ctl_clk`` edge at which the B response is
formed. BUSY and LOADING are taken as a STATUS read accepted with the write
returns them, and CORE_RESET as such a read, or one accepted at the next
``ctl_clk`` edge, returns it. A core reset first sampled at the ``clk`` edge
after the write takes effect therefore refuses the command before
CORE_RESET reads 1 (section 11.2).

With tiles = TILES_M1 + 1 and beats = BEATS_M1 + 1, the sizes are legal when:

- at stride 1, 16 x beats >= 2 x tiles + 2 and 2 x beats <= 128
- at stride 2, 16 x beats >= 4 x tiles + 1 and 3 x beats <= 128

START captures LAYER, SIZE, BANDS, BIAS0 and BIAS1 as they are at the write,
and the layer runs with that copy. LOAD captures CHANNELS_M1 and loads
CHANNELS_M1 + 1 input channels. Writes to these registers while an action runs
get OKAY and take effect at the next command. The engine does not check that
the weights of a layer's input channels were loaded, and it uses the weight
words at addresses 0 to CHANNELS_M1. Weights stay in the SRAMs until they are
overwritten, and no reset clears them.

BUSY reads 1 from the accepted START until the layer's last result beat has
left. LAYER_DONE is then set, and BUSY clears at the same ``ctl_clk`` edge.
A core reset at the end of a layer can leave LAYER_DONE clear in revision
0x01 (section 13.1).
LOADING reads 1 from the accepted LOAD until the last weight word has been
written. LOAD_DONE is then set, and LOADING clears at the same edge. Both
sticky bits stay set until they are cleared by a W1C write or by a control
reset.

7. Activation stream
====================

7.1 Handshake
-------------

A beat is transferred at a rising edge of ``clk`` at which ``act_valid`` and
``act_ready`` are both high. The source may raise and lower ``act_valid`` in
any cycle. ``act_ready`` is registered and is high only while a layer is
running and still expects beats, so exactly the beats of the layer are taken.
It is low outside a layer. While a layer runs, ``act_ready`` falls only at an
edge at which a beat is transferred, or when the core is reset, so every
beat is taken whichever cycles the source offers it in.

7.2 Beat format and order
-------------------------

A beat holds 16 INT8 pixels of one input row, pixel x of the row in beat
x / 16 at byte x mod 16 (bits 8k+7 to 8k for byte k). Bytes past the end of
the row are ignored. The beats of a layer are sent in the nested order below,
outermost first:

1. band row r from 0 to BANDS_M1
2. input channel c from 0 to CHANNELS_M1
3. the input rows of band row r, rows 2r to 2r+3 at stride 1 or rows 4r to
   4r+4 at stride 2
4. beat 0 to BEATS_M1 of the row

Rows shared by two band rows are sent again with the second. A layer takes
(BANDS_M1 + 1) x (CHANNELS_M1 + 1) x R x (BEATS_M1 + 1) beats, with R = 4 at
stride 1 and 5 at stride 2.

With stride s, input x_c of channel c and kernel w_oc of output channel o,
the partial sum of output (i, j) is::

    bias_o + sum over c, u < 3, v < 3 of x_c[s*i + u][s*j + v] * w_oc[u][v]

modulo 2^32, and the result is the requantized sum given in the Electra-WCE
Specification, section 3.4.

8. Weight stream
================

The weight port has the same handshake as the activation port. ``wgt_ready``
is high only while a load is running and still expects beats, and it is low
outside a load, so no weight beat is taken during a layer.

For each input channel c from 0 to CHANNELS_M1, and within it each output
channel o from 0 to ``OUT_CHANNELS`` - 1, the kernel of (o, c) is sent as two
beats. The beat layout is given below, with tap k = ``w[k/3][k%3]``.

======  ========  ==========================================
Beat    Bits      Content
======  ========  ==========================================
0       8k+7:8k   tap k, for k = 0 to 7
1       7:0       tap 8
1       63:8      stored but unused
======  ========  ==========================================

The two beats form the word {beat 1, beat 0} at address c of weight SRAM o.
A load takes 2 x ``OUT_CHANNELS`` x (CHANNELS_M1 + 1) beats.

9. Result stream
================

9.1 Beat format and order
-------------------------

One beat leaves for each tile of the layer, in order of band row r and then
tile t from 0 to TILES_M1, and the beats of band row r leave during its last
input channel. A layer gives (BANDS_M1 + 1) x (TILES_M1 + 1) beats. The byte
layout of a beat is shown below.

============  =====================================================
Byte          Content
============  =====================================================
4o + 2i + j   result of output channel o, row 2r + i, column 2t + j
============  =====================================================

Byte b is in bits 8b+7 to 8b. With ``OUT_CHANNELS`` = 1, bytes 4 to 7 are 0.

9.2 Ready latency
-----------------

The result port has a ready latency of one cycle. Its rules are:

- ``res_valid`` can be high in cycle t+1 only if ``res_ready`` was high in
  cycle t.
- A beat is transferred in every cycle in which ``res_valid`` is high,
  whatever the level of ``res_ready`` in that cycle. The consumer must take
  every beat that it allowed.
- The consumer must not wait for ``res_valid`` before it raises
  ``res_ready``.

Every result beat is transferred exactly once. The cycles below show which
cycles may carry a beat for one pattern of ``res_ready``.

==========================  ====  ====  ====  ====  ====  ====
Cycle                       0     1     2     3     4     5
==========================  ====  ====  ====  ====  ====  ====
``res_ready``               1     1     0     0     1     1
``res_valid`` may be high   no    yes   yes   no    no    yes
==========================  ====  ====  ====  ====  ====  ====

Cycle 0 assumes ``res_ready`` was low in the cycle before it.

10. Requests that meet
======================

The cases below are those in which two requests can meet on one address or
resource, with the outcome of each.

================================================  ========================================================
Requests                                          Outcome
================================================  ========================================================
AXI write and read of one register, the read      The read returns the value before the write. A read
address accepted at the edge at which the write   accepted after the B response returns the new value.
takes effect
Write address before write data, after it, or     The same write and one B response.
in the same cycle
START or LOAD while BUSY or LOADING is 1          SLVERR, nothing starts, and the running action goes on.
LOAD during a layer                               SLVERR. Weight beats are not taken outside a load.
START during a weight load                        SLVERR.
START or LOAD around a core reset                 SLVERR, or OKAY with the action aborted or run
                                                  once, by the edge at which its B is formed
                                                  (section 11.2).
W1C of LAYER_DONE or LOAD_DONE and the event      A W1C accepted at or after the edge at which the
that sets the bit                                 event sets the bit clears it, as a read accepted at
                                                  that edge already returns it set. One accepted
                                                  earlier leaves the event's bit set, so no event is
                                                  lost.
Write to LAYER, SIZE, BANDS, BIAS0 or BIAS1       OKAY. The running layer keeps its captured copy.
during a layer
Bank read and scatter write to one phase bank     The read wins and the write waits in the bank's queue.
in one cycle                                      Only the rate is affected.
Accumulator read of an address written in the     The sum is forwarded and the partial sum is exact.
same cycle or still in the write pipeline
================================================  ========================================================

11. Resets
==========

11.1 Timing
-----------

``rst_n`` is sampled on ``clk`` into the core's registered reset, and
``ctl_rst_n`` on ``ctl_clk`` into the control domain's. A domain is in reset
in every cycle that follows an edge of its clock at which its reset input is
sampled low. No port accepts a transfer in a cycle in which
the logic behind it is in reset. ``act_ready``, ``wgt_ready`` and
``res_valid`` are low in every cycle in which the core domain is in reset, and
``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and
``axi_rvalid`` are low in every cycle in which the control domain is in
reset.

11.2 Each reset alone
---------------------

The outcome of a reset of one domain, with the other running, is listed
below.

=================================  ===================================  ===================================
Item                               Core reset alone (``rst_n``)         Control reset alone (``ctl_rst_n``)
=================================  ===================================  ===================================
Running layer                      aborted, no more results             completes with its captured
                                                                        configuration
Running weight load                aborted, the weights must be loaded  completes
                                   again
``act_ready``, ``wgt_ready``       low, and after the reset low until   unaffected
                                   a new START or LOAD
``res_valid``                      low, and no beat of the aborted      unaffected
                                   layer leaves after the reset
LAYER, SIZE, BANDS, BIAS0, BIAS1   keep their values                    cleared to their reset values
STATUS                             CORE_RESET is 1, BUSY and LOADING    sticky bits cleared, BUSY and
                                   read 0, no sticky bit is set by the  LOADING show a running action, an
                                   abort                                action that ends in the reset sets
                                                                        no sticky bit
AXI4-Lite                          runs, commands get SLVERR or are     transfers in progress are dropped
                                   aborted as listed below              without a response
Commands                           one that takes effect at or after    the reset itself starts no action,
                                   the edge at which CORE_RESET clears  and drops a START or LOAD whose B
                                   starts exactly one action            is not formed before it
SRAM contents                      kept                                 kept
=================================  ===================================  ===================================

A core reset loads 0 into ``res_data`` whatever the captured CLAMP and
CLAMP_MAX hold, and the port shows 0 until the pipeline next advances.

A layer whose last result beat has left at or before the first edge that
samples ``rst_n`` low is complete and is not aborted, and it sets
LAYER_DONE. In revision 0x01 such a layer can end without LAYER_DONE
(section 13.1). A weight load whose last beat is taken at edge W is left
with LOAD_DONE clear by a core reset first sampled at W or W + 1, or at
W + 2 when W + 1 is a ``ctl_clk`` edge. Such a load counts as aborted and
must be given again. A reset first sampled later leaves LOAD_DONE set.

Let L be the first ``clk`` edge that samples ``rst_n`` low and M the last.
CORE_RESET is set at the first ``ctl_clk`` edge after L and cleared at the
first ``ctl_clk`` edge after M + 2 (section 4.2), so it reads 1 for at least
one ``ctl_clk`` cycle after every core reset. The outcome of a START or LOAD
depends on the edge at which its B response is formed (section 6), as
listed below for a core reset of any length.

=====================  ========  ===================================================
B formed at            Response  Action
=====================  ========  ===================================================
L or earlier           OKAY      aborted by the reset unless it has already ended,
                                 and never started when the B is formed at L
L + 1 to M + 4         SLVERR    none
M + 5 or later         OKAY      runs once
=====================  ========  ===================================================

A command is therefore refused exactly when a STATUS read accepted at the
edge at which it takes effect, or at the next ``ctl_clk`` edge, returns
CORE_RESET 1, and a command answered OKAY is aborted only by a reset that
CORE_RESET shows after its B. For a core reset of one cycle (M = L),
CORE_RESET reads 1 for one ``ctl_clk`` cycle. A read that waits behind a
held R returns CORE_RESET as a read accepted one ``ctl_clk`` cycle before
its R is formed (section 5), and the edges above apply to that edge.

A control reset drops a START or LOAD whose B would be formed at or after
the first edge that samples ``ctl_rst_n`` low, one ``ctl_clk`` cycle after
AW and W are both accepted. A START or LOAD whose B was formed before that
edge is not undone, even while its B waits for ``axi_bready``, and the
action runs once.

An action ends at the ``clk`` edge at which its last result beat leaves or
its last weight word is written. One that ends at or after the first
``ctl_clk`` edge that samples ``ctl_rst_n`` low, and before the first that
samples it high again, sets no sticky bit. One that ends later sets its bit
as in section 6.

11.3 First access after a reset
-------------------------------

In the first cycle after a core reset ends, ``act_ready`` and ``wgt_ready``
are low because no action runs, and a beat offered then is not taken.
``res_valid`` is low. A START or LOAD that takes effect at the ``ctl_clk``
edge at which CORE_RESET clears, or later, runs once, and one that takes
effect at the edge before gets SLVERR (section 11.2). In the first cycle
after a control reset ends, an AXI request is held by the master until the
slave's ready rises, and it then completes normally.

12. Integration rules
=====================

The integrator must keep the rules below at every engine:

- ``ctl_clk`` must be ``clk`` divided by 2, with every rising edge of
  ``ctl_clk`` on a rising edge of ``clk``.
- The arrivals of ``clk`` and ``ctl_clk`` at the two pins must differ by at
  most 20 ps, of either sign, at the slow and the fast corner. The macro is
  signed off with this skew added to the uncertainty of every path between
  the two clocks.
- ``rst_n`` must be synchronous to ``clk`` and ``ctl_rst_n`` to ``ctl_clk``,
  within the half-period budgets of section 2.
- ``scan_en`` must be 0 in functional mode.
- The result consumer must keep the rules of section 9.2.
- Where one activation stream is broadcast to several engines, every engine
  must take every beat exactly once, for example by raising ``act_valid`` at
  all engines only in cycles in which all of their ``act_ready`` outputs are
  high.

13. Errata
==========

The errata of the earlier revisions of the function are listed below. Each
gives the condition, what is seen at the ports and registers, the cause, a
workaround for host software or for the source and the revision that
removes it. REVISION 0x03 (release 1.10) has none.

13.1 LAYER_DONE lost at a core reset on the last result beat
------------------------------------------------------------

Let E be the rising edge of ``clk`` that ends the cycle in which
``res_valid`` is high for the last result beat of a layer (section 9.2). A
core reset that is first sampled at E, or at E + 1 when E is also a rising
edge of ``ctl_clk``, lets every result beat of the layer leave, but
LAYER_DONE is not set for the layer. The table below gives the outcome for
each edge at which ``rst_n`` is first sampled low (section 11.1), for any
length of the reset.

=====================  ==============  ========================  ========================
First edge with        Result beats    LAYER_DONE, E is a        LAYER_DONE, E falls
``rst_n`` low          delivered       ``ctl_clk`` edge          between ``ctl_clk`` edges
=====================  ==============  ========================  ========================
before E               not the last    clear (layer aborted)     clear (layer aborted)
E                      all             clear                     clear
E + 1                  all             clear                     set
E + 2 or later         all             set                       set
=====================  ==============  ========================  ========================

In the two cases in which every beat leaves and LAYER_DONE stays clear,
BUSY clears at the first ``ctl_clk`` edge after E, the edge at which a
normal end would set LAYER_DONE. LOAD_DONE keeps its value, and CORE_RESET
follows the reset as in section 11.2, apart from erratum 13.3. After the
reset STATUS reads 0, apart from a LOAD_DONE left set by an earlier load,
which is also what it reads after a layer aborted before its last beat. The engine has no
interrupt output, and no sticky bit records the end of the layer.

The cause is the mask on the end-of-layer event in the control registers.
The core flips a toggle at E, and the control registers set LAYER_DONE
when they see it change. A core reset clears the same toggle one edge after
it is sampled, so the control registers ignore every change of the toggle
from the first edge that samples ``rst_n`` low until the third edge after
the last one.
With the reset sampled at E, the first ``ctl_clk`` edge after E falls in
that mask, and when that edge is E + 2 the toggle has already been cleared
at E + 1. With the reset sampled at E + 1, the mask covers the first
``ctl_clk`` edge after E only when that edge is E + 2.

Host software that needs to know whether a layer completed before a core
reset can use either of the workarounds below.

- Give the core reset only after STATUS has shown LAYER_DONE set or BUSY
  clear for the layer. A core reset leaves LAYER_DONE set once it is set.
- Count the result beats that the result consumer takes. The layer is
  complete when (BANDS_M1 + 1) x (TILES_M1 + 1) beats have been taken
  (section 9.1), whatever STATUS reads after the reset. The engine itself
  holds no count of result beats.

Revision 0x02, made in metal only in release 1.5 and held in the sources
from release 1.6 on, removes the erratum.
It sets LAYER_DONE for every layer whose last result beat has left,
whatever core reset follows, with BUSY clearing at the edge that sets it as
in section 6, and its ID reads 0x5743_0202. The core's toggle is cleared
only after ``rst_n`` has been sampled low at two edges in a row, and the
control registers mask the toggle only from two edges after the reset is
first sampled, so a flip at E always meets a ``ctl_clk`` edge. A core reset
of one cycle leaves the toggle alone. A core reset at the last weight beat
can still leave LOAD_DONE clear, which section 11.2 treats as an aborted
load.

The RTL of release 1.0 holds the same mask, so the erratum applies to
REVISION 0x00 as well, although that release was not simulated for it.

13.2 Last activation beat not taken from a source at an even cadence
--------------------------------------------------------------------

In REVISION 0x02, once one beat of a layer is left, ``act_ready`` is high
only in every other cycle, whether or not a beat is transferred. A source
that raises ``act_valid`` only in the other cycles never has the last beat
taken. This happens to sources that offer a beat every second or every
fourth cycle, and can happen to one that drives ``act_valid`` from a
registered copy of ``act_ready``. No further result leaves, BUSY stays 1
and LAYER_DONE is not set, so the layer hangs until a core reset. While the
input buffer holds a beat, ``act_ready`` also falls after a cycle in which
it was high and no beat was transferred, which delays such a source but does
not stop the layer.

The cause is the decision of ``act_ready`` for the next cycle from
``act_ready`` itself rather than from the transfer, both in the term that
closes the port before the last beat and in the term that keeps room in the
input buffer.

The source can avoid the hang in either of the ways below.

- Hold ``act_valid`` high with the same beat from the cycle in which the
  beat is first offered until it is taken.
- Drive ``act_valid`` from ``act_ready`` in the same cycle, so that it is
  high in every cycle in which ``act_ready`` is high while a beat is due.

REVISION 0x03, from release 1.10 on, removes the erratum. ``act_ready``
falls only at an edge at which a beat is transferred (section 7.1). The RTL
of releases 1.0 to 1.4 holds the same logic, so the erratum applies to
REVISION 0x00 and 0x01 as well, although those releases were not simulated
for it.

13.3 One-cycle core reset not shown in CORE_RESET
-------------------------------------------------

In REVISION 0x02, a core reset whose ``rst_n`` is sampled low at one
``clk`` edge alone, and that edge a ``ctl_clk`` edge, never shows in
CORE_RESET. A START or LOAD whose B is formed at that edge is answered OKAY
and never starts, so BUSY or LOADING never reads 1 for it and no sticky bit
is set. An action that is running at such a reset is aborted with no trace
in STATUS. Every other core reset shows in CORE_RESET, for reads accepted at
the ``ctl_clk`` edges from L + 1 to M + 1 (section 11.2), one ``clk`` cycle
less than in REVISION 0x03.

The cause is the core's reset flag that the control registers sample on
``ctl_clk``. It was exactly as long as the core's registered reset, so a
pulse of one ``clk`` cycle between two ``ctl_clk`` edges was not sampled,
and the core drops a command toggle that changes while it is in reset.

The reset source can avoid the erratum by holding ``rst_n`` low for at
least two ``clk`` cycles. Every such reset shows in CORE_RESET, and a
command answered OKAY before CORE_RESET reads 1 is then known to be aborted.

REVISION 0x03, from release 1.10 on, removes the erratum. The flag is held
one ``clk`` cycle past the registered reset, so every core reset shows in
CORE_RESET (section 4.2). The RTL of releases 1.0 to 1.4 holds the same
flag, so the erratum applies to REVISION 0x00 and 0x01 as well, although
those releases were not simulated for it.

14. Revision history
====================

The register-level differences between the releases are listed below.

=======  ===========================================================================
Release  Changes
=======  ===========================================================================
1.0      First release. ID reads 0x5743_0002.
1.1      LAYER gains CLAMP (bit 2) and CLAMP_MAX (bits 23:16), both read and
         write with reset 0 and captured at START with the other LAYER fields.
         ID gains the REVISION field (bits 15:8, 0x01) and reads 0x5743_0102.
         Ports, protocols, cycle timing and every other register are as in
         1.0, and with CLAMP at 0 the result stream equals that of 1.0.
1.2      New layout of the function of 1.1. ID reads 0x5743_0102, and ports,
         protocols, cycle timing and registers are as in 1.1.
1.3      New layout of the same function at two speed grades, with the
         register-level content of 1.2.
1.4      New layout of the same function, with spare cells and the REVISION
         bits taken from tie cells that metal alone can reselect. ID reads
         0x5743_0102, and ports, protocols, cycle timing and registers are as
         in 1.3. Section 4.7 states what REVISION counts, and erratum 13.1 is
         published for REVISION 0x01 and applies to releases 1.0 to 1.4.
1.5      Revision 0x02, made in metal only on the layout of 1.4. Erratum 13.1 is
         removed: LAYER_DONE is set for every layer whose last result beat has
         left, whatever core reset follows. ID reads 0x5743_0202. Ports,
         protocols, cycle timing and every other register are as in 1.4.
1.6      New layout of revision 0x02, which the sources now hold, at the pins,
         outline and abstract of 1.5. ID reads 0x5743_0202, and ports,
         protocols, cycle timing and registers are as in 1.5.
1.7      ``electra_wce`` is that of 1.6. The new block ``electra_wce_1ch`` is
         revision 0x02 at one output channel, with the ports, protocols,
         cycle timing and registers of ``electra_wce``. Its ID reads
         0x5743_0201, BIAS1 is unused and result bytes 4 to 7 are 0.
1.8      ``electra_wce`` is that of 1.6. ``electra_wce_1ch`` is laid out anew,
         with the register-level content of 1.7.
1.9      New layout of ``electra_wce`` of revision 0x02. ``electra_wce_1ch`` is
         that of 1.8. Ports, protocols, cycle timing and registers are as in
         1.8.
1.10     Revision 0x03 of both blocks. ``act_ready`` falls only at an edge at
         which a beat is transferred, which removes erratum 13.2. CORE_RESET
         is held one ``clk`` cycle longer, so every core reset shows in it
         and START and LOAD follow it as section 11.2 gives, which removes
         erratum 13.3. ID reads 0x5743_0302, and 0x5743_0301 in
         ``electra_wce_1ch``. Every other port, protocol and register is as
         in 1.9.
=======  ===========================================================================
