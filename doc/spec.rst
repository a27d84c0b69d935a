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

1.2 Hierarchy and size
----------------------

The design is one flat level named ``frb`` with the top module ``frb_top``.
At about 50,000 standard cells a hardened sub-partition would add views, budgets and a second sign-off run without shortening any run, so none is planned.
Timing across a hierarchy boundary therefore does not arise, and the IR-drop limit is not divided between levels.

The sizing parameter ``NUM_BANKS`` is the number of expander lanes and of list banks.
It is planned at 5.
After the first synthesis it may be set to 4, 5 or 6, whichever gives the cell count nearest 50,000.
Each bank adds four SRAM macros and one insertion per cycle, and the throughput goal is stated per bank, so the choice does not weaken it.
Every figure in this document is for ``NUM_BANKS`` = 5 unless a formula is given.

1.3 Main figures
----------------

The table lists the block's main figures at the planned size.

=================================  ==========================================  =========
Figure                             Value                                       Status
=================================  ==========================================  =========
Clock                              1.0667 GHz (937.5 ps), one domain           target
Sustained insertions               5 per cycle (5.3 G/s), one per bank         target
Latency of an insertion            12 cycles, limit 13                         planned
Standard cells                     about 50,000                                estimate
SRAM macros                        20                                          planned
Core                               about 216 x 135 um at 52% utilization       planned
Macro power as signed off          about 175 mW                                estimate
=================================  ==========================================  =========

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
``prim_ready`` and ``chunk_valid`` come straight from registers, and ``prim_valid`` and ``chunk_ready`` end at registers, so no combinational path runs from an input port to an output port.

2.4 Reset
---------

``rst_n`` is active low and synchronous to ``clk``.
The GPU's reset sequencer delivers it already synchronized, so the block has no reset synchronizer and no asynchronous reset, which also suits the kit's scan flip-flops.
The reset passes through a register tree of three levels (a root register, region registers and leaf registers), with the same depth on every branch.
Every reset register of the design takes its reset from a leaf, so every one of them, the port handshakes included, enters and leaves reset at the same edge, d = 3 edges after ``rst_n`` is sampled.
The minimum assertion is d + 2 = 5 edges, and the behaviour of the ports in the three edges before reset takes effect is given in the Pukekohe-FRB Interface Specification, section 8.

Only control registers are reset (valid bits, pointers, counters and states).
Datapath registers are not, since nothing reads them before a valid bit marks them written.
SRAM contents survive reset.
After reset each bank clears its bin state in a sweep of its 128 state words, and ``prim_ready`` stays low until every bank has finished.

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
``frb_input_port``         packet queue of two to four entries with a registered ``prim_ready``
``frb_frame_ctrl``         frame states, packet routing, primitive counts and the trailer
``frb_desc_builder``       ring rectangles, slot counting and descriptor writes from a configuration
``frb_ring_tester``        bin ranges and skip rectangles of a primitive in every ring
``frb_dispatch``           the expander, the lanes, the issue stage and the crossbar
``frb_expander``           row stage, run queue and packer
``frb_lane``               descriptor lookup and slot arithmetic of one lane
``frb_issue``              bin queue and the issue rule
``frb_crossbar``           steering of issued bins to banks, with the centre station
``frb_bank``               bin state, tail chunks, forwarding, sweeps and the chunk queue of one bank
``frb_gather``             chunk gather, skid buffer, output register and trailer insertion
``frb_sram_sp256x64``      wrapper of the descriptor SRAM
``frb_sram_2p128x64``      wrapper of the two-port register file
``frb_clock_gate``         wrapper of the kit's integrated clock gate
=========================  ===========================================================================

No ready signal passes combinationally from one unit to another.
Every stall is raised from a registered almost-full flag, and the unit that raises it keeps room for everything that is already in flight.

3.2 Pipeline
------------

Edges are counted from the edge that accepts a primitive, for an insertion that never waits.
The table gives the register at each edge.

