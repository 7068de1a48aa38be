=========================
Electra-WCE Specification
=========================

1. Design
=========

Electra-WCE (``electra_wce``) is a convolution engine for 3x3 layers with
symmetric INT8 activations and weights. It computes two output channels with
the Winograd F(2x2,3x3) algorithm at stride 1 and with a four-phase
decomposition at stride 2, and every output is bit-exact against direct
convolution. The detection NPU carries sixteen engines, each owning one pair
of output channels, and broadcasts one activation stream to all of them.

The engine is one flat hard macro in ASAP7, laid out for 1.1 GHz at the slow
corner (SS, 0.63 V, 100 C) and signed off in two speed grades, 1.1 GHz and
1.0 GHz, on the same layout and views. Ports, registers and protocols are
given in the Electra-WCE Interface Specification. This specification
describes release 1.10. Its function is revision 0x03, that of release 1.1
(a programmable upper clamp on the results, added to release 1.0) with
errata 13.1 to 13.3 of the Interface Specification removed. Release 1.5
made revision 0x02 in metal only on the layout of release 1.4 (section
10.5), and release 1.6 laid it out anew from the sources. Release 1.10
lays both blocks out anew from the sources of revision 0x03 at the pins,
outline and abstract of the releases before. The changes are listed in
section 15.

Release 1.7 adds a second block, ``electra_wce_1ch``, which is the engine
at one output channel (section 9) under a top of its own, with seven SRAMs,
and has one speed grade, 1.0 GHz. Sections 2 to 8 hold for it with
``OUT_CHANNELS`` = 1, and section 10.6 gives its physical plan. Sections
10.1 to 10.5 and 11 describe ``electra_wce``. Release 1.8 laid
``electra_wce_1ch`` out anew at the same outline and pins, and release 1.10
does so again.

A layer is computed band row by band row. A band row is two output rows. For
each band row the input channels are taken in turn, and for each input channel
the engine reads that channel's row band from the phase banks and computes one
2x2 output tile per cycle at stride 1, or per two cycles at stride 2. Each tile
is added into a 32-bit partial sum. During the last input channel of the band
row every finished tile is requantized and leaves on the result port as one
64-bit beat. The source pads the input, so the engine computes valid
convolution only.

The quantization, the transform arithmetic and the reuse of buffered rows
follow the FPGA design in Niu and Sun, "Design and implementation of a
convolutional neural network accelerator based on the Winograd algorithm on
FPGA" (Chinese Journal of Liquid Crystals and Displays, 2023), sections 2,
4.1 and 4.2. Its parallelism is not used.

2. Layer limits
===============

The memory sizes set the limits of one layer, which are listed below.

=============================  ===========================================  ===============================
Quantity                       Limit                                        Set by
=============================  ===========================================  ===============================
Output width                   256 (128 tiles)                              accumulator depth of 128 words
Input channels                 256                                          weight SRAM depth of 256 words
Output height                  any even number up to 131,072                BANDS register (16 bits)
Input row length               whole 16-byte beats, at most 64 (stride 1)   half a phase bank (128 words)
                               or 42 (stride 2), surplus bytes ignored
Output width at full rate      about 32 at both strides (section 7)         phase-bank port traffic
Shift                          0 to 31                                      LAYER register
Clamp bound                    -128 to 127                                  LAYER register
=============================  ===========================================  ===============================

A row must hold the columns that the layer reads, so 16 x beats must be at
least 2 x tiles + 2 at stride 1 and at least 4 x tiles + 1 at stride 2. The
legality check made at START is given in the Electra-WCE Interface
Specification, section 6.

3. Arithmetic
=============

3.1 Stride 1
------------

Stride-1 layers use F(2x2,3x3) on a 4x4 input window ``d`` and a 3x3 kernel
``g``. The kernel matrix is taken at twice its usual value, so that it is
integer::

    B^T = [[1, 0,-1, 0],      G' = 2G = [[2, 0, 0],      A^T = [[1, 1, 1, 0],
           [0, 1, 1, 0],                 [1, 1, 1],             [0, 1,-1,-1]]
           [0,-1, 1, 0],                 [1,-1, 1],
           [0, 1, 0,-1]]                 [0, 0, 2]]

    V = B^T d B            (4x4, 10 bits)
    U = G' g G'^T          (4x4, 12 bits)
    Y = A^T (U .* V) A     (2x2)
    y = Y / 4              (exact, arithmetic shift right by 2)

Because ``G'`` carries a factor of 2 on each side, ``Y`` is exactly four times
the direct convolution of the window, and the division has no remainder.

3.2 Stride 2
------------

At stride 2 the input and the kernel are split by row and column parity into
four phases. Phase images are ``x_EE[p][q] = x[2p][2q]``,
``x_EO[p][q] = x[2p][2q+1]``, ``x_OE[p][q] = x[2p+1][2q]`` and
``x_OO[p][q] = x[2p+1][2q+1]``. The sub-kernels and their product counts are
listed below.

=====  =====================================  =====  ============================
Phase  Taps                                   Shape  Non-zero products per tile
=====  =====================================  =====  ============================
EE     w[0][0], w[0][2], w[2][0], w[2][2]     2x2    9
EO     w[0][1], w[2][1]                       2x1    6
OE     w[1][0], w[1][2]                       1x2    6
OO     w[1][1]                                1x1    4
=====  =====================================  =====  ============================

Each phase is computed with the 1-D F(2,2) transform applied in both
directions on a 3x3 phase window::

    G2 = [[1, 0],      B2^T = [[1,-1, 0],      A2^T = [[1, 1, 0],
          [1, 1],              [0, 1, 0],              [0, 1, 1]]
          [0, 1]]              [0,-1, 1]]

    U_ph = 4 (G2 w_ph G2^T)          (3x3, 12 bits)
    V_ph = B2^T d_ph B2              (3x3, 10 bits)
    M    = sum over ph of U_ph .* V_ph
    Y    = A2^T M A2,   y = Y / 4

A direction with one tap is F(2,2) with a zero second tap. Its transformed
index 2 is then zero, so only indices 0 and 1 of that direction are computed.
The stride-2 kernels are scaled by 4 so that both strides divide by 4 at the
same point.

The 25 products of one output channel do not fit 16 multipliers, so they are
packed into two passes. Pass A fills all 16 slots and pass B uses 9. The slot
assignment is shown below, with stride 1 in the first row.

==========  ========  =========================================  ==============
Pass        Slots     Contents                                   Slot of [i][j]
==========  ========  =========================================  ==============
Stride 1    0 to 15   V[i][j] and U[i][j], i < 4, j < 4          4i + j
A           0 to 8    EE[i][j], i < 3, j < 3                     3i + j
A           9 to 14   EO[i][j], i < 3, j < 2                     9 + 2i + j
A           15        OO[0][0]                                   15
B           0 to 5    OE[i][j], i < 2, j < 3                     3i + j
B           6 to 8    OO[0][1], OO[1][0], OO[1][1]               in that order
B           9 to 15   unused, value 0
==========  ========  =========================================  ==============

The products of the two passes are summed position by position into the 3x3
matrix ``M``, with every phase contributing zero where it has no product.
One inverse transform then follows for both passes.

3.3 Value ranges
----------------

The ranges below fix the datapath widths. They hold for every INT8 input and
kernel.

==================================  ====================  ==========
Quantity                            Range                 Bits
==================================  ====================  ==========
Activation and weight tap           -128 to 127           8
Transformed tile V, both strides    -512 to 510           10
Transformed kernel U, stride 1      -1152 to 1147         12
Transformed kernel U_ph, stride 2   -2048 to 2032         12
Product                             22-bit signed         22
Y before the division by 4          at most 26 bits       26
Partial sum                         wraps modulo 2^32     32
Result                              -128 to 127           8
==================================  ====================  ==========

The stride-1 kernel bound of 1147 is reached at ``U[2][2]`` with +127 on the
corners and centre of the kernel and -128 on its edges.

3.4 Accumulation and requantization
-----------------------------------

The partial sum of each output starts from the channel's bias at input
channel 0 and adds ``y`` of every input channel, wrapping modulo 2^32. After
the last input channel it is requantized as
``relu(saturate_int8(round_half_even(sum >>> shift)))``. With ``s`` the shift,
``q = sum >>> s`` (floor) and ``r = sum - q * 2^s``, the rounded value is
``q + 1`` when ``s > 0`` and either ``r > 2^(s-1)`` or ``r = 2^(s-1)`` with
``q`` odd, and ``q`` otherwise. Saturation clamps to -128 to 127, and ReLU,
when enabled, replaces a negative result by 0. The same scheme of a
power-of-two shift with rounding to even is described in section 4.1 of the
Winograd accelerator paper listed in section 14.

The upper clamp is applied last. With ``v`` the value after saturation and
ReLU, and ``c`` the CLAMP_MAX field of LAYER read as a signed byte (-128 to
127), the result is::

    result = (CLAMP == 1 && v > c) ? c : v

With CLAMP at 0 every result equals that of release 1.0. A negative ``c``
with ReLU enabled gives ``c`` for every output, because ``v`` is then never
below 0.

The engine takes the clamp decision from the 32-bit sum and not from ``v``.
The requantized value never falls as the sum rises, so the clamped outputs
are exactly those whose sum is at least a threshold ``T``, a signed 33-bit
value from -2^31 to 2^31. With ``m = c + 1`` and ``s`` the shift, the
smallest sum that rounds to ``m`` or more is ``L = m`` for ``s = 0`` and
otherwise::

    L = m * 2^s - 2^(s-1) + (1 if m is odd, else 0)

