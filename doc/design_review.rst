.. ===========================================================================
.. design_review.rst : review findings on the plan and their fixes
.. ===========================================================================

=============================
Pukekohe-FRB Design Review
=============================

1. Review
=========

The plan of Pukekohe-FRB was reviewed before design work by reviewers who had only the requirements and the plan.
They worked concrete cases through it step by step, recomputed its budgets, and reported only faults that they could show with a failing case.
The plan was then fixed, and a second review of the fixed plan found three more faults.
Findings R1 to R10 come from the first review and S1 to S3 from the second.
Entry A1 records a change of the architecture that was made after the reviews, during the design, with the failing case that it prevents.
Entry T1 records a fault in the timing model of the memories that release 1.0 was signed off with, found after that release, and the runs that closed it.
Entry X1 records what release 1.1 left unanalysed, crosstalk among the block's own nets, and what release 1.2 found and closed.
Entries X2 to X5 record the faults of release 1.2's crosstalk analysis and repair, in the common-path credit, the uniform factors, the hold buffers and the glitch bound, and what release 1.3 changed.
Entries H1 to H4 record the causes of release 1.3's hold buffers, in the scan order, the clock skew and the hold cells, and its loose ends, and what release 1.4 changed.
Entries E1 to E9 come from a review of the plan for spare cells and ECO 1, by a reviewer who had no part in it and had the requirements and the plan, and entries K1 to K7 record the loose ends of release 1.4 and what release 1.5 did with them.

Severity is high when the block would produce wrong lists or miss a locked target, medium when a target or a budget is at risk, and low when behaviour at the ports was left unstated.
The last column gives the state of each fix and names the testbench runs of the Pukekohe-FRB Specification, section 15.1, or the check that covers it.
At the time of writing every bench run passes, the workload run measures 5.000 insertions a cycle and the latency run 12 cycles.

The first review also recomputed and found sound the ring snapping and nesting, the skip rectangle and holes, slot numbering, the capacity of a bank at 4, 5 and 6 banks, the word widths, the bin-state update path at SS, the lane's arithmetic, wire delay, the port budgets, the pin counts, scan shift and the Vt mix.

2. Findings
===========

