.. ===========================================================================
.. interface.rst : ports, packets, chunk words, reset and ordering of frb
.. ===========================================================================

=====================================
Pukekohe-FRB Interface Specification
=====================================

1. Overview
===========

``frb`` bins the primitives of one eye into a foveated grid of screen bins.
Packets arrive on the primitive port, one per cycle at most.
Lists of parent IDs leave as four-entry chunks on the chunk port, two per cycle at most.
Everything in this document is seen at the ports, so a testbench can check the block from it.
All ports are synchronous to the rising edge of ``clk``.

2. Ports
========

The block has the following ports.

================  =====  =====  ======  ==================================================
Port              Dir    Width  Edge    Function
================  =====  =====  ======  ==================================================
``clk``           in     1      south   clock, 1.0667 GHz (937.5 ps) in function
``rst_n``         in     1      south   synchronous reset, active low
``prim_valid``    in     1      west    a packet is offered
``prim_data``     in     96     west    the packet
``prim_ready``    out    1      west    the block accepts a packet at this edge
``chunk_valid``   out    1      east    a beat of one or two chunk words is offered
``chunk_data``    out    160    east    the beat
``chunk_ready``   in     1      east    the list writer takes the beat at this edge
``scan_en``       in     1      south   scan shift enable, 0 in function
``scan_in``       in     8      south   scan chain inputs
``scan_out``      out    8      south   scan chain outputs
================  =====  =====  ======  ==================================================

A transfer takes place at a rising edge at which both valid and ready are high.
``prim_ready`` and ``chunk_valid`` are driven straight from registers.
``prim_ready`` never depends on ``prim_valid`` in the same cycle, and ``chunk_valid`` never depends on ``chunk_ready`` in the same cycle.
Once ``chunk_valid`` is high it stays high, with ``chunk_data`` unchanged, until the beat is taken or reset takes effect.
The sender of a primitive packet may withdraw or change an offer that was not taken.

3. Primitive port
=================

3.1 Packet types
----------------

Bits 95 to 92 of ``prim_data`` give the packet type.

=======  ================  ===================================================
Type     Name              Meaning
=======  ================  ===================================================
0x1      primitive         a screen box with its primitive and parent IDs
0x2      configuration     screen size, gaze point and ring sizes of a frame
0x3      end of frame      the frame's last packet
others   reserved          accepted and ignored
=======  ================  ===================================================

3.2 Primitive packet
--------------------

Coordinates are 15-bit two's complement pixel positions (-16384 to 16383).
The box is inclusive on both ends.

=========  ============  ========================================================
Bits       Field         Meaning
=========  ============  ========================================================
14:0       ``xmin``      left column of the box
29:15      ``ymin``      top row of the box
44:30      ``xmax``      right column of the box
59:45      ``ymax``      bottom row of the box
75:60      ``prim_id``   primitive ID, reported in the frame's trailer
91:76      ``parent``    parent ID, the value written into the bin lists
95:92      ``type``      0x1
=========  ============  ========================================================

A box with ``xmax`` below ``xmin`` or ``ymax`` below ``ymin`` is empty.
A box is clipped to the screen, so a box that lies wholly off the screen touches no bin.
An empty or off-screen primitive is accepted and counted in the trailer, writes nothing, and sets the trailer's culled bit (section 6.3).

3.3 Configuration packet
------------------------

=========  ==================  ===================================================
Bits       Field               Meaning
=========  ==================  ===================================================
4:0        ``width_m1``        screen width in 128-pixel bins, minus one (1 to 32 bins)
9:5        ``height_m1``       screen height in 128-pixel bins, minus one
21:10      ``gaze_x``          gaze column in pixels, unsigned
33:22      ``gaze_y``          gaze row in pixels, unsigned
45:34      ``inner_half``      half-size of the inner ring in pixels
57:46      ``middle_half``     half-size of the middle ring in pixels
91:58      reserved            ignored
95:92      ``type``            0x2
=========  ==================  ===================================================

3.4 End-of-frame packet
-----------------------

Bits 91 to 0 are ignored.
Bits 95 to 92 hold 0x3.