The added 1 appears because a tie rounds to the even neighbour, and a sum
half-way between an even ``m - 1`` and an odd ``m`` rounds down to
``m - 1``. The threshold is chosen by the first matching row of the table
below.

================================  ==========================================
Condition                         ``T``
================================  ==========================================
CLAMP = 0, or ``c`` = 127         2^31, which no sum reaches
RELU = 1 and ``c`` < 0            -2^31, which every sum reaches
any other case                    ``L``, limited to the range -2^31 to 2^31
================================  ==========================================

Saturation does not change the decision while ``c`` is below 127, and ReLU
does not change it while ``c`` is 0 or more. For example, with ``s`` = 4 and
``c`` = 6, ``T`` is 105. A sum of 104 is a tie that rounds to 6 and is left
alone, and a sum of 105 rounds to 7 and gives 6.

4. Units and pipeline
=====================

4.1 Units
---------

The engine contains the six units below. Each module has its own file and the
``wce_`` prefix.

=====================  ==============================================  =====================================================
Unit                   Modules                                         Function
=====================  ==============================================  =====================================================
Scatter                ``wce_scatter``                                 Splits each 16-pixel beat into 8 even-column and 8
                                                                       odd-column bytes and writes them to the two phase
                                                                       banks of the row's parity, in the half of the band
                                                                       being received.
Input transform        ``wce_input_window``, ``wce_input_transform``   Keeps a sliding 4x4 (stride 1) or 5x5 (stride 2)
                                                                       window from bank words with column reuse and forms
                                                                       the 16 transformed values of a pass.
Weight transform       ``wce_weight_loader``,                          Writes kernels from the weight port into the weight
                       ``wce_weight_transform``                        SRAMs before a layer, and during a layer loads the
                                                                       12-bit transformed weights of each input channel
                                                                       into the slots.
Multiplier array       ``wce_multiplier_array``, ``wce_multiplier``    16 slots per output channel, each with a 10x12 signed
                                                                       multiplier, pass A and pass B weight registers and
                                                                       their shadows.
Inverse transform      ``wce_inverse_transform``                       Merges the two passes at stride 2, applies the
                                                                       output transform and divides by 4.
Accumulator            ``wce_accumulator``, ``wce_requantizer``,       Read-modify-write of the 32-bit partial sums, then
                       ``wce_output_clamp``                            bias, shift, saturation, ReLU and the upper clamp.
=====================  ==============================================  =====================================================

``wce_sequencer`` runs the layer loops and makes the advance enable and the
bank and SRAM addresses. ``wce_control_regs`` is the AXI4-Lite slave and holds
the registers. One ``wce_channel_slice`` per output channel contains that
channel's weight SRAM, weight transform, slots, inverse transform and
accumulator SRAMs. ``wce_result_port`` holds the requantizers, the output
clamp and the result output register. ``wce_clamp_threshold`` in the
sequencer computes the clamp threshold of the next layer. The memories and
the clock gates sit behind the wrappers ``wce_sram_1p_256x64``,
``wce_sram_1p_256x128``, ``wce_sram_2p_128x64`` and ``wce_clock_gate``.

4.2 Pipeline
------------

The compute pipeline has no skid stages and moves only on the advance
enable (section 6). Its stages are, in order:

1. The head, in ``wce_sequencer``. It issues a tile or a bubble, and the
   weight request, in one cycle.
2. The front end. Bank read, window and input transform present the tile
   token to the back end ``FRONT_LATENCY`` = 3 advance cycles after the head
   issued it. A stride-2 tile is two tokens, pass A then pass B.
3. The slot registers. The transformed tile and the active weights are
   registered at each slot.
4. The multiplier stage. It holds the multiplier alone, which is estimated at
   about 770 ps at SS in LVT cells.
5. Merge and inverse transform, with the division by 4.
6. Accumulator read, with its data registered, and the add and write of the
   partial sum, or the bias at input channel 0.
7. Requantization and the result output register.

The number of registers in stages 5 to 7, and so the latency from the head to
the result port, is given by the RTL.

The upper clamp adds no stage. Its threshold ``T`` (section 3.4) is computed
by ``wce_clamp_threshold`` from the control registers and is taken into the
layer capture register ``layer_clamp_threshold`` at START, together with
``layer_clamp_max``. In stage 7 the sum of each result byte, extended to 33
bits, is compared with ``T`` in parallel with the requantizer. Only a select
between CLAMP_MAX and the requantized byte follows the saturation, before the
result output register. The threshold logic lies on a path from the control
clock into the core, which has one core period (section 8).

4.3 Weight request alignment
----------------------------

The weights of input channel c+1 are requested in the head cycle of the
first tile of band (r, c), and the request wraps to channel 0 of the next band
row. At layer start the head issues one bubble with the request for channel 0
before the first tile. The back end delays a request so that the shadow
registers load at the same clock edge at which the tile from the same head
cycle is taken into the slot registers. At that edge the token of a band's
first tile also swaps the shadows into the active weights, so the active
registers take channel c while the shadows take channel c+1. Bands of a
single tile therefore run without a stall.

5. Memories
===========

The ten SRAMs are the abstract memories of the ASAP7 platform, listed below. Their
Liberty views are typical-only (0.7 V, 25 C), so every timing figure that
involves them is an estimate.

=============  ==================  =====  ================================================
Use            Macro               Count  Word and address
=============  ==================  =====  ================================================
Phase banks    fakeram_256x64      4      8 phase columns of one row, address {half, word}
Weights        fakeram_256x128     2      one kernel, address = input channel
Accumulator    fakeregfile_128x64  4      two 32-bit sums, address = tile index
=============  ==================  =====  ================================================

The phase banks are EE, EO, OE and OO. There is one weight SRAM per output
channel and two accumulator SRAMs per output channel, one for each tile row.

5.1 Phase banks
---------------

Bank EE holds even rows and even columns, EO even rows and odd columns, OE odd
rows and even columns, and OO odd rows and odd columns. Pixel x of a row is
phase column k = x / 2 of the bank of its column parity, and phase column k
sits in bits 8(k mod 8)+7 to 8(k mod 8) of word k / 8 of its row. The address
is {half, word} with word = phase_row x beats + k / 8, where phase_row is the
row's position within the band divided by 2. At stride 1 the E banks hold band
rows 0 and 2 and the O banks rows 1 and 3. At stride 2 the E banks hold rows
0, 2 and 4 and the O banks rows 1 and 3.

The half (128 words) alternates with every band received. A band toggle bit
flips when a band is complete and travels with the band to the sequencer, so
one band is read while the next is written, even with one input channel.

5.2 Weight and accumulator words
--------------------------------

A weight word is the two weight beats of one kernel, {beat 1, beat 0}. Tap k
of the kernel (``w[k/3][k%3]``) is in bits 8k+7 to 8k, so taps 0 to 8 occupy
bits 71 to 0 and the rest of the word is stored but unused. The address is
the input channel.

An accumulator word is {right column sum, left column sum} of one tile row,
and each output channel has one SRAM for tile row 0 and one for tile row 1.
The address is the tile index.

5.3 Access rules
----------------

A phase bank has one port for reads and writes. A read always has priority,
and a scatter write that meets a read waits in the write queue of that bank.
Each bank has its own queue of a few words, so the two halves of a beat drain
separately and even-row words can be written while odd rows arrive.

Every SRAM read is consumed exactly once. The scatter writes the banks during
a stall, and a single-port write shows the written word on the read data, so
each bank has a one-word hold register that captures a word returning while
the pipeline is stalled. The weight and accumulator SRAMs are read only on
advance, and their wrappers hold the read data while the port is idle.

The accumulator SRAMs are two-port, and a read and a write of one address in
the same cycle return the old word. The read is made two advance cycles ahead
of the add and its data is registered, so the adder starts from a register
and not from the SRAM's clock-to-output. A read of an address that is written
in the same cycle takes the sum register's word into the read register
instead. The head never issues two accumulating tiles of one address in
adjacent slots: a one-tile band has a leading bubble at stride 1, and at
stride 2 only pass B accumulates. A band row of one tile therefore
accumulates exactly, although each of its tiles at stride 1 reads the address
that the tile two slots ahead writes in the cycle of the read.

6. Advance enable and stalls
============================

Every compute pipeline register and every compute SRAM enable (bank reads,
weight reads, accumulator read and write) is qualified by one signal::

    advance = band_valid_q & res_ready_q

``band_valid_q`` is set when the head can issue in this cycle, because its
band is complete in the banks or because it issues a bubble (idle, weight
preload, drain). ``res_ready_q`` is the ``res_ready`` pin registered at the east
edge. Both registers are replicated a few times, and each pair of copies
drives its own buffer tree and the clock gates of its own register groups.
Every copy of ``res_ready_q`` samples the pin itself at the same edge, so all
copies agree, and each is a port register placed near the east pins.

The enable reaches the clock gates of the register groups, not the data input
of each flop. The gate enable is ``advance | core_rst_q``, so every pipeline
gate is open while the registered core reset is asserted and the reset clears
every valid bit even when ``advance`` is low. ``scan_en`` drives the test
enable of every gate.

The scatter, the write queues, the weight loader, the control registers and
the clearing of the output valid bit are outside ``advance``. The scatter has a
two-entry input buffer, so the registered ``act_ready`` loses no beat when a
bank write is refused.

