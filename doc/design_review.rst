..
   ===========================================================================
   design_review.rst : findings of the plan reviews and their fixes
   ===========================================================================

================================
Petzite-FCE Design Review Record
================================

1 Method
========

Before design work started, the plan was reviewed by reviewers who had no part
in it and who were given only the requirements and the plan. They worked
concrete cases through it step by step, recomputed its budgets, and reported
only faults that they could show with a failing case. Findings reported by
more than one reviewer were merged. The plan was then fixed, and the fixes are
part of the Petzite-FCE Design Specification.

Later changes of the architecture were reviewed in the same way. The cases of
the first are numbered S1 to S6, and those of the tile floorplan change
(section 4) F1 to F5.

The bench runs are those of the Petzite-FCE Design Specification, section
11.2. All twelve passed at both levels at commit adeb8e1. The physical checks
name the routed runs that covered them.

2 First Review
==============

Table 1 gives the findings of the first review.

.. list-table:: Table 1. First review
   :header-rows: 1
   :widths: 5 38 9 32 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A write placed after the last tap issue reaches row wp + 1 = wp - 511
       at or before the offset-511 read of that row, and the two-port macro
       has no conflict handling.
     - Serious
     - The write is a slot of the issue stream at C3, between the previous
       sample's last read and the new sample's first. Stages C0 to C2 run
       ahead and hold while the sample is late.
     - Bench run review: offset 511 last and offset 0 first, back-to-back
       samples. Passed (adeb8e1)
   * - R2
     - A lane with no tap of a link never reloads that link's register, so C9
       adds a product of an earlier page. A tile with no taps never fires C9
       and stalls the combiner.
     - Serious
     - An end-of-sample marker runs down every lane. Each link register has a
       loaded flag cleared every sample, and an unloaded link adds zero.
     - Bench runs review and pages: a link held by one lane after a swap from
       a page that used the other, and an empty page. Passed (adeb8e1)
   * - R3
     - spi_cs_n rising 10 ns after the last SCLK rise clears the held word
       before core_clk copies it, and returns the request toggle, which the
       core takes as a second, all-zero request.
     - Serious
     - The word is copied to a hold register and the toggle changes on the
       last SCLK rise. spi_cs_n resets only the bit counter and shift
       register. Hold register, toggles and synchronizers are reset by rst_n
       alone.
     - Bench run spi: spi_cs_n at the earliest edge, transfers cut short at
       every bit. Passed (adeb8e1)
   * - R4
     - The two receive lanes leave reset on their own clocks and drift in
       ppm, so index pairing mixes antennas 200 ns apart, stops for good, or
       applies a swap on different samples. A receive reset can also deliver
       a false word through the toggle.
     - Serious
     - A sample aligner pairs the lanes by arrival and gives all tiles one
       index, with slip detection and re-pairing. The core ignores the toggle
       while the lane is in reset. Swap targets lie at least two samples
       ahead.
     - Bench runs lanes and resets_soft: lane skew, opposite ppm offsets,
       each receive reset alone in mid-traffic. Passed (adeb8e1)
   * - R5
     - The sample_cycles figure counted pipeline latency, 31 to 35 cycles for
       a legal 26-tap lane, so a design that keeps up fails the 28-cycle
       goal.
     - Serious
     - The figure counts occupancy from the write slot to the last slot,
       page-write slot included. Latency is a separate figure.
     - Bench run workload, printing sample_cycles and sample_latency with 26
       taps in one bank and page writes (27 and 33 cycles). Passed (adeb8e1)
   * - R6
     - Transmit pad-time spread of about 1.18 ns at slow: data launches on
       tx_ref fall, the clock on its rise, the input pad passes a fall
       0.56 ns late, and output pads and unshared paths add 0.62 ns.
     - Serious
     - A matched delay of standard cells in the forwarded clock path, sized
       at both corners. Each lane's pads side by side, launch registers on
       one leaf with equal routes. The spread budget is shared out.
     - Flat timing of the routed chip C25: pad-time spread 0.565 and 0.528 ns
       at slow, 0.479 and 0.492 ns at fast, against 0.8 ns. On the larger die
       the forwarded clock reached its pad about 0.4 ns after the data at
       slow (C31: 1.070 and 1.022 ns); with a dlygate4sd2_1 as its delay
       stage after the ECO, C34 and C35 (the clean make signoff at 1426d19)
       read 0.720 and 0.673 ns at slow, 0.566 and 0.543 ns at fast
       (runs/C34.rst)
   * - R7
     - Four-entry partial FIFOs for each tile need 3,344 scan flops, about
       212,000 um2, nearly all of the top's planned 220,000 um2.
     - Moderate
     - Partials stay in the tiles until the combiner takes them, since the
       tiles run in step. The top estimate is 230,000 um2 from about 2,400
       registers.
     - First synthesis of the top in run C1: 11,741 logic cells and
       203,178 um2, within the rederived 230,000 um2
   * - R8
     - The die is not pad-limited. A 3,760 um die holds about 168 pads
       against 57 signal and about 24 supply pads.
     - Serious
     - None possible with these macros. The tiles alone need a core of at
       least 2.9 mm, whose ring holds about 144 pads. The die follows the
       utilization target, the ring is filled with I/O fillers, and the
       target is listed as not met.
     - Floorplan of run C1: 81 pads in a ring of 172 slots. Not met, as
       stated
   * - R9
     - SRAM data and mask pins need 1.03 to 1.05 ns of hold at slow and 0.40
       to 0.41 ns at fast, not 0.85 and 0.34 ns, and no padding cells were
       budgeted.
     - Moderate
     - Hold is taken per pin from the Liberty, the SRAMs are clocked about
       0.5 ns early, and 500 delay cells a tile are budgeted.
     - Sign-off runs S19 and S28 of the routed tile: hold +0.059 ns at fast,
       SRAM inputs included, with 89 hold buffers on SRAM inputs (run T15)