======  ==================  ==============================================================
Edge    Unit                Register at that edge
======  ==================  ==============================================================
0       input port          accepted packet
1       ring tester         bin ranges and skip rectangles of the three rings
2       expander            up to ``NUM_BANKS`` row runs written into the run queue
3       expander            packed group, one bin a lane
4       lane                descriptor SRAM read address
5       lane                slot, bank and local index, into the issue queue
6       issue               longest in-order prefix whose banks all differ
7       crossbar            centre station, at most one insertion per bank
8       bank                bank input register, state and tail SRAM read address
9       bank                state and tail written, completed chunk into the chunk queue
10      gather              gather station, up to two chunk words
11      output port         ``chunk_valid`` and ``chunk_data``
12      list writer         beat taken
======  ==================  ==============================================================

Every queue on this path is written at the edge shown and has no bypass.
When a queue is empty, the entry written at its edge is seen by the next stage's logic in the following cycle, so the queue's storage is the stage register.

3.3 Latency
-----------

The latency limit is 13 cycles from the accepting edge to the edge at which the chunk port takes a chunk that the insertion completes.
The pipeline of section 3.2 takes the chunk at edge 12, which leaves one spare cycle.
The spare cycle is kept for one pipeline station on the crossbar or on the gather, should placement show that either bus cannot cross its distance in one cycle.
The descriptor broadcast runs only while the block is building, so stations on it cost no latency, only building cycles within the limit of 240.

The expander takes two of the twelve edges, as a row stage and a packer with a run queue between them.
The row stage finds the next ``NUM_BANKS`` rows of up to two primitives across the three rings and cuts each row at the skip rectangle.
The packer forms prefix sums of the queued run lengths and selects a run and a column for every lane.
Each of these is a chain of ``NUM_BANKS`` additions followed by wide multiplexers, and the two together are estimated not to fit one cycle at SS.
The run queue also separates their rates: a long run keeps the packer busy for several cycles while the row stage fetches ahead, and short rows are supplied ``NUM_BANKS`` a cycle.

4. Expander and issue
=====================

4.1 Row stage and run queue
---------------------------

The ring tester hands the expander one tested primitive per cycle at most, with a bin range and a skip rectangle for each ring.
The rows of a primitive are the rows of the outer ring's range, then those of the middle ring's range, then those of the inner ring's range.
A ring whose range is empty contributes no row.

Each cycle the row stage emits up to ``NUM_BANKS`` rows, and when the current primitive ends within the cycle it continues with the next one, so at most two primitives share a cycle.
A row is emitted as one run: its ring, row, first column, length and parent, and a gap where the row crosses the skip rectangle.
A row that the skip rectangle covers completely is not emitted.
An end-of-frame item becomes a marker run of length 0, which travels in order behind the last runs of the frame.

The run queue is a shift-register queue that takes up to ``NUM_BANKS`` runs and gives up to ``NUM_BANKS`` runs a cycle.

4.2 Packer
----------

Each cycle the packer fills lanes 0 to ``NUM_BANKS`` - 1 with the next ``NUM_BANKS`` bins of the queued runs, in order, across run, row, ring and primitive boundaries.
A lane that gets no bin is marked invalid.
The end-of-frame marker leaves as a flag of the group that holds the frame's last bins, or of an empty group.

Because the packer crosses run boundaries, a tall primitive one bin wide still fills every lane, and so does a stream of seven-bin primitives.
As long as runs are queued, the packer delivers ``NUM_BANKS`` bins every cycle, and the row stage keeps up with ``NUM_BANKS`` rows a cycle across two primitives.
A bubble in either shows in the workload run of section 15.1.

4.3 Issue and crossbar
----------------------

The issue stage holds the lanes' bins in an in-order queue.
Each cycle it sends the longest prefix of the waiting bins, up to ``NUM_BANKS``, in which no two bins fall in the same bank, and keeps the rest for the next cycle.
It sends nothing while any bank's almost-full flag is high.
A bank therefore never takes two insertions in one cycle, and the insertions reach each bank in acceptance order.

