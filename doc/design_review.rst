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

Findings E1 to E6 came from a review of the plan of release 1.1, the output
clamp made as an ECO on the routed database of release 1.0. The plan was
read against the requirements, the released specification, the RTL, the
flow and the run records, and the slack of the paths that the clamp
lengthens was read from the sign-off timing of release 1.0.

Findings H1 to H5 came from a review of the plan of release 1.2: the clamp
of release 1.1 merged into the sources, its testbench locked, and a new
layout at the same pins, outline and abstract that removes the hold-buffer
overhead at its causes. The plan was read against the requirements, the
released RTL, flow, constraints and run records. Its corner ratios and the
loss of common clock path are estimates from the kit's buffer delays and the
5% derate on about 300 ps of insertion delay.

Findings S1 to S4 came from a review of the plan of release 1.3: one
layout and one set of views that close at 1.1 GHz (a ``clk`` period of
909 ps) and so also at 1.0 GHz, at the pins, outline and abstract of release
1.2. The plan was read against the requirements, the released RTL,
constraints, flow, derate study, Integration Notes and run records of
release 1.2. Its slack arithmetic, the clock-tree growth, the area and power
ceilings and the fit of 909 and 1,818 ps in the locked limits were
recomputed.

Findings T1 to T4 came from a review of the plan of release 1.4: spare cells
and a revision field that metal alone can change, in a new layout at the
pins, outline, abstract and both grades of release 1.3, ahead of a
metal-only ECO on its routed database. The plan was read against the
requirements, the flow, configurations, run records, locked bench and
vectors of release 1.3, and the sign-off's rules for structure, frozen
designs and equivalence. Its grid of about 38 clusters at a 21 um pitch,
its count of about 530 spares and its flop count were recomputed.

Findings U1 to U5 came from a review of the plan of release 1.5: revision
0x02, the fix of erratum 13.1 with REVISION raised to 0x02, as a metal-only
ECO from spare cells on the routed database of release 1.4, signed off in
both grades with the base layers, pins, outline and abstract of release
1.4. The plan was read against the requirements, release 1.4's
``Makefile``, ECO and spare scripts, configurations, locked files, run
records and manifest, and the sign-off's rules for frozen designs and
equivalence. Its first draft moved revision 0x02 into the sources and the
lock, and the plan was changed as U1 and U2 give.

