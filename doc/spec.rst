.. ===========================================================================
.. spec.rst : design, pipeline, floorplan and sign-off plan of frb
.. ===========================================================================

============================
Pukekohe-FRB Specification
============================

1. Design
=========

1.1 Function
------------

Pukekohe-FRB is the foveated tile binner of a headset GPU.
It bins the primitives of one eye into screen bins of three densities, and the GPU carries two instances, one per eye.
Packets arrive on a 96-bit valid/ready port at the west edge, one per cycle at most.
A configuration packet sets the frame's screen size, gaze point and ring sizes, and the block then writes a row descriptor for every bin row of the three rings.
Each primitive packet carries a bounding box, which is clipped against the three rings and expanded into the slots of the bins that it touches.
The primitive's parent ID is appended to the tail chunk of each of those bins, and a repeated parent is dropped.
Full four-entry chunks leave on a 160-bit valid/ready port at the east edge, two per cycle at most.
An end-of-frame packet flushes the partial chunks and returns a trailer word.

The ports, packet and chunk formats, ring geometry, slot numbering, bin-list rules, frame states, reset behaviour and ordering rules are specified in the Pukekohe-FRB Interface Specification.
This document describes how the block implements them and how it is laid out, verified and signed off.
Figures that a run has measured name the run record that holds them, and figures that no run has measured yet are marked as estimates.

1.2 Hierarchy and size
----------------------

The design is one flat level named ``frb`` with the top module ``frb_top``.
At about 50,000 standard cells a hardened sub-partition would add views, budgets and a second sign-off run without shortening any run, so none is used.
Timing across a hierarchy boundary therefore does not arise, and the IR-drop limit is not divided between levels.

The sizing parameter ``NUM_BANKS`` is the number of expander lanes and of list banks, and it is set to 5.
Each bank adds four SRAM macros and one insertion per cycle, and the throughput goal is stated per bank, so the count does not weaken it.
The first synthesis of the whole design gave 49,538 standard cells at 5 banks, within 1% of 50,000, and 4 or 6 banks move the count by roughly one bank's share (Run 01 First Synthesis and Sizing).
The value was chosen at that point and is kept.

The expander was then restructured for timing (Run 02 First Placement), and the committed RTL is smaller.
The table gives its synthesized size at each allowed bank count (Run 01 First Synthesis and Sizing).

=========  ===============  ==========  ==========  ========
Banks      Standard cells   Flip-flops  Cell area   Macros
=========  ===============  ==========  ==========  ========
4          33,623           11,619      5,838 um2   16
5          40,819           13,546      7,008 um2   20
6          46,411           15,484      8,104 um2   24
=========  ===============  ==========  ==========  ========

Placement adds port buffers, repair buffers and the scan-enable tree, and the placed design holds 44,442 standard cells without taps before the clock tree and hold repair (Run 03 Placement at 937.5 ps).
On the committed RTL, 6 banks would come nearer 50,000 cells (46,411 at synthesis) with 24 macros against the block's 20.
The bank count was set once, at the first synthesis of the whole design, and the later restructuring of the expander did not change it.
The cell count is recorded as it is, and the design was neither padded nor cut to move it.
Every figure in this document is for ``NUM_BANKS`` = 5 unless a formula is given.

1.3 Main figures
----------------

The table lists the block's main figures and where each comes from.

=================================  ==============================================  ==============================
Figure                             Value                                           Source
=================================  ==============================================  ==============================
Clock                              1.0667 GHz (937.5 ps), one domain               target, met at placement with
                                                                                   +32.4 ps (Run 03)
Sustained insertions               5.000 per cycle (5.3 G/s), one per bank         workload run
Latency of an insertion            12 cycles, limit 13                             latency run
Standard cells                     40,819 synthesized, 44,442 placed without       Run 01, Run 03
                                   taps before the clock tree
Flip-flops                         13,546                                          Run 03
SRAM macros                        20                                              Run 03
Core                               212.976 x 133.110 um, 51.97% utilization at     Run 03
                                   the start and 57% after placement
Die                                217.296 x 135.810 um                            Run 03
Macro power as signed off          about 175 mW                                    estimate
=================================  ==============================================  ==============================

Run 01 is the record First Synthesis and Sizing and Run 03 the record Placement at 937.5 ps, and the bench runs are those of section 15.1.

2. Clock, reset and modes
=========================

2.1 Modes
---------

The block has one clock, ``clk``, and two modes, which the table lists.

=========  ==========  =============  ================  ===============  ==================
Mode       Clock       Period         Setup             Hold             Case analysis
                                      uncertainty       uncertainty
=========  ==========  =============  ================  ===============  ==================
func       ``clk``     937.5 ps       28 ps             8 ps             ``scan_en`` = 0
shift      ``clk``     5000 ps        28 ps             8 ps             ``scan_en`` = 1
=========  ==========  =============  ================  ===============  ==================

The clock is the memory fabric's command clock, so the chunk port crosses no clock domain.
The constraints are written in ps and fF, and every port delay is referred to the clock's mean arrival.

2.2 Corners
-----------

Timing and power are checked at the corners in the table.

=======  ====================================  =====================
Corner   Conditions                            Checks
=======  ====================================  =====================
SS       0.63 V, 100 C, maximum RC             setup and hold
FF       the kit's fast corner, minimum RC     hold
TT       the kit's typical corner              power
=======  ====================================  =====================

2.3 Port budgets
----------------

The table gives the delay outside the block at each port in function mode.

======================================  =======  ===========  ============
Ports                                   Edge     Input        Output
======================================  =======  ===========  ============
``prim_valid``, ``prim_data``           west     375 ps
``prim_ready``                          west                  420 ps
``chunk_valid``, ``chunk_data``         east                  470 ps
``chunk_ready``                         east     470 ps
``rst_n``, ``scan_en``, ``scan_in``     south    375 ps
``scan_out``                            south                 375 ps
======================================  =======  ===========  ============

The chunk port has the largest budget outside the block because the list writer sits across the GPU.
In shift mode every port has 1.5 ns of input or output delay.
Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output drives 5 fF.
``prim_ready`` and ``chunk_valid`` come straight from registers, and ``prim_valid`` and ``chunk_ready`` end at registers and clock-gate enables, so no combinational path runs from an input port to an output port.

2.4 Reset
---------

``rst_n`` is active low and synchronous to ``clk``.
The GPU's reset sequencer delivers it already synchronized, so the block has no reset synchronizer and no asynchronous reset, which also suits the kit's scan flip-flops.
The reset passes through a register tree of three levels in ``frb_reset_tree``: a root register, 3 region registers and 11 leaf registers.
There is one leaf for each unit (the input port, the frame control, the descriptor builder, the ring tester, the dispatch, each of the five banks and the gather), and the leaves are spread over the regions in that order.
Every reset register of the design takes its reset from a leaf, so every one of them, the port handshakes included, enters and leaves reset at the same edge.
If ``rst_n`` is first sampled low at edge t, reset takes effect at edge t + 3, so d = 3.
The minimum assertion is d + 2 = 5 edges, and the behaviour of the ports at edges t to t + 3 is given in the Pukekohe-FRB Interface Specification, section 8.

Only control registers are reset (valid bits, pointers, counters and states), together with ``chunk_data``, which is cleared whenever ``chunk_valid`` is low.
Datapath registers are not, since nothing reads them before a valid bit marks them written.
SRAM contents survive reset.
After reset each bank clears its bin state in a sweep of its 128 state words and then reports ready.
The input port registers the AND of the banks' ready flags and drives ``prim_ready`` from a second register, so ``prim_ready`` rises 2 edges after the last bank reports its clear sweep done.

3. Units and pipeline
=====================

3.1 Units
---------

The design is split into the units in the table, one module per file.

=========================  ===========================================================================
Module                     Function
=========================  ===========================================================================
``frb_top``                connects the units and the ports
``frb_reset_tree``         three-level reset register tree
``frb_input_port``         two-entry packet queue with a registered ``prim_ready``
``frb_frame_ctrl``         frame states, packet routing, primitive counts and the trailer
``frb_desc_builder``       ring rectangles, slot counting and descriptor writes from a configuration
``frb_ring_tester``        bin ranges and skip rectangles of a primitive in every ring
``frb_dispatch``           the expander, the lanes, the issue stage and the crossbar
``frb_expander``           the row stage and the packer
``frb_row_stage``          primitive queue and row runs
``frb_packer``             run queue and packing of bins onto the lanes
``frb_lane``               descriptor lookup and slot arithmetic of one lane
``frb_issue``              bin queue and the issue rule
``frb_crossbar``           steering of issued bins to banks, with the station register
``frb_bank``               bin state, tail chunks, forwarding, sweeps and the chunk queue of one bank
``frb_gather``             chunk gather, skid buffer, output register and trailer insertion
``frb_sram_sp256x64``      wrapper of the descriptor SRAM
``frb_sram_2p128x64``      wrapper of the two-port register file
``frb_clock_gate``         wrapper of the kit's integrated clock gate
=========================  ===========================================================================

No ready signal passes combinationally from one unit to another.
Every stall is raised from a registered almost-full flag or from a register count, and the unit that raises it keeps room for everything that is already in flight.

3.2 Pipeline
------------

Edges are counted from the edge that accepts a primitive, for an insertion that never waits.
The table gives the register at each edge.

======  ==================  ==============================================================
Edge    Unit                Register at that edge
======  ==================  ==============================================================
0       input port          accepted packet
1       ring tester         bin ranges and skip rectangles of the three rings
2       row stage           up to ``NUM_BANKS`` row runs written into the run queue
3       packer              packed group, one bin a lane, as a row address with a small
                            offset and the pieces of the column
4       lane                descriptor SRAM read address and the finished column
5       lane                slot, bank and local index, ahead of the issue queue
6       issue               longest in-order prefix whose banks all differ
7       crossbar            station, at most one insertion per bank
8       bank                bank input register, state and tail SRAM read address
9       bank                state and tail written, completed chunk into the chunk queue
10      gather              gather station, up to two chunk words
11      output port         ``chunk_valid`` and ``chunk_data``
12      list writer         beat taken
======  ==================  ==============================================================

No queue on this path adds a cycle to an insertion that never waits.
The run queue is written at edge 2 and read by the packer in the next cycle, so its storage is the stage register.
The row stage reads the ring tester's register directly while its primitive queue is empty, and the issue stage reads the lanes' registers directly while its bin queue holds fewer bins than it can send.
A chunk goes straight into the head register of an empty chunk queue.

3.3 Latency
-----------

The latency limit is 13 cycles from the accepting edge to the edge at which the chunk port takes a chunk that the insertion completes.
The pipeline of section 3.2 takes the chunk at edge 12, which leaves one spare cycle, and the latency run measures 12 cycles.
The spare cycle is kept for one pipeline station on the crossbar or on the gather, should the routed layout show that either bus cannot cross its distance in one cycle.
Placement met setup without it (Run 03 Placement at 937.5 ps).
The descriptor broadcast runs only while the block is building, so stations on it cost no latency, only building cycles within the limit of 240 (section 8).

The expander takes two of the twelve edges, as a row stage and a packer with a run queue between them.
The row stage finds the next ``NUM_BANKS`` rows of up to two primitives across the three rings and cuts each row at the skip rectangle.
The packer forms prefix sums of the queued run lengths and selects a run and a column piece for every lane.
Each of these is a chain of ``NUM_BANKS`` additions followed by wide multiplexers, and they cannot share one cycle at SS.
The first placement, with both stages already separate, missed setup by 111 ps on the path from the row stage's queue read into the run queue (Run 02 First Placement).
The row stage now queues primitives already decoded, and the lane finishes the descriptor address and the column, which moved enough logic out of both stages.
After that change the worst path runs from the packer's bin-step register through the lane's column adder into the lane's column register, with 32.4 ps to spare (Run 03 Placement at 937.5 ps).
The run queue also separates the two rates: a long run keeps the packer busy for several cycles while the row stage fetches ahead, and short rows are supplied ``NUM_BANKS`` a cycle.

4. Expander and issue
=====================

4.1 Row stage
-------------