Consecutive slots fall in consecutive banks, so a group of up to ``NUM_BANKS`` consecutive slots always issues in one cycle.
A group splits only where a run boundary brings two bins of one bank together.

The crossbar steers each issued bin to its bank without arbitration, since the issue rule leaves at most one bin per bank.
Its station register stands at the centre of the die, halfway between the lanes in the west and the banks in the east.
The end-of-frame marker is issued alone, one cycle after the frame's last insertion, as a pulse to every bank.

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

5.2 Slot arithmetic
-------------------

A lane reads the descriptor of its bin's ring and row and computes the bin's offset within the row's listed bins:

.. code-block:: text

   offset = col - first_col - (hole_width != 0 and col > hole_first ? hole_width : 0)
   sum    = base_mod + offset
   bank   = sum mod NUM_BANKS
   index  = base_div + sum div NUM_BANKS

Since the slot is ``base_div * NUM_BANKS + base_mod + offset``, its bank and local index follow from ``sum`` alone, and the lane never forms the 10-bit slot.
The sum fits 8 bits.
A row has at most 128 bin columns (a screen of 32 bins of 128 pixels, in 32-pixel bins), so the offset is at most 127, and ``base_mod`` is at most 5, so the sum is at most 132.
The lane thus divides only an 8-bit number by a constant, which fits the cycle after the SRAM read.
The local index fits 8 bits because a frame has at most 1,024 slots and ``NUM_BANKS`` is at least 4.

6. Banks
========

6.1 State and tail words
------------------------

A bank serves 256 local indices with three register-file macros.
The state macro holds two bins a word, addressed by ``index[7:1]``.
The bin with ``index[0]`` = 0 is in bits 31 to 0 and the bin with ``index[0]`` = 1 in bits 63 to 32.
Each half holds the fill count in its upper 16 bits and the last parent in its lower 16 bits.
The two tail macros hold one bin's tail chunk a word, the even indices in the first and the odd indices in the second, both addressed by ``index[7:1]``.
Entry position p of a tail word is in bits 16p + 15 to 16p.

6.2 Update
----------

At edge 8 the bank input register takes the insertion (index and parent), and the state macro and the bin's tail macro capture the read address.
In the next cycle the read data passes the forwarding multiplexer of section 6.3, the bin's half of the state word is selected, and the drop test of section 6.4 is made.
An insertion that is not dropped writes its parent into entry position ``(count + phase) mod 4`` of the tail word and increments the count, through bit masks that write only the bin's 32 state bits and the entry's 16 tail bits.
Both writes take place at edge 9, together with the merged words into the forwarding registers.

When the position written is 3, the chunk is complete.
Its entries run from position ``start`` to 3, where ``start`` is the phase for the bin's first chunk (count before the insertion plus phase below 4) and 0 otherwise.
The chunk word carries ``4 - start`` entries, moved down to entry fields 0 upward, the slot ``index * NUM_BANKS + bank``, kind list chunk and the occupied bit, and it enters the bank's chunk queue at edge 9.

The state read, the update and the write take one cycle, so one bin can take an insertion in every cycle.
The macros' read enables are raised only for a valid insertion or a sweep step, and their clocks are gated when the bank has no access.

6.3 Forwarding
--------------

The register file's read data is undefined for the whole word when the same edge writes any part of that word.
Two insertions on consecutive cycles into one bin, or into the two bins of one state word, meet this case.
The insertion ahead therefore forwards its whole merged 64-bit state word, matched on the word address, and its whole merged tail word, matched on the bin.
The bin's half is selected after the forwarding multiplexer, so a write to the other bin of the word is carried over unchanged.
Both sweeps read through the same forwarding.
The register file's simulation model returns unknown data for such a read, so a missing forward fails the testbench.

6.4 Drop rule
-------------