The result port has a ready latency of one cycle. ``res_valid`` is
``out_valid_q & res_ready_q``, and ``out_valid_q`` clears when a beat leaves
without an advance. The consumer rules are given in the Electra-WCE Interface
Specification, section 9.

7. Throughput
=============

Once its band is in the banks, the engine computes one tile per input channel
in C = T cycles at stride 1 and 2T cycles at stride 2, for T tiles per band
row. Narrow layers run slower, because each phase bank has one port for the
scatter's writes and the window's reads, and because the next band must
arrive over the activation port, at one beat per cycle, while the current band
is computed.

For B beats per input row, one band needs the following:

- P = R x B beats on the activation port, with R = 4 rows at stride 1 and 5
  at stride 2
- A_b = R_b x B writes and R_b x K_b reads at phase bank b, with R_b the rows
  of the bank's parity (2 even and 2 odd at stride 1, 3 even and 2 odd at
  stride 2) and K_b the words per row that the window reads

At stride 1, K_b = ceil((T+1)/8) for every bank. At stride 2,
K_b = ceil((2T+1)/8) for EE and OE and ceil(T/4) for EO and OO. The rate is
then bounded by::

    cycles per tile >= max(C, P, max over b of A_b) / T

The bound leaves out the band-switch latency L, which is the time from the
last write of a band to the issue of its first tile (ready turn-around, write
queue, band-valid register, prefetch read and window fill) and is set by the
RTL. With N = max(P, A_b) and S = C - N as the slack of a band, the full rate
is reached when S is at least L. Otherwise, with two halves, the band period
is about the largest of C, N and (N + C + L) / 2, so each cycle of L beyond
the slack costs half a cycle per band.

The tables below give the derived bound at the smallest legal beat count for
each width. They are derived, not measured, and are to be compared with the
table of cycles per tile against width that the testbench measures. At stride
1 all four banks carry the same traffic.

=====  =====  =====  =====  =====  =====  ===============  =====
Width  T      B      P      A_b    C      Cycles per tile  Slack
=====  =====  =====  =====  =====  =====  ===============  =====
2      1      1      4      4      1      4.00             -3
4      2      1      4      4      2      2.00             -2
8      4      1      4      4      4      1.00             0
16     8      2      8      8      8      1.00             0
32     16     3      12     12     16     1.00             4
64     32     5      20     20     32     1.00             12
128    64     9      36     36     64     1.00             28
256    128    17     68     68     128    1.00             60
=====  =====  =====  =====  =====  =====  ===============  =====

At stride 2 bank EE is always the busiest, and its traffic is shown.

=====  =====  =====  =====  =======  =====  ===============  =====
Width  T      B      P      A_EE     C      Cycles per tile  Slack
=====  =====  =====  =====  =======  =====  ===============  =====
2      1      1      5      6        2      6.00             -4
4      2      1      5      6        4      3.00             -2
8      4      2      10     12       8      3.00             -4
16     8      3      15     18       16     2.25             -2
32     16     5      25     30       32     2.00             2
64     32     9      45     54       64     2.00             10
128    64     17     85     102      128    2.00             26
256    128    33     165    198      256    2.00             58
=====  =====  =====  =====  =======  =====  ===============  =====

The narrowest width with positive slack is 32 outputs at both strides, so the
narrowest full-rate width is about 32. Its slack is only 4 cycles at stride 1
and 2 cycles at stride 2, so the rate measured at 32 shows whether L fits. From
64 outputs on, a slack of at least 10 cycles covers the band switch, provided
the first window words of the next band are prefetched while the current band
runs. Beats beyond the smallest legal count add to P and to the writes.

The specification's throughput goals apply to an unstalled layer 64 outputs
wide, measured from START to the last result beat over the whole layer (for
example 16 input channels and 4 band rows).

======  ========================================  ============================
Stride  Goal, cycles per tile per input channel   Figure
======  ========================================  ============================
1       at most 1.05                              ``bench_s1_cycles_per_tile``
2       at most 2.10                              ``bench_s2_cycles_per_tile``
======  ========================================  ============================

Stalls change only the timing of the results. The testbench runs below
stall the engine from both sides. ``test=stalls`` starves the activation and
weight streams, where every cycle outside a gap starts a gap of 1 to 8 cycles
with a probability of 10% (about 30% of the cycles without a beat), and holds
``res_ready`` low in bursts of 1 to 7 cycles between high bursts of 1 to 17
cycles (about 30% low). It also drops ``res_ready`` for one cycle in every
band window and sweeps a one-cycle drop over every cycle of two small layers.
``test=toggle`` toggles ``res_ready`` every cycle, and ``test=forward`` sweeps
one- and two-cycle ``res_ready`` drops and one-cycle ``act_valid`` holes over
every cycle of layers of one tile per band row.

