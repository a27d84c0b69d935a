.. ===========================================================================
.. bus_plan.rst : stations, layers and routed slack of the long buses
.. ===========================================================================

=======================
Pukekohe-FRB Bus Plan
=======================

1. Design
=========

1.1 Buses
---------

Pukekohe-FRB moves its data from west to east between a north and a south row of macros.
Three buses cross the block between the 20 macros.
The lane-to-bank crossbar carries issued bins from the issue stage to the five banks, the descriptor broadcast carries row descriptors from the descriptor builder to the five lanes' SRAMs, and the bank-to-port chunk gather carries chunk words from the five bank queues to the chunk port at the east edge.
The primitive path from the ring tester to the expander is listed with them, to show whether it crosses the die as well.

All figures are from Run 24, the release run of release 1.2, on the database after the ECO stage and the parasitics that the ECO stage extracted from it.
Setup is timed at SS and hold at SS and FF, at 937.5 ps.
The factor-2 slack is the setup slack at SS with the couplings to the GPU's bus wires on the reserved M7 tracks taken at Miller factor 2 (section 6.2).
Wire lengths are those of the drawn wires.
Positions are placed centres in um, x from the die's west edge and y from its south edge, on the die of 217.296 x 135.810 um.

The crosstalk slacks of sections 1.1 to 5 are those of release 1.2's crosstalk analysis at its uniform factors, 4.0 late and -1.0 early, in the functional mode on the same database.
Release 1.3 replaces the factors with a delta worked out for each victim (Pukekohe-FRB Specification, section 17), and section 1.3 gives each bus's and segment's slack with it on the layout of Run 28, the release run of release 1.3.

The table gives the main figures of each bus.

================  ==================  ============================  ===========  ==========  ==========  =========  =========  ==========  ==========  ==========
Bus               Width               Stations                      Wire (um)    Setup SS    Factor 2    Hold SS    Hold FF    Crosstalk   Crosstalk   Crosstalk
                                                                                                                               setup SS    hold SS     hold FF
================  ==================  ============================  ===========  ==========  ==========  =========  =========  ==========  ==========  ==========
Crossbar          126 bits            crossbar station              12,823       +219.8 ps   +190.4 ps   +47.5 ps   +21.6 ps   -166.0 ps   -96.6 ps    -49.2 ps
Broadcast         41 bits registered  none                          8,972        +212.5 ps   +169.3 ps   +100.6 ps  +26.8 ps   -257.9 ps   +8.6 ps     -32.6 ps
Gather            161 bits a beat     gather station, skid buffer   29,746       +175.4 ps   +164.3 ps   +57.4 ps   +22.4 ps   -264.4 ps   -86.3 ps    -51.8 ps
Primitive path    163 bits            none                          39,949       +64.5 ps    +65.3 ps    +88.6 ps   +45.2 ps   -285.9 ps   -94.9 ps    -47.6 ps
================  ==================  ============================  ===========  ==========  ==========  =========  =========  ==========  ==========  ==========

Each slack is the worst over the paths that start at one of the bus's register groups and end at the registers, macro pins or ports that the group drives along the bus.
The block as a whole has +36.7 ps of setup slack at SS in the flow's extraction and +29.8 ps at factor 2, both on the path from the ``chunk_ready`` port into the enable of the skid buffer's clock gate (``u_gather.u_skid_gate1.u_icg``), which starts at a port and is counted in none of these buses.
In the crosstalk analysis at those factors the block reads -299.9 ps of setup at SS, and -156.9 ps of hold at SS and -72.2 ps at FF.

1.2 Segments
------------

A bus is divided into segments at its registers.
A segment holds the nets of the combinational logic from one register group to the next group or to the bus's receivers.
Nets that lead only to scan inputs or to control logic outside the bus, such as the busy and pop terms, are left out.
A register output net that also feeds the next flip-flop of a scan chain is counted with its whole wire.
A segment is timed at factor 2 when it has wire on M7.