An insertion is dropped when the bin's count is not 0 and its parent equals the bin's last parent.
Both conditions are needed because a cleared bin holds parent 0 with count 0, and a first primitive with parent 0 would otherwise be dropped from every bin.
The compare and the increment are computed in parallel from the forwarded state, and the write masks are prepared from the bank input register, to keep the update path short.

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

The update from edge 8 to edge 9 is the critical path of the block.
It runs from the macro's clock to its read data, through the word select, the forwarding multiplexer, the 16-bit compare and increment and the write mask, to the macro's write setup.
It cannot be split without losing back-to-back insertions into one bin, so the bank's update logic is placed at its macros' pin edges.

The kit provides only typical timing for the macros, with a flat table, so their figures are derated by 10% at SS.
The cells are derated by 5%.
The table derives the cell delay that the path may use at SS.

================================================  ===========
Term                                              ps
================================================  ===========
Clock period                                      937.5
Setup uncertainty                                 - 28.0
Macro clock to output, 218 typical plus 10%       - 239.8
Macro write setup, 50 typical plus 10%            - 55.0
Left for cells and wires                          614.7
Cell delay at SS before the 5% derate, / 1.05     585.4
Estimated cell delay of the path                  about 460
Margin for wires and skew                         about 125
================================================  ===========

The launching and capturing clock pins of a bank are leaves of one branch of the register tree (section 12), so the skew term is small and comes out of the margin.
The logic figure is an estimate of the plan and is replaced by the first synthesis.
The macros also require 50 ps of hold, which the FF corner checks.

6.7 Sweeps
----------

After reset each bank writes zero to its 128 state words, one word per cycle, and then reports ready.

After the end-of-frame pulse, and after every earlier insertion has been written, each bank visits its 256 bins, one bin per cycle, through the read and forwarding path.
A bin whose count is not 0 and whose next position ``e = (count + phase) mod 4`` is not 0 sends its partial chunk, positions ``start`` to ``e - 1``.
The bin's state half is then cleared to count 0 and parent 0.
The sweep pauses while the bank's chunk queue is almost full.
When a bank has visited every bin it reports its sweep done.

7. Queues, backpressure and gather
==================================

7.1 Backpressure
----------------

Stalls travel back through registered almost-full flags, never through a combinational ready.
The table lists them.

==================  ===================  ===========================  =============================================
Flag                From                 To                           Room kept after it rises
==================  ===================  ===========================  =============================================
expander full       expander             frame control, input port    three tested primitives
issue full          issue stage          packer                       the packed groups in flight
bank almost full    each bank            issue stage                  the chunks of every insertion issued before the
                                                                      flag reaches the issue stage
==================  ===================  ===========================  =============================================

The input port drives ``prim_ready`` from a register that follows the fill of its packet queue.

7.2 Chunk queues
----------------

Each bank has a chunk queue of 16 entries (planned).
The depth comes from the bank design, which counts the chunks that can still arrive after the bank raises almost full while the port takes none, and the sweep's own chunks.
The chunk queues hold a large share of the block's flip-flops, so the figure is confirmed at the first synthesis.

7.3 Gather and skid buffer
--------------------------

The gather takes up to two chunk words a cycle from the heads of the bank queues, at most one per bank, in round-robin order.
The words pass a gather station and a two-beat skid buffer into the output register at the east edge.
``chunk_ready`` is registered before it reaches the round-robin logic, and only the output register and the skid buffer see the port's ``chunk_ready`` directly.
The skid buffer holds the beats that were in flight when ``chunk_ready`` fell, so nothing is lost, and two chunks a cycle leave while ``chunk_ready`` stays high.
Without the skid buffer the gather would have to pop only on registered space, which caps it at one chunk a cycle and the block at four insertions a cycle.

Word 1 of a beat is occupied only when word 0 is.
Unoccupied words and unused fields are zero.
Within a bin, chunks leave in acceptance order because one bank queue holds them in order.
Across bins the order is free.

8. Frames
=========

The frame states and the outcome of each packet type in each state are given in the Pukekohe-FRB Interface Specification, sections 6.1 and 6.2.
The frame control implements them as follows.