The ring tester hands the expander one tested primitive per cycle at most, with a bin range and a skip rectangle for each ring.
The rows of a primitive are the rows of the outer ring's range, then those of the middle ring's range, then those of the inner ring's range.
A ring whose range is empty contributes no row.

The row stage decodes each tested primitive on arrival, into the row count, skip rows, descriptor addresses, first column, run lengths and gap of each ring, and writes it into a primitive queue of 8 entries.
The expander's almost-full flag ``exp_afull`` is registered and rises when 5 or more primitives will be held.
The frame control pops nothing while the flag is high, so after it rises at most the primitive in the ring tester's register still arrives, and the level keeps room for 3.
The row stage reads the queue's first two entries through two read pointers, the second kept one ahead of the first, so that both selects are indexed straight from registers.
A function call inside the select index was miscompiled by the simulator's coverage build, as the record Testbench Coverage Build describes, and the second pointer avoids it.

The row stage works on a current primitive and the next one.
Each cycle it emits up to ``NUM_BANKS`` rows, and when the current primitive ends within the cycle it continues with the next one, so at most two primitives share a cycle.
The rows taken in a cycle are subtracted from the current primitive in the following cycle, which keeps the subtraction off the row selection path.
A row is emitted as one run: its descriptor address as the ring's address plus a row offset of 0 to ``NUM_BANKS`` - 1, its first column, its length and parent, and a gap where the row crosses the skip rectangle.
A row that the skip rectangle covers completely is not emitted, and the rows after it take the descriptor address past the skip rows.
An end-of-frame item becomes a marker run of length 0, which travels in order behind the last runs of the frame.
Runs are written only when the run queue has room for ``NUM_BANKS`` of them.

4.2 Run queue and packer
------------------------

The run queue holds 15 runs in 3 rows of ``NUM_BANKS`` columns, and run position p lies in column p mod ``NUM_BANKS``.
It takes up to ``NUM_BANKS`` runs a cycle when 10 or fewer are held, counted before the cycle's pops, and gives up to ``NUM_BANKS`` runs a cycle to the packer.

Each cycle the packer fills lanes 0 to ``NUM_BANKS`` - 1 with the next ``NUM_BANKS`` bins of the queued runs, in order, across run, row, ring and primitive boundaries.
It keeps the head run's progress (the bins already sent and the bins remaining) in registers, so a run longer than ``NUM_BANKS`` is spread over several cycles.
A lane that gets no bin is marked invalid.
The end-of-frame marker leaves as a flag of the group that holds the frame's last bins, or of an empty group, and no run behind the marker joins its group.

The packer's register at edge 3 carries, for each lane, the row address and row offset, the run's first column, the bin offset and step within the run, the gap start and gap width, and the parent.
The lane completes the descriptor address and the column from these pieces (section 5.2).
The packer sends nothing while the issue stage's almost-full flag is high.

Because the packer crosses run boundaries, a tall primitive one bin wide still fills every lane, and so does a stream of seven-bin primitives.
As long as runs are queued, the packer delivers ``NUM_BANKS`` bins every cycle, and the row stage keeps up with ``NUM_BANKS`` rows a cycle across two primitives.
The workload run of section 15.1 measures 5.000 insertions a cycle, so neither stage leaves a bubble on that stream.

4.3 Issue and crossbar
----------------------

The lane bins of edge 5 enter a bin queue of 5 groups (25 bins), in which bin position p lies in column p mod ``NUM_BANKS``.
Each cycle the issue stage considers the queued bins followed by the lanes' bins of the cycle, and sends the longest prefix of them, up to ``NUM_BANKS``, in which no two bins fall in the same bank.
Every lane bin is written into the queue, and the read position passes over the bins that were issued straight from the lanes, so that the queue writes do not wait for the issue decision.
The issue stage sends nothing while any bank's almost-full flag is high.
A bank therefore never takes two insertions in one cycle, and the insertions reach each bank in acceptance order.

The issue stage raises its own almost-full flag, registered, when more than ``NUM_BANKS`` bins will be held.
After the last edge with ``NUM_BANKS`` or fewer bins held, at most four groups arrive, the one leaving the lanes and the three in the packer's and the lanes' registers, so the queue cannot overflow.
The level of one group lets bank conflicts settle without a stall.

Consecutive slots fall in consecutive banks, so a group of up to ``NUM_BANKS`` consecutive slots always issues in one cycle.
A group splits only where a run boundary brings two bins of one bank together.

The crossbar steers each issued bin to its bank without arbitration, since the issue rule leaves at most one bin per bank.
Its station register stands between the lanes in the west and the banks in the east, so each crossbar bit crosses only part of the die in one cycle.
The end-of-frame marker follows the lanes through two registers and waits in the issue stage until the bin queue and the lanes have drained.
It is then issued alone, at the earliest one cycle after the frame's last insertion, as a pulse to every bank through the crossbar station.

5. Lanes
========

5.1 Descriptors
---------------

Each lane owns one copy of the row descriptors, because the lanes of one cycle read different rows.
The descriptor builder writes all ``NUM_BANKS`` copies at once, one row per cycle, while the block is building.
A descriptor is stored at the ring's base address plus the bin row, counted from the top of the screen.
The ring bases are 0, 32 and 96 for the outer, middle and inner rings, which have at most 32, 64 and 128 rows, so the 224 rows fit the 256-word macro.
Rows outside a ring are never read and are not written.

The fields of a descriptor are listed in the table.

==========  ===============  ================================================================
Bits        Field            Meaning
==========  ===============  ================================================================
7:0         ``base_div``     slot of the row's first listed bin, divided by ``NUM_BANKS``
10:8        ``base_mod``     the same slot modulo ``NUM_BANKS``
17:11       ``first_col``    first bin column of the ring
24:18       ``hole_first``   first hole column of the row
31:25       ``hole_width``   number of hole columns, 0 when the row has no hole
63:32       reserved         0
==========  ===============  ================================================================

5.2 Address and column
----------------------

In the cycle from edge 3 to edge 4 the lane adds the row offset to the row address, which the descriptor SRAM captures at edge 4.
In the same cycle it forms the bin's column as the run's first column plus the bin offset and step, plus the gap width when the bin lies at or past the gap start, and registers the column at edge 4 beside the SRAM read.
Run 03 Placement at 937.5 ps shows this column adder on the block's worst path, with 32.4 ps to spare.

5.3 Slot arithmetic
-------------------

In the cycle from edge 4 to edge 5 the lane takes the descriptor from the SRAM's read data and computes the bin's offset within the row's listed bins:

.. code-block:: text

   offset = col - first_col - (hole_width != 0 and col > hole_first ? hole_width : 0)
   sum    = base_mod + offset
   bank   = sum mod NUM_BANKS
   index  = base_div + sum div NUM_BANKS

Since the slot is ``base_div * NUM_BANKS + base_mod + offset``, its bank and local index follow from ``sum`` alone, and the lane never forms the 10-bit slot.
The sum fits 8 bits.
A row has at most 128 bin columns (a screen of 32 bins of 128 pixels, in 32-pixel bins), so the offset is at most 127, and ``base_mod`` is below ``NUM_BANKS``, so at most 5, and the sum is at most 132.
The lane thus divides only an 8-bit number by a constant, which fits the cycle after the SRAM read, with 42 ps to spare at placement (Run 03 Placement at 937.5 ps).
The local index fits 8 bits because a frame has at most 1,024 slots and ``NUM_BANKS`` is at least 4.

6. Banks
========

6.1 State and tail words
------------------------

A bank serves 256 local indices with three register-file macros.
The state macro holds two bins a word, addressed by ``index[7:1]``.
The table gives the layout of a state word.

==========  ==========================================================
Bits        Field
==========  ==========================================================
15:0        last parent of the bin with ``index[0]`` = 0
31:16       fill count of the bin with ``index[0]`` = 0
47:32       last parent of the bin with ``index[0]`` = 1
63:48       fill count of the bin with ``index[0]`` = 1
==========  ==========================================================

The two tail macros hold one bin's tail chunk a word, the even indices in the first and the odd indices in the second, both addressed by ``index[7:1]``.
Entry position p of a tail word is in bits 16p + 15 to 16p.

6.2 Update
----------

At edge 8 the bank input register takes the insertion (index, parent and phase), and the state macro and the bin's tail macro capture the read address.
In the next cycle the read data passes the forwarding and bin select of section 6.3, and the drop test of section 6.4 is made.
An insertion that is not dropped writes its parent into entry position ``(count + phase) mod 4`` of the tail word and increments the count, through bit masks that write only the bin's 32 state bits and the entry's 16 tail bits.
The count steps from 65,535 to 4 rather than to 0, so that the drop test and the first-chunk test stay right in a bin that takes more than 65,535 insertions.
Both writes take place at edge 9, together with the merged words into the forwarding registers.

A dropped insertion is not removed from the write path, which keeps the drop decision off the write enables.
It rewrites the bin's state half unchanged, since its parent equals the last parent and its count is kept.
It also writes its parent into the next free entry of the tail word, which no chunk carries before a later insertion overwrites it.

When the position written is 3, the chunk is complete.
Its entries run from position ``start`` to 3, where ``start`` is the phase for the bin's first chunk (count before the insertion plus phase below 4) and 0 otherwise.
The chunk word carries ``4 - start`` entries, moved down to entry fields 0 upward, the slot ``index * NUM_BANKS + bank``, kind list chunk and the occupied bit, and it enters the bank's chunk queue at edge 9.
Both forms of the entries, for a first and for a later chunk, are built ahead of the late first-chunk select.

The state read, the update and the write take one cycle, so one bin can take an insertion in every cycle.
The state macro's read port is enabled for a valid insertion or an end-of-frame sweep step, and only the bin's own tail macro is read.
Each port of each macro has its own clock gate, enabled by that port's access.

6.3 Forwarding
--------------

The register file's read data is undefined for the whole word when the same edge writes any part of that word.
Two insertions on consecutive cycles into one bin, or into the two bins of one state word, meet this case.
The insertion ahead therefore forwards its whole merged 64-bit state word, matched on the word address, and its whole merged tail word, matched on the bin.
The match is made one cycle early, against the operation about to enter the bank input register, and is registered as one-hot selects.
The selects merge the forwarding and the bin select into one AND-OR level, so a write to the other bin of the word is carried over unchanged.
The end-of-frame sweep reads through the same forwarding, and a sweep step forwards its state word but never a tail word, since a sweep writes no tail.
The register file's simulation model returns unknown data for such a read, so a missing forward fails the testbench.

6.4 Drop rule
-------------

An insertion is dropped when the bin's count is not 0 and its parent equals the bin's last parent.
Both conditions are needed because a cleared bin holds parent 0 with count 0, and a first primitive with parent 0 would otherwise be dropped from every bin.
The compare and the increment are computed in parallel from the forwarded state.
The state write mask comes from the bank input register alone, and the tail write mask from the entry position, which needs only the two low bits of the count.

6.5 Phase rule
--------------

The phase of a bin is ``slot mod 4``, and an insertion writes entry position ``(count + phase) mod 4``.
The first chunk of a bin therefore holds ``4 - (slot mod 4)`` entries, and every later chunk holds four.

Without the phase, a stream of whole-screen primitives would bring all bins to equal counts, and the fourth primitive would complete a chunk in every bin.
The issue stage sends five consecutive slots a cycle, so the banks would complete five chunks a cycle against a port that takes two.
The chunk queues would fill and stall the issue stage, and such a stream is estimated to fall to about 3.6 insertions a cycle.
With the phase, at most two of any five consecutive slots complete a chunk on equal counts, since at most two of five consecutive numbers share a value modulo 4.
The average is 1.25 chunks a cycle at five insertions a cycle, well within the port's two.

6.6 Timing budget of the update
-------------------------------

The update from edge 8 to edge 9 is the path that cannot be split.
It runs from the macro's clock to its read data, through the forwarding and bin select, the 16-bit compare and increment and the write mask, to the macro's write setup.
Splitting it would lose back-to-back insertions into one bin, so the bank's update logic is placed at its macros' pin edges.

The kit provides only typical timing for the macros, with a flat table, so their figures are scaled to SS by the late factor of section 9.1, 1.58, on the clock to output and on the write setup.
The cells are derated by 5%.
The table derives the cell delay that the path may use at SS.