4. Rings, bins and slots
========================

4.1 Ring rectangles
-------------------

Every rectangle below is half-open, from x0 up to but not including x1, in pixels.
The screen is ``W = 128 * (width_m1 + 1)`` pixels wide and ``H = 128 * (height_m1 + 1)`` high.
``floor`` and ``ceil`` round toward minus and plus infinity on multiples of the stated grid.

The three rings are defined as follows.

==========  =========  ============================================================================
Ring        Bin size   Rectangle
==========  =========  ============================================================================
outer       128        the whole screen, [0, W) by [0, H)
middle      64         with h = max(``middle_half``, ``inner_half``): [floor64(gx - h), ceil64(gx + h)), likewise in y, clipped to the screen; empty when h is 0
inner       32         with h = ``inner_half``: [floor32(gx - h), ceil32(gx + h)), likewise in y, clipped to the screen; empty when h is 0
==========  =========  ============================================================================

A ring is also empty when clipping leaves no area.
The middle ring always contains the inner ring, because it is built from the larger half-size on the coarser grid.

A bin of a ring is a square of the ring's bin size on that ring's grid, inside the ring's rectangle.
Bin column c of a ring covers pixels ``s*c`` to ``s*c + s - 1``, with s the bin size, so column and row numbers count from the screen's origin.
A bin of the outer ring that lies wholly inside the middle ring is a hole, and so is a bin of the middle ring that lies wholly inside the inner ring.
A hole has no slot.

4.2 Slot numbering
------------------

Slots are numbered from 0: the outer ring first, then the middle, then the inner.
Within a ring they run row by row from the top, and column by column from the left within a row, skipping holes.
A frame has at most 1,024 slots.
A configuration that needs more is rejected, as section 6.4 describes.
The bank of a slot is ``slot mod NUM_BANKS``, and its local index is ``slot div NUM_BANKS``.
``NUM_BANKS`` is 5.

4.3 Ring test
-------------

For every ring that is not empty, the box is clipped to the ring's rectangle.
Each bin that the clipped box touches is listed, except a bin in which the box touches only pixels of the next finer ring.
The next finer ring of the outer ring is the middle ring, and of the middle ring the inner ring.
The inner ring has none.
A hole bin is never listed.
A coarse bin that a finer ring covers in part is listed when the box touches its uncovered part.

The listed bins of a primitive are inserted in this order: outer ring, middle ring, inner ring, row by row, and column by column within a row.
Only the order within one bin is seen at the chunk port.

5. Bin lists
============

5.1 Insertion
-------------

Each bin keeps a fill count c (16 bits), its last parent ID, and a tail chunk of four entry positions.
All counts are 0 at the start of each frame.
The phase of a bin is ``slot mod 4``.
An insertion of parent p into a bin proceeds as follows.

1. If c is not 0 and p equals the last parent, the insertion is dropped.
2. Otherwise p is written into entry position ``(c + phase) mod 4`` of the tail chunk, c is incremented, and p becomes the last parent.
   The count steps from 65,535 to 4 rather than to 0, so it never returns below 4 within a frame and the entry positions run on unbroken.
3. If the position written was 3, the tail chunk is complete and is sent.

The first chunk of a bin therefore holds only ``4 - phase`` entries, so that bins with equal counts in consecutive slots do not complete their chunks in the same cycle.
Every later chunk holds four.

5.2 Chunks at the end of a frame
--------------------------------

After the frame's last insertion, every bin whose count is not 0 and whose next position ``(c + phase) mod 4`` is not 0 sends its partial tail chunk.
Then every count is cleared to 0 and every last parent to 0.

5.3 Entry order
---------------

The entries of a chunk are carried in entry fields 0 upward, in the order in which they were written.
The number of valid entries n is 1 to 4.
Entries of one bin, and chunks of one bin, leave in the order in which the primitives were accepted.

6. Frames
=========

6.1 States
----------

The block is in one of four states.
``prim_ready`` is low in the states marked as waiting.