Findings V1 to V5 came from a review of the plan of release 1.6: revision
0x02 merged into the sources, and a new layout at release 1.5's pins,
outline and abstract in both grades, with SLVT and leakage brought back
down, a spare mix that keeps its reach after an ECO, and the port clocks
and ``scan_en`` fixed at their causes. The plan was read against the
requirements, release 1.5's ``Makefile``, patch, configurations, spare and
clock scripts, locked files and run records, and the sign-off's rules for
faults, goals and releases.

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
       bit CORE_RESET). A command decided while the core is in reset, or
       within a few cycles after, gets SLVERR, one answered OKAY before is
       aborted and shown by CORE_RESET, and a later one starts exactly one
       action (Interface Specification, sections 6 and 11.2).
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
   * - E1
     - Copying the fan-in cones of the changed registers from the new
       netlist would remove and add again all eight requantizers, because
       they feed the result register whose D pins change. The frozen logic
       would then be placed and routed anew.
     - high
     - The change only adds logic on the D nets of the result register
       (``res_data``) and of the read data (``axi_rdata``) and removes no
       frozen cell. Its 715 cells make 370 taps on the outputs of frozen
       registers and drive 74 frozen D pins anew.
     - The frozen check of the sign-off of run 12 (791 cells added, 0
       removed, 0 moved), and the equivalence of the ECO netlist with the
       patched RTL.
   * - E2
     - A clamp placed after the reset that synthesis folds into the D input
       of the result register also acts in reset. With CLAMP = 1 and
       CLAMP_MAX = -1 captured, a core reset would load 0xFF into every byte
       of ``res_data`` in place of 0.
     - high
     - The select of each result register bit is held off while the core
       reset is asserted, so a core reset still loads 0.
     - Equivalence with the patched RTL, and ``test=clamp``, whose core reset
       after a clamped layer reads 0 at all 10 edges from the reset edge to
       the first cycle after it. The fault probe that passes the reset value
       through the select fails it.
   * - E3
     - The 41 new core flops sit on the clock leaves of the layer capture
       register. Stitched into one chain with their leaves, they would make
       that chain about 41 flops longer than the other core chains, where
       the specification splits the core flops evenly over chains 1 to 7.
     - medium
     - The new core flops are spread over chains 1 to 7, and the 9 new
       control flops join chain 0.
     - The ECO stage, which refuses chain lengths that differ by more than
       one, and the scan shift check on the ECO netlist (chains 1, 4 and 7 of
       1,203 flops, 2, 3, 5 and 6 of 1,204, chain 0 of 221).
   * - E4
     - CI cannot reach the routed ECO. It builds the flow only through
       global placement, and the ECO starts from the routed database of
       release 1.0, so a wrong change list would land unseen.
     - medium
     - CI applies the committed change list to the placed database that it
       builds and proves that netlist equal to the patched RTL. The routed
       ECO is proved in ``make signoff``.
     - The CI equivalence step (proved equal in about 150 s on 4 threads),
       which refused a copy of the change list with the taps of
       ``w_data_q[16]`` and ``w_data_q[17]`` swapped, and the equivalence and
       RTL checks of the sign-off. ``make signoff`` also proves the final
       netlist of the ECO equal to the patched RTL in full with the
       equivalence checker.
   * - E5
     - Some clamp cases cannot occur, so a test that asks for a result above,
       on and below the bound in every setting cannot be written. Nothing
       lies above a bound of 127 or below -128, and nothing below 0 with ReLU
       on.
     - medium
     - Where a case cannot occur, the test checks the definite outcome of the
       setting instead (no result clamped at 127, every result equal to a
       negative bound with ReLU on).
     - ``test=clamp``, with CLAMP_MAX of -128, -1, 0, 1, 6, 126 and 127,
       ReLU on and off and both strides.
   * - E6
     - The clamp in series after saturation may not fit the cycle. The D pins
       of the result register had +142.2 ps at SS in the sign-off of release
       1.0, and a compare of the saturated byte with its fan-out and a mux add
       5 to 7 cells to that path.
     - medium
     - The decision is taken from the 32-bit sum against a threshold prepared
       at the start of the layer, in parallel with the requantizer, so only a
       select is in series after saturation (Specification, section 3.4).
     - The sign-off timing at SS, in which the slack at these D pins went
       from +142.2 ps in run 10 to +86.7 ps in run 12, and the model's test
       of the threshold rule against the direct definition over every shift
       and bound. In the flow's own extraction the slack went from +136.1 ps
       to +80.2 ps, of which one AO22 gate of the select takes about 31 ps.
   * - H1
     - The clamp patch names the ECO's copy of the sources in the build
       folder, in design.json (the 22 RTL files, the bench and its data
       folder) and in tb/README.rst. Merged as it stands, synthesis and the
       bench fail in a clean clone once the ECO targets are gone, and a
       working tree that still holds an old copy builds and simulates it.
     - high
     - Every such path prefix is taken out in the merge. Against release
       1.1's patched copy the merged sources differ only in those paths.
     - ``check-sources``, the first step of CI, which fails when any tracked
       file names that folder (it failed on the merge tree until the records
       were mended), then synthesis and the lock, design and bench checks
       from a clean clone (``signoff lock``: 306 locked files equal).
   * - H2
     - The register files have little room for an earlier clock. Their
       writes had +69.6 ps in the SRAM derate study of release 1.1, which
       leaves about 26 ps at SS above the +43.6 ps floor and roughly 14 ps
       at FF, and a tap at the tree's root would give up about 25 ps of
       common path, as much as the hold gained.
     - high
     - Each clock pin is advanced on its own, in half-level steps up its own
       branch, low in the branch, while its inputs' setup at SS stays at or
       above 95 ps, and ``rclk`` is tapped apart from ``wclk``
       (Specification, section 11.4).
     - The clock-tree stage of run 15, which records each pin's steps, hold
       and setup, ``make sram-clocks`` on the final database (arrivals by
       kind at SS, TT and FF), and the SRAM derate study before and after
       (run 15 record).
   * - H3
     - A stage that takes out hold buffers judged only on hold at FF and
       setup at SS misses sign-off's other checks. Hold from ``clk`` to
       ``ctl_clk`` binds at SS, slew, capacitance and fanout change when
       buffers go, and a change judged before its nets are routed again is
       never timed on its routes.
     - medium
     - Hold is repaired only on the extracted routes, in both modes at both
       corners with the electrical limits, in rounds that route the changed
       nets, extract, time again and are taken back if anything got worse.
       The sign-off's timing of that stage's output decides.
     - The slack and electrical checks of the sign-off on the final
       database (run 15), and the worst slack of each scene before and after
       the hold stage in its log.
   * - H4
     - A clock branch taken at the phase-bank wrapper's clock input would
       move its read hold register too. The wrapper clocks ``returned_q``,
       ``holding_q``, ``hold_q`` and the gate ``u_hold_gate`` from the same
       clock as the macro. Taken early with the macro, ``hold_q`` into the
       input window would lose hold at FF and the gate's enable setup at SS.
     - medium
     - Only the macro clock pins move. The tap feeds the leaf buffer that
       drives the macro pin alone, and the wrappers' flops and gate stay on
       the register tree.
     - The classes "macro read data into the hold register" and "hold
       register into the input window" of the SRAM derate study and of the
       hold-buffer report, at SS and FF (run 15 record).
   * - H5
     - An older release cannot pass the sign-off against today's lock.
       Commit 4b52caa holds release 1.0's bench and only part of the locked
       vector files, so ``make signoff`` there fails at the lock.
     - low
     - The README says that an older release is rebuilt from its commit for
       its views and compared with its manifest, and that its verdicts are
       those of runs 10 and 13.
     - Run 14, a rebuild of commit 4b52caa from a clean clone, whose views
       equal the release 1.1 manifest but for the GDS, which differs only in
       the date stamps of its library and structure headers.
   * - S1
     - The grade's power and drop are judged at the wrong clock, and the
       parent's share of the drop shrinks. The bench's workload runs at the
       design's first clock of 1.0 ns, so a grade configuration on it judges
       power and drop at 1.0 GHz. At 909 ps the logic power rises about 10%
       and the drop with it, which leaves the parent less of the 18.9 mV
       rail budget than release 1.2 did.
     - medium
     - The grade's workload runs at 909 ps (``+period_ns=0.909``), and a
       goal of its configuration holds the drop at release 1.2's 1.80% of
       0.7 V. The register files, whose M4 supply bars met only two M5
       straps of each net, get a grid of their own with dense M5 and wide
       M6 straps below the abstract's M8 and M9 mesh.
     - The power and ir items of the grade's sign-off (run 18), and the
       drop table of both grades in the Integration Notes, section 11.
   * - S2
     - The trial repairs toward the 1.0 GHz setup targets. The tree and
       global-route stages repair setup toward 60 ps and the hold stage keeps
       65 ps, so at 909 ps repair chases paths that close and hold padding
       is refused wherever setup falls under 65 ps. The trial's SLVT, area
       and hold figures would then come from the targets, not the causes.
     - medium
     - The targets are derived for 909 ps before the trial and stated in
       ``flow/targets.tcl``: 25 ps of setup at the tree and global-route
       stages and in the hold stage, and 10 ps of hold. The trial reports
       the classes before any setup repair as well as after.
     - The trial's record (run 17): targets, classes before and after
       repair, SLVT share and hold buffers by class.
   * - S3
     - The slow Liberty view's minimum period may exceed 909 ps while the
       sign-off passes. The view's ``clk`` minimum period is the period less
       the worst setup of the session that writes it, which read about 6 ps
       worse than the sign-off (924.5 ps in release 1.2), so a thin sign-off
       margin hands a 1.1 GHz parent a view that fails its period check on
       every copy.
     - medium
     - The layout keeps setup margin at 909 ps (finding S2), and the
       Integration Notes list the view's minimum period among what moved.
     - ``make check-min-period``, an own check that reads the minimum
       period from the slow view and fails above 900 ps (it refused
       release 1.2's view at 924.5 ps).
   * - S4
     - A parent-margin measurement with ideal clocks at the pins and no
       parent flops cannot show the margin. The hand-off parasitics read
       hold about 3 ps looser than the sign-off's extraction, and with no
       parent registers the input-port paths, which have no common clock
       path to a parent, are never timed.
     - low
     - ``make parent-hold`` reads each copy with the sign-off's FF
       parasitics, drives the clock pins through a parent tree balanced to
       the macro's mean register arrival with the constraints' driver, and
       puts a parent flop on every signal pin at its budget.
     - The table by class of hold at FF for the macro alone and for one,
       two and sixteen copies (run 18 record), and a parent with a capture
       flop taken out, which the measurement refuses.
   * - T1
     - A REVISION raise fails the locked ID test. A metal-only ECO that
       raises REVISION to 0x02 makes ID read 0x5743_0202, while the locked
       vectors expect 0x5743_0102 and the bench compares ID exactly. A
       rehearsal that runs only the frozen check, DRC and LVS passes and
       hides it.
     - high
     - The raise comes with the ECO's patch in ``eco/``, which changes the
       vectors (``regmap.hex``), the model and the benches' vector folder
       in the patched copy while the locked files stay. The rehearsal's
       configuration reads the patched copy, so its bench, gate-level
       simulation and rtl check run the patched tests.
     - The rehearsal's whole sign-off run (run 20 record), ``make
       eco-bench``, and the equivalence proof of the rehearsal's netlist
       against the patched RTL.
   * - T2
     - Neither tied-clock nor dont_touch spare flops pass the flow. A scan
       flop with a tied clock is an unclocked register, which the flow's
       constraint checks and the sign-off's constrained check reject and at
       which the stitching's clock trace stops. A dont_touch flop stops the
       clock tree builder.
     - high
     - Spare flops hang on the clock port's net before the tree is built,
       with D tied low, and are stitched like every flop. They are placed
       FIRM without dont_touch, and a check at the end of every stage finds
       them by name with their cell, place and tie pins unchanged.
     - The spare check in the log of every stage and ``make check-spares``
       (which refuses a copy with one spare moved by a site), the scan
       shift simulation (``make check-scan``) and the chain lengths of the
       run 20 record.
   * - T3
     - A rehearsal on open nets shows nothing of an ECO's timing, hold and
       routing. The release 1.1 clamp needed 31 hold and 42 slew buffers,
       hold stood at -14.9 ps at FF before repair, and routing moved 267
       other nets. In a metal-only ECO every buffer must be a spare.
     - high
     - The rehearsal makes the fix of erratum 13.1 on live nets, routes,
       extracts and times it, mends hold from spare delay cells, and records
       the spares and buffers used and the nets that routing moved. The
       mix's buffer share is sized from it and from the clamp's figures.
     - The rehearsal's record (run 20): one NAND2 and one HB3 delay cell
       from the spares, hold -12.8 ps at FF before repair, no net moved
       beyond the touched ones, and the timing of both grades.
   * - T4
     - A reset erratum cannot be tested and fixed without an RTL change. If
       the reset at a layer's last beat is judged a fault and specified as
       fixed, the extra bench, which both configurations run, fails on the
       unchanged RTL, and a listed miss turns the verdict OPEN, which a
       release refuses.
     - medium
     - The Interface Specification states this release's behaviour as
       erratum 13.1 with its reason, and the extra bench tests it as stated.
       The fix and its REVISION raise go to the metal-only ECO, rehearsed
       here.
     - The extra bench's ``test=last_beat`` on the RTL here, and the patched
       bench's on the rehearsal, which fails the unpatched test as it must.
   * - U1
     - Revision 0x02 in the sources rebuilds the base from the wrong
       netlist. With ``design.json`` naming the 0x02 files, ``make final``
       lays out a new 0x02 database, and a 0x02 synthesis in the base's
       synthesis folder makes every rule that reaches the placed or final
       database rebuild the base from it. Run 20 saw a sub-make overwrite
       the base once.
     - high
     - The sources, tests and lock stay those of release 1.4, and revision
       0x02 is the patch in ``eco/`` applied to a copy with its own
       configurations. The ECO stops unless the base's GDS, netlist and
       abstract have release 1.4's SHA-256, and its sub-makes take the
       databases as they stand.
     - ``make eco-base-check``, which refuses a netlist with one cell
       renamed, and ``make eco-base-kept`` at the end of ``make eco``: make
       -n of the base's final database has nothing to do (run 22 record).
   * - U2
     - A changed lock blocks every landing until the whole job lands. With
       the locked register-map vectors at 0x5743_0202, CI fails the lock on
       the present sources, a landing that changes the sources fails the
       patched bench, whose hunks no longer apply, and CI's flow places a
       0x02 netlist instead of the base.
     - medium
     - The lock is unchanged (follows from U1).
     - ``make ci`` on each landing, whose lock and patched-bench steps pass.
   * - U3
     - Release 1.4's spare checks fail on an ECO database. The rehearsal
       took ``spare_c05_nand2`` and ``spare_c05_delay3``, whose inputs left
       the cluster's tie nets and whose NAND2 drives a new net, which the
       check reports; the ECO wrote none of the spare, scan and stage lists
       that the hand-off and own checks read, and the reach check counted
       the used spares as present.
     - medium
     - The ECO writes its own spare, revision and scan lists from the
       base's lists and its edit log. Free spares are checked as before,
       used ones against the log's connections, and the reach counts free
       spares only and names the clusters that lost a cell.
     - ``make check-spares`` and ``make check-spare-reach`` on the ECO's
       folder; a copy with one used spare moved by a site is refused (run
       22 record).
   * - U4
     - CI's placed database cannot take the physical part of the change.
       At placement there is no clock tree, the repair needs propagated
       clocks and extracted routes, and the reset window reaches the AO221
       through no hold buffers there and through two on the routed base.
     - medium
     - The change is split into a function part, applied in CI to the
       placed base and proved equal to the patched RTL, and a physical part
       (repair, clock and scan-enable moves) run on the routed database in
       ``make signoff``.
     - CI's ``eco-function-equiv`` step, and its copy with one pin swapped, which
       the equivalence checker refuses.
   * - U5
     - The hold target is tighter than the rehearsal's repair rule. The
       rehearsal repaired an end only if it was negative, new or more than
       2.0 ps worse in the flow's reading, which read +9.9 ps where the
       sign-off read +6.2 ps, so an end at +6.2 ps made 1.9 ps worse would
       stay and sign off near +4.3 ps, under the plan's +5.0 ps.
     - medium
     - Every end that the change makes more than 0.5 ps worse and that lies
       below the flow's hold target plus the measured offset is repaired,
       in rounds that each end with the sign-off's timing of the round's
       layout. The rounds read the sign-off's parasitics of that layout.
     - The worst hold after each round in the sign-off's reading (run 22
       record).
   * - V1
     - No check catches the planted revision 0x01 fault. Planted for the
       bench check, it passes, because the locked bench passes on both
       revisions. The extra bench's ``test=last_beat`` tells them apart,
       but the mutant and coverage checks leave extra benches out at a
       release, and a failing extra bench there stops the check rather than
       catching the fault.
     - high
     - The fault is planted in its command form: ``make check-last-beat``
       simulates the extra bench's ``test=last_beat`` and prints one fixed
       line on a failure, which the fault waits for.
     - The target passing on a clean copy and failing on the planted copy;
       the faults check of both configurations in a whole sign-off run.
   * - V2
     - Power goals at release 1.5's figures fail at once and cannot be
       listed. The record holds 99.2821 mW, so a goal of 99.28 mW fails on
       release 1.5's own layout. Power is judged at the typical corner,
       where all standard-cell leakage is about 0.1 mW, and layouts have
       moved by about 0.4 mW. A missed goal fails the run, and a listed one
       stays open, which a release run refuses.
     - high
     - Power is reported for each grade with a breakdown against release
       1.5, under the standing 104 mW goal. Only bounds that must stop the
       release are goals; the other targets are own checks or recorded
       figures, so that a miss can be listed with its figure.
     - The power breakdown in the release 1.6 run record; the goals of both
       configurations.
   * - V3
     - The first submission fails CI. The patch's design description hunks
       are only the prefixes of the ECO's source copy, and the extra bench's
       vector folder moves the same way, so a plain merge points the sources
       into the ECO's build folder. CI's ECO steps run ``patch -p1`` on
       sources that already hold the change.
     - medium
     - Only the content hunks are merged. The same submission removes the
       patch, the ECO's configurations, CI's ECO steps, their parts of
       ``make signoff`` and their entries in the source check.
     - ``make ci`` on a clean clone of the merge commit.
   * - V4
     - The spare-reach target fails by construction. The reach check asked
       for as many free cells of a type within reach as the mix lists, so
       with two of each delay size and one of each taken from every cluster
       it measured to the second-nearest cluster, past 30 um across the die.
     - medium
     - Reach is measured to one free spare of each type, and the spare
       check holds every cluster to the counts of its mix.
     - ``make check-spare-reach`` with one cell of each delay size taken
       from every cluster; ``make check-spares`` refusing a copy in which
       one cluster has lost both cells of a size.
   * - V5
     - The port-skew fix leaves out a recorded cause. Release 1.3's 27.1 ps
       came from SRAM and gate taps on the parent of the weight-port
       branch, so forbidding gate taps on the port leaves alone lets that
       case recur above 20 ps.
     - medium
     - No tap of any kind loads the port registers' clock nets up to a tree
       level that the flow names, and a check after the tree stage lists
       such taps and each interface's arrival spread.
     - ``make check-port-taps``, seen failing once; the port-register skew
       of the release 1.6 sign-off.