In run 9 (commit b6dac07, run record "Runs 8 and 9: registered accumulator
read") every result beat of these runs equalled the model's, with no beat
lost, repeated or extra, on the RTL and on the synthesized and the routed
netlists, each netlist from four start states. The beats checked on each
port in each run are listed below.

=======================  ==========  ======  ======
Run                      Activation  Weight  Result
=======================  ==========  ======  ======
``test=stalls +seed=1``  15,748      280     1,776
``test=stalls +seed=2``  15,748      280     1,776
``test=toggle``          4,160       128     256
``test=forward``         17,296      32      954
=======================  ==========  ======  ======

In the same run the unstalled stride-2 workload layer took 2.032 cycles per
tile per input channel, 1.6% above two cycles per tile, and the stride-1
layer 1.020.

8. Clocks, resets and modes
===========================

The names below are fixed, because the sign-off limits use them.

=============  =================  =========================================================
Name           Kind               Definition
=============  =================  =========================================================
``clk``        clock              Core clock, 909 ps (1.1 GHz grade) or 1.0 ns (1.0 GHz
                                  grade) in ``func``, 10 ns in ``shift``.
``ctl_clk``    clock              Control clock, twice the ``clk`` period in ``func``, 10 ns
                                  in ``shift``.
                                  It is ``clk`` divided by 2 in the NPU's clock controller,
                                  with its rising edges on rising edges of ``clk``.
``rst_n``      reset, active low  Core domain, synchronous to ``clk``.
``ctl_rst_n``  reset, active low  Control domain, synchronous to ``ctl_clk``.
``func``       mode               Functional, ``scan_en`` = 0.
``shift``      mode               Scan shift, ``scan_en`` = 1, both clocks at 100 MHz.
=============  =================  =========================================================

Both clocks are created on their ports and timed together. Paths between them
are synchronous and fully timed, and no synchronizer is used. Setup between
the clocks has one core period in either direction. A command crosses
from the control domain as a toggle that flips once per accepted command, and
the core acts once per change it sees. A command written on ``ctl_clk`` lasts
two core cycles, and the toggle makes it start exactly one action. Core
events cross back as toggles that set sticky status bits. A core reset
clears the toggles, so the control domain ignores their changes from the
edge that samples the reset until three edges after it ends. The layer-done
toggle is cleared only after ``rst_n`` has been sampled low at two edges in
a row, and its changes are ignored only from two edges after the reset is
first sampled, so a layer that ends at the reset still sets LAYER_DONE. In
revision 0x01 the toggle shared the mask of the load-done toggle, which
could hide such a layer (Electra-WCE Interface Specification, section 13.1).

The layer configuration crosses with START. The core copies LAYER, SIZE,
BANDS and the biases into its layer capture register at the edge at which it
acts on the START toggle, through a clock gate enabled by that event, and the
layer runs from the copy. CLAMP and CLAMP_MAX are captured there with RELU,
as ``layer_clamp_max`` and the threshold ``layer_clamp_threshold``, by the
same register and crossing. A write to LAYER during a layer therefore changes
only the next layer.

Each domain has its own reset. ``rst_n`` is registered into ``core_rst_q``,
which every core module uses, and ``ctl_rst_n`` into ``ctl_rst_q``. A core
reset alone aborts the layer and any weight load, holds the core ports closed
and leaves the control registers as they are. The control domain keeps a
registered core-in-reset flag and refuses commands while it is set. A control
reset alone clears the registers and the AXI state, and a running layer or
load completes with the configuration captured at its start. While the core
is in reset its clock gates are open (section 6), and its copy of the command
toggle tracks the control domain, so no stale command fires after the reset.
The outcome at every port and register is specified in the Electra-WCE
Interface Specification, section 11.

9. Sizing
=========

``OUT_CHANNELS`` sets the output channels per engine. It was planned at 2,
with 1 also accepted once trial synthesis gave the area. The multiplier array
holds 16 multipliers per output channel, and the weight SRAMs, accumulator
SRAMs and channel slices scale with the parameter.

Trial synthesis of the full RTL at the SS corner, with every register kept,
gave the figures below. ``OUT_CHANNELS`` = 2 comes nearest the planned 50,000
cells and is the chosen value. Neither value reaches the plan, and nothing was
added or cut to move the count. The planned size is therefore corrected to
about 35,000 cells at synthesis. The clock trees and the timing repairs add
about 20% in layout: the routed design of run 7 holds 41,983 cells, of which
3,791 are hold buffers.

===================================  ====================  ====================  ====================
Item                                 Planned (estimate)    ``OUT_CHANNELS`` = 1  ``OUT_CHANNELS`` = 2
===================================  ====================  ====================  ====================
Standard cells                       about 50,000          23,116                35,022
Registers                                                  6,521                 8,340
Standard-cell area (um2)             about 6,500           3,631                 5,252
Macro area (um2)                     6,742                 4,775                 6,742
===================================  ====================  ====================  ====================

The figures come from the synthesis run of commit 15077a5 (``make synth``,
and a copy of the same RTL with the parameter set to 1). The standard-cell
area is the synthesized area less the macros, before the scan flops are
swapped in.

From release 1.7 the value 1 is built as well, as the block
``electra_wce_1ch`` (section 10.6). Its own synthesis with ``clk`` at
1,000 ps (``make BLOCK=electra_wce_1ch synth`` in run 26) gave the figures
below, next to those of a synthesis of release 1.6's sources at one channel
and 909 ps, made for the plan of release 1.7 (Electra-WCE Design Review,
section 3). The last row counts every flop at the area of its scan twin, as
the floorplan stage does, and sizes the outline of section 10.6.1.

===================================  ========================  ========================
Item                                 Plan of release 1.7       ``electra_wce_1ch``
                                     (909 ps)                  (1,000 ps, run 26)
===================================  ========================  ========================
Standard cells                       24,058                    24,346
Registers                                                      6,699
Synthesized area (um2)                                         8,520.7
Macro area (um2)                     4,775.2                   4,775.2
Standard-cell area (um2)             3,747.5                   3,745.5
Standard-cell area, scan flops       4,333.2                   4,330.9
(um2)
===================================  ========================  ========================

The block's own synthesis has 1.2% more cells than the plan's and 2.0 um2
less standard-cell area, so the outline derived from the plan's figure
would hardly differ. The derivative's limits set its planned size at
56,000 cells, twice the estimate of about 28,000 after layout.

The specification's ceiling is 100,000 cells. SLVT cells may make up at most
6.0% of the cells from release 1.6 on (28% before), and LVT cells are
unrestricted. The leakage bound of section 11.8 binds first, near 5.7%.

10. Physical plan
=================

10.1 Outline
------------

The macro sizes below are taken from the LEF views of the ASAP7 kit. Every
macro has its signal pins on its west edge, on M4.

=======================  ================  =====  ===============
Macro                    Size (um)         Count  Area (um2)
=======================  ================  =====  ===============
fakeram_256x64           16.72 x 42.0      4      2,809
fakeram_256x128          16.72 x 84.0      2      2,809
fakeregfile_128x64       8.36 x 33.6       4      1,124
Total                                      10     6,742
=======================  ================  =====  ===============

The core is sized for 53% starting utilization, counting standard cells and
macros. The RTL is frozen at its last change, commit 6dc8a53, because the
whole sign-off runs on it called for no further RTL change. The outline below
is derived from the synthesis of that RTL, in which each flop is counted at
the area of its scan twin (run 3 of the run table). The planning estimate of 6,500 um2 of
standard cells gave a core of about 130 by 195 um.

==================================  ==========================================
Step                                Value
==================================  ==========================================
Standard cells, scan flops          5,994.1 um2
Macros                              6,741.5 um2
Core at 53%                         (5,994.1 + 6,741.5) / 0.53 = 24,030 um2
Aspect ratio                        1.5 to 1, long sides west and east
Core, on the site and row grid      126.576 x 190.080 um (24,060 um2)
Die, with the pin margin            128.736 x 192.240 um (24,748 um2)
==================================  ==========================================

The die margin is 20 sites (1.08 um) on the west and east and four rows
(1.08 um) on the north and south, for the pins outside the rows. After the
freeze an RTL change needs a reason from a report, a review finding or a
failing test, written in its commit, and the outline stays as derived.

The registered accumulator read of design review finding R11 changed the RTL
after the freeze. Its synthesis (run 8) gives 6,082.2 um2 of standard cells
with scan flops, so the fixed core starts at (6,082.2 + 6,741.5) / 24,060 =
53.3% utilization.

The bank column is 4 x 42.0 = 168 um tall on the 190 um west edge, each
accumulator pair is 67.2 um tall, and each weight SRAM of 84.0 um fits in its
95.0 um half.

10.2 Floorplan
--------------

The floorplan follows the data flow from west to east, with output channel 0
in the north half and channel 1 in the south half. The regions are listed
below.

===============  =========================================================================
Region           Contents
===============  =========================================================================
West edge        The four phase banks in one column, mirrored so that their pins face
                 east.
West middle      Activation input registers, scatter, input window and input transform.
North half       Channel 0 slice: weight SRAM 0 against the north edge, upright in a
                 middle column with its pins facing west toward the slot registers,
                 weight transform, 16 slots and multipliers, merge and inverse
                 transform.
South half       Channel 1 slice, mirrored, with weight SRAM 1 against the south edge.
East edge        Channel 0 accumulator SRAMs in the north-east and channel 1 accumulator
                 SRAMs in the south-east, pins facing west, with the requantizers, the
                 result output register and the result pins between the two pairs.
South edge       Weight and AXI4-Lite port registers, control registers, and the clock,
                 reset and scan pins.
===============  =========================================================================

Every macro has a halo and a placement blockage in the channels next to it.
The macros are placed by script from queries, not from coordinates copied from
a run, and are snapped to the M4 tracks so that the router reaches every pin.
The weight SRAMs stand upright, because a quarter-turned fakeram had no pin
access in a trial route. The activation input registers are held in a
placement region between the middle banks, next to their pins, which keeps
the farthest within 30 um of its pin.

The pins are placed by interface on the edges below.

===========  =================================  =====  ============================================
Edge         Ports                              Pins   Layer and position
===========  =================================  =====  ============================================
West         ``act_*``                          130    M6, middle of the edge, about 17 um at two
                                                       tracks per pin
East         ``res_*``                          66     between the two accumulator pairs
South        ``wgt_*``, ``axi_*``, clocks,      185    a vertical layer
             resets, ``scan_*``
===========  =================================  =====  ============================================

The banks block M1 to M4 and M5 runs north-south, so the activation pins
cross the bank column on M6, in a band of the west edge that is kept free of
M6 straps. A gap between the second and third banks is the fallback.

10.3 Power, routing, clocks and scan
------------------------------------

The power grid uses M1 and M2 rails, M5 to M7 straps and an M8 and M9 mesh
at a pitch of 10.8 um, with the supply pins of the macro on M9. The M5 straps
also connect the M4 supply pins of the SRAMs. The four register-file SRAMs,
which draw the most current per area, have a grid of their own over the
macro and its halo, with M5 straps every 1.08 um and 0.576 um M6 straps
every 2.16 um joined to the core M7 straps, in place of the core M5 and M6
straps there. Signal routing uses M1 to M7 only.

The static IR drop must stay within 3% of 0.63 V (18.9 mV) per rail. For the
analysis each fakeram_256x64 is taken at 3 mW, each fakeram_256x128 at 5 mW
and each fakeregfile_128x64 at 4 mW, which are estimates.

The clock trees of ``clk`` and ``ctl_clk`` are built from the south clock
pins. The ``ctl_clk`` tree ends one delay step, about 25 ps at SS, after
the mean arrival of the ``clk`` tree, because hold into the core from the
control domain has no common clock path and carries the 20 ps of the
pin-skew rule (section 12), while hold from the core into the control
domain has the room to give. From release 1.6 the clock at every port
register is within 20 ps of the mean arrival of its interface, because no
tap loads the first four clock nets above a port register: no clock-gate
clock pin, no SRAM clock pin or SRAM tap buffer, and no buffer that drives
only such pins. Level 1 is the net at the register's clock pin, level 3 the
tree leaf that its branch hangs from and level 4 that leaf's parent. The
tree stage moves every such tap to a copy of its branch that starts on the
nearest free net above, buffer for buffer, so that the tap's arrival barely
moves, sizes again the driver of each cleared branch to bring its port
registers back to the mean, and removes clock buffers left with no load.
Release 1.4 had 16 gate taps on the leaf above the result valid register
(40.9 ps), and release 1.3 SRAM and gate taps on the parent of the weight
port branch (27.1 ps). From release 1.9 every clock leaf whose worst slew
at its registers exceeds 32.6 ps at SS, the tree builder's own aim, takes
the next size of the tree's buffer list before the SRAM taps, and a
resized leaf that clocks port registers is balanced again to its clock's
mean. Release 1.6's activation port leaves were BUFx4 and gave 28.3 ps of
clock slew at the registers at TT. The SRAM clock pins are clocked ahead of the
registers around them, by an amount set for each instance (section 11.4).
From release 1.10 every port branch that the tree stage sized is balanced
once more after the capture-gate feeds and the SRAM taps, which can load
it, and in ``electra_wce`` a branch whose registers all capture input ports
is aimed 5 ps early of the clock's mean rather than at it. The hold of
an input counts from the reference register's early arrival with no common
path (section 11.7), and at the mean the 128 activation inputs took about
three buffers each. In ``electra_wce`` the buffers that the placement's
repairs put in are also taken out before the tree stage's repairs, which
put back those that slew and setup need.

``scan_en`` drives one buffer placed at the pin, which drives the whole
scan-enable tree, spare flops included, so that the pin presents one
buffer input in the slow view. The tree is repaired at placement with the
port's case value lifted, in ``electra_wce`` with a quarter of the slew
limit in hand, and its buffers and inverters keep those sizes to the end,
because no later stage sees a transition on it.

Scan replaces every flop. Chain 0 holds the control domain, and chains 1 to 7
split the core domain's flops evenly, within one flop of each other. The
chains are stitched by location after placement and restitched after the
clock tree. From release 1.4 the restitching orders the flops along the
clock tree, branch by branch, and rotates each chain so that its ends stay
near the mean arrival, because nearly every link between two leaves of
different branches missed hold at FF (351 of 363 failing links in a trial
build of the run 20 record).
No chain crosses between the two clocks.

In release 1.0 (run 9) chain 0 held 212 flops and chains 1 to 7 held 1,197
or 1,198. The release 1.1 ECO adds its 9 control flops to chain 0 (221 flops)
and spreads its 41 core flops over chains 1 to 7, which then hold 1,203 or
1,204 flops, from the chain report of the ECO database. Release 1.2 is
stitched anew from its own placement. Chain 0 holds 221 flops, chains 1, 3
and 5 hold 1,203 and chains 2, 4, 6 and 7 hold 1,204, from the chain report
of the final database. A chain of odd length returns its pattern inverted,
because each scan flop passes on its inverted output.

10.4 Spare cells and revision cells
-----------------------------------

A fix made after the base layers are committed can use only cells that are
already placed, so the layout carries spare cells in clusters on a regular
grid, and the REVISION field of the ID register comes from tie cells that
metal alone can reselect (Interface Specification, section 4.7). The mix of
one cluster is given below with the reason for each cell. The netlist's own
statistics guided it: inverters are 22% of the synthesized cells, and the
logic is mostly AND-OR and OR-AND gates, of which the AOI22 and OAI22 spares
are the inverting forms that two spares can rebuild.

=====================  =====  =================================================
Cell                   Count  Reason
=====================  =====  =================================================
INVx1, INVx2           1, 1   polarity of a moved signal, at two strengths
BUFx2, BUFx4           2, 1   slew and fanout on a rerouted or lengthened net
HB1xp67, HB3xp67       2, 2   hold on a new path, 10 and 22 ps at FF (light load)
NAND2x1, NAND3x1       1, 1   an enable, a flag or a term of a compare
NOR2x1, NOR3x1         1, 1   the same in the other polarity
AOI22x1, OAI22x1       1, 1   a select of a mux, or an AND-OR term
XOR2x1, XNOR2x1        1, 1   a bit of an equality compare or a toggle
SDFHx1                 1      a register bit, the design's scan flop, on ``clk``
TIEHIx1, TIELOx1       1, 1   the ties that hold every spare input
=====================  =====  =================================================

Seven of the eighteen functional spares of a cluster are buffers or delay
cells. From release 1.6 a cluster holds two delay cells of each size, so
that the first fix that takes one from a cluster leaves every cell's reach
as it was (release 1.5 took both delay cells of one cluster and missed the
reach by 11.9 um). In a metal-only change every buffer that the repairs need must be a
spare: the release 1.1 clamp, a register field and a compare of 715 cells,
needed 31 hold and 42 slew buffers, about one for every ten cells, and hold
stood at -14.9 ps at FF before repair. A late fix of a few gates near one
cluster therefore finds its buffers in that cluster and the next. The metal-
only rehearsal of revision 0x02 used one NAND2 and one HB3 delay cell on
the layout of release 1.4, where its new path missed hold by 12.8 ps at FF
before repair (run 20 record), and release 1.5 made the same change
(section 10.5).

The grid has a pitch of 21 um and is anchored 4 um east of the activation
register region and on the centre line of the activation pins, so that one
cluster serves the activation registers. Each grid point takes the nearest
spot of two rows that lies within 7 um and clear of fixed cells, of the
macros and their 2 um halos, of placement blockages and of the port-register
bands (the activation region, and 8 um deep strips 2 um beyond the result
pins on the east edge and the south pins). A point with no such spot is
dropped. The four clusters nearest the control registers carry two more
flops each on ``ctl_clk``, for a fix of STATUS, LAYER or SIZE. This gives
37 clusters and 748 cells (85.5 um2), of which 45 are flops (8 on
``ctl_clk``). Every standard cell must lie within 30 um (Manhattan, cell
centre to spare centre) of one free spare of each type of the mix, both
with every spare free and after one cell of each delay size has been taken
from every cluster, and ``make check-spare-reach`` measures both on the
final layout. The spare check holds every cluster to the counts of its
mix.

The spares go in after global placement and ahead of scan stitching. Logic
spares and tie cells are placed FIRM, held by dont_touch and kept out of
every repair, and their tie nets are held too. Their outputs stay open. The
spare flops are placed FIRM but not held, because a held flop stops the
clock tree builder. They hang on their clock's tree, with D tied low and SE
on the scan-enable tree, and are stitched into the chains, so that a flop taken by a
fix is already clocked, balanced and tested. A check at the end of every
layout stage finds every spare and revision cell by name, with its cell,
place, orientation and tie pins unchanged. Instance names begin with
``spare_``, the cluster and the type (``spare_c05_nand2``), and the hold
buffer count leaves them out.

The eight REVISION bits each have a TIEHIx1 and a TIELOx1, instantiated in
``wce_revision`` so that synthesis keeps the read path, and placed side by
side next to the read-path gate of their bit. The bit's net joins one cell
of the pair, and the other cell's output is open.

10.5 Metal-only ECO of revision 0x02
------------------------------------

Release 1.5 is revision 0x02 (Interface Specification, erratum 13.1) made
from spare cells and the revision tie cells on a copy of release 1.4's
final database (``make eco``), with no cell added, removed, resized or
moved. The ECO starts only from a base whose GDS, netlist and abstract have
the SHA-256 of the base release's manifest. While a change is in hand the
sources stay those of the base, so that make builds it, and the change's
RTL and benches are a patch that make applies to a copy. Release 1.6 took
revision 0x02 into the sources, so the patch and change list of release
1.5 are gone from the tree, and the flow waits for the next change on
release 1.10's database (``eco/README.rst``).

The change list has a function part, the logic and revision edits, which
finds its gates by the registers around them, takes the nearest free spare
of each type and moves pins between nets. It may have a physical part of
clock and scan-enable moves. The nets whose pins change are routed again
inside an incremental session, and every other wire stays. Hold and slew
are then repaired from spares in rounds, each ending with the sign-off's
timing of the round's layout. A round reads the sign-off's parasitics of
the layout it starts from and repairs every end that lies below the hold
target of section 11.1 plus the offset between its own reading and the
sign-off's at the worst ends, and that the change made more than 0.5 ps
worse than the base, or that misses hold. A repair puts a spare delay cell
in front of the end's pin, the HB3xp67 where more than 15 ps lack, and a
spare BUFx4 in front of a pin over its slew limit. The rounds stop when one
finds nothing, or after three.

The ECO writes its own spare, revision and scan lists from the base's lists
and its edit log, and the hand-off spare list marks each used spare with
its new function. The reach of section 10.4 is then measured to free spares
only. Release 1.5 took six spares (a NAND2x1 and five delay cells) and
missed the 30 um reach at 708 cells, 41.9 um at most, because a cluster
held one delay cell of each size; from release 1.6 a cluster holds two
(section 10.4). The ECO has its own sign-off configuration for each grade,
whose frozen check keeps the base layers (the same cells in the same
places, fill too), the pins and the outline of release 1.4, and whose
equivalence check compares the routed netlist with a synthesis of the
patched RTL. The mask change list compares every GDS
layer with release 1.4's and shows that no layer below the first metal
changed.

10.6 Physical plan of electra_wce_1ch
-------------------------------------

``electra_wce_1ch`` is built by the same flow as ``electra_wce``
(``make BLOCK=electra_wce_1ch``, into ``build/electra_wce_1ch``), with
its own outline, macro and pin plans, floorplan check, activation region,
clock-tap order and layout targets. Everything else in sections 10.1 to
10.4 holds for it: the halos and channel blockages, the snapping of every
SRAM to the M4 tracks, the power grid with the accumulators' own grid and
the activation band free of M6 straps, signal routing on M1 to M7, the
clock rules, eight scan chains with chain 0 on ``ctl_clk``, and the spare
mix and grid rule.

10.6.1 Outline
~~~~~~~~~~~~~~

The derivative holds the seven SRAMs below, of the sizes of section 10.1.

=======================  ================  =====  ===============
Macro                    Size (um)         Count  Area (um2)
=======================  ================  =====  ===============
fakeram_256x64           16.72 x 42.0      4      2,809.0
fakeram_256x128          16.72 x 84.0      1      1,404.5
fakeregfile_128x64       8.36 x 33.6       2      561.8
Total                                      7      4,775.2
=======================  ================  =====  ===============

The core is sized for 53% starting utilization of the block's own
synthesis (section 9) and its SRAMs, at 1.5 to 1 with the long sides west
and east, and is then set on whole sites (0.054 um) and rows (0.270 um).
The die margin is that of ``electra_wce``, 1.08 um on each side. The
derivation is given below.

==================================  ==========================================
Step                                Value
==================================  ==========================================
Standard cells, scan flops          4,330.9 um2
Macros                              4,775.2 um2
Core at 53%                         (4,330.9 + 4,775.2) / 0.53 = 17,181 um2
Aspect ratio 1.5 to 1               107.02 x 160.54 um
Core, on the site and row grid      107.028 x 160.380 um (1,982 sites by 594
                                    rows, 17,165 um2, ratio 1.4985)
Starting utilization                9,106.1 / 17,165 = 53.05%
Die, with the pin margin            109.188 x 162.540 um (17,747 um2)
==================================  ==========================================

The die lies within the 18,000 um2 that the derivative's limits allow. The
floorplan check holds the utilization at the floorplan, tap cells
included, between 52% and 55%, and read 53.5% in run 26.

10.6.2 Floorplan
~~~~~~~~~~~~~~~~

The four phase banks are 168 um tall in one column, more than the
160.38 um west edge, so they stand in two pairs at the north-west and
south-west corners. Each pair is two columns wide, with EE and EO in the
north and OE and OO in the south, and EE and OE at the west core edge.
Every bank is mirrored with its pins facing east. The columns stand 4 um
(two halos) apart, as stacked banks do, and the channel between them is
blocked. The outer column's pins reach the logic over the inner
column on M5 and M6, which the banks leave free, because a bank obstructs
M1 to M4 only. The two pairs take 84.0 um of the west edge and leave
76.4 um between them, which takes the activation pins, their input
registers, the scatter and the input window. The regions are listed
below.

=========================  ====================================================
Region                     Contents
=========================  ====================================================
North-west corner          Phase banks EE (west) and EO (east), 37.44 x 42.0 um
                           with the channel, pins facing east
South-west corner          Phase banks OE (west) and OO (east), placed alike
West middle                Activation input registers in a placement region
                           that starts at the west core edge, scatter and
                           input window
North edge                 Weight SRAM, upright, centred between the inner
                           bank column and the accumulators, pins facing west
North-east corner          The two accumulator SRAMs, stacked 4 um apart
                           (71.2 um), pins facing west
=========================  ====================================================

Only the activation input registers are held in a region. No bank stands
beside the activation band, so the region starts at the west core edge,
and it reaches east only as far as it must to hold three times the
registers' area. The first activation register lay at most 17.2 um from
its pin after placement in run 26, against the 30 um of section 11.2.

The weight SRAM stands at the north edge, so that the whole south edge
east of the south-west pair is left to the pins. Like every SRAM of both
blocks it stands upright. A quarter-turned SRAM would lay its M4 pins
along an edge that the router cannot reach.

The accumulator SRAMs stand 0.036 um west of the east core edge, at
x 99.712 um, the first place at which their pin column lies a third of an
M5 pitch (0.016 um) east of an M5 track. Their 213 pins are 0.024 um
squares 0.158 um apart in one column. Against the core edge an M5 track
ran 0.004 um from that column, and in the first route of run 26 the router
stacked its vias up that track and left 581 violations at the pins. The
accumulators of ``electra_wce`` stand at the same phase at their core
edge, and there the router leaves each pin west on its own M4 track.

The core M7 straps are laid at an offset of 3.016 um, which puts both the
``VDD`` and the ``VSS`` strap over the accumulators, 1.584 and 2.288 um
from their west edge, as in ``electra_wce``. The accumulators' own grid
ends at M6 and reaches the core grid through these straps. At the offset
of ``electra_wce`` the ``VSS`` strap stood in their halo, and the first
sign-off of run 26 found a ``VSS`` drop of 8.74% (61.2 mV) at the row 0
accumulator.

10.6.3 Pins
~~~~~~~~~~~

The pins are placed by interface on the edges below.

===========  =================================  =====  ============================================
Edge         Ports                              Pins   Layer and position
===========  =================================  =====  ============================================
West         ``act_*``                          130    M6, middle of the edge between the bank
                                                       pairs, 16.6 um at two tracks per pin
East         ``res_*``                          66     M4, centred on the 89.2 um of edge below
                                                       the accumulators, 12.7 um at four tracks
                                                       per pin
South        ``axi_*``, ``ctl_clk``,            168    M5, from the south-west bank pair to 16 um
             ``ctl_rst_n``, ``wgt_*``,                 short of the south-east corner
             ``clk``, ``rst_n``
South        ``scan_*``                         17     M5, the last 16 um of the edge
===========  =================================  =====  ============================================

10.6.4 Clock tree
~~~~~~~~~~~~~~~~~

The tree is built as in sections 10.3, 11.4 and 11.5, with the SRAM clock
taps in a later place. In ``electra_wce`` they move before the scan chains
are restitched and the port-register nets cleared again, as in release
1.6, so that its layout stays. In the derivative they move after that last
clearing, and the clock buffers that the moves leave with no load are
removed after them. In release 1.6 the clock-gate step, which runs after
the SRAM taps, moved 24 late clock gates onto the net that fed the tap
buffers of phase banks 0 and 1, and that load took most of the banks'
advance (run 26 record, section 4). Moved last, the SRAM taps step past
such a net.

The clearing of the port-register nets runs in up to three rounds. A copy
made by an earlier pass can carry port registers once the chains are
restitched, and a tap that was moved onto it is then moved again, onto a
copy of that copy. The tree stage fails if a tap is left after the third
round.

The layout stages repair setup toward +30 ps at 1,000 ps, the sign-off
goal of the derivative's grade, because release 1.6's routed sign-off came
out 14 ps above the 25 ps that its stages aimed at. The hold targets are
those of ``electra_wce``.

The hold stage repairs ``res_data*``, ``res_valid``, ``act_ready`` and
``wgt_ready`` to 24 ps more hold than the constraints ask. In a parent of
sixteen copies the parent's flops are clocked at each copy's mean register
arrival, and the result registers launch about 30 ps before that mean.
Without the margin these outputs had +28.9 ps of hold alone and -1.40 ps
in the parent.

10.6.5 Targets
~~~~~~~~~~~~~~

The targets of the derivative that differ from those of ``electra_wce``
are listed below. Every other target of release 1.6 holds for it as for
``electra_wce``: the port budgets, hold of at least +5 ps in both modes,
SLVT at most 6.0%, the port-register skew and taps, ``scan_en`` at most
5 fF in the slow view, eight balanced chains, the spare reach, the hold
of sixteen copies in a parent, the hand-off constraints and the equivalence
of the routed netlist.

=======================================  =======================================  ================================
Target                                   ``electra_wce_1ch``                      ``electra_wce``, release 1.6
=======================================  =======================================  ================================
Setup, ``func``, SS                      at least +30 ps at 1,000 ps              at least +30 ps at 909 ps
Slow view ``clk`` minimum period         reported, at most the 1,000 ps period    at most 900 ps
SRAM derate study, with OCV              every class at least 0 ps at 1,000 ps    the same at 909 ps
Standard-cell leakage                    at most 400 uW at SS, given at TT        at most 600 uW at SS
Power on the workload, TT                reported with its breakdown against      at most 104 mW at 1.0 GHz
                                         ``electra_wce``'s 98.99 mW
Static IR drop                           goal at most 1.80% of 0.7 V, with the    at most 3% per rail, goal 1.80%
                                         parent's share in mV                     in the 1.1 GHz grade
Hold buffers                             at most 4.0% of the standard cells,      at most 1,400
                                         derived class by class (run 26 record)
Die area                                 at most 18,000 um2                       fixed at 24,748 um2
Hand-off views                           load beside release 1.6's with no        abstract byte-equal to release
                                         clash of names                           1.3's
Views of two builds                      equal byte for byte                      equal to the release 1.6
                                                                                  manifest
=======================================  =======================================  ================================

Run 26 met every target above but two, the spare reach and the
``scan_en`` load of section 10.6.6. Run 28, the layout of release 1.8, met
every target, and its figures stand in its record, section 3.1. From
release 1.10 the derivative's sign-off configuration holds its setup and
hold targets as goals, beside the drop goal.

10.6.6 Spares and scan
~~~~~~~~~~~~~~~~~~~~~~

The spare grid of section 10.4 keeps its pitch of 21 um. On the
derivative four of its points fall on the bank pairs. In release 1.7 they
were dropped, as in ``electra_wce``, and five cells at the north edge
between the north-west bank pair and the weight SRAM lay up to 30.9 um
from a free spare inverter. In release 1.8 a dropped point's cluster goes
to the nearest free rows, unless a placed cluster lies within a quarter
pitch (5.25 um) of that spot, since both would serve the same cells. Two
clusters are added that way, east of each bank pair, which gives 33
clusters of 668 cells, 41 of them flops, and a reach of 27.1 um on the
final layout. A grid of 19 um, tried in release 1.7, reached every cell
within 21.1 um but changed the clock tree, and that layout missed the
hold-buffer bound and the port-register skew. The setting
``spare_move_dropped`` of the block's settings selects the rule, and it is
off for ``electra_wce``, whose layout stays that of release 1.6.

Chain 0 holds the 229 flops of ``ctl_clk``, and chains 1 to 7 hold 930 or
931 flops of ``clk``.

``scan_en`` drives one root buffer placed at the pin, as in
``electra_wce``. In release 1.7 the tree stage's electrical repair then put
a second buffer (``rebuffer1``) on the port net beside it and moved the
root, upsized to BUFx12f, about 57 um from the pin, so that the pin
presented 8.97 fF in the slow view against the target of 5 fF. In release
1.8 the scan-enable step marks the port net and its root buffer
dont_touch (setting ``scan_root_held``), and the pin presents 1.27 fF.
The own check ``make check-scan-en-load`` holds both blocks to 5 fF.

11. Timing budgets
==================

11.1 Margins
------------

Both clocks are timed with parasitics extracted from the routed design, at
the slow corner (SS, 0.63 V, 100 C) and the fast corner (FF, 0.77 V, 0 C).
The margins are listed below.

=====================================  ===============  ===============
Margin                                 Setup            Hold
=====================================  ===============  ===============
Uncertainty, ``clk`` and ``ctl_clk``   30 ps            8 ps
Uncertainty between the two clocks     50 ps            28 ps
On-chip variation                      5%               5%
SRAM timing arcs, added derate         10%              10%
=====================================  ===============  ===============

The SRAM derate is added because the SRAM Liberty views are typical-only.
It applies to the SRAMs' delay arcs (0.90 early, 1.10 late) and to their
setup and hold check arcs (1.10 on each) in both modes and at both
corners. The uncertainty between the clocks includes the pin skew
allowance of section 12.

11.2 Ports
----------

The port budgets are the specification's, against the mean clock arrival at
the port registers, and they are the same absolute delays in both speed
grades. The time left inside the macro is derived below as the period less
the external delay, the setup uncertainty and, for inputs, about 20 ps of
register setup (SS, LVT), at 1.0 GHz and at 1.1 GHz. It is an estimate, and
it is further reduced by the 5% derate and by the skew of the port register
against the mean.

=================  =========  ============  ===============  ===============  ===============  ===============
Interface          Clock      In / out      Input, 1.0 GHz   Output, 1.0 GHz  Input, 1.1 GHz   Output, 1.1 GHz
=================  =========  ============  ===============  ===============  ===============  ===============
Activation         clk        650 / 650     about 300        320              about 209        229
Weight             clk        450 / 450     about 500        520              about 409        429
Result             clk        500 / 500     about 450        470              about 359        379
AXI4-Lite          ctl_clk    900 / 900     about 1,050      1,070            about 868        888
``rst_n``          clk        500           about 450                         about 359
``ctl_rst_n``      ctl_clk    1,000         about 950                         about 768
=================  =========  ============  ===============  ===============  ===============  ===============

All values are in ps. Scan pins and every other port get half a period of
their clock at 1.0 GHz, which is more than half of the 1.1 GHz period. The
activation input leaves about 209 ps at 1.1 GHz for the wire and buffers
from the west pins to the first register, so that register is placed within
30 um of the pins. From revision 0x03 ``act_valid`` also decides
``act_ready`` for the next cycle through two or three gates (a beat
transferred in this cycle), and that path shares the same budget. The 450 ps of ``res_ready`` must reach every copy of
``res_ready_q``.

11.3 Internal paths
-------------------

The advance enable has one cycle from its source registers through the AND,
its buffer trees and the clock gates' enable pins, and that cycle is fixed.
At SS and 1.0 GHz this is 1000 ps less 30 ps uncertainty, about 70 ps
clock-to-output of the source copy and about 50 ps of enable setup at the
gate, which leaves about 850 ps, and 91 ps less at 1.1 GHz. The gate is clocked ahead of its gated
registers by the insertion delay of its own sub-tree, and that delay and the
5% derate also come out of the 850 ps. The SRAM enables take the same path
with 55 ps of setup (50 ps in the typical view, plus 10%).

An SRAM read returns data 218 ps after the clock edge in the typical view,
240 ps with the added derate, which leaves about 710 ps to the next register.
The multiplier stage has about 880 ps after clock-to-output, setup and
uncertainty for the estimated 770 ps multiplier at 1.0 GHz. All figures in
this paragraph are estimates. On the layout of release 1.3 (run 18) the
advance enable into the SRAM enables has +340.7 ps of setup at SS at 909 ps
in the sign-off constraints and into the clock-gate enables +271.9 ps, and
+431.7 and +362.9 ps at 1.0 GHz. The run 18 record lists every class.

11.4 SRAM clock schedule
------------------------

Every SRAM input must meet the view's 50 ps of hold plus the 8 ps hold
uncertainty, while its data comes from a register one short hop away with
about 30 ps of clock-to-output at FF. Clocked with the registers around
them, these inputs missed hold at FF by up to 26 ps without buffers. Each
SRAM clock pin is therefore clocked earlier than the registers that launch
into it and capture from it. An earlier clock costs the macro's input setup
and gains its input hold and its output setup.

The advance is set for each instance once the tree is built. The tree
builder gives each SRAM clock pin a leaf buffer of its own, and that leaf is
fed from higher up its own branch, half a level at a time (first through a
delay buffer beside the leaf, then directly). A step is kept while the
setup of the macro's inputs at SS stays at or above the reserve, and the
steps end once their hold at FF without buffers reaches 8 ps and the setup
of the paths from the read data is at or above the reserve. Both are read
on the placement estimate before any repair, with the SRAMs' setup side
timed as the SRAM derate study times it (late delay 1.5026 and setup check
1.7076 times the typical view). The reserve is 30 ps at 909 ps, the 1.1
GHz grade's setup goal (25 ps, the layout's setup target, up to release
1.6). From release 1.9 the taps are set after the gate taps of section
11.5 and the last clearing of the port registers' clock nets (section
10.3), so that no later step loads their nets. Because the tap is taken as low in the branch as the hold
and the read allow, the common clock path that a separate branch loses
under the 5% derate stays small. The register files' ``wclk`` and ``rclk``
are set apart. Writes are bounded by the reserve, and reads, whose setup
exceeds 400 ps, only by the hold target. Only the macro clock pins move. The
flops and the clock gate of each phase-bank wrapper's read hold register
(``hold_q``, ``holding_q``, ``returned_q``, ``u_hold_gate``) stay on the
register tree, because taken early with the macro they would lose hold into
the input window and setup at the gate's enable.