1.3 Crosstalk per victim, release 1.3
-------------------------------------

The bus report of Run 28 gives each segment's slack on the flow's extraction, at factor 2 on the reserved tracks, and with the per-victim deltas of the crosstalk analysis in the functional mode (ps).
The crosstalk columns keep the whole common-path credit, as the bus report times them; the analysis's own setup figure, with the crosstalk part of the credit taken out, is 52.2 ps lower than the whole-credit figure for the block as a whole (-106.6 ps against -52.2 ps).

=============================================  =========  ========  =======  =======  =========  =========  =========
Segment                                        Setup SS   Factor 2  Hold SS  Hold FF  Crosstalk  Crosstalk  Crosstalk
                                                                                      setup SS   hold SS    hold FF
=============================================  =========  ========  =======  =======  =========  =========  =========
crossbar, issue register to station            +367.7     +358.8    +68.5    +30.2    +268.2     +37.9      +17.5
crossbar, station to banks                     +206.2     +196.0    +44.1    +19.1    +99.1      +31.2      +11.6
broadcast, descriptor register to SRAMs        +205.2     +148.8    +136.5   +47.8    -20.6      +55.3      -14.4
gather, queue heads to station                 +150.6     +136.4    +87.9    +42.8    +39.7      +41.5      +18.4
gather, station to skid buffer and output      +517.6     +504.0    +79.2    +32.3    +439.0     +46.0      +17.8
gather, skid buffer to output register         +660.7     --        +59.8    +24.8    +625.9     +41.0      +14.5
gather, output register to chunk port          +225.6     +209.3    +67.4    +32.8    +138.4     +31.1      +18.6
primitive path, ring tester to expander        +48.6      +49.5     +86.9    +43.0    -19.1      +47.2      +18.0
=============================================  =========  ========  =======  =======  =========  =========  =========

By bus, the worst with crosstalk is +99.1 ps of setup at SS on the crossbar, -20.6 ps on the broadcast, +39.7 ps on the gather and -19.1 ps on the primitive path; hold at FF is +11.6, -14.4, +14.5 and +18.0 ps.
The skid buffer's segment has no wire on M7 and is not timed at factor 2.
The broadcast's hold at FF is the miss of the lane SRAMs' write-data pins that the specification's section 17.5 gives, where hold buffers of the ECO drive the broadcast's long wires on M6 and M7.
Its setup miss, and the primitive path's, fall within the block's per-victim miss, which is pending (Pukekohe-FRB Specification, section 17.5).
The broadcast's wire is the one that the per-victim deltas load most: its setup loses 225.8 ps to crosstalk, against 35 to 111 ps on the other segments, and it carries 3,960 um of M7, the most of any segment.

2. Lane-to-bank crossbar
========================

2.1 Width and stations
----------------------

For each bank the crossbar carries a valid bit, an 8-bit local index and a 16-bit parent ID, 25 bits a bank and 125 in all.
The end-of-frame pulse to every bank makes 126 bits at the station.
The issue register ahead of it holds 141 bits, because each of its five slots also carries the 3-bit bank number that the steering decodes.
The station is edge 7 of the pipeline in the Pukekohe-FRB Specification, section 3.2.

The register groups are placed as the table gives.

============================  ======================================================  =====  ============  ==============  =============
Group                         Instances                                               Bits   Centre x, y   x span          y span
============================  ======================================================  =====  ============  ==============  =============
issue register                ``u_dispatch.u_issue.issue_valid``, ``issue_bin``,      141    116.0, 53.7   97.2 to 133.4   50.9 to 57.1
                              ``issue_eof``
station, bank 0               ``u_dispatch.u_crossbar.g_station[0].index_held``,      24     119.9, 65.0   110.0 to 126.5  59.5 to 71.4
                              ``parent_held``