3 Second Review
===============

Table 2 gives the findings of the review of the changed plan.

.. list-table:: Table 2. Second review
   :header-rows: 1
   :widths: 5 38 9 32 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - After a receive lane reset, the aligner paired the first words that
       came, which could belong to neighbouring samples, so the lanes stayed
       one sample apart for good.
     - Serious
     - Pairing restarts after every lane or core reset, slip or change of
       CTRL.RX_EN, and starts only with two words within half a sample
       (14 cycles). The pin lane skew limit is 80 ns.
     - Bench runs lanes, pause_lag, pause_lead and resets_soft: each receive
       reset alone with skew of 80 ns either way, and pauses of either lane.
       Passed (adeb8e1)
   * - S2
     - Under 100 ppm of arrival jitter and a page write, a tile with few taps
       replaced its partial before the slowest tile delivered the same index,
       so the combiner never saw all four.
     - Serious
     - The marker is issued no earlier than W + 8, which keeps the partials
       of one index together for at least 6 cycles.
     - Bench run workload with an empty page in one tile, 26 taps in one bank
       in another, page writes and a fast receive clock, in runs review and
       workload. Passed (adeb8e1)
   * - S3
     - The first nibble of a transmitted word could fall on either edge of
       the forwarded clock, depending on the divider phase at start.
     - Serious
     - Beat 0 is centred on a rising edge of the lane clock, and a serializer
       starts only in that divider phase.
     - Bench runs review and resets_soft: transmit start after a reset at
       every tx_ref phase. Passed (adeb8e1)
   * - S4
     - Declaring every clock asynchronous also removed the check of the
       transmit data window against the forwarded clocks.
     - Serious
     - tx_ref, tx_fwd, tx_fwd0 and tx_fwd1 are one synchronous group.
       Maximum delay without hold applies only between groups.
     - Lane timing of chip run C24 with the parasitics of sign-off run S27:
       the transmit data and frame pins keep 7.15 ns or more on each side of
       a forwarded clock edge, against 3.5 ns
   * - S5
     - A reset of one side of the transmit FIFO left its pointers
       inconsistent with the other side, so the FIFO ran with a false fill.
     - Serious
     - The tx reset clears both pointers, each side is released through its
       own synchronizer, and writes wait until the write side has seen the
       read side leave reset. The core reset flushes the FIFO at tx_ref
       edges instead (specification, section 4.5).
     - Bench run resets_soft: core and tx resets alone in each cycle of a FIFO
       transfer, with the latency checked after each. Passed (adeb8e1)
   * - S6
     - After a reset, taps read delay-line rows not written since the reset,
       so outputs depended on old or unknown SRAM contents.
     - Moderate
     - A history count of samples written, saturating at 512. A tap with an
       offset not below the count reads zero.
     - Bench runs resets_pin and review: long offsets right after a reset,
       against the model's zero-filled delay line. Passed (adeb8e1)