================================================  ===========
Term                                              ps
================================================  ===========
Clock period                                      937.5
Setup uncertainty                                 - 28.0
Macro clock to output, 218 typical x 1.58         - 344.4
Macro write setup, 50 typical x 1.58              - 79.0
Left for cells and wires                          486.1
Cell delay at SS before the 5% derate, / 1.05     463.0
Update logic in the bank's trial synthesis        about 440
Margin for wires and skew                         about 23
================================================  ===========

A trial synthesis of the bank alone closed at a clock of 760 ps, and in it the update logic from the macro's read data to its write pins fits in about 440 ps.
The figure is an estimate of synthesis with wire models, not of the placed block.
With the scaled macro the budget leaves about 23 ps for wires, so the path needs the clock skew that section 12 gives it: the state macro's read clock is taken from one level higher in the register tree than its write clock and the bank's registers, and its read data starts that much earlier.
In Run 15, the release run of release 1.1, the state macros' read ports are clocked at 230.0 to 236.5 ps at SS and their write ports at 267.1 to 274.9 ps, 35 to 44 ps later, and the path's worst setup slack is +30.4 ps (records Runs 11 to 14: Memory Corner Factors, and Run 15: Release 1.1).
Release 1.0 budgeted the macro at 218 ps plus 10% (239.8 ps) and the write setup at 55.0 ps, which left about 145 ps of margin, and its layout misses this path by 70.8 ps with the factors of section 9.1 (record Runs 11 to 14: Memory Corner Factors).
The macros' hold check is 79.0 ps at SS and 55.0 ps at FF (section 9.1).
The state macros' write pins hang a gate and a buffer below the registers and the forwarding path that feed them, so hold at those pins binds and the repair puts hold cells on the update.
On Run 35 the update's worst setup slack at SS is +36.4 ps, in bank 3 into ``wdata_in[31]``, behind three hold cells (an ``HB2xp67``, an ``HB1xp67`` and a ``BUFx2``, 114.7 ps together), and the other banks read +48.3 to +117.8 ps (record Run 35: Release 1.6 Base).

6.7 Sweeps
----------

After reset each bank writes zero to its 128 state words, one word per cycle, and then reports ready.
The clear sweep only writes, so it needs no forwarding.

The end-of-frame pulse starts the end-of-frame sweep, which each bank runs after every earlier insertion has been written, since the pulse follows the frame's last insertion.
The sweep visits the bank's 256 bins, one bin per cycle, through the read and forwarding path.
A bin whose count is not 0 and whose next position ``e = (count + phase) mod 4`` is not 0 sends its partial chunk, positions ``start`` to ``e - 1``.
The bin's state half is then cleared to count 0 and parent 0.
The sweep pauses while the bank's almost-full flag is high.
When a bank has visited every bin it pulses its sweep-done flag, one cycle after its last partial chunk has entered the chunk queue, so that the gather's registered empty flag already counts that chunk.

7. Queues, backpressure and gather
==================================

7.1 Backpressure
----------------

Stalls travel back through registered flags and register counts, never through a combinational ready.
The table lists them.

===================  ================  ==================  ==============================  ===========================
Flag                 From              To                  Rises when                      Room kept after it rises
===================  ================  ==================  ==============================  ===========================
``exp_afull``        row stage         frame control       5 or more of 8 primitives       3 tested primitives
                                                           will be held
run queue full       packer            row stage           11 or more of 15 runs are       the row stage writes
                                                           held                            nothing while it is high
issue almost full    issue stage       packer              more than 5 of 25 bins will     4 groups
                                                           be held
``bank_afull``       each bank         issue stage         10 or more of 16 chunks will    6 chunks (section 7.2)
                                                           be held
===================  ================  ==================  ==============================  ===========================

The input port drives ``prim_ready`` from a register that follows the fill of its two-entry queue, the banks' ready flags and the port's closed state (section 8).
The dispatch reports ``exp_idle`` to the frame control from a register, so the flag lags the dispatch by one cycle.

7.2 Chunk queues
----------------

Each bank has a chunk queue of 16 entries, a head register that faces the gather and a ring of 15 entries behind it.
A chunk goes straight into the head register when the head is free and the ring is empty.
The bank raises ``bank_afull`` from a register when 10 or more chunks will be held.

The depth follows from the chunks that can still arrive while the port takes none.
After the last edge at which 9 or fewer chunks are held, at most 3 + L more arrive: one from each of the bank input register, the crossbar station and the issue register, and L from the cycles of the flag's latency, with L = 2.
The queue then holds at most 14 of its 16 entries, and the level would stay safe for L up to 4.
The end-of-frame sweep stops as soon as the flag is high, and no insertion is in flight while it runs, so it adds fewer chunks than the insertion path.

7.3 Gather and skid buffer
--------------------------

The gather takes up to two chunk words a cycle from the heads of the bank queues, at most one per bank, in round-robin order.
The words pass a gather station and a two-beat skid buffer into the output register at the east edge.
A beat enters the gather station only when the station, the skid buffer and the output register together hold two beats or fewer, counted from their valid registers.
The round-robin logic therefore never sees ``chunk_ready``, which reaches only the load enables of the output register and the skid buffer and the registers that count their beats.
The station always moves on, into the output register or the skid buffer, and the skid buffer holds the beats that were in flight when ``chunk_ready`` fell, so nothing is lost.
With ``chunk_ready`` high the station, the output register and the port move one beat a cycle, so two chunks a cycle leave.
Without the skid buffer the gather would have to pop only on registered space, which caps it at one chunk a cycle and the block at four insertions a cycle.

Word 1 of a beat is occupied only when word 0 is.
Unoccupied words and unused fields are zero, and ``chunk_data`` is cleared whenever ``chunk_valid`` is low.
Within a bin, chunks leave in acceptance order because one bank queue holds them in order.
Across bins the order is free.

8. Frames
=========

The frame states and the outcome of each packet type in each state are given in the Pukekohe-FRB Interface Specification, sections 6.1 and 6.2.
The frame control implements them as follows.

Reserved packets are taken at the port and never enter the input queue.
In a frame every other packet goes to the ring tester, a primitive as itself and an end-of-frame or configuration packet as an end-of-frame marker.
In the unconfigured state primitives are counted and dropped at the head of the input queue, and a configuration is taken only when the dispatch is idle.
``prim_ready`` goes low at the edge that accepts an end-of-frame or configuration packet, and the port stays closed until the frame control releases it.

A configuration packet loads the configuration registers and starts the descriptor builder.
The builder derives the ring rectangles in 5 setup stages, then walks the outer, middle and inner rows, one per cycle, writes each row's descriptor into every lane and keeps the running slot count.
It rejects the configuration when the count passes 1,024.
A build takes at most 233 cycles from the edge that accepts the configuration, or after a frame from the edge at which the trailer is taken, to the first edge at which the port can accept the next packet.
This is within the 240 cycles of the Pukekohe-FRB Interface Specification, section 6.2, and leaves 7 cycles for stations on the descriptor broadcast.
A configuration accepted in a frame first ends that frame as an end-of-frame packet would, and the build starts when the trailer has been taken.

An end-of-frame marker enters the ring tester behind the frame's last primitive and travels through the expander and the issue stage.
The issue stage sends it to every bank once the frame's last insertion has been issued (section 4.3).
Every bank then sweeps its bins (section 6.7) and pulses its sweep-done flag.
The frame control collects the pulses, waits three more cycles after the last one, and then offers the trailer to the gather once the gather and the dispatch are empty.
The wait covers the lag of the gather's registered empty flag behind the last partial chunks.
The gather sends the trailer as the next beat, alone in word 0.
``prim_ready`` rises again only after the beat that holds the trailer has been taken, and after building when a configuration follows.
A chunk of the next frame therefore cannot pass the trailer, and no descriptor is rewritten while the frame still reads it.
An end of frame in the unconfigured state has nothing to sweep, and the trailer follows once the gather and the dispatch are empty.

Draining takes at least the 256-cycle sweep.
When most bins hold a partial chunk, the port's two chunks a cycle set the pace, and draining is estimated at up to about 520 cycles.

9. Memories
===========

The design places 4 x ``NUM_BANKS`` macros, 20 at 5 banks, as the table lists.

==========================  =========================  ================  =======  =========================
Use                         Kit macro                  Size (um)         Count    Wrapper
==========================  =========================  ================  =======  =========================
Row descriptors, one a      ``fakeram_256x64``,        16.72 x 42.00     5        ``frb_sram_sp256x64``
lane                        single port
Bin state, two bins a word  ``fakeregfile_128x64``,    8.36 x 33.60      5        ``frb_sram_2p128x64``
                            two port, bit mask
Tail chunks, two a bank     ``fakeregfile_128x64``     8.36 x 33.60      10       ``frb_sram_2p128x64``
==========================  =========================  ================  =======  =========================

Every pin of both macros lies on the west edge of the macro on M4, and their obstructions stop at M4, so M5 to M7 route over them.
The register-file wrapper gates the read clock and the write clock separately, each by its own port's enable, and the SRAM wrapper gates the clock by the chip enable.

The kit's simulation models have wrong ports or none, so the project has its own, under the macros' names and with the kit's pin names.
The register-file model writes the bits whose mask bit is 1, and returns unknown data for the whole word when the same edge writes any bit of the word that is read.
The SRAM model writes when both its enable and write enable are high, returns unknown read data in a write cycle, and holds its read data while it is not enabled.

The kit ships only typical Liberty and abstracts for these macros.
Timing and power through them are therefore estimates, and every report that rests on them is marked so.

9.1 Memory timing at the corners
--------------------------------

Both macros' Liberty views are typical only (0.7 V, 25 C), with a flat clock to output of 218 ps and setup and hold checks of 50 ps.
Their timing at SS and FF is estimated by scaling that view as the kit's own cells scale between the corners.
``constraints/macro_factors.py`` reads every delay table (``cell_rise`` and ``cell_fall``) of the kit's LVT libraries INVBUF, SIMPLE, AO, OA and SEQ at TT, SS and FF, LVT being the flip-flops' threshold voltage.
That is 200 cells and 10,291 tables of 7 by 7 points a corner.
It takes the ratio of the SS or FF value to the TT value at each inner point of each table, leaving out the first and last index of each axis, which gives 257,275 SS ratios and 257,272 FF ratios (a non-positive delay has no ratio).
For the hold checks it also reads the hold constraint tables of the LVT SEQ library's rising-edge captures, which capture on the same edge as the memories, and takes the SS/TT ratio at every point whose TT value is above 5 ps, 1,206 points.
The script writes the factors into ``constraints/frb_macros.sdc``, which the functional and shift constraints read, and ``make check-macro-factors`` fails while that file differs from the script's result.

===============================  ======================================================  ========
Factor                           Derivation                                              Value
===============================  ======================================================  ========
SS/TT ratio of the kit's cells   median 1.392, 95th percentile 1.500 (nearest rank)      --
FF/TT ratio of the kit's cells   median 0.759, 5th percentile 0.709 (nearest rank)       --
Late at SS                       95th percentile x 1.05, the cells' own 5% OCV,          1.58
                                 rounded up; on delays and setup checks
Early at FF                      5th percentile x 0.95, rounded down; on delays          0.67
SS/TT hold of the kit's          median 1.478, 5th percentile 0.941, 95th percentile     --
rising-edge captures             2.153 (nearest rank)
Hold checks at SS                the late SS factor, or the hold median x 1.05 rounded   1.58
                                 up (1.56), whichever is larger
Every other bound                the 10% that sign-off asks of a typical-only view,      0.90, 1.10
                                 the hold checks at TT and FF included
===============================  ======================================================  ========