============  ===============  ==================================================================
State         ``prim_ready``   Meaning
============  ===============  ==================================================================
unconfigured  high             after reset, or after a rejected configuration
building      low (waiting)    descriptors of a new configuration are being written
in frame      high             primitives are binned
draining      low (waiting)    the frame's insertions finish, partial chunks and the trailer leave
============  ===============  ==================================================================

``prim_ready`` is also low while the internal queues are full, which can happen in any state in which it is otherwise high, and during the clear sweep that follows reset (section 8).

6.2 Outcome of each packet
--------------------------

Every packet type has a defined outcome in each state in which it can be accepted.

============  =====================================  =====================================  =================================
Packet        unconfigured                           in frame                               any state, reserved type
============  =====================================  =====================================  =================================
primitive     accepted, counted, dropped             accepted, counted, binned              --
config        starts building                        ends the frame as an end of frame      --
                                                     would, with status bit "ended by a
                                                     configuration", then starts building
end of frame  ends the frame: a trailer with         ends the frame: the frame drains,       --
              status "no configuration" is sent,     then the trailer is sent, and the
              and the block stays unconfigured       block is in frame again under the
                                                     same configuration
reserved      --                                     --                                     accepted and ignored
============  =====================================  =====================================  =================================

``prim_ready`` goes low at the edge that accepts an end-of-frame or configuration packet.
It stays low until the trailer has been taken at the chunk port, and, after a configuration, until building ends.
Building takes at most 240 cycles.
So no chunk of the next frame can pass the trailer, and no descriptor is rewritten while the frame still uses it.

6.3 Trailer
-----------

Every end of frame, explicit or caused by a configuration, sends exactly one trailer word.
It follows every chunk of its frame and precedes every chunk of the next.
Its entry field has the layout below.
The counts cover every primitive packet accepted since the previous trailer or reset, binned or dropped.

=========  =========================================================================================================================================================================
Bits       Field
=========  =========================================================================================================================================================================
15:0       ID of the last primitive accepted (0 if none)
31:16      primitives accepted, modulo 65,536
42:32      slots of the frame (0 when unconfigured)
43         culled: a primitive of the frame touched no bin (from ECO 1)
44         no configuration: the frame had no valid configuration
45         configuration rejected: set, with bit 44, in every trailer from a rejection on (section 6.4), while the trailer of the frame that the rejected configuration ends reads 0
46         ended by a configuration packet rather than an end-of-frame packet
63:47      reserved, 0
=========  =========================================================================================================================================================================

Bit 43 is set when at least one primitive accepted in the frame, while a valid configuration was in force, touched no bin because its box was empty (``xmax`` below ``xmin`` or ``ymax`` below ``ymin``) or lay wholly off the screen.
Such a primitive is still counted in bits 31 to 16 and may be the last primitive of bits 15 to 0.
The bit is cleared as the trailer is sent and at reset, so each frame starts at 0, and it is reported in the trailer of the frame that accepted the primitive, whether an end-of-frame or a configuration packet ends the frame.
Primitives dropped with no valid configuration in force never set it, so a trailer with the "no configuration" bit set reads 0 in bit 43.
A primitive whose parent repeats in every bin that it touches adds no entry, but it touched bins and is not culled.
The bit is set only in a trailer word, never in a list chunk.
Releases up to 1.4 and the release 1.5 base layers without ECO 1 read 0 in bit 43, as a reserved bit.

6.4 Rejected configuration
--------------------------

A configuration that needs more than 1,024 slots is rejected when building ends.
The block then enters the unconfigured state.
Primitives are accepted and dropped until the next configuration.
Every trailer until a configuration is built without rejection, or until reset, has both the "no configuration" and the "configuration rejected" bits set.

7. Chunk port
=============

A beat of ``chunk_data`` holds two 80-bit words: word 0 in bits 79 to 0, word 1 in bits 159 to 80.
Word 1 is occupied only when word 0 is occupied, and word 0 precedes word 1 in every ordering rule.
Each word has the layout below.

=========  ==============  ==================================================================
Bits       Field           Meaning
=========  ==============  ==================================================================
63:0       ``entries``     entry i in bits 16i+15 to 16i (list chunk), or the trailer fields
73:64      ``slot``        slot of the bin (0 in a trailer)
76:74      ``count``       valid entries, 1 to 4 (0 in a trailer)
77         ``kind``        0 list chunk, 1 trailer
78         reserved        0
79         ``occupied``    the word holds a chunk or a trailer
=========  ==============  ==================================================================