A configuration packet starts the descriptor builder, which walks the outer, middle and inner rows, one per cycle, writes each row's descriptor into every lane and keeps the running slot count.
It rejects the configuration when the count passes 1,024.
A configuration accepted in a frame first ends that frame as an end-of-frame packet would, and then starts building.

An end-of-frame packet enters the ring tester behind the frame's last primitive and travels as a marker through the expander and the issue stage.
The issue stage sends it to every bank one cycle after the frame's last insertion.
Every bank then sweeps its bins (section 6.7).
When every bank has reported its sweep done and the gather is empty, the frame control hands the trailer to the gather, which sends it as the next word.
``prim_ready`` rises again only after the beat that holds the trailer has been taken, and after building when a configuration follows.
A chunk of the next frame therefore cannot pass the trailer, and no descriptor is rewritten while the frame still reads it.

Draining takes at least the 256-cycle sweep.
When most bins hold a partial chunk, the port's two chunks a cycle set the pace, and draining is estimated at up to about 520 cycles.

9. Memories
===========

The design places 4 x ``NUM_BANKS`` macros, 20 at the planned size, as the table lists.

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
Both register-file clocks of a bank are driven by the same gated clock.

The kit's simulation models have wrong ports or none, so the project has its own, under the macros' names and with the kit's pin names.
The register-file model writes the bits whose mask bit is 1, and returns unknown data for the whole word when the same edge writes any bit of the word that is read.
The SRAM model writes when both its enable and write enable are high, returns unknown read data in a write cycle, and holds its read data while it is not enabled.

The kit ships only typical Liberty and abstracts for these macros.
Timing and power through them are therefore estimates, and every report that rests on them is marked so.

10. Floorplan
=============

10.1 Outline
------------

The outline is a rectangle with a width-to-height ratio of 1.6 to 1 at 52% starting utilization of cells and macros over the core.
The table derives it.

=====================================================  =================
Item                                                   Area (um2)
=====================================================  =================
Descriptor SRAMs, 5 x 16.72 x 42.00                    3,511
Register files, 15 x 8.36 x 33.60                      4,213
Macros, 20                                             7,725
Standard cells, about 50,000                           about 7,400
Cells and macros                                       15,125
Core at 52% utilization                                29,087
=====================================================  =================

At 1.6 to 1, a core of 29,087 um2 is about 216 um wide and 135 um high.
These figures are planned and are replaced by the cell area of the first synthesis.
The outline is fixed at RTL freeze and then joins the locked limits.

10.2 Macro rows
---------------

Data flows from west to east.
The macros stand in two rows along the north and south edges, with the lanes' descriptor SRAMs at the west end of each row and the banks' register files east of them.
The north row holds two SRAMs and banks 0 to 2, and the south row three SRAMs and banks 3 and 4.
With their channels the rows take about 200 um and 185 um of the 216 um width.

Every macro pin edge faces a channel at least 12 um wide, and no channel serves more than two macros.
A channel holds the logic that uses its pins: a lane beside its SRAM, and a bank's update logic between its state macro and its first tail macro.
The placement scripts find the macros by query, derive their positions from the outline, and state the halos.

10.3 Placement of logic
-----------------------

The logic fills the central band between the macro rows.
The input port and the ring tester sit at the west edge, followed by the expander, the lanes, the issue stage and the crossbar near the centre, and the banks and the gather at the east edge.
The crossbar station at the centre halves the distance that each crossbar bit crosses in one cycle.

10.4 Pins
---------

The pins are placed as the table lists.

=======  ===================================================  ======  ==========  ===========================
Edge     Ports                                                Pins    Layers      Order
=======  ===================================================  ======  ==========  ===========================
west     ``prim_valid``, ``prim_data``, ``prim_ready``        98      M4, M6      bit order
east     ``chunk_valid``, ``chunk_data``, ``chunk_ready``     162     M4, M6      bit order
south    ``clk``, ``rst_n``, ``scan_en``, ``scan_in``,        19      M5          each chain's pins nearest
         ``scan_out``                                                             its region