station, bank 1               ``u_dispatch.u_crossbar.g_station[1]``                  24     129.3, 62.4   120.3 to 134.9  59.0 to 64.4
station, bank 2               ``u_dispatch.u_crossbar.g_station[2]``                  24     135.0, 61.5   125.8 to 137.8  59.3 to 63.9
station, bank 3               ``u_dispatch.u_crossbar.g_station[3]``                  24     122.5, 30.9   115.9 to 129.6  29.3 to 33.3
station, bank 4               ``u_dispatch.u_crossbar.g_station[4]``                  24     130.5, 38.0   122.0 to 134.9  31.5 to 54.4
station valid and end bits    ``u_dispatch.u_crossbar.ins_valid``, ``ins_eof``        6      111.6, 57.3   98.2 to 117.1   56.0 to 59.8
============================  ======================================================  =====  ============  ==============  =============

The end-of-frame bits of both groups (``issue_eof``, ``ins_eof``) are placed at the west end of the issue register, at x = 97.2 and 98.2 um.
The station's bank groups stand 11 to 26 um east of the die's centre line (x = 108.6 um), near the issue register in x rather than toward the banks' macros.
The groups of the north banks lie just north of the issue register, at y = 59.0 to 71.4 um, so the distance to the north row is carried by the segment from the station to the banks.
Bank 3's group lies south of the issue register at y = 29.3 to 33.3 um, just north of bank 3's input register.
Bank 4's group is spread in y, with seven of its eight index bits at y = 31.7 to 33.3 um and the eighth at 54.4 um.

The station drives each bank's input register (``g_bank[b].u_bank.op_index``, ``op_parent``, ``op_valid`` and the select flags) and, through the bank's sweep multiplexer, the read address and read enable of the bank's three register files.
The receivers are placed as the table gives.

======  ======  ================  ================  =================================
Bank    Row     ``op_index``      ``op_parent``     Read-address pins of the macros
                centre x, y       centre x, y       x (state, tail 0, tail 1)
======  ======  ================  ================  =================================
0       north   97.7, 114.5       123.2, 66.3       61.2, 78.4, 95.2
1       north   135.6, 117.6      135.6, 82.8       146.5, 129.3, 112.4
2       north   174.1, 119.8      166.3, 99.5       163.3, 180.5, 197.3
3       south   130.8, 28.5       127.1, 25.5       136.4, 114.0, 97.2
4       south   169.6, 23.2       155.5, 20.7       153.2, 175.6, 192.4
======  ======  ================  ================  =================================

The read-address pins stand at y = 119.0 um in the north row and y = 21.8 um in the south row.
In the north banks the parent bits of the input register are placed 20 to 48 um south of ``op_index``, in the band between the macro rows, and the crossbar carries the parent IDs only that far.

2.2 Wires and slack
-------------------

The routed wire of each segment is given by layer in the table, with its slack.

=====================  ====  =====  =====  =====  =====  =====  ====  ======  =======  ========  ========  =======  =======  =========  =========  =========
Segment                Nets  M2     M3     M4     M5     M6     M7    Total   Longest  Setup SS  Factor 2  Hold SS  Hold FF  Crosstalk  Crosstalk  Crosstalk
                             (um)   (um)   (um)   (um)   (um)   (um)  (um)    net      (ps)      (ps)      (ps)     (ps)     setup SS   hold SS    hold FF
                                                                                                                             (ps)       (ps)       (ps)
=====================  ====  =====  =====  =====  =====  =====  ====  ======  =======  ========  ========  =======  =======  =========  =========  =========
issue to station       827   858    1,300  1,176  849    288    259   4,730   36.4     +395.9    +385.5    +68.2    +30.1    +88.9      -81.6      -37.8
station to banks       966   860    1,404  1,295  1,912  2,049  573   8,093   92.9     +219.8    +190.4    +47.5    +21.6    -166.0     -96.6      -49.2
=====================  ====  =====  =====  =====  =====  =====  ====  ======  =======  ========  ========  =======  =======  =========  =========  =========

The worst setup path runs from ``g_station[2].index_held[6]`` into bank 2's ``op_tail_read0``, at factor 2 as well.
The worst hold path runs from ``g_station[3].parent_held[5]`` into bit 5 of bank 3's ``op_parent``, at SS and at FF.