The steps taken in release 1.3 are listed below, from the clock-tree stage of
run 18. A step of n+d feeds the leaf from n levels higher through a delay
buffer. Read setup is that of the paths from the macro's read data.

================================================  ======  ========  ========  =============  =============  =============
Clock pin                                         Step    Advance   Advance   Input hold     Input setup    Read setup
\                                                         FF (ps)   SS (ps)   FF (ps)        SS (ps)        SS (ps)
================================================  ======  ========  ========  =============  =============  =============
``g_bank[0]`` phase bank ``clk``                  1       13.8      22.9      -5.0, 8.9      194.8, 174.3   328.3, 351.2
``g_bank[1]`` phase bank ``clk``                  1       25.9      47.6      -7.8, 18.0     220.5, 178.2   334.8, 382.4
``g_bank[2]`` phase bank ``clk``                  2+d     30.0      51.4      -16.5, 13.6    256.5, 195.7   388.6, 439.9
``g_bank[3]`` phase bank ``clk``                  2+d     34.5      62.4      -15.0, 19.5    240.3, 187.7   366.1, 428.5
Slice 0 weight SRAM ``clk``                       1+d     14.1      19.8      11.6, 25.7     316.2, 299.1   13.6, 33.4
Slice 1 weight SRAM ``clk``                       2+d     33.1      57.0      -23.4, 9.7     426.8, 365.3   -1.3, 55.7
Slice 0 row 0 register file ``wclk``              1+d     1.5       1.9       -10.8, -9.3    29.3, 27.7
Slice 0 row 0 register file ``rclk``              none    0         0         14.2           412.4          459.2
Slice 0 row 1 register file ``wclk``              none    0         0         -25.7          34.1
Slice 0 row 1 register file ``rclk``              1       15.0      25.2      5.4, 20.4      422.7, 400.2   455.4, 480.6
Slice 1 row 0 register file ``wclk``              none    0         0         -23.6          43.2
Slice 1 row 0 register file ``rclk``              2+d     25.4      45.1      -11.0, 14.4    426.5, 389.0   436.3, 481.3
Slice 1 row 1 register file ``wclk``              1+d     3.2       4.2       -35.7, -32.6   31.0, 27.3
Slice 1 row 1 register file ``rclk``              2       45.7      82.1      -23.9, 21.8    444.9, 373.8   427.0, 509.1
================================================  ======  ========  ========  =============  =============  =============