3. Release 1.7
==============

Findings W1 to W5 came from the review of the plan of release 1.7, which
adds a second block, ``electra_wce_1ch``: the engine at ``OUT_CHANNELS`` =
1 under its own top, with seven SRAMs, built by the same flow from the same
sources at its own outline, while ``electra_wce`` keeps the views of
release 1.6 byte for byte. The plan was read against the requirements,
release 1.6's ``Makefile``, flow, configurations, locked testbench and
generator, run records and Integration Notes, a synthesis of the sources at
one channel and the sign-off's rules for locks, benches and goals. The
findings and their failing cases are those of the "Release 1.7 plan review:
the single-channel derivative electra_wce_1ch". Each is listed below with
the fix as it landed and the test or run that covers it. Run 26 is the
derivative's layout and sign-off, and run 27, the release run, is not made
yet.

.. list-table::
   :header-rows: 1
   :widths: 5 42 8 25 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The derivative's vectors would overwrite the locked ones.
       ``tests/gen_cases.py`` is locked, writes into ``tests/cases/`` and
       takes the channel count from the model when it is imported, so
       editing it, or running it with the model at one channel, changes
       locked files.
     - high
     - The locked generator and the model's defaults stay as they are.
       ``tests/gen_one_channel.py`` sets the model to one channel before
       it imports the generator and writes the derivative's vectors to
       ``tests/cases/one_channel/``, whose ``regmap.hex`` holds ID
       0x5743_0201 (Top-Level Testbench, section 9.2). ``make
       check-vectors`` runs both generators, fails when any file under
       ``tests/cases/`` changes, and checks the ID of each set.
     - ``make check-vectors`` in CI, seen failing on a copy whose
       one-channel generator wrote a changed header line; the lock check
       of both configurations.
   * - W2
     - The testbench cannot take the channel count as a parameter, and a
       synthesis parameter renames nothing. The locked testbench
       instantiates ``electra_wce dut``, the sign-off's bench rules take
       only the design file's defines for each configuration, and a
       parameter given to synthesis alone leaves the RTL and gate-level
       checks on the two-channel default and the netlist named
       ``electra_wce``.
     - high
     - A thin top, ``rtl/electra_wce_1ch.sv``, holds ``electra_wce`` at
       ``OUT_CHANNELS`` = 1 as ``core``, with its own design file
       ``design_1ch.json``. Since release 1.8 both blocks run
       ``tb/wce_tb.sv``, which takes the design's name, the vector folder
       and the output channel count from the defines ``WCE_DUT``,
       ``WCE_CASES`` and ``WCE_OUT_CHANNELS`` of each design file. In
       release 1.7 the derivative ran a copy of the then locked testbench
       with the first two taken from defines.
     - The lock, design and bench checks of both blocks, in which
       ``test=clamp`` passes on each; the derivative's planted fault
       ``one_channel_mirror``, which only the clamp run's bound-only
       comparison can catch (Top-Level Testbench, section 9.5).
   * - W3
     - CI time with a second block. The mutant check of ``electra_wce``
       alone has taken 823 to 1,486 s in whole runs, and adding the
       derivative's function checks, flow, early run and equivalence in
       series would take CI far past its 4 min 20 s.
     - medium
     - ``make ci`` runs the function checks of both blocks side by side
       (lock, design, bench, mutants and coverage), then the flow through
       placement with its checks, the equivalence check and the early
       sign-off run of each block in turn.
     - ``make ci`` passed 6 of 6 in 371 s (6 min 11 s) on a clean clone
       of the release commit 521b0ca with an empty HOME (run 27), within
       the 30 minutes asked.
   * - W4
     - The hold-buffer bound fails on classes that do not scale. Input
       ports (328), phase banks (201), clock crossings (102), the input
       window (97) and other (130) stay the same with one channel, and
       scaling the rest gives about 3.85% of the cells against a 3.5%
       bound.
     - medium
     - The bound is 4.0% of the standard cells, derived class by class
       from run 24's classes in the run 26 record.
     - ``make hold-buffers`` on the derivative's final database in run 26
       counted 773 hold buffers of 27,875 standard cells (2.77%) against
       4.0%. The run 26 record sets its class table beside run 24's.
   * - W5
     - The drop limit leaves the parent no share. The sign-off judges the
       drop against 0.7 V, so 3% there is 21.0 mV, more than the whole
       18.9 mV of 3% at 0.63 V. The 1.1 GHz grade of ``electra_wce``
       carries a goal of 1.80% for this reason.
     - medium
     - The derivative's sign-off configuration has the goal
       ``ir_drop_pct`` at most 1.80 (12.6 mV), which leaves the parent
       6.3 mV. The Integration Notes give the macro's drop and the
       parent's share in mV.
     - The goals check of the derivative's sign-off in run 26 passed with
       a drop of 1.01% (7.10 mV) against the goal of 1.80%, which leaves
       the parent 11.8 mV of the 18.9 mV, as the Integration Notes,
       section 15.5, give it.