Per corner the macros are timed so (early delay, late delay, setup check, hold check): SS 0.90, 1.58, 1.58, 1.58; TT 0.90, 1.10, 1.10, 1.10; FF 0.67, 1.10, 1.10, 1.10.
So at SS the macros' clock to output is 344.4 ps and their setup and hold checks 79.0 ps, and at FF their clock to output is 146.1 ps and their hold check 55.0 ps.
Sign-off times one corner a session and names it, and the project's one-corner sessions name theirs in ``TIMING_CORNER``.
From the clock tree on, the layout flow times each corner under a mode of its own, with that corner named in ``TIMING_CORNER`` and timed with its factors, as sign-off does (section 12.3).
A session that names no corner, as the placement stages' and the hand-off views' do, takes the stricter factor of each kind: 0.67, 1.58, 1.58 and 1.58.
The factors are the kit's cells' spread, not a characterisation of the memories, so timing through the memories stays an estimate.
Release 1.0 (Run 10) was timed with 10% each way on the delays alone, which at SS is 239.8 ps of clock to output, about 30% faster than these factors give.

10. Floorplan
=============

10.1 Outline
------------

The outline is derived from the synthesized area.
The core is a whole number of rows and sites with a width-to-height ratio of 1.6 to 1, sized for 52% starting utilization of cells and macros, and the die adds a margin of 5 rows and the matching sites on each side.
The table gives the derivation for the frozen RTL, synthesized in Run 05 First Routed Layout.

=====================================================  =========================
Item                                                   Value
=====================================================  =========================
Descriptor SRAMs, 5 x 16.72 x 42.00 um                 3,511 um2
Register files, 15 x 8.36 x 33.60 um                   4,213 um2
Macros, 20                                             7,724.6 um2
Standard cells as synthesized                          7,029.8 um2
Cells and macros                                       14,754.4 um2
Core at 52% utilization                                28,374.0 um2
Rows of 0.270 um                                       493
Sites of 0.054 um                                      3,944
Core                                                   212.976 x 133.110 um (28,349.2 um2)
Margins, west and east / south and north               2.160 um / 1.350 um
Die                                                    217.296 x 135.810 um (29,511.0 um2)
Starting utilization                                   52.05%
=====================================================  =========================

The utilization was 60% after routing (Run 05 First Routed Layout).
RTL freeze is declared at commit e790190, whose RTL synthesizes to 40,771 standard cells and 7,029.8 um2 of cells at ``NUM_BANKS`` = 5, and the table derives the outline from that area.
The outline is fixed from then on: the floorplan builds the frozen 493 rows of 3,944 sites whatever the synthesized area, and the locked limits hold the die area to 29,511.0 um2 at most.
After freeze an RTL change needs a reason from a report, a review finding or a failing test, named in its commit.

10.2 Macro rows
---------------

Data flows from west to east.
The macros stand in two rows along the north and south edges, with the lanes' descriptor SRAMs at the west end of each row and the banks' register files east of them.
The north row holds the SRAMs of lanes 0 and 1 and banks 0 to 2, and the south row the SRAMs of lanes 2 to 4 and banks 3 and 4.
The north row sits flush under the top of the core and the south row on its bottom edge, both on a 2.16 um grid of 8 rows and 45 M4 tracks, so the macros' pins land on tracks.

A macro faces east when mirrored and west when unmirrored, and along a row the pin faces alternate east, west, east and so on from the west end.
Each east face shares the channel east of it with the next west face, and west faces and east faces of neighbours stand back to back, so no channel serves more than two macros.
A bank is laid out as state, tail 0, tail 1 or as tail 1, tail 0, state, whichever puts its state macro and first tail macro on one channel, and that channel holds the bank's update logic.
A channel between two descriptor SRAMs serves the logic of both lanes.

Neither macro is a whole number of sites wide, so two macros that stand back to back would be left 10 or 20 nm apart by the round-up to the site grid.
Their obstructions on M1 to M4 would then break the metal spacing rules, which ask 18 nm on M1 to M3 and 72 nm on M4 beside wide metal.
Each back-to-back pair therefore keeps a gap of 0.072 um before the round-up, which comes out at 0.118 um between register files and 0.074 um where an SRAM is involved (Run 09 Macro Back Gaps).

The rows span the core width, and the channels share what the macros and the back gaps leave of it on the site grid.
The table gives the rows as built (Run 09 Macro Back Gaps).

=======  ========  ================  ==========  ==========  ================
Row      Macros    Macro width       Back gaps   Channels    Channel width
=======  ========  ================  ==========  ==========  ================
north    11        108.68 um         5           6           17.172 um
south    9         100.32 um         4           5           22.356 um
=======  ========  ================  ==========  ==========  ================

Every macro pin edge therefore faces a channel at least 12 um wide, the floor that the floorplan script enforces.
Each macro has a halo of 1.08 um in x and 2.16 um in y, row pieces within a halo are cut, and every remaining row piece holds a tap cell (taps every 25 um).
The placement scripts find the macros by query, derive their positions from the outline, check that there are 4 x ``NUM_BANKS`` of them, and state the halos.

10.3 Placement of logic
-----------------------

The logic fills the central band between the macro rows.
Only the macros and the pins are fixed, and placement is timing-driven and routability-driven at a target density of 0.60.
With the primitive port and the lanes in the west and the banks and the chunk port in the east, the logic is meant to follow the data flow, from the input port and the ring tester at the west edge, through the expander, the lanes, the issue stage and the crossbar, to the banks and the gather at the east edge.

10.4 Pins
---------

The pins are placed as the table lists.

=======  ===================================================  ======  ==========  ===========================
Edge     Ports                                                Pins    Layers      Order
=======  ===================================================  ======  ==========  ===========================
west     ``prim_valid``, ``prim_data``, ``prim_ready``        98      M4, M6      bit order, between the
                                                                                  lanes' SRAMs of both rows
east     ``chunk_valid``, ``chunk_data``, ``chunk_ready``     162     M4, M6      bit order, over the middle
                                                                                  80% of the core height
south    ``clk``, ``rst_n``, ``scan_en``, ``scan_in``,        19      M5          each chain's pins nearest
         ``scan_out``                                                             its ends
north    none                                                 0
=======  ===================================================  ======  ==========  ===========================

The pins of a column alternate between the two layers.
``clk``, ``rst_n`` and ``scan_en`` sit at the middle of the south edge, ``rst_n`` 1 um west of ``clk`` and ``scan_en`` 1 um east of it.
No other pin stands within 2 um of ``clk``: a chain end that falls there has its scan pin moved out of that stretch, so that no switching scan output runs beside the clock at the GPU's level.

10.5 Layers and reserved tracks
-------------------------------

The use of each metal layer is given in the table.

=======  ============  ================================================================
Layer    Direction     Use
=======  ============  ================================================================
M1       vertical      cell pins and power rails
M2       horizontal    signals, clock and power rails
M3       vertical      signals and clock
M4       horizontal    signals, clock, macro pins, top of the macro obstructions
M5       vertical      signals, clock and power straps
M6       horizontal    signals, clock and power straps
M7       vertical      signals and power straps on unreserved tracks, GPU buses on
                       reserved tracks
M8       horizontal    power mesh
M9       vertical      power mesh and the supply pins
=======  ============  ================================================================

Every third M7 track, track indices 0, 3, 6 and so on counted from the die's west edge, is reserved for GPU buses that cross the block.
This is one third of the M7 tracks, and it leaves the crossbar, the descriptor broadcast and the gather to compete for M5, M6 and two thirds of M7.
The floorplan covers each reserved track with a routing obstruction one wire wide over the whole die height, 1,132 of the 3,395 M7 tracks (Run 03 Placement at 937.5 ps).
No shape of the block lands on them, and the power connection from M6 to M8 uses only unreserved M7 tracks.
A script of the project checks the routed database for any signal wire on a reserved track.

Clock nets are routed on M2 to M6, below M7, so a GPU bus on a reserved track runs beside no clock wire.
It still adds a little capacitance to clock wires on the layers below that cross under it (85 fF over 1,166 clock nets, 1.4%).
The switching of the GPU's buses is bounded statically with Miller factors (make target ``reserved-coupling``).
The routed block is extracted with a minimum-width wire over the full height of every reserved track, each on a net of its own, and its couplings to those wires are timed at 0, 1 and 2 times their value, the block's own couplings as extracted.
Setup at SS must close at factor 2 and in the bound that reads late paths at factor 2 and early paths at factor 0.
On Run 10 setup at SS is +9.6 ps at factor 2 and +5.1 ps in the bound, and hold at FF +6.4 ps in the bound (Reserved-Track Coupling record).
Section 17 works out each net's crosstalk delta from its neighbours' switching windows, with the buses' wires among the aggressors switching anywhere in the cycle, and bounds glitches on quiet nets.
The ECO stage repairs on that analysis, with a setup margin of 5 ps.

11. Power grid
==============

The standard-cell rows have power rails on M1 and M2.
Straps on M5, M6 and M7 connect the rails to a mesh of M8 horizontal and M9 vertical straps, and the M9 straps are the block's supply pins.

The sign-off power adds the stated macro power to the power that the macros' Liberty charges for clock edges, so the grid is sized for the sum.
The table derives the figure for a macro clocked every cycle.

========================  =======  ===========  ================  ============
Macro                     Count    Stated       Clock edges       Total
========================  =======  ===========  ================  ============
``fakeregfile_128x64``    15       4.0 mW       about 5.7 mW      145.5 mW
``fakeram_256x64``        5        3.0 mW       about 2.9 mW      29.5 mW
All macros                20       75.0 mW                        175.0 mW
========================  =======  ===========  ================  ============

About 175 mW of macros on a core of about 0.03 mm2 is the main load of the grid.
The macros' clock pins are gated when they have no access, which lowers the real figure but not the one that sign-off computes.
The static IR drop is at most 3% of the supply on each rail, VDD and VSS separately.
The flow's own estimate at placement, with vectorless activity and the macro powers above, gives 1.10% on VDD and 1.38% on VSS at SS (Run 03 Placement at 937.5 ps).
Sign-off's static drop on the routed layout of Run 08 is 0.59% on VDD and 0.86% on VSS (6.02 mV), with the supply fed over the M9 pin shapes, and the flow's estimate at the same run's placement is 1.35% and 1.40% (Runs 06 to 08: Power-Grid Ends and Pass).

12. Clock tree and clock gating
===============================

12.1 Tree
---------

One clock tree is built from the ``clk`` pin on the south edge, with its wires routed on M2 to M6.
Its leaves are short and strong: no clock buffer is smaller than BUFx8, a leaf drives at most 16 sinks within 25 um, the slew aim is 40 ps and the root is a BUFx16f.
The register skew, the spread of the registers' late clock arrivals at SS on the extracted layout, must be 30 ps or less, the tree's own ``CTS_MAX_SKEW``.
The tree builder is asked for 15 ps, half of that, because routing and repair add about as much again.
``make check-clock-tree`` measures the register skew at SS and FF on the final layout, lists each memory's clock pin with its arrival, how far it runs ahead of the registers' mean and the worst path that starts at the memory, and reports the clock network's power at the corner.
It fails above the limit at SS unless the pending row ``clock_tree`` (section 16) has an entry for the design at SS that the skew does not exceed, and it fails on an entry that names no miss.

Tree A, the tree builder's own with leaves down to BUFx4, clusters of 24 sinks and a 60 ps slew, carried releases 1.0 to 1.3.
On release 1.3's routed layout its register skew reads 54.2 ps at SS and 35.8 ps at FF, and the tree study of Run 26 found its leaf level the largest share of the clock's crosstalk.
The present tree is tree C of that study built to the lower skew aim.
On the final layout of Run 29, the development build of release 1.4, it reads 24.5 ps at SS and 19.1 ps at FF, and record Run 29: Release 1.4 Development compares it with tree A on one placement.
Its stronger leaves draw more clock power, 4.6 mW against 3.1 mW on the workload run at TT, which the fewer hold buffers do not make up.

Release 1.5 hangs the 60 spare flops of section 18 on the tree as ungated sinks.
With them the tree builder made its upper levels one level shallower over part of the die and gave 16 leaf buffers to spare flops alone, and the register skew at SS read 39.9 ps on Run 31, release 1.5's base, where the same flow without spares read 25.2 ps.
None of eight ways of building or repairing the tree on that placement reached 30 ps (record Run 31).
Since the flow's sessions time each corner under a mode of its own (section 9.1), the builder gives the same placement a different tree, and on Run 35 the registers' clocks arrive from 274.7 to 305.1 ps at SS, a register skew of 30.4 ps.
The miss stands as pending in ``signoff/pending`` with that figure (section 16).