4 Tile Floorplan Review
=======================

The first tile floorplan stacked coefficient RAM 0, lane 0, both banks back to
back, lane 1 and coefficient RAM 1. Its global routing overflowed (run T3),
because both lanes' sums, the bank reads of the far lane and the coefficient
writes had to pass the 230 um channel beside the bank pair. The new stack puts
both lanes between the coefficient RAMs, and coefficient RAM 1 and bank 0 back
to back as a wall, with both banks facing a band of their own (the Petzite-FCE
Design Specification, section 8.2). The review counted 104 to 111 nets across
the wall against about 580 tracks in the 147 um channel beside it, the bank
read path at about 2.3 ns of the 7.142 ns cycle, and about 9% fill of the bank
band, and found the faults below.

.. list-table:: Table 3. Findings of the tile floorplan review
   :header-rows: 1
   :widths: 6 40 10 30 14

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The plan placed input registers for the banks in the band, but the RTL
       drives the bank addresses, write data and enables straight from the
       lane and issue registers, and a new stage would misalign the read data.
     - Minor
     - The plan now says that the band holds only the output registers.
     - Specification, section 8.2
   * - F2
     - The plan put the tile clock pin at the middle of the interface edge,
       while the new pin band centres it on the lane logic, about 190 um
       south.
     - Minor
     - The clock distribution text states the new position. The tiles'
       orientations keep the H symmetric.
     - Specification, section 8.4
   * - F3
     - 238 answer pins in the north half of the pin band leave about 3.3
       Metal3 tracks a pin, which a placer rule of 4 tracks would refuse.
     - Minor
     - Pins are placed at 3 tracks a pin by the flow's own pin script.
     - Floorplan check in CI (pins, pin groups)
   * - F4
     - The SRAMs' VDDARRAY pins are separate from VDD and, on the coefficient
       RAMs, lie in a strip of 18.9 um that straps of a wider pitch can miss.
     - Moderate
     - The grid joins VDDARRAY! to VDD, and the Metal5 straps over the SRAMs
       have a pitch of 12 um.
     - Supply check of the floorplan step; sign-off power grid and IR drop of
       the tile in runs S19 and S28
   * - F5
     - The platform's default macro halo of 40 um would leave the DOUT
       registers 40 to 50 um from their pins, at the edge of the 50 um rule.
     - Minor
     - The tile sets its own keep-outs of 12 um on the pin edges and 10 um on
       the east edges.
     - Floorplan check in CI (keep-outs); placement report of DOUT distances


5 Outline Review
================

The tile core was sized from synthesis with 11% of growth, and the routed tile
T15 ended at 57.48% utilization. The new outline sizes the tile core from the
growth that T15 showed up to routing (27.4%), which gives a core of 980.64 x
1,470.42 um and a die of 1,000.80 x 1,493.10 um, and the chip core from the
growth that C25 showed (63%), which gives a core of 3,568.32 um and a die of
4,295 um (Petzite-FCE Design Specification, section 10.3). Before the first
chip run on it, the outline was reviewed with only the requirements, the
specification and the floorplan scripts. The review computed the pin and pad
counts, the channels, the core_clk H to each tile pin, the power grid over
the new core with the grid generator, and the IR share with a resistor mesh of
the chip grid. Table 4 gives its findings.