The hold and setup columns give the worst input of each clock pin before
and after its steps. The register files' write ports stay short of the hold
target, because their setup is at the reserve, and their write data take
the hold padding of section 11.6.

11.5 Clock-gate branches
------------------------

The tree builder balances a clock gate's branch against the free branches
only coarsely. A gate whose registers arrive more than 25 ps after the mean
of the ``clk`` registers at SS is moved up its own branch once the tree is
built, half a level at a time, until its branch is within the 25 ps. Only
the gate's clock pin moves, and the phase banks' read hold gates stay in
place (section 11.4). From release 1.6 a step that would put a gate on one
of the port registers' clock nets (section 10.3) is not taken, and a gate
that clocks port registers is judged on the midpoint of its early and late
arrival, as the mean of the clock is. On a layout of run 17 the active weight registers of
slice 1's multiplier array arrived 29 ps after the shadow registers that
load them, and their hold took 336 buffers. In run 18 ten gates moved, by
one or two half-levels, the multiplier arrays' active and shadow gates and
those of the inverse transform, the scatter's first queue and two
input-window rows among them.

From release 1.9 a step is also refused when it makes an SRAM clock pin,
or the first register of a gate moved before, more than 3 ps later at SS.
In release 1.6 the step hung 24 late gates on the net that fed the SRAM
taps of phase banks 0 and 1 and took about 46 ps of their advance. The
entry gates of the activation input buffer (``u_scatter.g_buffer[0]`` and
``g_buffer[1]``), which capture straight from the activation port
registers, are fed from the first clock net above the port-tap levels
through a copy of the buffer that drives level 4 there, and are not moved
by the step. In release 1.6 the gap between that capture clock and the
port registers' clock took about 100 hold buffers.