3. Descriptor broadcast
=======================

3.1 Width and stations
----------------------

Each SRAM write port takes a write enable, an 8-bit address and 64 bits of data.
The descriptor builder registers the write enable (``u_desc_builder.desc_we``), the address (``desc_addr``) and the 32 used bits of the descriptor (``descriptor_used``), 41 bits in all.
The upper 32 data bits are reserved and zero, and each of those macro pins is tied low by its own tie cell beside the macro, so they do not cross the die.
The broadcast has no station.
Building takes at most 233 of the 240 cycles that the Pukekohe-FRB Interface Specification, section 6.2, allows (Pukekohe-FRB Specification, section 8), so a station would cost a build cycle and no latency, and none is needed.

The register and the receivers are placed as the table gives.

===========================  ======  ============================  ============================
Group                        Bits    x (um)                        y (um)
===========================  ======  ============================  ============================
descriptor write register    41      17.8 to 97.0, centre 27.6     28.8 to 58.5, centre 41.8
lane 0 SRAM, north row       41      18.9                          109.8 to 118.8
lane 1 SRAM, north row       41      36.1                          109.8 to 118.8
lane 2 SRAM, south row       41      18.9                          21.3 to 30.2
lane 3 SRAM, south row       41      41.3                          21.3 to 30.2
lane 4 SRAM, south row       41      74.8                          21.3 to 30.2
===========================  ======  ============================  ============================

The write enable (``desc_we``) is placed apart at x = 97.0 um, and the other 40 bits lie at x = 17.8 to 37.5 um, near the south row.
An SRAM's x is that of its pin edge and its y the span of its write-data pins.
The address and chip-enable pins stand at y = 128.9 to 132.1 um in the north row and y = 40.3 to 43.6 um in the south row.

3.2 Wires and slack
-------------------

The routed wire is given by layer in the table, with its slack.

=====================  ====  =====  =====  =====  =====  =====  =====  ======  =======  ========  ========  =======  =======  =========  =========  =========
Segment                Nets  M2     M3     M4     M5     M6     M7     Total   Longest  Setup SS  Factor 2  Hold SS  Hold FF  Crosstalk  Crosstalk  Crosstalk
                             (um)   (um)   (um)   (um)   (um)   (um)   (um)    net      (ps)      (ps)      (ps)     (ps)     setup SS   hold SS    hold FF
                                                                                                                              (ps)       (ps)       (ps)
=====================  ====  =====  =====  =====  =====  =====  =====  ======  =======  ========  ========  =======  =======  =========  =========  =========
builder to SRAMs       271   390    329    811    1,666  3,090  2,687  8,972   165.4    +212.5    +169.3    +100.6   +26.8    -257.9     +8.6       -32.6
=====================  ====  =====  =====  =====  =====  =====  =====  ======  =======  ========  ========  =======  =======  =========  =========  =========

The broadcast spans both macro rows from a register beside the south row, so 30% of its wire runs north and south on M7, the largest share of any segment.
The worst setup path runs from ``desc_we`` to address pin 0 of lane 1's SRAM in the north row, at factor 2 as well, and the segment loses 43.2 ps at factor 2, more than any other.
The address and chip-enable pins also take the lane's read address through the lane's multiplexer, and the paths counted here start at the builder's register only.
The worst hold path runs from ``descriptor_used[26]`` to write-data pin 26 of lane 3's SRAM at SS, and from ``descriptor_used[2]`` to write-data pin 2 of lane 1's SRAM at FF.

4. Bank-to-port chunk gather
============================

4.1 Width and stations
----------------------

Each bank's chunk queue head holds a 77-bit entry (four parent IDs, the slot and the count) and a valid bit, 78 bits a bank and 390 in all.
The gather station (``u_gather.station_data``, ``station_valid``) holds one beat of two 80-bit chunk words and its valid bit, 161 bits.
The skid buffer (``u_gather.skid_data0``, ``skid_data1``) holds two beats, 320 bits, and the output register (``u_gather.chunk_data``, ``chunk_valid``) drives the chunk port with 161 bits.
The station is edge 10 and the output register edge 11 of the pipeline in the Pukekohe-FRB Specification, section 3.2.