.. list-table:: Table 4. Findings of the outline review
   :header-rows: 1
   :widths: 6 40 10 30 14

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - The tile die is 1,494,294 um2 against the goal of 1,500,000 um2. With
       1,201 um2 more logic and scan area, the sizing gives a die of
       1,500,233 um2 and writes it without complaint.
     - Moderate
     - The tile sizing reads the goal from the locked limits, gives up to
       eight sites of core width when rounding crosses it, and fails beyond.
     - Tile floorplan script, shown failing at 40% growth; run T18; run
       T21, whose partial adds added 1,933 um2 of logic: die 1,499,515 um2
   * - O2
     - The chip die of 4,295 um is one 30.24 um core step from a die of
       4,325 um (18,705,625 um2) over its goal of 18,500,000 um2.
     - Minor
     - The chip sizing reads the goal too, gives up one core step when the
       nearest step fails it, and fails beyond.
     - Chip floorplan script; run C26
   * - O3
     - On the new core the tile grid has 17 VSS but 16 VDD stripes, and the
       east 49.3 um of the core, where the port registers sit, has no VDD
       stripe.
     - Minor
     - The stripe offset is derived from the core width so that the pairs are
       centred (5.22 um here). The grid generator then gives 17 stripes of
       each net, 4.1 um from both core edges.
     - Run T18: 17 VDD and 17 VSS supply pins, IR drop 0.138% (VDD) and
       0.115% (VSS) in the sign-off IR check
   * - O4
     - The chip-wide core_clk skew is the tile's register spread plus the
       spread of the four tile pins, 0.73 + 0.06 ns in C25 against 0.8 ns. A
       rebuilt tile whose spread exceeds 0.739 ns fails it, and a spread that
       grows with the 4% larger tile gives about 0.82 ns.
     - Major
     - The tile's tree moves late subtrees, clock gates among them, to earlier
       taps through buffers of their own, and caps the late clocks of the
       setup repair at 0.3 ns after the median register clock. The spread is
       read on the tile before the chip run.
     - Runs T18 and C26, flat timing. T21's own spread is 0.678 ns at
       slow; in C28 and C31 the top's transmit FIFO registers came earliest,
       for a chip-wide 1.098 and 1.056 ns (runs/T21.rst). Met in C33, C34
       and C35 after the chip ECO lifts the top's registers into the tiles'
       window:
       0.738 ns at slow, the tiles' own registers from 3.784 to 4.522 ns
       (runs/C34.rst)
   * - O5
     - core_clk insertion grows with the trunk (3,357 to 3,538 um) and the
       arms (932 to 960 um) by about 0.05 to 0.07 ns, to about 4.6 ns against
       6.0 ns. No fault.
     - None
     - None needed.
     - Run C26, flat timing; runs C28, C31 and C35: 4.527, 4.536 and 4.522
       ns at slow
   * - O6
     - The top's IR share grows by 0.3% to 2.6% of itself on the larger die,
       to about 1.12% against 1.5%. No fault.
     - None
     - None needed.
     - Run C26, IR check; run C28 (clean make signoff): top 1.396% VDD,
       0.977% VSS; run C35 (clean make signoff at 1426d19): top 1.425% VDD,
       0.988% VSS
   * - O7
     - A tile abstract with the new size but the old pins, used for a chip
       run, puts the west H leaves inside the tiles and misses each clock pin
       by 28.56 um.
     - Major
     - The chip runs only on the abstract of the routed tile on the new
       outline.
     - Run C26
   * - O8
     - The specification still derives the old outline, and its pad table
       gives 42 slots an edge where its text gives 43.
     - Minor
     - Sections 8.2, 8.3 and 10.3 give the new outline, 45 slots an edge and
       the runs that made them.
     - Specification, sections 8.2, 8.3 and 10.3

6 Release 1.1 Review
====================

Before the first layout run of Release 1.1, the requirements, the
specification with its section 12 (the ECO plan), the interface
specification and the RTL patch were given to a reviewer with no other part
in the work, for failing cases only. The reviewer simulated the patched
combiner alone (12,294 checks at and around both thresholds, which failed
with the threshold moved by one) and the patched register file, and read
the ECO scripts. No layout or sign-off was run for the review. Table 5
gives the findings.