The macros' clock pins are leaves of the register tree, not of a separate macro tree.
Each macro hangs on its own clock gate, which the tree builder takes for a leaf sink and follows with a buffer, so a macro is clocked one gate and one buffer after the registers beside it.
For the two read ports whose data starts the longest paths, the lane SRAM (into the slot arithmetic) and the state macro's read port (into the update), that delay is turned into useful skew.
After the tree is built, the layout flow moves each of these clock gates' clock input one buffer level up the tree, takes out the buffer behind the gate and sizes the gate up to ``ICGx8DC_ASAP7_75t_L`` to drive the macro's pin itself.
The tail macros, the state macros' write ports and every register keep the places that the tree builder gave them.
The paths into the moved read ports (address and enables) lose the same time, and their hold checks gain it.
The gate drives the macro's pin and its wire alone.
With ``ICGx4_ASAP7_75t_L`` in release 1.1 those clock pins saw 62 to 66 ps of slew at SS, above the tree's own target of 60 ps at the time (Run 15); ``ICGx8DC_ASAP7_75t_L`` halves its drive resistance, and they see 33.2 to 36.4 ps at SS and 21.8 to 25.0 ps at TT (Run 24, the flow's extraction).
Sign-off does not judge these memory pins; it holds the registers' clock pins to 60 ps at TT.
The memories' early clocks stay out of the register skew, and the clock tree check lists them on their own.
The flow's own choice among the ways of taking this skew is recorded in Runs 11 to 14: Memory Corner Factors.

``make clock-levels`` walks the tree from ``clk`` on the analysed layout and reports each level's nets, drivers, wire by layer and width, capacitance, share of coupling, holding resistance, slew and the per-victim crosstalk deltas of the functional sessions, with the late less early sum from the port to the sinks.
The tree's own deltas, which setup no longer gets back through the common-path credit, are one of the two causes of the crosstalk setup miss at SS (section 17.5).

12.2 Clock gating
-----------------

Every register group of 8 or more flip-flops that loads under an enable is gated through ``frb_clock_gate``, the wrapper around the kit's ``ICGx2_ASAP7_75t_L``.
This covers the pipeline stations, the queues, the descriptor and ring registers and the bank forwarding registers, 210 clock gates in all (Run 03 Placement at 937.5 ps).
Smaller groups use plain enables.
The macros' clocks are gated by access.
The test enable of every clock gate is ``scan_en``, so every gated clock runs during shift.

12.3 Hold budget
----------------

Hold is repaired in three places: after the clock tree on placement estimates, after global routing where the routes miss, and in each round of the ECO on the per-victim crosstalk view in both modes.
The flow's repairs aim at 5 ps of hold slack and the ECO's at 6 ps, and neither pads an end that already meets its margin.
The repair may use the kit's delay cells ``HB1xp67`` to ``HB4xp67``, which the flow's list of cells not to use otherwise bars with every fractional drive, so one cell does the work of a chain of two or three buffers.
A delay cell has the drive of a fractional buffer, so it is kept to nets with one pin.
A hold cell that the repair puts on a net with several pins becomes a BUFx2, and a cell that the repair sized down to a delay cell (a port buffer or a repeater) gets its own cell back, and the repair runs again with those held.
Each new hold cell whose chain ends at one pin is then moved beside that pin, so that a long wire stays driven by its own driver and the capture pin sees a short stub.
There is no higher threshold voltage than LVT in the design's libraries, so no higher-threshold buffer serves hold.

The budget is at most 6,000 hold cells in the final netlist, the flow's and the ECO's together, counted by ``make hold-classes`` (record Run 29: Release 1.4 Development).
Each corner is repaired against its own hold checks, since the flow's sessions time each corner under a mode of its own, with the memories' hold check at 79.0 ps at SS and 55.0 ps at FF (section 9.1).
Under one mode for both corners the FF corner took the SS check, and the repairs of Run 34 had added 9,066 hold cells by the ECO's second round (record Run 34: Memory Hold under One Mode).
Release 1.3 held 31,039, three quarters of them on scan links between flops under different clock gates, where the clock derates on the unshared tree give a scan link up to 37 ps of hold skew at FF however small its nominal skew.
Run 29 held 4,926, and Run 35, release 1.6's base, holds 4,517, of which 1,128 come from the flow's repairs and 3,389 from the ECO's three rounds (2,987, 296 and 106), and 1,021 end at memory pins (record Run 35).

13. Scan
========

Every flip-flop becomes a scan flip-flop after the floorplan stage, using the kit's ``SDFH`` cells.
These have only an inverting output, so each flop inverts the chain data that it passes on, and the scan shift simulation predicts ``scan_out`` with that inversion.
The RTL ties ``scan_out`` to 0 and leaves ``scan_in`` unused, and the layout flow connects both to the chains.

The flip-flops are stitched into 8 chains by location after the first global placement, so that placement sees the chains, and are ordered again by clock once the tree is built.
In that order the flops of one leaf clock net follow each other, the leaves of one clock gate follow each other, and the groups follow one another through 8 strips of the die from west to east, each climbed on its west half and come down on its east half.
A scan link between flops of one leaf has almost no skew, where a link between clock gates carries the clock derates of the tree below the gates.
On Run 29, 12,216 of the 13,541 links join flops of one leaf, 1,096 leaves of one gate and 229 gates or ungated leaves, and the flop-to-flop distance along the chains grows from 26,289 um in the placement's order to 45,349 um (record Run 29: Release 1.4 Development).
The chains are balanced to within one flip-flop, 3 chains of 1,693 flops and 5 of 1,694 for the 13,549 flops.
Each chain's ``scan_in`` and ``scan_out`` pins stand on the south edge at its end flops, at least 2 um from ``clk`` and 1 um from each other, with the port buffers at the flops.
``chains.txt`` of the clock tree stage lists the chains for the scan shift simulation and the hand-off views, and the tree stage's netlist is proved equal to the RTL with ``scan_en`` at 0.
The spare flops of section 18 stand outside the chains with D, SI and SE tied.
ECO 1's flop joins chain 5 by metal, so its layout has 2 chains of 1,693 flops and 6 of 1,694, and it writes ``chains.txt`` of its own.
``scan_en`` has its own buffer tree with a fanout of at most 24, whose buffers are dont_touch so that the repairs keep them; the placement repair regroups the clock gates' test enables into nets of up to 30 loads.
Both modes hold ``scan_en`` constant by case analysis, so the timing covers the paths that it enables but not its own change between capture and shift, and the test controller must let it settle before the next edge of ``clk``, which is a listed weakness.

14. Threshold voltages
======================

Cells are LVT.
SLVT cells are used on critical paths, at most 32% of all cells, and the netlist of Run 03 Placement at 937.5 ps uses 5.6%.
The final netlist of Run 15, the release run of release 1.1, uses 3.81% of 54,912 cells.
Flip-flops, clock buffers, spares and hold cells are always LVT.

The SLVT cells come from three steps of the flow, which ``make vt-stages`` counts at every saved stage.
On Run 31 synthesis maps 2,644 of them, the timing-driven global placement brings the count to 6,359, and the setup repair behind the tree, which sees every coupling at twice its value, to 10,316.
The repair on global routes, which runs only where the routes miss and then resizes for slack and area, takes 3,581 back, and the ECO's rounds add 67, for 7,006 cells, 12.76% of 54,920.
Release 1.4's rise from 9.74% (Run 28) to 16.73% (Run 29) comes mostly from the count: with release 1.4's 4,926 hold cells in place of release 1.3's 31,039, which are all LVT, Run 28's SLVT cells make 14.67%.
The rest, 2.06 points, is within the spread of 2,217 SLVT cells between two builds on one placement, which the repair on global routes sets by what it takes back.

A recovery of SLVT cells beside the flow (``make vt``) swaps an SLVT cell to its LVT twin, which has the same footprint, where every path through it keeps on the plain extraction the slack that the last ECO round's per-victim deltas take, those deltas grown by 28.6% for the LVT driver's higher holding resistance, and 5 ps.
On Run 31's layout it swapped 1,186 cells, from 12.76% to 10.60% SLVT, and the cells' leakage at TT fell from 196.2 to 181.2 uW, 7.6% of the cells' and 0.5% of the block's with the memories, with setup and hold on the plain extraction unchanged in both modes and corners.
The per-victim crosstalk setup at SS moved from -92.8 to -93.4 ps, because the slower cells move aggressor windows on paths through no swapped cell, and the result was not signed off, so release 1.5 kept the ECO's cells. The recovery was last run at commit beb601f, before the flow's two-mode sessions, and release 1.6's build does not run it; release 1.6's final netlist holds 9.42% SLVT cells of 53,375 (Run 35).

15. Verification
================

15.1 Testbench
--------------

The self-checking top-level testbench is written from the Pukekohe-FRB Interface Specification, not from the RTL.
It drives only the ports of ``frb_top`` and checks every chunk word and trailer against the reference model of section 15.2.
It runs the bench runs in the table, each selected by its ``+test`` argument (and ``+seed`` for the random runs), and prints ``BENCH PASS`` or ``BENCH FAIL``.

================  ==========================================================================================
Run               Covers
================  ==========================================================================================
workload          a sustained stream of rows, columns and blocks of seven to nine bins with two
                  whole-screen primitives a period, each bin one bank past the one before, with
                  ``chunk_ready`` high, printing the insertions per cycle and the bank count
latency           primitives of one to ``NUM_BANKS`` bins in different banks (rows, columns, blocks and
                  across rings), each four times on an empty block, printing the worst latency
forward           long runs over adjacent local indices, whole screens back to back, and one-bin
                  primitives into one bin and into the two bins of one state word, with the poisoning
                  register-file model
parent0           a first primitive with parent 0 after reset, after each end of frame and after a
                  configuration
frames            every packet type in every state, reserved packets, four whole-screen primitives on
                  equal counts, a configuration in a frame, rejected configurations, and ``chunk_ready``
                  low across an end of frame with a configuration offered next
wrap              one bin taking more than 65,536 insertions, its count stepping from 65,535 to 4 with
                  repeated parents on both sides, and the next frame starting from count 0
boxes             empty, off-screen and extreme boxes, boxes on ring edges, IDs and parents of 0 and
                  0xFFFF, and small and odd screens with the gaze off the screen
stalls            ``chunk_ready`` in bursts and long holds, ``prim_valid`` gaps and withdrawn offers
reset             reset in mid-traffic at the minimum length and longer, with packets offered and beats
                  taken at each edge before it takes effect, while draining, while building and during
                  the clear sweep, with an access in the first cycle in which ``prim_ready`` is high
reset_random      random traffic with random resets and random ``chunk_ready``
random            random packets, configurations, ends of frame and reserved packets with random or
                  bursty ``chunk_ready``, with seeds 1 and 2 as two runs
================  ==========================================================================================

The workload run prints ``FIGURE insertions_per_cycle`` and ``FIGURE banks``, and the latency run prints ``FIGURE latency_cycles``, the worst over every insertion that never waits.
The runs are kept short, because the netlist simulations and the mutant runs repeat them.

The results at the time of writing are given in the table, from the sign-off command's bench check on the RTL.

=================================  ====================================
Result                             Value
=================================  ====================================
Runs that pass                     all 12
Insertions per cycle (workload)    5.000 at 5 banks
Worst latency (latency)            12 cycles
=================================  ====================================

15.2 Reference model
--------------------

A reference model, written from the Pukekohe-FRB Interface Specification before the RTL, gives the chunk words and trailers that a packet stream must produce.
The testbench compares the chunk words of each bin in order, and accepts any order across bins, as the ordering rules of that specification allow.
It also checks that every chunk of a frame precedes its trailer and that the trailer precedes every chunk of the next frame.

15.3 Coverage and mutants
-------------------------

From RTL freeze on, the runs together reach 90% of the RTL's lines and 90% of its branches.
The coverage check passes at the time of writing, with 99.6% of lines and 99.4% of branches.
The first coverage build failed on a simulator fault, which the record Testbench Coverage Build describes, and the row stage was changed to avoid it (section 4.1).