4. Release 1.8
==============

Release 1.8 signs off ``electra_wce_1ch``. The testbench that was locked
until release 1.7 is mended to serve one output channel and used by both
blocks, and the derivative is laid out anew with its ``scan_en`` load and
spare reach at their targets, while ``electra_wce`` keeps the views of
release 1.6. Row B1 is the fault in the formerly locked testbench that
blocked release 1.7. Findings X1 to X5 came from the review of the plan of
release 1.8, which was read against the requirements, release 1.7's
testbench, design files, configurations, ``Makefile``, spare and tree
scripts, run records 26 and 27, and the sign-off's rules for benches,
extra benches, faults and locks. Each is listed below with the fix as it
landed and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 42 8 25 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The testbench's clamp run held all eight result bytes to the clamp
       bound where the LAYER word alone fixes the outcome. With one output
       channel bytes 4 to 7 are 0 (Interface Specification, result
       stream), so ``clamp_s1_n128_r0`` failed on ``electra_wce_1ch`` at
       beat 0 (0x0000000080808080), on the RTL and on both netlists, and
       the coverage and mutant draws could not run.
     - high
     - The comparison holds the bytes of every present channel to the
       bound and those of absent channels to 0, with the channel count
       from ``WCE_OUT_CHANNELS``. At two channels it equals the old
       eight-byte comparison for every bound.
     - Bench and gatesim of both blocks in run 28 (9 of 9 runs, 18 of 18
       gate-level items on the derivative); the planted fault
       ``one_channel_mirror``.
   * - X1
     - The spare reach judged at placement misses the cell that fails it.
       The farthest cell of run 26 was the clock leaf
       ``clkbuf_leaf_38_clk``, which the tree stage makes. The reach check
       reads the final DEF and counts every core cell, tree and hold
       buffers included, so a layout clean at placement can fail at the
       end, and each cluster adds a flop on ``clk``, which moves the tree.
     - high
     - Reach is judged on the final DEF, in both cases, each printed in
       full. Grid points that fall on a macro place their cluster at the
       nearest free rows, unless a placed cluster lies within a quarter
       pitch. The pitch stays 21 um.
     - ``make check-spare-reach`` on the final layout of run 28: 27.1 um
       with every spare free and 27.1 um with a delay cell of each size
       taken from every cluster.
   * - X2
     - The derivative's mutant score has no margin at a release.
       ``[[extra_bench]]`` does not count at a release, the scratch figure
       of 26 of 30 included the extra bench's runs, and 85% of 30 needs
       26, so a mutant caught only by ``restart``, ``last_beat`` or
       ``ctl_pulse`` fails ``--release``. A rule that no other testbench
       line changes would forbid the better test.
     - high
     - Mutants measured first by the design's own bench alone. The
       testbench may gain checks or runs for survivors, with no comparison
       removed or loosened and every change listed in the run 28 record.
       Control resets of one control cycle were added to ``test=resets``
       for mutant 99, which only ``ctl_pulse`` caught.
     - Run 28: 26 of 30 and 20 of 20 on the derivative and 28 of 30 and
       17 of 20 on ``electra_wce``, by the own bench alone; ``signoff run
       --release`` of both blocks passed with the same figures in run 29.
       The derivative's score still has no margin (listed).
   * - X3
     - The planted fault is caught before the mended comparison. Every run
       compares each beat with the vectors, which hold 0 in bytes 4 to 7,
       so a fault in the RTL alone fails ``test=workload`` at beat 0 and
       would be caught as well with a mend that skipped bytes 4 to 7.
     - high
     - The fault patches the RTL and the model together, its build
       regenerates the one-channel vectors, and it names
       ``bench:run/test=clamp`` as the check that fails.
     - The faults check of the derivative's sign-off in run 28 (caught by
       the clamp run alone); a scratch copy with the old eight-byte
       comparison passed the clamp run on the same fault.
   * - X4
     - No check measured the ``scan_en`` load, so run 27 passed its own
       checks with 8.97 fF, and the release could have been called signed
       off with own checks failing.
     - high
     - New own check ``make check-scan-en-load`` on each block's slow
       Liberty view, at most 5 fF, run by ``make signoff`` for both blocks
       and seen refusing a copy at 6 fF. The derivative counts as signed
       off only when its sign-off and every own check pass.
     - Own checks of both blocks in run 28 and run 29: 1.27 fF on the
       derivative, 0.66 fF on ``electra_wce``.
   * - X5
     - Two points against the requirements. CI was held to 30 minutes
       where the requirements aim at 20, and committing the trial scripts
       of run 26 would add a method comparison to the deliverable.
     - low
     - CI within 20 minutes. The trial figures of run 26 are marked as
       coming from trial scripts that were not kept, with the database
       each ran on.
     - ``make ci`` passed 5 of 5 in 378 s on a clean clone of the release
       commit bc367ec with an empty HOME (run 29); run 26 record, sections
       4.2 and 4.4.