.. list-table:: Table 5. Release 1.1 review
   :header-rows: 1
   :widths: 5 38 9 32 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The hop from u_regfile.status[7] to the next flop of its chain may
       pass a hold delay cell, so the ECO finds no scan input on the
       anchor's output net and stops.
     - Major
     - The hop is followed through buffers and delay cells, and the new
       flops go in at its far end.
     - ECO stage: in C41 the hop from status[7] to u_spi.request_data[0]
       had no delay cell; in C42 the hop after u_combiner.pair_valid passed
       two, and the flops went in after them (runs/C37.rst)
   * - C2
     - The new flops' scan enable joins a held leaf of the scan_en tree,
       whose fanout then passes the limit of 8.
     - Major
     - Scan enable and reset come from nets with room, and tapped nets may
       take buffers.
     - Sign-off run S49 on C41, electrical check passed
   * - C3
     - The first new scan hop sits on a held net and cannot be repaired for
       hold, and the other hops are repaired to 0.05 ns only, where the
       chip lost 0.131 ns between estimate and sign-off.
     - Major
     - The hop is left free for repair. Hold is repaired on the ECO's own
       extraction to 0.1 ns, as the chip's own ECO does there, rather than
       on placement estimates, which read the routed chip several ns off.
     - C41: hold +0.056 ns in the ECO check; flat timing +0.021 ns at fast
       in both modes; sign-off run S49
   * - C4
     - A new flop may join a clock leaf at any distance.
     - Minor
     - Only leaves whose sinks lie within 60 um are taken, and the stage
       stops otherwise.
     - C41: two leaves, 27 to 48 um; flat timing skew 0.738 ns at slow, as
       in 1.0
   * - C5
     - The 1.1 configuration has no [frozen] table, and fill cells and the
       removed gates would fail its placement item.
     - Major
     - [frozen] with start, keep and the dead gates as exceptions. Fill is
       not compared by the placement item: an exception for it failed as
       unused in run S47.
     - Sign-off runs S48 and S49, frozen check passed
   * - C6
     - Nothing times the routed ECO before sign-off, and the antenna loop
       does not stop on violations left.
     - Minor
     - The stage repairs timing in two rounds on its own extraction, times
       the result at both corners and fails on negative slack or remaining
       antenna violations.
     - ECO check: C39 stopped at -0.158 ns; C41 passed with +0.083 ns
   * - C7
     - The router may move the core_clk trunk, against a skew margin of
       0.062 ns.
     - Minor
     - The wires of every untouched clock net are compared before and after
       routing. Holding them was not done.
     - C37 changed the east arm of the core_clk H; C41 changed 20 clock
       nets, none of the trunk. Flat timing reads 0.738 ns of skew at slow,
       as in 1.0
   * - C8
     - The interface text said that no clip is lost between a read and the
       clear that follows it. A clip after a read that found the flag set
       is merged into the flag that the write clears.
     - Minor
     - Interface specification, section 7.4, says what the flag tells.
     - Text only
   * - C9
     - Section 5 of the interface and Table 5 of the specification said that
       discarded words set no status bit, while a clipped one sets its flag.
     - Minor
     - Both say that such words set no TX_FULL and may set a clip flag.
     - Text only
   * - C10
     - A sample being completed when RESET.CORE takes effect sets its flag
       or not depending on an asynchronous clear path that the flow does
       not time.
     - Minor
     - Interface section 7.4 says it sets no flag. The path from the soft
       reset request through the combiner's reset to the flag is left
       untimed, as the 1.0 paths of the same form are.
     - Flat timing with the clear arcs enabled (``--clear-arcs``) on the
       1.1 chip C44 and tile T24 (run clear_arcs_C44b): every path through
       a clear and on through its register met setup by 2.464 ns at slow
       and hold by 1.192 ns at fast in func; shift times none. Not yet run
       on a 2.0 chip
   * - C11
     - The interface said that the combiner is in reset whenever the
       register file is, which two synchronizers taking one rst_n edge can
       break for a cycle.
     - Minor
     - Reworded. No flag depends on it.
     - Text only
   * - C12
     - Random values never reach the clamp threshold, so a tapped net that
       means "at least 2047" would pass. A load pin of the synthesized 1.0
       netlist may be another net in the routed database.
     - Major
     - Directed patterns set each total within 32 of both thresholds, and
       the ECO matches against the routed 1.0 netlist. A false match came in
       C37 all the same (a net equal to INDEX bit 8 except on a sample
       tick), so matches must also read the same registers and pins.
     - S47 failed equivalence on u_spi.response[8]; S48 and S49 pass
       equivalence, and gate simulation of the clip run passes in S49
   * - C13
     - Nets that fed a removed gate keep wires that end on its empty site.
     - Minor
     - Those nets are routed again.
     - Sign-off run S49, routing and DRC checks