The register groups are placed as the table gives.

============================  =====  ================  ===============  ===============
Group                         Bits   Centre x, y       x span           y span
============================  =====  ================  ===============  ===============
chunk queue head, bank 0      78     127.4, 86.3       108.7 to 162.2   72.8 to 103.8
chunk queue head, bank 1      78     167.1, 77.2       150.4 to 180.1   67.6 to 90.0
chunk queue head, bank 2      78     189.9, 84.1       172.3 to 201.2   68.2 to 110.0
chunk queue head, bank 3      78     159.2, 53.3       142.6 to 171.4   34.7 to 63.6
chunk queue head, bank 4      78     184.3, 60.7       169.8 to 195.1   52.0 to 64.4
gather station                161    200.6, 69.0       174.8 to 210.1   54.9 to 103.5
skid buffer                   320    209.6, 71.1       204.6 to 213.2   47.4 to 103.8
output register               161    213.1, 70.8       208.1 to 214.4   46.0 to 104.6
============================  =====  ================  ===============  ===============

The chunk pins stand on the east edge (x = 217.3 um) from y = 16.0 to 120.5 um.
The station stands near the east edge, so the segment from the queue heads to the station carries the distance across the bank area.
The five head valid bits are placed at x = 162.2 to 172.3 um, and bank 0's lies 19 um east of the bank's entry bits.

4.2 Wires and slack
-------------------

The routed wire of each segment is given by layer in the table, with its slack.

=========================  =====  =====  =====  =====  =====  =====  ====  ======  =======  ========  ========  =======  =======  =========  =========  =========
Segment                    Nets   M2     M3     M4     M5     M6     M7    Total   Longest  Setup SS  Factor 2  Hold SS  Hold FF  Crosstalk  Crosstalk  Crosstalk
                                  (um)   (um)   (um)   (um)   (um)   (um)  (um)    net      (ps)      (ps)      (ps)     (ps)     setup SS   hold SS    hold FF
                                                                                                                                  (ps)       (ps)       (ps)
=========================  =====  =====  =====  =====  =====  =====  ====  ======  =======  ========  ========  =======  =======  =========  =========  =========
heads to station           1,252  1,511  3,029  4,527  3,206  5,726  794   18,793  105.4    +175.4    +164.3    +96.4    +44.3    -264.4     -86.3      -51.8
station to skid, output    1,724  1,237  1,429  1,629  875    393    174   5,736   60.2     +508.1    +495.5    +90.9    +39.3    +282.8     -18.9      -22.3
skid to output             1,329  704    1,062  353    33     2      0     2,155   15.2     +669.1    --        +57.4    +22.4    +583.9     +2.9       -5.2
output to chunk port       757    600    1,557  254    609    11     31    3,061   31.4     +198.4    +184.2    +83.8    +41.1    +2.4       -26.1      -17.9
=========================  =====  =====  =====  =====  =====  =====  ====  ======  =======  ========  ========  =======  =======  =========  =========  =========

The segment from the skid buffer to the output register has no wire on M7 and is not timed at factor 2.
The worst setup path of the gather, and of the three buses, runs from bank 0's ``head_valid`` into ``u_gather.station_data[153]``, at factor 2 as well.
The output segment's setup slack is counted against the 470 ps output budget of the chunk port, and its worst path runs from ``u_gather.chunk_data[156]`` to the ``chunk_data[156]`` port.

5. Primitive path
=================

The ring tester register (``u_ring_tester.stored``, ``test_valid``, 163 bits) is placed with its centre at 28.9, 66.8, over x = 8.8 to 59.9 um and y = 52.2 to 87.9 um.
It feeds the row stage's decode into the primitive queue and, while the queue is empty, the packer's run queue directly (Pukekohe-FRB Specification, section 3.2).
Its receivers lie between x = 13.8 and 111.2 um, no more than 2.6 um east of the die's centre line, so the path does not cross the die and has no station.