The table lists every finding with its fix and its state.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - State and coverage
   * - R1
     - A run of more than ``NUM_BANKS`` bins puts local indices 0 and 1, which share a state word, into one bank on consecutive cycles.
       The second insertion reads the word in the cycle in which the first writes half of it, and gets undefined data, because forwarding was per bin.
       Four one-bin primitives into one bin lose entries 0 and 1 the same way on the tail word.
     - High
     - The insertion ahead forwards its whole merged state word, matched on the word address, and its whole tail word, and the bin is selected together with the forwarding.
       The end-of-frame sweep reads through the same path.
       The register-file model returns unknown data on such a read.
     - Fixed.
       Covered by forward and random (seeds 1 and 2).
   * - R2
     - After reset or an end-of-frame sweep a bin holds parent 0 with count 0.
       A first primitive with parent 0 matches it and is dropped from every bin.
     - High
     - An insertion is dropped only when the count is not 0 and the parents are equal.
     - Fixed.
       Covered by parent0.
   * - R3
     - Lanes fed from one run at a time reach 3.5 insertions a cycle on a stream of seven-bin primitives and 3.0 on six-bin runs.
       Only runs of a multiple of ``NUM_BANKS`` bins reach the target.
     - High
     - The expander packs the in-order stream of bins, ``NUM_BANKS`` a cycle, across run, row, ring and primitive boundaries.
       The issue stage sends the longest in-order prefix whose banks all differ.
     - Fixed.
       Covered by workload (5.000 insertions a cycle).
   * - R4
     - With the chunk port held not ready across an end of frame, a configuration accepted right after the sweep lets chunks of the next frame leave bank 0 before the old frame's chunks in banks 3 and 4 and before its trailer.
       A configuration accepted right after the end-of-frame packet rewrites descriptors that the frame still reads.
     - High
     - ``prim_ready`` is low from the end-of-frame packet until the trailer has been taken, and during the next build.
     - Fixed.
       Covered by frames.
   * - R5
     - With no skid buffer behind ``chunk_ready``, a one-cycle low loses a beat in flight.
       Popping only on registered space instead caps the gather at one chunk a cycle and the block at 4.0 insertions a cycle.
     - High
     - A two-beat skid buffer stands before the output register.
       A beat enters the gather station only when the station, the skid buffer and the output register hold two beats or fewer, counted from registers, so ``chunk_ready`` reaches only the output register and the skid buffer.
     - Fixed.
       Covered by stalls and workload.
   * - R6
     - The sizing rule may set ``NUM_BANKS`` to 4, which gives at most 4.0 insertions a cycle against a goal of 5.0.
     - Medium
     - The goal is one insertion per bank per cycle, which is the requirement's rule for the bank count, and 5.0 at 5 banks.
       The outline follows the chosen count at RTL freeze.
     - Fixed, ``NUM_BANKS`` is 5.
       Covered by workload and the sign-off goal ``insertions_per_bank_cycle``.
   * - R7
     - The latency table covered only a chunk completed by a primitive's first group.
       A one-bin column over four rows completed its chunk in the fourth group, which was taken at edge 14.
     - Medium
     - The bound applies to every insertion that never waits.
       With packing, a primitive of at most ``NUM_BANKS`` bins in different banks issues in one cycle whatever its shape.
     - Fixed.
       Covered by latency (12 cycles).
   * - R8
     - Three banks in the eastern half of the north row left 6.5 um channels, 2.5 um of cell rows after halos, with 420 macro pins on one channel between two macros.
     - Medium
     - The rows are split as two SRAMs and banks 0 to 2 in the north and three SRAMs and banks 3 and 4 in the south, with channels of at least 12 um and at most two macros a channel.
     - Fixed, with channels of 17.172 um in the north row and 22.356 um in the south row after the back gaps between macros (Run 09 Macro Back Gaps).
       Covered by the floorplan check of channels and back gaps in the flow.
   * - R9
     - The grid was planned for 75 mW of macros, but sign-off adds the stated 4 mW and 3 mW to the clock-edge power of the macros' Liberty, about 175 mW in all.
     - Medium
     - The grid is sized for the figure that sign-off computes, and the macros' clocks are gated when idle.
     - Fixed in the grid.
       The flow's drop estimate at placement gives 1.10% on VDD and 1.38% on VSS at SS (Run 03 Placement at 937.5 ps).
       Sign-off's static drop on Run 08 is 0.59% on VDD and 0.86% on VSS, against 3% (Runs 06 to 08: Power-Grid Ends and Pass).
   * - R10
     - With a register tree on the reset, the ports keep accepting in the first cycles after ``rst_n`` falls while part of the logic is already in reset.
     - Low
     - Every branch of the reset tree has the same depth d = 3, and the Pukekohe-FRB Interface Specification, section 8, states d, the minimum length of 5 edges and the ports' behaviour in those cycles.
     - Fixed.
       Covered by reset and the four-state reset simulation.
   * - S1
     - Large primitives complete five chunks a cycle while the port takes two, so five insertions a cycle are not sustained.
       On four whole-screen primitives with equal counts, the fourth completes a chunk in every bin.
     - High
     - The phase rule: an insertion writes entry position (count + slot) mod 4, so the first chunk of a bin holds 4 - (slot mod 4) entries.
       On equal counts at most two of five consecutive slots then complete a chunk.
     - Fixed by the phase rule.
       Covered by workload, which includes whole-screen primitives, and by frames, which has four whole-screen primitives on equal counts.
   * - S2
     - A configuration without a preceding end of frame rewrote descriptors in use, and it was left open whether an end of frame after a reset returns a trailer.
     - High
     - The outcome of every packet type in every state is specified in the Pukekohe-FRB Interface Specification, section 6.2.
       A configuration in a frame ends it as an end of frame would, and every end of frame returns a trailer.
     - Fixed in the Pukekohe-FRB Interface Specification, section 6.2.
       Covered by frames and reset.
   * - S3
     - Timing is signed off with the reserved M7 tracks empty, although GPU buses run on them in the chip.
     - Medium
     - Clock nets are routed on M2 to M6, below M7, and the routed block is extracted with a full-height wire on every reserved track as a net of its own, its couplings to those wires timed at Miller factors 0, 1 and 2, with setup closed at factor 2.
     - Built and checked: no clock net has wire on M7 (Run 09 Macro Back Gaps), and on Run 10 setup at SS is +9.6 ps at factor 2 and +5.1 ps in the bound of late paths at 2 and early paths at 0, which the ECO stage repairs against (Reserved-Track Coupling record, make target ``reserved-coupling``).
       Run 08's layout missed by 14.7 ps at factor 2.
       Timing windows and glitches on quiet nets are not analysed.
   * - T1
     - Release 1.0 (Run 10) was signed off with the memories' typical timing (218 ps clock to output, 50 ps setup and hold) derated by 10% on their delays only, at every corner.
       The kit's own LVT cells are 1.50 times slower at SS than at TT at the 95th percentile of their delay tables, so the memories were timed about 30% too fast at SS, and their setup checks were not scaled at all.
       Timed by sign-off with factors derived from the kit, Run 10's layout misses setup at SS by 80.6 ps on the lane paths from the descriptor SRAM to ``out_bin`` and by 70.8 ps on the bin-state update from the state macro, 178 endpoints and 6.493 ns in all.
     - High
     - The memories' corner factors are derived from the kit's cells by a committed script and reach sign-off, the flow and the timing views: 1.58 late at SS on delays and setup checks, 0.67 early at FF on delays, hold checks never below typical (Pukekohe-FRB Specification, section 9.1).
       The read clocks of the lane SRAMs and the state macros, which hung a gate and a buffer below the registers that they feed, are taken from higher in the register tree (section 12).
     - Fixed.
       Timed on these factors, the first layout with the read clocks moved (Run 12) met setup at SS with +32.5 ps on the lane paths, +37.3 ps on the update and +38.3 ps elsewhere (record Runs 11 to 14: Memory Corner Factors).
       Release 1.1 (Run 15) is signed off on them with +24.8 ps on the lane paths, +30.4 ps on the update and +28.4 ps elsewhere, and hold at FF with +6.6 ps, with the RTL unchanged (record Run 15: Release 1.1).
   * - X1
     - Release 1.1 (Run 15) timed every coupling capacitance of the block as grounded and bounded only the GPU's bus wires, with no switching windows and no glitch analysis.
       The layout tool's blanket setting, every coupling at factor 2, read -45.0 ps of setup at SS on that layout.
       Analysed with switching windows at factors 2 late and 0 early, the same layout misses setup at SS by 100.4 ps and hold by 59.4 ps at SS, 29.4 ps at FF and 23.2 ps in scan shift at FF, and the clock tree's couplings to data nets carry most of it (record Runs 16 to 23: Crosstalk Analysis and Closure).
     - High
     - A crosstalk analysis of the project's own judges the final layout: couplings kept apart from ground, switching windows from the timer iterated to convergence, factors raised until five SPICE cases from the layout are covered, and a glitch bound against thresholds simulated on the kit's netlists (Pukekohe-FRB Specification, section 17).
       The flow's repairs time switching neighbours, and the ECO repairs hold, setup and glitching drivers on the analysis's parasitics in two rounds.
     - Analysed, and open at the calibrated factors.
       Release 1.2 (Run 24) passes sign-off, and at the starting factors 2 and 0 its hold closes in both modes at SS and FF (+5.5 ps at worst) while setup at SS misses by 63.4 ps on the clock tree's own delta.
       The SPICE cases raised the factors to 4.0 and -1.0, at which setup misses by 299.9 ps and hold by up to 156.9 ps, and 43 to 80 nets exceed their glitch thresholds; each class stands as pending with the attempts that failed to close it (Pukekohe-FRB Specification, section 17.5; record Runs 16 to 23: Crosstalk Analysis and Closure).
   * - X2
     - Setup checks kept the whole common-path credit, crosstalk included.
       The worst setup path of Run 16 was credited 51.1 ps of common clock path, but a setup check launches on one edge and captures on the next, and the aggressors around the two edges are different events, so the crosstalk on the common path is not common.
       On release 1.2's layout the worst path per victim was credited 38.7 ps, of which 43.5 ps was crosstalk (Run 25).
     - High
     - Setup keeps only the on-chip-variation part of the credit: the crosstalk part, 1.05 times the late deltas less the early deltas on the common clock path's net arcs, is taken out path by path, and each functional report at SS shows the worst path's credit split.
       Hold, on one edge, keeps the whole credit (Pukekohe-FRB Specification, section 17.1).
     - Built, and setup at SS open.
       On release 1.3's layout (Run 28) the worst path enumerated, into the enable of a clock gate of bank 4's store, is credited 34.5 ps, of which 22.4 ps is crosstalk, and reads -67.2 ps with the variation credit only and -44.8 ps with the whole credit.
       Setup at SS reads -106.6 ps per victim, a bound over 1,240 endpoints with more than 20 paths, and -52.2 ps with the whole credit.
       The miss stands as pending, carried by the clock tree's own deltas and the data deltas of weak drivers (Pukekohe-FRB Specification, section 17.5; record Run 28: Release 1.3).
   * - X3
     - One Miller factor for every switching coupling was too large for some victims and too small for others.
       At 4.0 and -1.0 ``net1519`` read +112.3 ps of delta against SPICE's +53.5 ps, ``net2607`` of Run 22 asked for a factor beyond 5, and the short hold net ``net10`` needed its capacitance to fall below zero to reach SPICE's speed-up.
     - High
     - Each victim and edge gets its own late and early delta from its driver's holding resistance, its wire, its capacitance and each aggressor's transition inside its window, put on the net's wire arcs so that speed-ups are not clipped (Pukekohe-FRB Specification, section 17.1).
       The SPICE calibration takes its cases from the layout by a fixed rule and keeps each aggressor inside its window (section 17.2).
     - Built.
       On the four cases of release 1.2's layout simulated first (Run 25) the per-victim deltas cover SPICE at 1.3 to 1.8 times its delta, and the glitch bound by 4%, where the uniform factors missed the hold case.
       On release 1.3's layout (Run 28) 52 cases were drawn by the rule: the model covers 49 of the 51 that simulated, falls short on a setup net (1.16 times) and on ``net2449``'s glitch at FF (1.11 times), which stand as pending, and one case timed out in the simulator (record Run 28: Release 1.3).
   * - X4
     - Release 1.2 (Run 24) carried 20,792 hold buffers, 26% of its cells, which raised utilization from 62% to 68%.
       The ECO inserted them against the crosstalk analysis at the factors 2 and 0.
     - Medium
     - The coupling-aware setting serves setup repair only, and hold is repaired on the plain wires before the ECO.
       The ECO repairs hold on the per-victim deltas in both modes at its 6 ps margin, and first strengthens the drivers of data nets with more than 25 ps of late delta (Pukekohe-FRB Specification, section 17.4).
     - Built, with a cost that stays.
       Release 1.3's layout (Run 28) carries 21,293 hold buffers, 7,549 of them for scan shift, at 67% utilization, and places 77,698 cells against 79,126 in release 1.2.
       They serve short register-to-register paths, mostly scan-chain connections into SI pins and the crossbar and memory address paths, whose victims are weak SDFHx1 outputs (12.2 kOhm of holding resistance at SS) on nets that are mostly coupling.
       On case21 the model's speed-up is 1.8 times SPICE's, so the count is an upper bound for the analysis as calibrated.
       Hold closes at SS in both modes, and at FF 9 write-data pins of the lane SRAMs miss by up to 14.4 ps behind a weak hold buffer on the broadcast's wire, which stands as pending.
       Against the count, the tree study of Run 26 (tree C, short strong leaves) halved hold at SS before the ECO (-48.1 ps against -91.7 ps), but was not built into the release (record Runs 25 to 27: Crosstalk per Victim).
   * - X5
     - At the raised bound 43 nets at SS and 80 at FF exceeded their glitch thresholds in Run 24.
       The worst were clock-gate enables driven by ``AND4x2`` and ``AO21x2`` cells, which have no stronger size, and the bound added every aggressor at once, whatever the windows.
     - High
     - Pulses add only where their aggressors' windows overlap one another (Pukekohe-FRB Specification, section 17.3).
       The ECO sizes each glitching net's driver up one step, or places a BUFx4 behind a driver that has no stronger size (section 17.4).
     - Built, and open on four nets.
       On Run 28 glitch bounds exceed their thresholds on 1 net at SS and 4 at FF, against 43 and 80 in Run 24.
       The worst, ``net2449`` into an ICGx8DC enable, misses by 16.5 mV at SS and 61.7 mV at FF with its driver at BUFx6f, and the others at FF are a lane SRAM's write-data net, a scan input and a clock gate's enable behind one of the ECO's buffers; they stand as pending.
   * - H1
     - The chains were stitched by location after global placement, before the clock tree existed, so consecutive flops often hung under different clock gates and leaf buffers.
       On release 1.3's layout (Run 28) 16,264 of the ECO's 21,293 hold buffers served QN-to-SI links, more than one a link, and 9,777 of the 9,825 links between clock gates carried hold buffers, against 96 of the 3,145 links within one leaf net.
       The links' nominal skew at FF averages 0.0 ps, but the clock derates on the unshared tree give them up to 37 ps of hold skew (record Run 29: Release 1.4 Development).
     - Medium
     - The chains are ordered again by clock once the tree is built: flops of one leaf net consecutive, leaves of one gate consecutive, and groups joined through strips of the die, with the ports moved to the chain ends (Pukekohe-FRB Specification, section 13).
       The chains stay 8, balanced within one flop, on south-edge pins clear of ``clk``, and the tree stage's netlist is proved equal to the RTL with ``scan_en`` at 0.
     - Built, and closed (Run 29, the development build of release 1.4).
       12,216 of the 13,541 links join flops of one leaf, and the whole layout holds 4,926 hold cells, against the 23,933 of Run 28 that ended at scan inputs alone (record Run 29: Release 1.4 Development).
       Covered by the scan shift simulation (8 chains shift clean), sign-off's bench and gate-level runs, and ``make equiv-cts``.
   * - H2
     - Tree A's register skew on release 1.3's routed layout was 54.2 ps at SS and 35.8 ps at FF, against the flow's own ``CTS_MAX_SKEW`` of 30 ps, and its global skew with the memories 87.7 ps at SS (Run 26).
       Tree C, with short strong leaves, halved hold at SS before the ECO in Run 26 but was not built, and the clock tree check held the skew to no limit.
     - Medium
     - Tree C is built into the flow with the builder's skew aim at 15 ps, and ``checks/clock_tree.tcl`` fails when the register skew at SS passes 30 ps, with the memories' early clocks listed apart with the paths that start at them (Pukekohe-FRB Specification, section 12.1).
       The check was seen to fail on the routed layout against a limit of 5 ps, and on a placed layout without a tree.
     - Built, and closed (Run 29).
       The register skew reads 24.5 ps at SS and 19.1 ps at FF on the final layout, and tree A rebuilt on the same placement reads 55.1 and 35.4 ps.
       Its stronger leaves cost clock power, 4.6 mW against 3.1 mW on the workload run at TT.
   * - H3
     - Hold repair chained LVT BUFx2 to BUFx4 cells and placed them at the driver's end.
       At FF on release 1.3's layout ``wd_in[28]`` of lane 0's SRAM missed hold by 14.4 ps per victim, where a BUFx2 hold buffer drove 46.7 fF of the descriptor broadcast's wire with 140 ps of slew and a speed-up of 59.9 ps.
       The kit's delay cells ``HB1xp67`` to ``HB4xp67`` were barred by the ``*xp*`` pattern of the cells not to use.
     - Medium
     - Hold repair alone may use the delay cells, on nets with one pin, and each new hold cell whose chain ends at one pin is moved beside that pin; a cell that the repair sizes down to a delay cell gets its own cell back.
       No repair pads an end that already meets its margin of 5 ps (flow) or 6 ps (ECO), and hold is repaired only after the scan order and the tree (Pukekohe-FRB Specification, section 12.3).
     - Built, and closed (Run 29).
       Hold at FF per victim reads +3.4 ps in both modes, against -14.4 ps on nine write-data pins in Run 28.
       The layout holds 4,926 hold cells, 1,277 of the flow's and 3,649 of the ECO's, against 31,039, and utilization ends at 60.3% against 67.4%.
       On the way, a delay cell on a port buffer left setup 141 ps short in the ECO's view, and delay cells on nets into several memory pins broke the slew limit and glitched; both are closed by the rules above (record Run 29).
   * - H4
     - Release 1.3 left four ends loose.
       ``make crosstalk-calibration`` ended in failure because case37 timed out in ngspice; the model fell short of SPICE on case05 (8.47 ps against 7.28 ps) with its cause unanalysed; the glitch class's third attempt, cloning or restructuring, was not tried; and the DRC draws stopped with 86 windows never checked.
     - Medium
     - Case37's solver stall is cured by a current tolerance of 100 pA, and the calibration runs with a stated budget and core count, a time-out still a failure.
       Case05's cause is a far branch of the wire that rises above its net, which the late deltas now add (Pukekohe-FRB Specification, section 17.1).
       The ECO gives a long glitching net a driver of its own at its receivers (section 17.4), and the DRC draws run until three in a row add no window (``make drc-draws``).
     - Built.
       On release 1.3's layout the calibration ran all 52 cases in 2,062 s on 5 cores and ended with exit 0, case05 covered at 12.18 ps, and no glitch exceeds its threshold on Run 29, with the weakness of the specification's section 17.6 on the buffers' inputs (record Run 29).
       On release 1.4's own layout (Run 30) the calibration drew 56 cases, covered 54 of the 55 that simulated and left case53 pending at 1.02 times, and case50 failed in the simulator, so it ends in failure; the DRC draws covered 217 of 308 windows and stopped before three draws in a row added none.
   * - E1
     - With the spare flops in the layout, the floorplan check counted every ``SDF*`` cell as a chain flop and failed every build with 60 of 13,609 scan flops in no chain.
     - High
     - The check takes the flops named ``spare_*`` apart, fails unless there is one per cluster, and fails when a spare flop's D, SI or SE is off its tie net.
     - Fixed.
       Covered by ``make check-floorplan`` and by ``make check-floorplan-fails``, which cuts one spare flop's scan input.
   * - E2
     - The first gate mapping took every gate of the flag near the mean of the ring tester's and the gather's registers, about 110 to 145 um from the gather, so ``culled_n``, the gather's reset and ``trailer_load`` would cross the die on x1 outputs at some 27 fF, past the 320 ps slew limit at SS.
     - Medium
     - The patch falls into three groups near the registers each reads: the tester group forms ``test_culled`` beside the ring tester and drives the one long wire through its cluster's ``BUFx4``, the flag group holds the register beside the gather, and the bit group stands at the station register (Pukekohe-FRB Specification, section 18.6).
     - Fixed.
       Covered by the ECO script's report of every patch path and of the slew, capacitance and fanout of every changed net, which fails on a miss, and by sign-off's electrical check on the ECO (Run 32).
   * - E3
     - The new scan link's hold was neither reported nor repairable with the planned spares, and the new flop's clock leaf holds only spare flops, so no chain flop shares it.
     - Medium
     - The ECO script reports hold at SS and FF in both modes into and out of the new flop, and fails on a miss; a ``BUFx4`` spare of a nearby cluster is the delay if one is needed.
       No delay cell was added to the mix.
     - Fixed.
       On the first layout of Run 32 the crosstalk analysis found hold at FF 26.3, 10.2 and 8.3 ps short on the two links and the station bit, since the flop's own leaf came 45 ps early; the flop's clock now moves by metal to the nearest ungated leaf of the design's registers, each link runs through two spare ``BUFx4`` and the flag's way into the station bit through one, which leaves +46.0 ps of plain hold at FF (record Run 32).
   * - E4
     - The tree builder gave 16 leaf buffers and one buffer above them to spare flops alone, at a clock power not counted anywhere.
     - Low
     - ``make spares`` gives the spare flops' clock power, with the buffers that serve only them counted apart.
     - Accepted and stated.
       Run 31 gives the figures, and the register skew that the spare flops cost is row K7.
   * - E5
     - ``test_culled`` carried the middle and inner rings' valid bits, which the outer ring's implies, so the flag group needed a third NAND2 from a second cluster, and the reasoning of the specification, that each valid range lists a bin, was wrong: a box wholly inside the middle ring has a valid outer range that lists no bin.
     - Low
     - ``test_culled = test_valid & ~eof & ~ring[0].valid`` in the RTL patch and in the gates, and the specification's section 18.6 reasons from the finest ring that the box meets.
     - Fixed.
       Covered by equivalence and the RTL comparison of the ECO's sign-off, by the model test that compares the condition with the model's bin lists on 15,000 boxes, and by the culled run.
   * - E6
     - The interface specification still called bit 43 reserved, the trailers of unconfigured frames and rejected configurations were left unstated, and the specification said the flag clears when the trailer is taken, where the equations clear it as the trailer enters the gather station.
     - Low
     - The Pukekohe-FRB Interface Specification, section 6.3, defines bit 43 for every trailer, and section 18.6 states the clear as built.
       The culled run adds unconfigured and rejected frames, a culled box as the last packet, boxes in holes and on edges, and resets 0 to 5 edges after a culled box.
     - Fixed.
       Covered by culled, 85 of its 255 trailers culled.
   * - E7
     - Nothing enforced the 25 um rule, and cluster 42 moved 23.6 um from its grid point.
     - Low
     - ``make spares`` fails when a site lies more than 25 um from a cluster, or a cluster lacks a cell of the mix.
     - Fixed.
       Covered by ``make spares`` and ``make spares-fails`` (Run 31).
   * - E8
     - The specification gave 7 by 4 as the fewest clusters for 25 um (6 by 4 meets it at 24.3 um), 12 gates for 11, chains of 6 times 1,693 and 2 times 1,694 flops (3 and 5), and 11 macros in the south row (9).
     - Low
     - The text is corrected.
     - Fixed.
   * - E9
     - The timing repair behind the tree took out the scan enable tree's buffers, which left 258 enable nets over the fanout of 24 and one with 64 loads.
     - Low
     - The enable buffers are dont_touch once the enable tree is wired, and the ECO takes its flop's enable from a net with room under the limit.
     - Fixed in the base.
       The enable nets of the placement keep up to 30 loads, where the clock gates' enables were regrouped by the placement repair.
   * - K1
     - ``make crosstalk-calibration`` ended with exit 2 on release 1.4's layout: case50 failed in the simulator on a singular matrix and was not run again, and case53's excess of 1.02 times the bound was not analysed.
     - Medium
     - The simulator stopped at a node of an aggressor's driver, whose holding latch had both states open and gave no operating point; every driver now starts from the level that it holds, the operating point is found by gmin stepping, a log that reports a singular matrix fails its case, and a deck with a node on no DC path fails before it runs (Pukekohe-FRB Specification, section 17.2).
       Case53's net of release 1.4 no longer exists, and the glitch cases above the bound are long wires whose far end rises above the one-pole figure (section 17.6).
     - Built.
       On Run 31's layout the calibration simulated all 53 cases in 2,075 s on 6 cores with none failed, and covered 50; case03 (0.87 times), case49 and case52 (1.05 and 1.14 times, the same long wire) stand as ``case:`` rows, and the check's fail case shows a deck with a floating node failing (record Run 31).
       The calibration was run on the base layout, not rerun after the rows were written, and not run on ECO 1's layout.
   * - K2
     - The SLVT share rose from 9.74% (Run 28) to 16.73% (Run 29), and its cause was not analysed; leakage and the speed-grade margin depend on it.
     - Low
     - ``make vt-stages`` counts SLVT cells at every stage: the setup repair behind the tree under the coupling aim makes most, and the repair on global routes takes many back (Pukekohe-FRB Specification, section 14).
       Release 1.4's rise comes mostly from the count, since 26,113 fewer LVT hold cells stand in it, and the rest lies within the spread between two builds on one placement.
       ``make vt`` is a recovery beside the flow that swaps SLVT cells with slack to spare for crosstalk back to LVT.
     - Cause found; recovery measured, not taken.
       On Run 31's layout the recovery swapped 1,186 cells, 12.76% to 10.60% SLVT, and the cells' leakage at TT fell 7.6% (0.5% of the block's), with plain setup and hold unchanged, but setup per victim at SS moved from -92.8 to -93.4 ps and the result was not signed off, so release 1.5 keeps the ECO's cells.
   * - K3
     - Run 29's routed scan wire of 70,428 um came from a script that was not committed.
     - Low
     - ``make scan-wire`` (``flow/scan_wire.py``) measures the routed length of every net that feeds a scan input from a routed DEF, and fails on a missing file or an unparsed DEF.
     - Fixed.
       On Run 31 the nets with SI pins, Run 29's definition, total 70,018 um on 13,549 nets, 68,950 um of it on nets that also carry functional loads; ``make scan-wire-fails`` shows four bad inputs failing.
   * - K4
     - 91 of the die's 308 windows were never checked by DRC, most in the macro rows, and the draws stopped before three in a row added none.
     - Medium
     - The draws run on the release layout until three in a row add no window, each with its own output folder.
     - Not met.
       On release 1.5's layout seven draws passed and covered 182 of 308 windows before they were stopped for time, one draw taking about 15 minutes, and 126 windows, most in the macro rows, were never checked (record Run 33).
   * - K5
     - The ECO ends a long glitching net at a buffer near the receiver, and no glitch was judged at that buffer's input; on release 1.3's layout two such wires were over a threshold found for the buffer.
     - Medium
     - Every buffer and inverter of the kit's LVT and SLVT sets has a SPICE threshold at SS and FF, and the glitch bound judges the inputs of every cell that the glitch repair placed, listed from the ECO rounds' logs.
     - Built; not closed.
       On Run 35, 4 nets at FF and 1 at SS exceed the threshold of such a cell, the worst by 63.7 mV at FF on ``xtalk_net8283``, and stand as pending; the ECO rounds do not yet repair against these inputs.
   * - K6
     - Release 1.4 had no spare cells, so the culled flag of bit 43 could not be added without new base layers.
     - High
     - Release 1.5's base carries 60 spare clusters (Pukekohe-FRB Specification, section 18), and ECO 1 adds the flag on them as a metal-only change.
     - Built, and closed (Runs 31 and 32).
       ECO 1 uses 17 spares on release 1.6's base, adds, removes, resizes and moves no cell, keeps the base layers, pins, pin order, outline and ports, and the patched culled run fails on the base's netlist at bit 43 and passes on the ECO's.
   * - K7
     - With the 60 spare flops on the clock tree, as the specification asks, the register skew at SS rose from 24.5 ps to 39.9 ps, over the limit of 30 ps.
     - Medium
     - Eight ways of building or repairing the tree were tried on one placement (record Run 31); none reached 30 ps, and the same flow without spares reads 25.2 ps.
     - Open, pending in ``signoff/pending``.
       On release 1.6's base, under two-mode sessions, the tree reads 30.4 ps at SS (record Run 35).
   * - K8
     - The memories' 50 ps hold check was timed unscaled at SS, where the kit's own rising-edge captures need a median of 1.478 times their TT hold; a one-flop path into ``fakeregfile_128x64/wen_in`` read +25.88 ps at 50 ps and about -3 ps at 79 ps.
     - High
     - The hold check is scaled at SS by the late SS factor, 1.58, and by 1.10 at TT and FF (Pukekohe-FRB Specification, section 9.1), and the layout's sessions time each corner under its own mode so that FF is not repaired against the SS check.
     - Built, and closed by sign-off on Runs 35 and 36 (hold +12.1 ps at FF, +34.7 ps at SS); ``make check-macro-factors-fails`` fails an SDC that keeps 1.00 at SS.
   * - K9
     - The clock tree and crosstalk checks matched a pending row by its key alone, so ECO 1's setup per victim of -100.3 ps passed under the base's -92.8 ps row, and a row for glitches covered every net of every session.
     - High
     - Each miss stands under an entry of ``signoff/pending`` with its design, place and figure, and the checks fail on a worse figure, on a miss without an entry and on an entry without a miss (section 15.5).
     - Built; the checks' fail cases show all three.
   * - A1
     - The row stage and the packer of the expander cannot share one cycle at 937.5 ps, since each is a chain of ``NUM_BANKS`` additions followed by wide multiplexers.
       Even with the two in separate stages, the first placement missed setup by 111 ps on the path from the row stage's queue into the run queue (Run 02 First Placement).
     - Medium
     - The expander takes two pipeline stages, the row stage and the packer, so the pipeline has 12 edges against the plan's 11.
       The row stage queues primitives already decoded, and the lane finishes the descriptor address and the column from pieces that the packer registers.
       The latency bound of 13 still holds, with one spare cycle.
     - Built, and setup met at placement with 32.4 ps to spare (Run 03 Placement at 937.5 ps).
       Covered by latency (12 cycles).