Mutant runs start with the first version of the RTL whose testbench passes, against the bars of the sign-off command.
A surviving mutant is answered with a better test where one can reach it, and a run that fails stays in as a listed miss.
The mutant check passes with two survivors in control logic.
No test can kill either of them, because each is equivalent in function to the design.

1. The descriptor builder's geometry registers enabled on every cycle, instead of only from a build start through the setup stages.
   The configuration registers that they copy change only when a configuration is taken, and no primitive is tested between that edge and the build.
2. The frame control's term for a trailer taken at the port while the frame control is still offering it and the gather accepts it.
   This cannot occur, since the trailer is taken at the port at least two cycles after the gather accepts it.

Both are listed as weaknesses of the testbench and are not removed from the design.

15.4 Netlist simulations and equivalence
----------------------------------------

Every bench run also passes on the synthesized netlist and on the final netlist.
A short four-state simulation starts from unknown register and memory contents, applies the reset, and checks that no control output (``prim_ready``, ``chunk_valid``) is unknown from the edge at which reset takes effect.
A scan shift simulation on the scan-inserted netlist shifts a pattern through every chain in shift mode and checks it at ``scan_out``, which proves the chain lengths, their order and the inversion of each flop.
Equivalence between the RTL and the netlist of the flow is proved in CI after global placement, and again on the final netlist at sign-off.

15.5 Measurements of the project's own
--------------------------------------

The targets that the sign-off command does not measure are checked by the project's own scripts, as the table lists.

=================================  =============================================  ===========================
Item                               Target                                         Checked on
=================================  =============================================  ===========================
Utilization                        52% at the start, within 1%                    floorplan
Macros and channels                rows of section 10.2, channels of 12 um or     floorplan
                                   more, at most two macros a channel
Pin sides and layers               table of section 10.4, 1 um or more from       placed design
                                   ``clk`` along the south edge
Routing layers                     signals on M2 to M7                            flow settings
Scan chains                        8 chains balanced within one flop              placed design, clock
                                                                                  tree stage
Vt mix                             SLVT at most 32% of cells, flops and clock     final netlist
                                   buffers LVT
Register skew                      30 ps or less at SS, the memories' early       routed design
                                   clocks listed apart, section 12.1
Hold cells                         classed by end pins, mode and clocks,          final layout
                                   budget of section 12.3
Reserved M7 tracks                 no signal wire and no block shape              routed design
Clock nets                         below M7                                       routed design
IR drop                            3% or less on each rail                        placement estimate,
                                                                                  routed design
Reset and scan simulations         section 15.4                                   netlists
Memory corner factors              those of the kit's cells, section 9.1          constraints
Crosstalk                          setup at SS, hold at SS and FF in both modes   final layout
                                   and glitches closed, section 17
Crosstalk calibration              deltas and glitch bounds no smaller than       final layout
                                   SPICE's on every case of section 17.2
Clock tree by level                per-level report under the crosstalk           final layout
                                   analysis, section 12
Noise thresholds                   the table reproduced from the kit's netlists   thresholds table
DRC windows                        sign-off's draws until three in a row add no   final layout
                                   window
=================================  =============================================  ===========================

A check that cannot run, through a missing tool, file or report section, an unread line or a time-out, fails.
Each script is shown to fail on a bad input before its result is relied on.

A miss of the clock tree, crosstalk or calibration checks stands as pending only under its entry in ``signoff/pending`` (section 16), which each check reads through ``checks/pending_rows.py``.
An entry names the design, the place that it measures (a corner, a session, a session and net, or a SPICE case) and the figure.
The check fails when a measurement is worse than its entry, when a miss has no entry and when an entry names no miss, and its fail cases show each of the three.

16. Sign-off
============

The level ``frb`` is signed off with ``signoff run signoff/frb.toml`` against the locked limits of the block, and ECO 1 on its base layers with ``signoff run signoff/frb_eco1.toml``, which includes the same limits, reads the patched copy's design description and netlist, and keeps the base's final layout in its frozen table (section 18.6).
The command checks the testbench on RTL and netlists, coverage and mutants, equivalence, setup and hold in both modes at SS and hold at FF with extracted parasitics and 5% OCV, the port budgets, slew, capacitance and fanout, placement and routing, antennas, the power grid and static IR drop, and DRC and LVS.

The locked goals are given in the table.

===============================  ============================================  ==========  ==========  ==========
Figure                           Computed from                                 Limit       Measured    Run
===============================  ============================================  ==========  ==========  ==========
``insertions_per_bank_cycle``    ``bench_insertions_per_cycle``                1.0 or      1.0         workload
                                 divided by ``bench_banks``                    more
``bench_latency_cycles``         the worst insertion that never waits          13 or less  12          latency
``die_area_um2``                 the outline fixed at RTL freeze               29,511.0    29,511.0    layout
                                                                               or less
===============================  ============================================  ==========  ==========  ==========

At 5 banks the first goal is 5.0 insertions per cycle (5.3 G/s), and the workload run measures 5.000.
The second goal counts cycles from the accepting edge to the taking edge, and the latency run measures 12.

CI runs the sign-off command on the lock, the design and the bench on every change, with mutants from the first passing testbench and coverage from RTL freeze, and the same three checks on ECO 1's configuration and patched copy.
It also runs the flow through global placement with equivalence on its netlist, the early check on the placed design, and the project's floorplan and scan checks of section 15.5.
The full build from a clean checkout to GDS, with the sign-off command and the project's own scripts, runs outside CI.
The design is signed off when one such run gives ``SIGNOFF PASS`` and every script of section 15.5 passes.
Until then each miss is listed with its figure in ``signoff/pending``, one row for each key of the project's checks, and the README says that the design is not signed off.
The table gives the rows.

=========================  ===================================================  ==============================
Key                        Entries                                              Check
=========================  ===================================================  ==============================
``clock_tree``             register skew at SS, by design                       ``make check-clock-tree``
``crosstalk_setup``        setup per victim in ``func_SS``, by design           ``make crosstalk``
``crosstalk_glitch``       each net over its threshold, by design and session,  ``make crosstalk``
                           with its margin
``crosstalk_calibration``  each SPICE case not covered, with SPICE's excess     ``make crosstalk-calibration``
=========================  ===================================================  ==============================

Release 1.6 is not signed off: sign-off passes on the base and on ECO 1, these four rows stand with the figures that the README lists, and the calibration fails on one case of the base's layout that did not simulate (record Run 35).
Run 15, the release run of release 1.1 (record Run 15: Release 1.1, commit dfbf701), gave ``SIGNOFF PASS`` in the whole run and under the release bars, with every check of both modes at SS, TT and FF and the memories timed on the factors of section 9.1, and every script of section 15.5 passed on it, so no item is pending.
Its worst setup slack is +24.8 ps at SS and its worst hold slack +6.6 ps at FF.
Release 1.0 (Run 10, commit 8920ca3) was signed off with 10% on the memories' delays, and its layout misses setup at SS by 80.6 ps on the factors of section 9.1.
Sign-off's DRC samples 62 of the die's 308 windows in one run, and the record of Run 15 lists the further draws and what else the pass leaves out.

17. Crosstalk
=============

Sign-off times every coupling capacitance as grounded, so the project's own analysis (``make crosstalk``) works out what switching neighbours do to the delay of each net and to quiet nets.
It runs on the final layout, after sign-off, and fails on any miss that does not stand as pending with its reason in ``checks/crosstalk/pending``.

17.1 Method
-----------

The final database is extracted with its couplings kept apart from ground, by pairs of nets over all layers, down to 0.001 fF; smaller ones are grounded by the extractor.
Spacing therefore comes from the routed shapes, not from a rule's declared value.
A minimum-width wire is laid over the full height of every reserved M7 track, on a net of its own, so that the GPU's buses couple as they will.

Each session times one mode at one corner with every constraint of sign-off: its uncertainties, the 5% OCV derates, the memories' corner factors of section 9.1 and the port budgets.
Setup is judged at SS, and hold at SS and at FF, in the functional mode and in scan shift (four sessions).
Pass 0 times every coupling as ground and writes the windows.
Each later pass works out a late and an early delta for every victim net and edge from the windows of the passes before it, puts them on the net's wire arcs and times the block again.

The windows follow the rules of the table.

=======================  =====================================================================================
Term                     Rule
=======================  =====================================================================================
Window of a net          for each edge, from the earliest arrival at its driver less the largest transition
                         on the net to the latest arrival at any of its pins plus that transition, widened
                         by a guard band of 5 ps on each side, taken modulo the period in bins of 1 ps
Windows of an aggressor  the union of its windows over every pass so far
Clock nets               windows of the propagated tree's rising and falling edges
Input ports              windows from their SDC delays, as the timer propagates them
Bus wires                switching anywhere in the cycle
Constant nets            quiet in the mode (``scan_en`` and its tree, ties)
Net without a window     the check fails
Logical correlation      no credit
=======================  =====================================================================================

The victim is one pole.
Its driver's holding resistance (section 17.3), plus the wire's resistance from the driver to the coupled node, charges the net's whole capacitance of ground, couplings and receiver pins.
An aggressor is a full-swing ramp over its fastest transition T, and its coupling Cc gives the victim a pulse whose peak, as a fraction of the supply, is

    A = Cc / C x (tau / T) x (1 - exp(-T / tau))

times a noise factor of 1.0.
The pulses add.

A branch of the wire can rise above the rest of the net.
Charge that a coupling puts on a node flows to the driver through the wire, and each resistor on the way carries the share of it that the capacitance on its driver's side takes, so the node stands above the net by the sum of those resistances, each weighted by that share.
Where a branch holds more coupling per unit of capacitance than the net as a whole, its excess current through that resistance gives the late delta an extra pulse at the branch's receivers, capped by charge sharing within the branch and decaying within the aggressor's ramp, and the largest such excess is added on top of the net's pulse.
Early deltas and the glitch bound keep the one-pole figure.
The branch term came from case05 of release 1.3's calibration, a BUFx3 net whose far receiver sits behind 645 ohm of wire on a branch that holds 2.29 fF of the net's 26.0 fF and 0.96 fF of coupling to a bus wire (record Run 29: Release 1.4 Development).
Each is placed anywhere inside its aggressor's window, as long as its ramp overlaps the victim's edge.
The victim's edge has the slowest transition S at the net's pins.
After its 50% point the edge follows the lower of a ramp from 0 to 100% in 1.25 S and an exponential with a time constant of S / 2.2, and before it the ramp.

========================  ==========================================================================
Delta                     Rule
========================  ==========================================================================
Late                      the latest 50% crossing over every placement of the peaks, each pulse
                          decaying with the holding plus the farthest wire resistance times C
Early                     the earliest crossing, each pulse rising with the holding resistance times C
Small victim              where the pulses together cannot move the edge by 0.5 ps, the bound
                          1.25 S x sum(A)
Victim pushed back        timed by the pulse's decay where the pulses carry it back across half the
                          supply
Aggressor off the edge    a ramp wholly before or after the victim's edge makes a glitch, which the
                          glitch bound of section 17.3 judges
========================  ==========================================================================

The deltas go on each net's wire arcs through an SDF over the plain parasitics, so a speed-up is no longer clipped where a net's capacitance would reach zero.
The SDC's net derates scale those arcs, so late deltas take the late derate of 1.05, and early deltas are divided by the early derate of 0.95 to apply whole.
A switching coupling and a delta, once found, stay in the later passes.
The passes repeat until that set stops growing and no delta moves by more than 0.5 ps.
A session fails after 20 passes without converging, on a net without a window and on any file that it cannot parse.

Setup keeps only the on-chip-variation part of the common-path credit.
A setup check launches on one edge and captures on the next, and the aggressors that switch around the two edges are different events, so crosstalk on the common clock path is not common.
The crosstalk part of a credit is 1.05 times the late deltas less the early deltas on the net arcs of the common clock path, and it is taken out path by path.
The timer lists up to 20 paths an endpoint for every endpoint within reach of the largest such part, and an endpoint with more paths than that takes the largest part as a bound.
Hold checks launch and capture on one edge and keep the whole credit.
Each setup report of a functional session at SS splits the worst path's credit into its crosstalk and variation parts, with the slack under each.

Each session also times the same layout on its final windows at one factor on every overlapping coupling, 4.0 late and -1.0 early and then 2 and 0, for comparison with release 1.2, in one pass.