north    none                                                 0
=======  ===================================================  ======  ==========  ===========================

10.5 Layers and reserved tracks
-------------------------------

The use of each metal layer is given in the table.

=======  ============  ================================================================
Layer    Direction     Use
=======  ============  ================================================================
M1       vertical      cell pins and power rails
M2       horizontal    signals and power rails
M3       vertical      signals
M4       horizontal    signals, macro pins, top of the macro obstructions
M5       vertical      signals and power straps
M6       horizontal    signals and power straps
M7       vertical      signals and power straps on unreserved tracks, GPU buses on
                       reserved tracks
M8       horizontal    power mesh
M9       vertical      power mesh and the supply pins
=======  ============  ================================================================

Every third M7 track, track indices 0, 3, 6 and so on counted from the die's west edge, is reserved for GPU buses that cross the block.
This is one third of the M7 tracks, and it leaves the crossbar, the descriptor broadcast and the gather to compete for M5, M6 and two thirds of M7.
The flow blocks the reserved tracks before routing, no shape of the block lands on them, and the power connection from M6 to M8 uses only unreserved M7 tracks.
A script of the project checks the routed database for any signal wire on a reserved track.

Clock nets are routed below M7, so a GPU bus on a reserved track couples into no clock net.
A timing check on the routed block with grounded full-height wires on every reserved track is planned.
It extracts the block with those wires in place and closes setup and hold on it.
It is not built yet, because the layout is not routed yet.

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
An early estimate of the drop is made on the floorplan, and the sign-off figure on the first routed layout.

12. Clock tree and clock gating
===============================

One clock tree is built from the ``clk`` pin on the south edge.
The macros' clock pins are leaves of the register tree, not of a separate macro tree, so that a bank's read-to-write path sees little skew.

Every register group of 8 or more flip-flops that loads under an enable is gated through ``frb_clock_gate``, the wrapper around the kit's ``ICGx2_ASAP7_75t_L``.
This covers the pipeline stations, the queues, the descriptor and ring registers and the bank forwarding registers.
Smaller groups use plain enables.
The macros' clocks are gated by access.
The test enable of every clock gate is ``scan_en``, so every gated clock runs during shift.

Skew and insertion delay are measured by the project after clock tree synthesis and after routing, and are recorded with each run.

13. Scan
========

Every flip-flop becomes a scan flip-flop after the floorplan stage, using the kit's ``SDFH`` cells.
These have only an inverting output, so each flop inverts the chain data that it passes on, and the scan shift simulation predicts ``scan_out`` with that inversion.

The flip-flops are stitched into 8 chains by location after the first global placement.
The chains are balanced to within one flip-flop, and each has its ``scan_in`` and ``scan_out`` pins on the south edge nearest its region.
``scan_en`` has its own buffer tree, which is timed in shift mode at 200 MHz.

14. Threshold voltages
======================

Cells are LVT.
SLVT cells are used on critical paths, at most 32% of all cells.
Flip-flops and clock buffers are always LVT.

15. Verification
================

15.1 Testbench
--------------

The self-checking top-level testbench is written from the Pukekohe-FRB Interface Specification, not from the RTL.
It drives only the ports of ``frb_top`` and checks every chunk word and trailer against the reference model of section 15.2.
It runs the bench runs in the table, each selected by its ``+test`` argument, and prints ``BENCH PASS`` or ``BENCH FAIL``.

===============  ==========================================================================================
Run              Covers
===============  ==========================================================================================
workload         a sustained stream of mixed widths and heights, whole-screen primitives included, with
                 ``chunk_ready`` high, printing the insertions per cycle and the bank count, and giving the
                 activity for power
latency          primitives of one to ``NUM_BANKS`` bins in rows, columns and blocks on an empty block,
                 printing the worst latency
forward          long runs over adjacent local indices and back-to-back one-bin primitives into one bin and
                 into the two bins of one state word, with the poisoning register-file model