The root buffer of ``clk`` is driven from the pin by a buffer placed at the
pin, so that the pin's capacitance is that of one buffer input (1.34 fF in
the slow view) wherever the tree builder puts the root.

11.6 Hold padding on short branches
-----------------------------------

Most SRAM data inputs need delay on their shortest path for the view's
50 ps of hold. Padding the net at the pin also delays the longest path into
it, and on the register-file write data that put two buffers (about 52 ps at
SS) behind the accumulator's adder. Before routing, each SRAM input that
misses hold at FF on the placement estimate therefore gets its delay at the
last pin of its shortest path whose setup slack pays for it (the reserve
plus 2.2 times the padding at FF), such as an adder's operand input, which
the carry path does not pass. From release 1.4 the padding uses the kit's
delay cells sized to each miss and runs up to four passes, so that a second
short path into the same pin is padded too, and it aims 5 ps above the hold
target, because the routes took a median of 3 ps (a tenth of the pins 6 ps
or more) from the phase-bank write data against the placement estimate. The
hold stage after routing pads what remains at the pins, with delay cells
except on the activation inputs (section 11.7).

From release 1.6 the padding goes in before the tree stage's setup repair,
so that the repair sees the setup that the padding takes. In release 1.4
it came after, left the register-file write data below the stage's
target, and the global-route repair met that by sizing the whole design,
which made 15.3% of the cells SLVT (section 11.8).