7 Release 2.0 Review
====================

Before the first layout run of Release 2.0, the requirements, the
specification with its section 13 (the power plan), the release's scope and
the changed RTL and flow scripts were given to a reviewer with no other part
in the work, for failing cases only. The reviewer ran the spare-cell script
and the project's floorplan check on a copy of the 1.1 tile's placement and
read the rest. No 2.0 layout existed, so nothing was timed on a 2.0
database. Table 6 gives the findings.

.. list-table:: Table 6. Release 2.0 review
   :header-rows: 1
   :widths: 5 38 9 32 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Each spare group's one tielo drives its 28 low inputs, against
       set_max_fanout 8 of both constraint files, and the tie cells are
       dont_touch, so repair leaves them (12 tile groups at 28 on the
       reviewer's copy).
     - Major
     - A tie cell drives at most eight inputs; a group takes four tielo
       and one tiehi (specification, section 13.6).
     - Spare script on T23's placement: worst tie fanout 8; sign-off
       electrical check of tile T26 (run S57)
   * - P2
     - The spare flops lie outside the scan chains, so the floorplan
       check (run in CI) fails its scan enable and chain items, and the
       scan flush stops on scan flops that are on no chain.
     - Major
     - Both checks accept a scan flop outside the chains only when it is
       named as a spare, has D, SCD and SCE tied low, RESET_B tied high
       and no load on Q. Any other stray flop still fails.
     - Floorplan check on T23's placement with spares: pass, and fail with
       one spare's D on a live net; scan flush self-test: a tied spare
       flushes, a loose one fails; tile T26: floorplan check and scan flush
       of both chains pass with its 24 spare flops
   * - P3
     - The mutant check of the 2.0 RTL catches 25 of 30 mutants against
       85%. Survivor 25 inverts bit 2 of lane 1's product_q_low_c2; on
       1.1's RTL the same flip in every lane passes every run, so no case
       lets an error of 4 in the low slope x k product reach a gain bit.
     - Major
     - The design is not changed. The events case, the only one not
       locked, gains a part with large slopes of both signs over a wide
       range of k (specification, section 11.2).
     - Mutant check on the 2.0 RTL with the new events case
   * - P4
     - The 0.60 ns chip-wide skew rests on the tiles' spread alone, but the
       top's own registers spanned 0.759 ns routed at slow in C36 before
       its ECO (u_tx_fifo entries at 3.448 and 4.207 ns), which only the
       ECO's delay cells closed, and 2.0 bars them. The tile's timing view
       gives no earliest register, so it cannot set the balance target.
     - Major
     - The chip's tree stage balances the top's registers to the middle of
       the ECO's own window, 0.60 ns below the latest tile register, with
       late-subtree moves and early-register delays, and fails when any
       top register lies outside it at slow (specification, section
       13.4). The tile's target of 0.45 ns keeps the tiles inside it.
     - Chip tree stage log; flat timing of the routed 2.0 chip at slow and
       fast

The other cases asked for were worked through without a failing case. The
enable of the sample-input gate keeps about 2 ns and that of the C2 gates
about 5 ns on the budgets alone. Every gate passes the clock in scan shift
through its test enable on scan_en. The gates add no crossing, since the
tile has one clock, and the tile's outputs come from registers gated as in
1.x. Every lane enable resets low, and read_done clears in reset. The
enables follow each stage's tap flag through swaps, appends and clears, and
the bench passed its twelve runs on the gated RTL. The tile's drop was
0.15% against 1.5% in 1.1, and its power falls. The tile's utilization
with spares stays within its target. Three cases could only be named for
the layout runs: hold at fast on lane 1's row register, now behind the C2
gate, into bank 1's address (0.071 ns in 1.1, the tile's tightest); the
tile's register spread, estimated on 1.1's netlist with 30 gates rather
than 47; and the clip path's setup on the new chip.