The routed wire is given by layer in the table, with its slack.

=====================  =====  =====  =====  =====  =====  =====  =====  ======  =======  ========  ========  =======  =======  =========  =========  =========
Segment                Nets   M2     M3     M4     M5     M6     M7     Total   Longest  Setup SS  Factor 2  Hold SS  Hold FF  Crosstalk  Crosstalk  Crosstalk
                              (um)   (um)   (um)   (um)   (um)   (um)   (um)    net      (ps)      (ps)      (ps)     (ps)     setup SS   hold SS    hold FF
                                                                                                                               (ps)       (ps)       (ps)
=====================  =====  =====  =====  =====  =====  =====  =====  ======  =======  ========  ========  =======  =======  =========  =========  =========
tester to expander     7,699  7,240  9,975  9,821  4,231  6,018  2,664  39,949  107.9    +64.5     +65.3     +88.6    +45.2    -285.9     -94.9      -47.6
=====================  =====  =====  =====  =====  =====  =====  =====  ======  =======  ========  ========  =======  =======  =========  =========  =========

The 7,699 nets average 5.2 um, so most of this wire belongs to the decode logic between the two registers rather than to long wires.
The worst setup path runs from ``u_ring_tester.stored[106]`` into the row stage's almost-full flag (``u_dispatch.u_expander.u_row_stage.exp_afull``), at factor 2 as well.
The path has the most M7 wire of any segment after the broadcast, and its setup slack is 0.9 ps higher at factor 2 than in the flow's extraction (section 6.2).

6. Layers and reserved tracks
=============================

6.1 Layers
----------

M7 runs vertically, and every third M7 track from the die's west edge is reserved for the GPU's buses.
Of the 3,395 M7 tracks, 1,132 are reserved and 2,263 remain, which give 307,338 um of track over the die height before the power connection from M6 to M8 takes its share.
The routed design puts 18,000 um of signal wire on M7, 5.9% of that track, so the reservation leaves the buses ample M7.
The buses run west to east mostly on M4 and M6, and north and south to the macro rows on M3, M5 and M7.

The table compares the buses' wire with the design's signal wire on each layer.

=======  ==========  ===============  ===================  =======
Layer    Direction   Design (um)      Four paths (um)      Share
=======  ==========  ===============  ===================  =======
M2       horizontal  71,543           13,399               18.7%
M3       vertical    117,463          20,085               17.1%
M4       horizontal  80,647           19,865               24.6%
M5       vertical    52,957           13,381               25.3%
M6       horizontal  57,163           17,579               30.8%
M7       vertical    18,000           7,181                39.9%
=======  ==========  ===============  ===================  =======

The three buses alone use 4,516.8 um of M7 (crossbar 831.2 um, broadcast 2,686.9 um, gather 998.7 um), and the primitive path 2,663.7 um.
No segment of any bus missed timing in the flow's extraction or needed a station for lack of M7.

6.2 Crosstalk bound by segment
------------------------------

In the GPU each reserved track holds a bus wire, which couples to the block's M7 nets beside it and to the wires below that cross under it.
The coupling check (make target ``reserved-coupling``) extracts the routed block with a minimum-width wire over the full height of each reserved track, each on a net of its own, and times it with the couplings to these wires at Miller factors 0, 1 and 2.
Factor 2 stands for a bus bit that switches against the victim, factor 1 for a quiet bus, and factor 0 for a bit that switches with the victim.
The method is given in the run record Reserved-Track Coupling, section Switching at Miller factors.
The 1,132 bus wires are 0.032 um wide and 135.810 um long.
Of the block's 80,734 nets, 28,461 couple to them, 4,536.9 fF in all, against 24,750.6 fF of coupling among the block's nets and 16,662.5 fF to ground.

