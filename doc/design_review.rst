=========================
Electra-WCE Design Review
=========================

1. Method
=========

The plan was reviewed against the requirements alone, by reading it and by
working concrete cases through it step by step. The stride-2 split was checked
by random simulation of 2,000 windows against direct convolution, and the
area, the macro fit, the SRAM read timing and the advance-enable budgets were
recomputed and found to hold. Finding R10 came from a second review of the
plan. Finding R11 came from a reading of the timing of run 7, after the RTL
freeze, and the SRAM derate study that followed it (run 8 record). The table in section 2 keeps the results, and the fixes are part of the
Electra-WCE Specification.

2. Findings
===========

Every finding is listed below with its failing case, its severity, the fix
and the test or run that covers it. Testbench runs are named by their
``test=`` setting.

.. list-table::
   :header-rows: 1
   :widths: 5 42 8 25 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The phase-bank half was chosen by the parity of the input channel. In a
       stride-2 layer with 3 input channels, band (row 0, channel 2) and band
       (row 1, channel 0) both fall in half 0, one after the other. The
       incoming band then overwrites words that are still being read, or its
       load is serialized at 2.43 cycles per tile. A layer with one input
       channel is never double-buffered.
     - high
     - A band toggle bit flips with every band received and travels with the
       band to the sequencer (Specification, section 5.1).
     - ``test=shapes``, layers of 1 and 3 input channels at both strides,
       bit-exact, with cycles per tile reported.
   * - R2
     - SRAM read data was registered outside the advance enable. At stride 1 a
       stall in the cycle after an accumulator read lets the next read
       replace sum(k) by sum(k+1), so tile k is added to the wrong partial
       sum. The phase banks and weight SRAMs fail in the same way.
     - high
     - Every read is consumed exactly once. Each bank has a one-word hold
       register on its read port, and accumulator and weight reads happen
       only on advance, with wrappers that hold the read data while idle
       (Specification, section 5.3).
     - ``test=stalls``, with a directed stall in the cycle in which each kind
       of SRAM returns data, and random stalls.
   * - R3
     - One port per bank limits narrow layers. At stride 2 and 64 outputs the
       reads take 27 of the 64 cycles of bank EE, and writing both halves of a
       beat together in row order leaves each band 8 cycles late (2.24 cycles
       per tile). At stride 2 and 16 outputs, 18 accesses are needed in 16
       cycles.
     - high
     - Each bank has its own write queue, and the rate is derived as a
       function of width, with the narrowest full-rate width stated
       (Specification, section 7).
     - ``test=workload`` at 64 outputs on both strides, against the
       specification's 1.05 and 2.10 cycles per tile. ``test=shapes`` for
       the measured table of cycles per tile against width.
   * - R4
     - A core reset did not reach clock-gated pipeline groups. With ``rst_n``
       low while ``res_ready_q`` is 0, ``advance`` stays 0, the gated valid
       bits survive the reset and an old tile leaves as an extra beat. At
       power-up the same bits stay unknown.
     - high
     - Every pipeline clock gate is open while the registered core reset is
       asserted (Specification, section 6).
     - ``test=resets``, with a core reset in mid-traffic while ``res_ready``
       is low, and the four-state reset simulation.
   * - R5
     - A copy of ``res_ready_q`` taken from the east port register sees ready
       one cycle late. When ready falls, ``res_valid`` follows at t+1 but that
       copy stops ``advance`` only at t+2, so beat B overwrites beat A.
     - medium
     - Every copy samples the ``res_ready`` pin itself and is a port register
       near the east edge (Specification, section 6).
     - ``test=toggle``, with ``res_ready`` toggled every cycle, and the placed
       timing run's port budget and skew for every copy.
   * - R6
     - A command written during a core reset was accepted and lost. With
       ``rst_n`` low for 20 cycles and START written at core edge 12, the
       write gets OKAY and no layer runs.
     - medium
     - The control domain holds a registered core-in-reset flag (STATUS
       bit CORE_RESET). A command written while it is set gets SLVERR, and
       the first command after the reset starts exactly one action
       (Interface Specification, sections 6 and 11).
     - ``test=resets``, with a command during the reset and in the first
       cycle after it, and ``test=axi``.
   * - R7
     - The west activation pins cannot leave the edge on M5. M5 runs
       north-south and the banks block M1 to M4, so no track carries a west
       pin east across the bank column. The 130 pins need about 17 um of edge
       at two M6 tracks per pin.
     - low
     - The activation pins are on M6 in a band of the west edge kept free of
       M6 straps, with a gap between the second and third banks as the
       fallback (Specification, section 10.2).
     - The floorplan check of pin layers and sides, and the global-route
       overflow of that band.
   * - R8
     - The stride-1 transformed kernel range was understated. ``U[2][2]``
       with +127 on the corners and centre and -128 on the edges gives 1147,
       above the 1143 first stated.
     - low
     - The range is -1152 to 1147, which still fits 12 bits
       (Specification, section 3.3).
     - The model's test over extreme kernels.
   * - R9
     - The multiplier does not fit in a stage with other logic. A 10x12
       Booth multiplier alone takes about 770 ps at SS in LVT cells (Booth
       select, three adder levels and a 22-bit adder).
     - medium
     - The multiplier has a stage of its own, with the transformed tile and
       the weights registered at the slots (Specification, section 4.2).
     - The placed timing run at SS, with scan and clock gates inserted
       (run 2, +38.5 ps), and the sign-off slack check (run 5, +71.5 ps).
   * - R10
     - Paths between ``clk`` and ``ctl_clk`` were signed off with no
       allowance for skew between the two clock pins. A ``ctl_clk`` arriving
       40 ps late turns 5 ps of hold slack on a path from the core into the
       control domain into a 35 ps violation. An early ``ctl_clk`` fails the
       command paths into the core.
     - medium
     - A maximum pin-to-pin skew of 20 ps, of either sign, is added to the
       setup and hold uncertainty between the two clocks at both corners in
       the constraints, and the integrator must keep the skew within it
       (Specification, sections 12 and 13).
     - The timing runs of the ``func`` mode at the slow and the fast corner
       (run 5: setup +71.5 ps at SS and hold +3.0 ps at FF with the
       allowance in).
   * - R11
     - The accumulator read-modify-write was one cycle: register-file read
       data through the 32-bit adder into the write data of the same register
       file. Both ends are arcs of a typical-only view (0.7 V, 25 C), carried
       at SS with 10% added, and run 7 met it by +20.9 ps. With the SRAM arcs
       scaled by the kit's own SS-to-TT ratios (clock-to-output 1.43, setup
       1.71) the path misses by 86.6 ps.
     - high
     - The read is issued one advance cycle earlier and its data is
       registered, so the adder starts from a flop. A read of the address
       written at the same edge takes the sum register into the read
       register (Specification, section 5.3). The result latency is
       unchanged.
     - ``test=forward``, layers of one tile per band row at both strides with
       a stall swept over every cycle, and the SRAM derate study of run 8
       (+67.6 ps on the add into the write data at SS).