Entries past ``count`` and all fields of an unoccupied word are 0.
``chunk_data`` is 0 whenever ``chunk_valid`` is low.

8. Reset
========

``rst_n`` is synchronous and is sampled at every rising edge of ``clk``.
It passes through a register tree of three levels, so reset takes effect d = 3 edges after it is first sampled low.

=============================  ===================================================================
Event                          Behaviour
=============================  ===================================================================
edge t, rst_n first low        nothing changes yet
edges t to t+3                 both ports work as before; a packet accepted or a beat taken at these edges is a normal transfer, and packets accepted here are then lost
after edge t+3                 every control register holds its reset value: ``prim_ready`` and ``chunk_valid`` are low
edge u, rst_n last low         reset is held through edge u+3
from edge u+4                  each bank clears its 256 bins in a 128-cycle sweep
sweep done                     ``prim_ready`` rises, at most 140 cycles after edge u+3; the state is unconfigured
=============================  ===================================================================

``rst_n`` must stay low for at least d + 2 = 5 consecutive edges.
A shorter pulse gives no defined state.
SRAM contents survive reset, and no output depends on them before they are written again.
A trailer owed for a frame cut by reset is not sent.
After reset the next end-of-frame packet returns a trailer with status "no configuration".

9. Ordering where requests meet
===============================

The table gives the outcome wherever two requests meet on one address or resource.

=================================================  ==================================================================
Case                                               Outcome
=================================================  ==================================================================
two insertions into one bin on consecutive cycles  both take effect in acceptance order; the second sees the first's count, parent and tail
insertions into the two bins of one state word     both take effect; neither disturbs the other's state
on consecutive cycles
several listed bins of one bank in one cycle       issued on later cycles in acceptance order; nothing is lost
chunks of one bin                                  leave in acceptance order
chunks of different bins or banks                  order is free
trailer and chunks of its frame                    every chunk precedes the trailer
trailer and the next frame                         the trailer precedes every chunk of the next frame
configuration while primitives are in flight       the frame ends with all of them binned, then the descriptors are rewritten
reset during a frame                               the frame is abandoned, no trailer is sent for it
=================================================  ==================================================================

10. Performance
===============

The block sustains ``NUM_BANKS`` insertions per cycle when every ``NUM_BANKS`` consecutive listed bins, across primitives, fall in different banks, the chunk port takes every beat, and the chunks that the insertions complete do not outrun the port's two a beat by more than the bank queues hold.
Each bank holds up to 10 completed chunks that the port has not taken, and while any bank holds 10 or more, the issue stage sends no insertion to any bank.
Up to 4 more chunks in flight can then reach that bank, and the gather and the output register hold up to 3 beats between the banks and the port.
Whole-screen primitives on equal counts keep the rate, because at most two of any five consecutive slots complete a chunk.
Where many bins complete chunks at once, insertion falls to the port's pace while the queues are full.
When every bin of a 640-slot frame completes a chunk under every fourth whole-screen primitive, the block makes 3.72 insertions a cycle at 5 banks and 3.26 at 4 banks.
These figures come from a simulation of the RTL with the testbench on a stream of 200 such primitives, measured from the 40th to the 160th, which is not one of the committed bench runs.
It accepts at most one packet per cycle.
An insertion that never waits completes its chunk at the chunk port within 13 cycles: a primitive accepted at edge 0 has such a chunk taken at edge 13 at the latest.
The pipeline of this design takes it at edge 12.
An insertion waits when a lane, a bank, a queue or the port is busy with other insertions, the same primitive's earlier bins included, or when ``chunk_ready`` is low.
On an empty block, every insertion of a primitive of at most ``NUM_BANKS`` listed bins in different banks never waits at a lane, the issue stage or a bank.
The port carries two chunks a beat, so where more than two of such a primitive's insertions complete chunks in the same cycle, the later ones wait for the port.