The table gives, for each segment with wire on M7, its routed setup slack at SS and its setup slack at factor 2.

===================================  =====  ========  ========  ========
Segment                              M7     Setup SS  Factor 2  Change
                                     (um)   (ps)      (ps)      (ps)
===================================  =====  ========  ========  ========
crossbar, issue to station           259    +395.9    +385.5    -10.3
crossbar, station to banks           573    +219.8    +190.4    -29.5
broadcast, builder to SRAMs          2,687  +212.5    +169.3    -43.2
gather, heads to station             794    +175.4    +164.3    -11.0
gather, station to skid, output      174    +508.1    +495.5    -12.6
gather, output to chunk port         31     +198.4    +184.2    -14.2
primitive, tester to expander        2,664  +64.5     +65.3     +0.9
===================================  =====  ========  ========  ========

The change is taken before rounding.
It is not in proportion to a segment's M7 wire, because the factor applies to each coupling to a bus wire along the path and along its clocks, on the layers below M7 as well.
The primitive path gains 0.9 ps at factor 2 on the same worst path, which the factor's delay on its capture clock can account for, though this was not analysed further.
The least setup slack at factor 2 is the primitive path's +65.3 ps, and the least of the three buses is the gather's +164.3 ps.

These slacks read factor 2 on the launch and the capture paths alike, so the delay that the bus wires add to a capture clock is credited to them.
The bound of the coupling check reads the capture clocks at factor 0, and the factor-2 slacks can therefore be kinder than the bound.
For the whole block the worst setup slack is +29.8 ps at factor 2 and +7.7 ps in the bound (section 6.3), 22.1 ps apart on the same path.
The bound is not reported by segment, but no path in the bound, on a bus or elsewhere, has less than the block's +7.7 ps.

6.3 Whole block
---------------

The table gives the whole block's worst slacks in ps, with late paths at the late factor and early paths at the early one.
No row has a violating endpoint.

=============  =====  =====  ========  ========  ========  ========
Extraction     Late   Early  Setup SS  Hold SS   Setup FF  Hold FF
=============  =====  =====  ========  ========  ========  ========
block alone    --     --     +36.7     +33.6     +215.7    +11.7
factor 0       0      0      +40.2     +33.8     +218.9    +11.8
factor 1       1      1      +33.7     +33.7     +214.1    +11.7
factor 2       2      2      +29.8     +33.7     +211.3    +11.6
bound          2      0      +7.7      +33.0     +199.8    +11.3
=============  =====  =====  ========  ========  ========  ========

The block-alone row is the block's own extraction without the bus wires.
The bound reads factor 2 on late paths and factor 0 on early ones, so the capture clocks get no help from the buses.
The coupling check fails unless setup at SS closes at factor 2 and in the bound.
The worst setup path at factor 2 runs from the ``chunk_ready`` port into the enable of the skid buffer's clock gate (``u_gather.u_skid_gate1.u_icg``), through six nets that couple to the bus wires, the largest with 5.6 fF (``net2607``, the output of the port's input buffer, 70.2% of its wire capacitance).
Hold is reported by the check and not judged, because the block's own extraction, which sign-off times, stands for factor 0.

In release 1.2 the ECO stage judged and repaired the layout on the parasitics of the crosstalk analysis at the starting factors, 2 late and 0 early, which held the bus wires at the same bound as the check.
It repaired setup to a margin of 5 ps, which leaves room for the couplings of the nets that it reroutes, and hold to a margin of 6 ps, in two rounds.
Release 1.3 repairs on the per-victim analysis instead (Pukekohe-FRB Specification, section 17.4).
Before its first round, Run 24 read -34.1 ps of setup at SS at 581 endpoints, -56.4 ps of hold at SS and -25.6 ps at FF on these parasitics, with 307 nets over their glitch threshold.
The two rounds inserted 20,792 hold buffers and sized up 94 drivers of glitching nets.
After the ECO the check reads +7.7 ps of setup at SS in the bound and +29.8 ps at factor 2.
Hold at FF in the bound, with the capture clocks at factor 2, reads +11.3 ps on a scan path from ``u_gather.chunk_data[88]`` into ``chunk_data[89]``, above the ECO's margin, and is not judged.
The crosstalk analysis still reads -63.4 ps of setup at SS on the same layout at the starting factors (Pukekohe-FRB Specification, section 17.5).
Runs 10 and 15, the release runs of releases 1.0 and 1.1, were repaired on the bound alone (run record Reserved-Track Coupling, section Run 10, and record Run 15: Release 1.1).