17.2 Calibration
----------------

The per-victim deltas are checked in SPICE (ngspice with the kit's BSIM-CMG models and cell netlists, at the corner of the case) by ``make crosstalk-calibration``.
Release 1.2 took one late and one early factor for every coupling from five cases, and raised them from 2 and 0 to 4.0 and -1.0.
That rule read 112.3 ps of delta on ``net1519`` where SPICE found 53.5 ps, asked for a factor beyond 5 on another net, and could not speed up a short hold net whose capacitance was almost all coupling, since its capacitance could not go below zero (records Runs 16 to 23: Crosstalk Analysis and Closure and Run 24: Release 1.2).

The cases are taken from the analysed layout by the rule of the table.
Nets driven by memories or ports are left out, since they have no netlist.

==================================  ==========  =================================================================
Class                               Cases       Rule
==================================  ==========  =================================================================
Setup deltas                        10          the largest late deltas on the 20 worst setup paths at SS
Hold speed-ups, FF                  10          the largest early deltas on the 20 worst hold paths at FF
Hold speed-ups, SS                  10          the same at SS
Clock nets                          1 a level   the worst clock net of each level of the tree
Strongly coupled data nets          10          switching data nets with coupling over half their capacitance,
                                                drawn with seed 17 in turn from each driver size
Glitches                            3 and 2     the worst at SS and at FF
Release 1.2's cases                 up to 5     its worst setup delta, its data net with the most coupling, its
                                                clock net with the largest late delta, its net on the worst
                                                hold path at FF and its worst glitch, where not taken already
==================================  ==========  =================================================================

A case holds the victim's driver as the kit's cell, its extracted RC, its receivers' pin capacitance, its eight largest switching aggressors with their drivers as the kit's cells and their own RC, and every other switching coupling as an ideal full-swing ramp at that aggressor's fastest transition.
Every deck is checked before it runs, and a node that reaches ground through no resistor, source or cell output fails its case, since it has no operating point.
A register's or clock gate's holding latch has two states that both solve the operating point, and with nothing to pick one the simulator can settle at neither and stop on a singular matrix at a node of the latch, through gmin and source stepping alike.
Case50 of release 1.4 ended so at a node of an aggressor's driver (record Run 30: Release 1.4), so every driver's output now starts from the level that it holds before its edge, which the presets then store.
The operating point is also found by gmin stepping from the start, because the first Newton iteration can meet a singular matrix at a gate node inside a kit cell that a rail holds (INVxp33 with its input high at SS does so on every run).
A run whose log reports a singular matrix fails, and so does a case whose run fails or times out.
A combinational driver is sensitised from its Liberty function, a register is clocked from a stored state and a clock gate through its clock pin.
The aggressors are moved together by one common offset, in steps of 10 ps and then finer around the worst, and each switches at an offset only where its transition falls inside its window.
A case is covered when the analysis's late delta is no smaller than SPICE's, its early delta no larger than SPICE's, and its glitch peak no smaller than SPICE's.
A case that is not covered fails unless the project's pending row ``crosstalk_calibration`` (section 16) has an entry for it whose excess, SPICE's figure beyond the analysis's, is at least the case's.

The first cases taken from release 1.2's layout (Run 25) read as the table gives, with offsets stepped at 5 ps (delays in ps, glitch peaks in V).

======  ==============  ================  ==========  ==========  ============  ==========
Case    Class           Victim's driver   SPICE       Per victim  Uniform       Uniform
                                                                  4.0, -1.0     2, 0
======  ==============  ================  ==========  ==========  ============  ==========
case01  setup           SDFHx1            +42.96      +73.33      +82.92        +28.17
case03  setup           AND4x2            +39.59      +53.25      +79.28        +39.84
case21  hold at SS      SDFHx1            -55.76      -99.04      -55.18        -37.14
case47  glitch at SS    BUFx4             0.3953      0.4117      --            --
======  ==============  ================  ==========  ==========  ============  ==========

The per-victim analysis covers all four, with 1.3 to 1.8 times SPICE's delta, while the uniform factors miss the hold case and, at 2 and 0, the SDFHx1 setup case.
On release 1.3's layout (Run 28) the rule drew 52 cases, and 51 simulated; one, on an ``AO332x1`` driver, passed the simulator's time-out of 600 s (record Run 28: Release 1.3).
The per-victim model covered 49 of them, at up to 3.3 times SPICE's delta on setup and 2.3 times its speed-up on hold.
It fell short on a setup net driven by a BUFx3 (case05, 8.47 ps in SPICE against 7.28 ps) and on ``net2449``'s glitch at FF (case50, 0.5405 V against 0.4867 V), which stand as pending with both figures.
The uniform factors 4.0 and -1.0 covered 25 of the 26 setup cases, at up to 17.8 times SPICE, and missed 11 of the 20 hold cases, every one at FF among them; 2 and 0 missed 9 setup and 14 hold cases.

17.3 Glitches
-------------

Every net that feeds a register's data, scan, enable, reset or clock pin, a clock gate's enable or clock, a memory input or an output port is judged as quiet, and every coupling to a net that switches in the mode as an aggressor.
On the final layout so is every net into a cell that the ECO's glitch repair placed or moved (section 17.4), at that cell's input and against its own threshold.
Those cells are read from the ``glitch repair:`` lines of the ECO rounds' logs, since a moved driver keeps its name, and each log's lines must add up to its own total.
The ECO's own sessions do not judge them.
Each aggressor gives the pulse of section 17.1, the victim being held by its driver.
The holding resistance is the larger of the driver's delay slope over load divided by ln 2 and its transition slope divided by ln 9, at the smallest input slew, over every arc of the pin; a switching transistor is weaker than one that only holds, so it errs high.
Tie cells, which have no tables, take the unit inverter's.
The pulse's peak is never above Devgan's bound or the charge-sharing bound.
Pulses add only where their aggressors' windows overlap one another, so the bound is the largest sum over the 1 ps bins, raised by a factor of 1.1.
The glitch's width is taken as the ramp's length plus twice the time constant.
Each report also gives release 1.2's figure, every aggressor at once, in its ``every_mV`` column.

The thresholds are simulated on the kit's netlists by ``checks/crosstalk/noise_thresholds.py`` into ``noise_thresholds.csv``, at SS and FF, for both polarities and for triangular glitches of 10 to 160 ps at the base.
They cover every register, scan register and clock gate of the LVT library that the design uses, and every buffer, inverter and delay cell of the LVT and SLVT libraries but INVxp33, which the design does not use and whose deck at SS stops on the singular matrix of section 17.2.
The cell is held in its most sensitive state, a buffer's or inverter's input at the rail that the glitch leaves, and the threshold is the smallest peak at which the node driven by the pin's first stage, or the output, crosses half the supply.
A pin undisturbed up to the rail is given the supply.
Memory inputs and output ports have no netlist here and take the lowest threshold of the kit's registers and clock gates at each width, an estimate.
The lowest thresholds for 160 ps glitches are given in the table, in V, for the lower polarity.

=====================================  ==============  ==============
Cells                                  SS              FF
=====================================  ==============  ==============
registers and clock gates, LVT         0.350 to 0.443  0.394 to 0.496
BUFx4, LVT, the repair's own buffer    0.453           0.472
buffers and delay cells, LVT and SLVT  0.369 to 0.551  0.415 to 0.538
inverters, LVT and SLVT                0.320 to 0.379  0.370 to 0.412
=====================================  ==============  ==============

The registers' lowest values are those of clock gates' clock pins (0.350 V for ICGx8DC at SS).
A net over its lowest receiver's threshold at the glitch's width is a violation.

17.4 Repair
-----------

The flow's repairs after the clock tree and on global routes time switching neighbours through the layout tool's own coupling-aware setting (tools/) for setup only.
Hold is repaired there on the plain wires, so the flow no longer inserts hold buffers against a blanket factor before the ECO.

The ECO stage runs the four per-victim sessions on the routed database, to a tolerance of 2 ps, and repairs on their plain parasitics.
The deltas come to the repair as increments on the drivers' cell arcs, and those of clock and port nets on their wires, because the repair inserts no buffer before a pin whose wire delay is annotated.
Each data net whose late delta at SS exceeds 25 ps, and each net over its glitch threshold, has its driver sized up one step, or a BUFx4 placed behind it where the library has no stronger size.
Setup is repaired on that view to the ECO's margin of 5 ps, and hold to its margin of 6 ps in the functional mode and in scan shift.
Setup already misses in the crosstalk view, so the hold repair does not guard the plain setup that sign-off judges, and setup is repaired once more without the deltas, keeping the hold buffers.
That repair reads the couplings to the GPU's bus wires at the reserved-track bound, 2 on late paths and 0 on early ones, since the reserved-coupling check judges setup there; on the plain parasitics alone it left the first release attempt of release 1.3 (commit 971a014, the scripts of Run 27) 8.3 ps short of setup at factor 2 on a path from ``chunk_ready`` into the gather's skid buffer.

Each round then gives every glitching net with a load more than 10 um from its driver a driver of its own at its judged receivers: a copy of a buffer or inverter placed there, the original moved there where it would keep no load, or a BUFx4 at the receivers.
These cells are held while the round's timing repairs run.
Their inputs, which now carry the long wires, are judged only by the analysis of the final layout (section 17.3), so a later round does not repair them.
Hold cells follow the rules of section 12.3.
The ECO runs three rounds, each on the routed layout of the one before, because each round's rerouting moves some misses to other bits.

On Run 29, the development build of release 1.4, the three rounds inserted 3,473, 98 and 78 hold cells, strengthened 1,713, 881 and 520 victims' drivers and gave 53 and then 1 glitching nets a driver at their receivers (record Run 29: Release 1.4 Development).
Release 1.3's two rounds had inserted 21,293 hold buffers, three quarters of them on scan links between flops under different clock gates (record Run 28: Release 1.3).

17.5 Results
------------

The base layout of release 1.6 (Run 35) reads as the table gives, in ps, beside the same layout at the uniform factors of release 1.2.

==========  ======  ===========  ===========  ================  ===========
Session     Check   As ground    Per victim   Uniform 4.0,      Uniform
                                              -1.0              2, 0
==========  ======  ===========  ===========  ================  ===========
func SS     setup   +36.4        -68.3        -372.9            -60.2
func SS     hold    +34.8        +22.6        -145.5            -13.5
func FF     hold    +12.4        +3.9         -65.7             -3.2
shift SS    hold    +34.8        +23.7        -22.8             +22.7
shift FF    hold    +12.4        +3.9         -28.1             +1.5
==========  ======  ===========  ===========  ================  ===========

Setup at SS misses at 863 endpoints, and its worst figure is a bound: 864 endpoints had more than 20 paths within reach of the largest crosstalk part of any credit (60.9 ps), and each of them takes its twentieth path's slack less that part.
The worst path enumerated, into a register of the packer, reads -44.6 ps with the variation credit only and -21.0 ps with the whole credit.
Release 1.5's base read -92.8 and -56.2 ps (record Run 31).
Hold closes at SS and at FF in both modes, the least slack +3.9 ps at FF.
Four nets exceed their thresholds at FF and one of them at SS, each at the input of a cell that the ECO's glitch repair put at its receivers, the worst by 63.7 mV at FF on ``xtalk_net8283``, and no other net exceeds its threshold.
ECO 1's layout (Run 36) reads -67.9 ps of setup and +3.9 ps of hold at FF per victim, and the same nets over their thresholds, the worst by 63.5 mV (record Run 36).
Each miss stands under its entry in the rows ``crosstalk_setup`` and ``crosstalk_glitch`` of ``signoff/pending`` (section 16).

17.6 Estimates
--------------

The analysis rests on these estimates, which the records of Runs 16 to 23, Runs 25 to 27, Run 28 and Run 29 discuss.

- Couplings under 0.001 fF are grounded by the extractor and not counted as switching.
- Windows come from the timer's arrivals and transitions under the analysis's own deltas; they do not narrow within a cycle by logical correlation.
- The victim is one pole charged through its driver's holding resistance, which errs high for a switching driver, with the far branch's rise of section 17.1 on late deltas only, and the edge's shape is a ramp bounded by an exponential.
- The cases take receivers as pin capacitance and aggressors beyond the eight largest as ideal ramps, moved together by one offset.
- The glitch bound is raised by 1.1, and its thresholds judge a disturbed first stage, which does not always corrupt state.
- The glitch bound keeps the one-pole figure, which spreads a coupling's charge over the whole net. The far end of a long wire that holds most of the net's coupling beyond its own resistance rises above that figure, and the bound can read low there.
- Memory inputs and output ports take an estimated threshold, and nets driven by memories or ports have no SPICE case.
- Glitches are judged at the inputs of registers, clock gates, memories, ports and the cells of the ECO's glitch repair only, and a glitch is not carried through any cell to the receivers behind it. What a pulse under its threshold at such a cell's input does at its receiver was not simulated.
- The glitch repair's cells are known from the ECO rounds' logs alone, so an analysis of a layout without those logs cannot judge them and fails.
- Crosstalk through the memories' own wires and through the power grid is not analysed.

18. Spare cells and ECOs
========================

18.1 Rule for ECOs
------------------

A functional change after the base layers are fixed is made as a metal-only ECO on spare cells that the base carries.
The base's RTL and scripts stay as they are, so that ``make`` rebuilds the base's database exactly.
The ECO is a script of the flow on that database.
Its changes to the RTL, the reference model, the testbench and the case generator are a patch in ``eco/``, which ``make`` applies to a copy under ``build/eco/src``, where it also regenerates the cases and synthesizes the patched RTL.
The ECO has its own sign-off configuration, with the same locked limits, a ``[frozen]`` table whose start is the base's final layout, and goals of its own: no cell added, removed, resized or moved.

18.2 Spare mix
--------------

The mix is derived from the cones that typical late fixes need, given in the table.
The design's flip-flop, ``SDFHx1``, has only an inverting output, so a tap of a new register usually needs an inverter to restore its sense.

===============================  ================================================  ===========================================
Late fix                         Cone                                              Cells
===============================  ================================================  ===========================================
Sticky flag                      set on a term, cleared on an event and reset      flop, AOI21, NAND2, INV
Extra term in an enable          one more input ANDed or ORed into an enable       NAND2 or NOR2, INV
Mux bit                          one more source for a data bit                    AOI22, INV (select), INV (output sense)
Counter bit                      one more bit with its carry                       flop, XOR2, NAND2, INV
===============================  ================================================  ===========================================

A cluster serves any one of these fixes alone, and a fix that needs more takes the rest from the next cluster.
Inverters are the cells that every cone needs, and the mux bit needs two, so a cluster holds three, one more than the starting mix.
The BUFx4 serves a long ECO wire or a hold repair on a new path.
Every other cell is as in the starting mix.
Spares are LVT and of drive x1, since the kit's xp sizes are barred from the design.

======================  =====  ===============
Cell                    Count  Width (um)
======================  =====  ===============
``INVx1``               3      0.162
``NAND2x1``             2      0.324
``NOR2x1``              2      0.324
``AOI21x1``             1      0.432
``OAI21x1``             1      0.432
``AOI22x1``             1      0.540
``XOR2x1``              1      0.648
``BUFx4``               1      0.378
``SDFHx1``              1      1.350
``TIELOx1``             1      0.162
======================  =====  ===============

A cluster is 5.724 um of one row, 1.546 um2.

18.3 Cluster grid and area
--------------------------

No standard-cell site may lie more than 25 um from a cluster.
On a grid of pitch p by q every point of the core is within half the diagonal, sqrt((p/2)^2 + (q/2)^2), of a grid point.
Over the core of 212.976 by 133.110 um the fewest points that meet 25 um are 6 by 4, 24 clusters at a worst distance of 24.3 um, which leaves nothing for the points that the macros push aside.
The area budget of about 1% of the standard-cell area, 9,252 um2 in Run 29, is 92.5 um2, which buys 60 clusters.
They are laid as 10 columns by 6 rows at a pitch of 21.30 by 22.19 um, so a site lies at most 15.4 um from its grid point while no point moves.
The 60 clusters take 92.7 um2, 1.00% of Run 29's cell area.
A point that falls on a macro or its halo moves to the nearest free run, up to about 24 um away, so the distances from the sites are measured on the layout and must stay within 25 um.

18.4 Insertion
--------------

The clusters are inserted once the placement is legal, after global placement, chain stitching and the placement repair.
Each takes the free run of sites nearest its grid point, found by a query of the rows, the placed cells, the macros with their halo and the placement blockages, in one row and with the row's orientation, and is placed firm.
Each input is tied low by the cluster's own ``TIELOx1``, and the outputs stay open.
The gates, the tie cells and the tie nets are dont_touch, so resizing, buffering and hold repair leave them alone.
The flop's clock pin joins the ``clk`` port's net before the tree is built, so the tree balances it as an ungated register.
The flop is not dont_touch, because the tree builder stops on a dont_touch sink.
Its D, SI and SE are tied, and it stands outside the 8 chains, which the scan order behind the tree leaves out.
``make spares`` lists every spare by cluster, type and place, with its area and leakage, the flops' clock power, the distance from every standard-cell site to its nearest cluster and the spares left free by type and region.

18.5 ECO method
---------------

The ECO script reads the base's routed database and describes the patch as spare gates with their connections.
A connection names a register's inverting output, the logic that drives a register's D behind any buffer or delay cell, a net of the patch, or a pin that the patch cuts in.
The gates fall into groups by the registers they read and drive, and each gate takes the free spare of its type in the cluster nearest its group's mean register place.
The script stops with an error, before it rewires anything, when no free spare of a needed type lies within 60 um.
It then moves the chosen spares' inputs from their tie nets to the patch's nets, connects their outputs, joins the new flop to a shortest chain by metal, destroys the wires of every changed net and routes those nets again, globally in the router's incremental mode and then in detail.
No cell is added, removed, resized or moved, and setup and hold on the new paths are met with spares alone.
The new flop joins the chain ahead of the chain flop nearest it, preferably one on its own clock leaf, so the chains stay balanced within one flop, and the script writes the ECO's ``chains.txt``.

18.6 ECO 1: the culled flag
---------------------------

Bit 43 of the trailer's entry field, reserved and 0 up to release 1.4 and in the release 1.5 base, becomes ``culled``.
It is set when a primitive accepted in a frame touched no bin, because its box was empty or lay wholly off the screen, and it is cleared when the trailer is taken and at reset.
The patch adds one register, ``culled``, to the gather on the ungated clock, and one output, ``test_culled``, to the ring tester, formed from the ring tester's output registers:

- ``test_culled = test_valid & ~eof & ~ring[0].valid``
- ``culled <= rst_n & ~take_trailer & (culled | test_culled)``
- entry bit 43 of the word loaded into the gather station is ORed with ``trailer_load & culled``, where ``trailer_load = rst_n & take_trailer`` is the next value of the existing ``trailer_accept`` register.

The outer ring is the whole screen and is always valid in a frame, so ``ring[0].valid`` holds exactly when the box is not empty and overlaps the screen.
Such a box always lists a bin in the finest ring that it meets, since a bin of a coarser ring is skipped only where a finer ring covers it, so the flag is set exactly for the primitives that touch no bin.
A valid outer range alone may list no bin, when the box lies wholly inside a finer ring's rectangle.
The ring tester's output registers hold the tested primitive in the cycle after its acceptance, so the flag is set long before the trailer is offered, which waits for every bank's sweep.
The flag is cleared on the edge that loads the trailer into the gather station, which is the edge at which the trailer leaves the frame control.
The port stays closed until the trailer beat is taken at the chunk port, so a primitive of the next frame reaches the ring tester only after that and cannot set the flag of the frame before.
Primitives dropped in the unconfigured state never reach the ring tester, so a trailer of an end of frame without a configuration, and one after a rejected configuration, always reads 0.
Bit 43 is set only in a trailer beat, because the station takes the trailer only when no bank offers a chunk.

In spare cells the patch is 10 gates and the flop, in three groups, each taken near the registers that it reads.
The tester group forms ``test_culled`` beside the ring tester and drives the long wire to the gather through its cluster's ``BUFx4``, the flag group holds the register beside the gather's reset and ``trailer_accept``, and the bit group stands at the station register of bit 43.

==========  ===========  ======  =======================================================
Gate        Cell         Group   Function
==========  ===========  ======  =======================================================
ring0eof    ``NAND2x1``  tester  ``ring[0].valid | eof``
culled_at   ``NOR2x1``   tester  ``test_culled``
send        ``BUFx4``    tester  ``test_culled`` on the wire to the gather
keep_n      ``INVx1``    flag    complement of ``test_culled``
hold_n      ``NOR2x1``   flag    ``rst_n & ~trailer_load``
clear       ``INVx1``    flag    ``~rst_n | trailer_load``
next        ``AOI21x1``  flag    next value of ``culled``
flag_flop   ``SDFHx1``   flag    ``culled`` (its output is the complement)
load_n      ``INVx1``    bit     complement of ``trailer_load``
picks_n     ``INVx1``    bit     complement of the station bit's old input
bit43       ``OAI21x1``  bit     old input ORed with ``trailer_load & culled``
==========  ===========  ======  =======================================================

The script reports every path into the pins that the patch drives and out of its flop, setup at SS and hold at SS and FF in both modes, and the slew, capacitance and fanout of every changed net, and fails on a miss.
The flop takes its scan enable from the nearest net of the enable tree with fewer than 24 loads.
Its clock pin moves by metal to the nearest ungated leaf that clocks the design's registers, because the tree gave some spare flops leaves of their own that come 40 to 50 ps early, and each of its two scan links runs through two spare ``BUFx4``, and the flag's way into the station bit's gate through one, since on the first layout early crosstalk deltas broke hold on both links and on the station bit (record Run 32).
On release 1.6's base the flag's next value also reaches the flop's D through a spare ``BUFx4``, since early deltas on the tester group's long wire left that pin 2.6 ps short of hold at FF per victim on the first layout (record Run 36).
With the six buffers ECO 1 takes 17 spares.

The changed function is given in the Pukekohe-FRB Interface Specification, section 6.3.
The patched testbench adds the run ``culled``, with empty boxes, boxes wholly off each edge of the screen and off it on one axis only, frames with neither, a culled box as the last packet before an end of frame and before a configuration that ends the frame, primitives dropped before any configuration and after a rejected one, boxes wholly inside a finer ring or on bin and screen edges, boxes partly off the screen, and resets 0 to 5 edges after a culled box is accepted.
Each of its 255 trailers is predicted by the patched model, 85 of them with bit 43 set.
Its culled run takes the slot of the parent0 run, since the bench holds at most 12 runs, and parent0's traffic runs at the end of the frames run after a reset.
The run fails on the base's netlist at bit 43 of every culled trailer and nowhere else (``make eco-bench-base``), and 20 mutants of the new logic are caught by it (``make eco-mutants``), with one listed as equivalent: ``trailer_load`` without its reset term, because the station's word is never passed on in reset.
The ECO's sign-off configuration, ``signoff/frb_eco1.toml``, reads the patched copy's design description, so the testbench, gate-level simulation, equivalence, RTL comparison, coverage and mutants judge the changed function, and its ``[frozen]`` table keeps the base layers, pins, pin order, outline and ports of the base's final layout.

18.7 Results
------------

The table gives the spare cells and ECO 1 as built in Run 35, the base of release 1.6, and Run 36, ECO 1 on it.

=========================================  ===========================================
Figure                                     Measured
=========================================  ===========================================
Spare area                                 92.7 um2, 0.99% of the standard cells
Worst site to its nearest cluster          23.774 um, mean 8.494 um
Spare leakage, TT                          0.82 uW with the inputs tied
ECO 1's spares                             17, in clusters 18, 21, 27, 28, 29, 31, 37
                                           and 39
Cells added, removed, resized, moved       0, 0, 0, 0
Nets rerouted                              35
Least slack of the patch's paths           +119.5 ps setup at SS (the station bit),
                                           +42.2 ps hold at FF (the new flop's scan
                                           input)
=========================================  ===========================================

The spare flops on the tree hold the register skew at SS at 30.4 ps, over its limit of 30 ps (section 12.1).