11.7 Activation input window
----------------------------

The hold of an input port counts from the early arrival of the budget's
reference register, and its capture register's late arrival carries no
common path, so an activation input at FF needs about 25 ps of padding
(``act_data[40]`` in a trial build of the run 20 record: reference clock
173.0 ps, capture 208.7 ps).
At 909 ps the window between that hold and the setup at SS is a few ps
short of both layout targets on many activation inputs, which sets the
design's worst hold and worst setup. The routed repair pads those inputs
with plain buffers only, because on one trial layout the delay cells' slow
edges at the register pins took their setup at SS from +55 to +10 ps (run 20 record).

11.8 Threshold voltage
----------------------

Synthesis maps to LVT and SLVT cells. Placement and every electrical repair
add no SLVT cell, and the setup repairs of the tree and global-route stages
may use SLVT. Before detailed routing every SLVT cell, the one with the
most slack first, takes its LVT twin and keeps it while the worst setup
path through the cell keeps 40 ps at SS, the stages' 25 ps target plus
15 ps for the routes and the hold stage. Every stage writes its SLVT count
(``make vt-trace``). SLVT cells leak about ten times their LVT twins at SS,
and the standard cells' leakage at SS must stay within 600 uW, which
allows about 5.7% SLVT cells.

12. Clock pin skew
==================

Paths between ``clk`` and ``ctl_clk`` are timed from the two clock pins, so
their slack depends on how far apart the two clocks arrive at the pins. A
``ctl_clk`` that arrives 40 ps late turns 5 ps of hold slack on a path from
the core into the control domain into a 35 ps violation. An early
``ctl_clk`` takes the same amount from the hold slack of the command paths into
the core and from the setup slack of the event paths into the control domain.

The macro is therefore signed off with a maximum skew of 20 ps, of either
sign, between the arrivals of ``clk`` and ``ctl_clk`` at its pins. The 20 ps is
added to the setup and the hold uncertainty of every path between the two
clocks, at both corners (section 11.1). The integrator must keep the arrival
difference within 20 ps at every engine (section 13).

13. Integration
===============

The hand-off views are the GDS, the LEF, the netlist, SPEF and the Liberty
timing models at the slow and fast corners, with the run records. Sixteen
copies must be placeable from these views alone. The rules below apply at every engine:

- ``ctl_clk`` must be ``clk`` divided by 2, with every rising edge of
  ``ctl_clk`` on a rising edge of ``clk``.
- The arrival of ``clk`` and ``ctl_clk`` at the two pins must differ by at
  most 20 ps, of either sign, at the slow and the fast corner.
- ``rst_n`` must be synchronous to ``clk`` and ``ctl_rst_n`` to ``ctl_clk``.
- ``scan_en`` must be 0 in functional operation.
- The result consumer must follow the one-cycle ready latency, and a
  broadcast activation stream must reach every engine exactly once per beat.
- The static IR drop inside the macro is budgeted at 3% per rail from its M9
  supply pins, and the drop of the SoC grid up to those pins adds to it.

The port-level form of these rules is given in the Electra-WCE Interface
Specification, section 12.

14. References
==============

The following documents were used for the arithmetic and the buffering. Both
are written in Chinese, and the titles are given in translation.

- Niu Chaoxu and Sun Haijiang, "Design and implementation of a convolutional
  neural network accelerator based on the Winograd algorithm on FPGA",
  Chinese Journal of Liquid Crystals and Displays, 2023, no. 11. Section 2
  (Winograd transform), section 4.1 (8-bit symmetric quantization), section
  4.2 (input buffer reuse).
- Su Zipei, Yang Xin, Chen Dihu and Su Tao, "Design of a CNN accelerator
  based on a 3D scalable PE array", Computer Engineering and Science, 2021,
  no. 3. Section 3.2 (reuse of window data as the window slides).

15. Revision history
====================

The releases of the engine are listed below.

=======  ===========================================================================
Release  Changes
=======  ===========================================================================
1.0      First release.
1.1      Programmable upper clamp on the results, set by the LAYER fields CLAMP and
         CLAMP_MAX (section 3.4). The clamp threshold is computed at layer start
         and captured with the layer configuration (sections 4.2 and 8), and the
         result port selects CLAMP_MAX by comparing the sum with it. ID reads the
         revision 0x01 in bits 15:8. With CLAMP at 0 the results are those of 1.0.
         The change is made as an ECO on the 1.0 layout.
1.2      The function of 1.1, merged into the RTL, in a new layout at the same
         pins, outline and abstract. The SRAM clock pins are clocked early
         (section 11.4), hold is repaired on the extracted routes only, and the
         scan chains are stitched anew (section 10.3).
1.3      The function of 1.1 in a new layout at the same pins, outline and
         abstract, signed off at 1.1 GHz and 1.0 GHz (sections 8 and 11.2). The
         layout stages time the SRAMs' setup as the derate study does, the SRAM
         taps also serve the read data, late clock-gate branches are moved up
         (section 11.5), SRAM inputs get hold padding on their short branches
         (section 11.6), the ``clk`` pin has a buffer of its own, and the
         register files have a denser grid (section 10.3).
1.4      The function of 1.1 in a new layout at the same pins, outline, abstract
         and speed grades, with 674 spare cells in clusters on a grid and the
         REVISION bits from tie cells that metal alone can reselect (section
         10.4), and a metal-only rehearsal of revision 0x02 (section 10.5). The
         scan chains follow the clock tree (section 10.3), and hold padding uses
         the kit's delay cells (sections 11.6 and 11.7).
1.5      Revision 0x02, made in metal only from spare cells on the layout of 1.4
         (section 10.5). A core reset no longer hides the end of a layer whose
         last result beat has left (Interface Specification, erratum 13.1), and
         REVISION reads 0x02. Base layers, pins, outline and abstract are those
         of 1.4.
1.6      Revision 0x02 merged into the sources, in a new layout at the pins,
         outline and abstract of 1.5. SLVT cells are swapped back to LVT
         before the routes (section 11.8), no tap loads the port registers'
         clock nets (section 10.3), ``scan_en`` drives one root buffer, and
         each spare cluster holds two delay cells of each size (section
         10.4).
1.7      A second block, ``electra_wce_1ch``: the engine at ``OUT_CHANNELS`` =
         1 under its own top, with seven SRAMs and its own outline, floorplan,
         pins, clock tree, chains and spares (section 10.6), in one speed
         grade, 1.0 GHz. Its SRAM clock taps move after the last port-tap
         clearing (section 10.6.4). The RTL of ``electra_wce`` does not
         change, and its layout and views are those of 1.6.
1.8      ``electra_wce_1ch`` laid out anew at its outline and pins, with spare
         clusters for the grid points on its banks and the ``scan_en`` port
         net and root held (section 10.6.6). One testbench serves both
         blocks. ``electra_wce`` keeps the views of 1.6.
1.9      ``electra_wce`` laid out anew from the placement of 1.6 at its pins,
         outline and abstract. The gate taps are guarded and the activation
         input buffer's entry gates fed from above the port-tap levels
         (section 11.5), slow clock leaves are upsized (section 10.3), and the
         SRAM clock taps follow the last port-tap clearing with a 30 ps
         reserve (section 11.4). ``electra_wce_1ch`` keeps the views of 1.8.
1.10     Revision 0x03 in both blocks, each laid out anew at its pins, outline
         and abstract. ``act_ready`` is decided from the transfer itself, so it
         stays high in every cycle without one, and CORE_RESET shows every core
         reset, one cycle long included (Interface Specification, errata 13.2
         and 13.3). The SRAMs' setup and hold check arcs carry the 10% derate
         in the constraints (section 11.1). The scan-enable tree is repaired
         with the port free and held, every balanced port branch is balanced
         once more at the end of the tree stage, and ``electra_wce`` aims its
         input branches 5 ps early and takes out the placement's repair
         buffers before the tree stage's repairs (section 10.3).
=======  ===========================================================================