6.4 Not analysed
----------------

The bound leaves the following unanalysed.

- Timing windows. Each bus wire is taken to switch against each victim at the worst moment.
- Glitches on quiet nets.
- Hold speed-up from bus bits that switch in the same direction as an early path, which factor 0 covers only as far as removing the coupling.
- The bus wires' own drive, slew and resistance, and the GPU's real wire widths and spacing. The check assumes the minimum width, and wider wires couple more.
- Layers that the GPU routes over the block above M7.
- Coupling among the block's own nets, which stays as extracted at each factor.
- Couplings under the extraction's threshold of 0.001 fF, which count once at each factor.

The project's crosstalk analysis covers the block's own couplings with switching windows, and glitches on quiet nets, with the bus wires taken as switching anywhere in the cycle (Pukekohe-FRB Specification, section 17).
Its checks that do not close stand as pending (Pukekohe-FRB Specification, section 17.5).

7. Latency
==========

The pipeline of the Pukekohe-FRB Specification, section 3.2, takes a chunk at edge 12, one cycle inside the limit of 13, with one station on the crossbar (edge 7) and one on the gather (edge 10).
The spare cycle was kept for one more station on either bus, should the routed layout need it.
In Run 24 each segment of the three buses meets setup at SS with at least +175.4 ps, and with at least +164.3 ps at factor 2, so the spare cycle is not used and remains free.
In the crosstalk analysis at the uniform factors of release 1.2 three segments of the buses miss setup, by up to 261.8 ps, which is within that release's whole-block miss of 299.9 ps (section 1.1).

8. Method and limits
====================

The make target ``bus-report`` writes the figures of this plan.
It finds each bus's register groups by the hierarchical names of their flip-flops and follows the combinational logic from each group to the registers, macro pins or ports of the next.
For the nets that it finds it reads the router's drawn wires by layer, and the timer's worst paths from the group to those pins, setup at SS and hold at SS and FF.
It reads the parasitics that the ECO stage extracted from the same database and then the constraints again, so that the port budgets count from the extracted clock tree as in sign-off.

It then reads the factor-2 parasitics that the coupling check wrote from the same database, at both corners for late and early paths, reads the constraints again, and times setup at SS once more for each segment with wire on M7.
The capture clocks read factor 2 as well, which is why these slacks can be kinder than the bound (section 6.2).
The target builds neither parasitics file, so the coupling check must have run on the same database first.
Last it reads the plain parasitics and the per-victim deltas that the crosstalk analysis wrote for the functional mode at SS and at FF, reads the constraints again, and times setup at SS and hold at SS and FF once more for every segment, with the whole common-path credit.
The target does not build these files either, so ``make crosstalk`` must have run on the same database first.
The report stops with an error when a group, a net's wire, a timing path or a report column is missing, when a line of the router's length report cannot be read, when either of the first two parasitics files is missing or older than the database, or when a parasitics file of the crosstalk analysis is older than the database.

The report gives hold from the block's own extraction and from the crosstalk analysis, and neither hold nor the bound by segment at factor 2.
Apart from the crosstalk columns, the slacks are those of the flow's extraction, not of sign-off's.
The report does not check the reserved tracks themselves, and the coupling check stops on any block wire that lies on one.
The macros have only typical timing, which is scaled to the corners by the kit-derived corner factors (Pukekohe-FRB Specification, section 9.1), so slack on paths that start or end at the macros' pins is an estimate.