5. Release 1.9
==============

Release 1.9 lays ``electra_wce`` out anew at release 1.6's sources, pins,
outline and abstract, with the clock-tree fixes that the trace of run 26,
section 4 proposed taken into the flow as block settings. The derivative
keeps the views of release 1.8. Findings Y1 to Y5 came from the review of
the plan of release 1.9, which was read against the requirements, runs
24, 26 and 28, the tree, hold and spare scripts, the block settings, the
``Makefile``, the tool make include, the configurations and the locked
files. Each is listed below with the fix as it landed and the test or run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 42 8 25 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Y1
     - The derivative's side-by-side check still expected release 1.6's
       views. ``SIDE_RELEASE_MANIFEST`` named release 1.6's manifest and
       the check reads ``electra_wce``'s views from the build, which hold
       the new layout's LEF, Liberty, GDS and netlist, so the derivative's
       own checks would fail at the release run.
     - high
     - ``electra_wce``'s release 1.9 manifest is written from the layout
       of run 30 before the release run, and the check points at it in the
       same commit.
     - ``make BLOCK=electra_wce_1ch check-side-by-side`` failing against
       release 1.6's manifest and passing against release 1.9's (run 30);
       the own checks of the release run.
   * - Y2
     - The SRAM taps after the last clearing (trial E) judged at the tree
       stage hide their cost, which showed only after routing and hold
       repair, and nothing held +30 ps at 909 ps: the SRAM taps stopped at
       a 25 ps reserve and the 1.1 GHz configuration's goal was +10 ps.
     - high
     - The fixes were compared on full layouts from release 1.6's
       placement, timed by the sign-off at 909 ps, and E was taken at
       +35.8 ps with the other fixes in. The SRAM tap reserve of
       ``electra_wce`` is 30 ps, and the 1.1 GHz configuration's setup
       goal is +30 ps.
     - Run 30, section 3 (base, A+B+D and A+B+D+E); the goals of both
       configurations.
   * - Y3
     - New settings off for the derivative contradicted its existing
       setting for E, and E would have been decided before the trace of
       the derivative's lost bank advance, which ran in E's order.
     - medium
     - Every new setting is off by default and the derivative keeps E.
       The derivative's trace came first and found that its bank 0 lost
       no advance to a later step: the SRAM tap step stopped at its hold
       target on a different tree.
     - The derivative's 13 views at the new flow equal release 1.8's
       manifest (run 30); run 30, section 4.
   * - Y4
     - The release could pass on a layout that recovers nothing. The
       hold-buffer bound was 1,400 with no class bound, the goals were
       7,330 um2, 104 mW and +10 ps at 909 ps, and run 29 passed every
       check on release 1.6's layout with 1,357 buffers, 201 of them on
       the phase banks, and 6,809.7 um2.
     - medium
     - ``electra_wce``'s hold-buffer bound is 1,100 with at most 40 on
       the phase banks' address and write data, the goals hold cell area,
       power, hold, clock slew and the 909 ps setup at their targets, and
       a new own check holds the standard-cell leakage at SS.
     - The tightened checks refusing release 1.6's database and figures
       once (``checks/README.rst``); run 30.
   * - Y5
     - The leaf-slew step had no bound in ps and could do nothing. The
       flow's only aim was the 60 ps sink slew, which no leaf reaches, and
       resized leaves move the activation port registers (trial C read
       17.2 ps of skew).
     - medium
     - Leaves above 32.6 ps at SS on the estimate take the next buffer
       size, counted in the tree-stage log, and each resized leaf that
       clocks port registers is balanced again to its clock's mean from
       its new size up.
     - Tree-stage log of run 30 (13 leaves resized); ``check-port-skew``
       at SS and FF; the sign-off's clock slew of 23.5 ps at TT.