parent0          a first primitive with parent 0 after reset and after each end of frame
frames           every packet type in every state, a configuration in a frame, a rejected configuration,
                 and ``chunk_ready`` low across an end of frame with a configuration offered next
stalls           random ``chunk_ready`` and ``prim_valid`` gaps with a full scoreboard
reset            reset alone in mid-traffic at the minimum length and longer, and an access in the first
                 cycle in which ``prim_ready`` is high again
random           random packets, configurations and stalls, with seeds 1 and 2 as two runs
===============  ==========================================================================================

The workload run prints ``FIGURE insertions_per_cycle`` and ``FIGURE banks``, and the latency run prints ``FIGURE latency_cycles``, the worst over every insertion that never waits.
All runs together stay under 40 seconds, because the netlist simulations and the mutant runs repeat them.

15.2 Reference model
--------------------

A reference model, written from the Pukekohe-FRB Interface Specification before the RTL, gives the chunk words and trailers that a packet stream must produce.
The testbench compares the chunk words of each bin in order, and accepts any order across bins, as the ordering rules of that specification allow.
It also checks that every chunk of a frame precedes its trailer and that the trailer precedes every chunk of the next frame.

15.3 Coverage and mutants
-------------------------

From RTL freeze on, the runs together reach 90% of the RTL's lines and 90% of its branches.
Mutant runs start with the first version of the RTL whose testbench passes, against the bars of the sign-off command.
A surviving mutant is answered with a better test, and a run that fails stays in as a listed miss.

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
Utilization                        52% at the start                               floorplan
Macros and channels                rows of section 10.2, channels of 12 um or     floorplan
                                   more, at most two macros a channel
Pin sides and layers               table of section 10.4                          placed design
Routing layers                     signals on M2 to M7                            flow settings
Scan chains                        8 chains balanced within one flop              placed design
Vt mix                             SLVT at most 32% of cells, flops and clock     final netlist
                                   buffers LVT
Skew and insertion delay           recorded, closed by timing                     clock tree, routed design
Reserved M7 tracks                 no signal wire and no block shape              routed design
Clock nets                         below M7                                       routed design
IR drop                            3% or less on each rail                        floorplan estimate,
                                                                                  routed design
Reset and scan simulations         section 15.4                                   netlists
=================================  =============================================  ===========================

A check that cannot run, through a missing tool, file or report section, an unread line or a time-out, fails.
Each script is shown to fail on a bad input before its result is relied on.

16. Sign-off
============

The level ``frb`` is signed off with ``signoff run signoff/frb.toml`` against the locked limits of the block.
The command checks the testbench on RTL and netlists, coverage and mutants, equivalence, setup and hold in both modes at SS and hold at FF with extracted parasitics and 5% OCV, the port budgets, slew, capacitance and fanout, placement and routing, antennas, the power grid and static IR drop, and DRC and LVS.

The locked goals are given in the table.

===============================  ============================================  ==========  =========================
Figure                           Computed from                                 Limit       Run
===============================  ============================================  ==========  =========================
``insertions_per_bank_cycle``    ``bench_insertions_per_cycle``                1.0 or      workload
                                 divided by ``bench_banks``                    more
``bench_latency_cycles``         the worst insertion that never waits          13 or less  latency
===============================  ============================================  ==========  =========================

At the planned size the first goal is 5.0 insertions per cycle (5.3 G/s).
The second goal counts cycles from the accepting edge to the taking edge, and the planned pipeline gives 12.

CI runs the sign-off command on the lock, the design and the bench on every change, with mutants from the first passing testbench and coverage from RTL freeze.
It also runs the flow through global placement with equivalence on its netlist, the early check on the placed design, and the project's floorplan and scan checks of section 15.5.
The full build from a clean checkout to GDS, with the sign-off command and the project's own scripts, runs outside CI.
The design is signed off when one such run gives ``SIGNOFF PASS`` and every script of section 15.5 passes.
Until then each miss is listed with its figure in the pending list of the sign-off folder.
