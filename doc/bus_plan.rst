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

All figures are from Run 05, First Routed Layout, at commit 46963e8, on the database after the ECO stage and its extracted parasitics.
Setup is timed at SS and hold at SS and FF, at 937.5 ps.
Wire lengths are those of the drawn wires.
Positions are placed centres in um, x from the die's west edge and y from its south edge, on the die of 217.296 x 135.810 um.

The table gives the main figures of each bus.

================  ==================  =================================  ===========  ==========  =========  =========
Bus               Width               Stations                           Wire (um)    Setup SS    Hold SS    Hold FF
================  ==================  =================================  ===========  ==========  =========  =========
Crossbar          126 bits            crossbar station                   11,577       +327.7 ps   +36.0 ps   +11.7 ps
Broadcast         41 bits registered  none                               9,592        +386.8 ps   +61.5 ps   +11.7 ps
Gather            161 bits a beat     gather station, skid buffer        27,575       +172.0 ps   +34.1 ps   +10.8 ps
Primitive path    163 bits            none                               40,227       +32.1 ps    +62.8 ps   +28.3 ps
================  ==================  =================================  ===========  ==========  =========  =========

Each slack is the worst over the paths that start at one of the bus's register groups and end at the registers, macro pins or ports that the group drives along the bus.
The block as a whole has +16.5 ps of setup slack at SS, on the bank update path from a state macro into a chunk-queue clock gate, which is on none of these buses.

The same report on Run 08 (commit 2af3e1b), the signed-off layout, whose ECO stage repaired hold to a larger margin, gives the figures below.
The tables of the later sections keep Run 05's figures, which differ from Run 08's by at most 1.4 ps of setup and 5.4 ps of hold on any bus.

================  ===========  ==========  =========  =========
Bus               Wire (um)    Setup SS    Hold SS    Hold FF
================  ===========  ==========  =========  =========
Crossbar          11,603       +329.1 ps   +35.8 ps   +11.1 ps
Broadcast         9,645        +386.2 ps   +56.1 ps   +7.9 ps
Gather            27,576       +173.2 ps   +34.1 ps   +11.2 ps
Primitive path    40,227       +31.8 ps    +62.9 ps   +28.4 ps
================  ===========  ==========  =========  =========

1.2 Segments
------------

A bus is divided into segments at its registers.
A segment holds the nets of the combinational logic from one register group to the next group or to the bus's receivers.
Nets that lead only to scan inputs or to control logic outside the bus, such as the busy and pop terms, are left out.
A register output net that also feeds the next flip-flop of a scan chain is counted with its whole wire.

2. Lane-to-bank crossbar
========================

2.1 Width and stations
----------------------

For each bank the crossbar carries a valid bit, an 8-bit local index and a 16-bit parent ID, 25 bits a bank and 125 in all.
The end-of-frame pulse to every bank makes 126 bits at the station.
The issue register ahead of it holds 141 bits, because each of its five slots also carries the 3-bit bank number that the steering decodes.
The station is edge 7 of the pipeline in the Pukekohe-FRB Specification, section 3.2.

The register groups are placed as the table gives.

============================  =========================================================  =====  ================  ===============
Group                         Instances                                                  Bits   Centre x, y       x span
============================  =========================================================  =====  ================  ===============
issue register                ``u_dispatch.u_issue.issue_valid``, ``issue_bin``,         141    120.5, 52.6       97.4 to 127.8
                              ``issue_eof``
station, bank 0               ``u_dispatch.u_crossbar.g_station[0].index_held``,         24     124.4, 68.3       117.2 to 128.8
                              ``parent_held``
station, bank 1               ``u_dispatch.u_crossbar.g_station[1]``                     24     133.8, 60.1       132.8 to 134.6
station, bank 2               ``u_dispatch.u_crossbar.g_station[2]``                     24     136.6, 59.9       134.4 to 139.9
station, bank 3               ``u_dispatch.u_crossbar.g_station[3]``                     24     130.5, 43.8       128.5 to 132.2
station, bank 4               ``u_dispatch.u_crossbar.g_station[4]``                     24     136.1, 48.1       134.8 to 137.1
station valid and end bits    ``u_dispatch.u_crossbar.ins_valid``, ``ins_eof``           6      123.9, 46.0       97.7 to 133.5
============================  =========================================================  =====  ================  ===============

The station's bank groups stand 16 to 28 um east of the die's centre line (x = 108.6 um), beside the issue register, and not halfway between the lanes and the banks.
The distance is therefore carried by the segment from the station to the banks.

The station drives each bank's input register (``g_bank[b].u_bank.op_index``, ``op_parent``, ``op_valid`` and the select flags) and, through the bank's sweep multiplexer, the read address and read enable of the bank's three register files.
The receivers are placed as the table gives.

======  ======  ==============================  =================================
Bank    Row     Input register ``op_index``     Read-address pins of the macros
                centre x, y                     x (state, tail 0, tail 1)
======  ======  ==============================  =================================
0       north   97.8, 114.7                     61.3, 78.6, 95.3
1       north   138.5, 119.0                    146.6, 129.3, 112.6
2       north   175.5, 117.2                    163.3, 180.6, 197.4
3       south   130.6, 25.4                     136.5, 114.0, 97.3
4       south   172.4, 24.1                     153.2, 175.7, 192.4
======  ======  ==============================  =================================

The read-address pins stand at y = 119.0 um in the north row and y = 21.8 um in the south row.

2.2 Wires and slack
-------------------

The routed wire of each segment is given by layer in the table, with its slack.

=====================  ====  =====  =====  =====  =====  =====  ====  ======  =======  ========  =======  =======
Segment                Nets  M2     M3     M4     M5     M6     M7    Total   Longest  Setup SS  Hold SS  Hold FF
                             (um)   (um)   (um)   (um)   (um)   (um)  (um)    net      (ps)      (ps)     (ps)
=====================  ====  =====  =====  =====  =====  =====  ====  ======  =======  ========  =======  =======
issue to station       634   833    1,310  1,158  831    146    80    4,358   63.3     +424.9    +63.7    +27.9
station to banks       612   647    1,254  1,226  1,483  1,819  790   7,220   110.7    +327.7    +36.0    +11.7
=====================  ====  =====  =====  =====  =====  =====  ====  ======  =======  ========  =======  =======

The worst setup path runs from ``g_station[0].index_held[7]`` through bank 0's forwarding compare into ``op_tail_read0``.
The worst hold path at FF runs from ``g_station[1].parent_held[7]`` into bank 1's ``op_parent[7]``.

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
descriptor write register    41      16.9 to 34.2, centre 25.5     71.4 to 108.1, centre 92.1
lane 0 SRAM, north row       41      18.9                          109.8 to 118.8
lane 1 SRAM, north row       41      36.2                          109.8 to 118.8
lane 2 SRAM, south row       41      18.9                          21.3 to 30.2
lane 3 SRAM, south row       41      41.4                          21.3 to 30.2
lane 4 SRAM, south row       41      74.8                          21.3 to 30.2
===========================  ======  ============================  ============================

An SRAM's x is that of its pin edge and its y the span of its write-data pins.
The address and chip-enable pins stand at y = 128.9 to 132.1 um in the north row and y = 40.3 to 43.6 um in the south row.

3.2 Wires and slack
-------------------

The routed wire is given by layer in the table, with its slack.

=====================  ====  =====  =====  =====  =====  =====  =====  ======  =======  ========  =======  =======
Segment                Nets  M2     M3     M4     M5     M6     M7     Total   Longest  Setup SS  Hold SS  Hold FF
                             (um)   (um)   (um)   (um)   (um)   (um)   (um)    net      (ps)      (ps)     (ps)
=====================  ====  =====  =====  =====  =====  =====  =====  ======  =======  ========  =======  =======
builder to SRAMs       343   464    293    1,047  1,010  3,466  3,312  9,592   163.9    +386.8    +61.5    +11.7
=====================  ====  =====  =====  =====  =====  =====  =====  ======  =======  ========  =======  =======

The broadcast spans both macro rows from a register between them, so a third of its wire runs north and south on M7.
The worst setup path runs from ``desc_we`` to the clock-gate enable of lane 4's SRAM.
The address and chip-enable pins also take the lane's read address through the lane's multiplexer, and the paths counted here start at the builder's register only.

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
chunk queue head, bank 0      78     130.3, 83.0       110.7 to 144.8   73.3 to 103.5
chunk queue head, bank 1      78     165.4, 79.1       151.6 to 174.6   68.2 to 92.2
chunk queue head, bank 2      78     189.7, 82.7       173.8 to 201.4   70.9 to 101.4
chunk queue head, bank 3      78     160.0, 46.8       134.6 to 172.7   29.0 to 60.6
chunk queue head, bank 4      78     188.2, 58.3       173.3 to 198.3   37.9 to 66.0
gather station                161    201.7, 74.2       177.8 to 211.4   64.1 to 107.3
skid buffer                   320    210.5, 71.9       206.2 to 213.8   44.7 to 106.5
output register               161    213.4, 70.6       209.7 to 214.4   40.9 to 108.7
============================  =====  ================  ===============  ===============

The chunk pins stand on the east edge (x = 217.3 um) from y = 16.0 to 120.5 um.
The station stands near the east edge, so the segment from the queue heads to the station carries the distance across the bank area.

4.2 Wires and slack
-------------------

The routed wire of each segment is given by layer in the table, with its slack.

=========================  ====  =====  =====  =====  =====  =====  =====  ======  =======  ========  =======  =======
Segment                    Nets  M2     M3     M4     M5     M6     M7     Total   Longest  Setup SS  Hold SS  Hold FF
                                 (um)   (um)   (um)   (um)   (um)   (um)   (um)    net      (ps)      (ps)     (ps)
=========================  ====  =====  =====  =====  =====  =====  =====  ======  =======  ========  =======  =======
heads to station           989   1,513  2,726  5,043  3,445  5,509  995    19,230  118.1    +172.0    +55.9    +17.2
station to skid, output    651   657    1,139  995    1,134  395    117    4,437   58.8     +560.3    +34.1    +12.1
skid to output             799   485    956    172    152    0      0      1,765   16.7     +743.8    +34.1    +10.8
output to chunk port       483   617    1,008  87     354    6      71     2,143   42.6     +213.4    +65.2    +29.1
=========================  ====  =====  =====  =====  =====  =====  =====  ======  =======  ========  =======  =======

The worst setup path of the gather, and of the three buses, runs from bank 0's ``head_valid`` through the round-robin select into ``u_gather.station_data[56]``.
The output segment's setup slack is counted against the 470 ps output budget of the chunk port.

5. Primitive path
=================

The ring tester register (``u_ring_tester.stored``, ``test_valid``, 163 bits) is placed with its centre at 29.9, 74.5, over x = 15.7 to 49.1 um and y = 56.3 to 90.0 um.
It feeds the row stage's decode into the primitive queue and, while the queue is empty, the packer's run queue directly (Pukekohe-FRB Specification, section 3.2).
Its receivers lie between x = 14 and 104 um, in the west half of the die, so the path does not cross the die and has no station.

The routed wire is given by layer in the table, with its slack.

=====================  =====  =====  ======  =====  =====  =====  =====  ======  =======  ========  =======  =======
Segment                Nets   M2     M3      M4     M5     M6     M7     Total   Longest  Setup SS  Hold SS  Hold FF
                              (um)   (um)    (um)   (um)   (um)   (um)   (um)    net      (ps)      (ps)     (ps)
=====================  =====  =====  ======  =====  =====  =====  =====  ======  =======  ========  =======  =======
tester to expander     6,393  6,859  10,221  9,696  5,078  5,833  2,541  40,227  118.0    +32.1     +62.8    +28.3
=====================  =====  =====  ======  =====  =====  =====  =====  ======  =======  ========  =======  =======

Most of this wire belongs to the decode logic between the two registers, not to long wires.
The worst setup path runs from ``u_ring_tester.stored[53]`` through the row stage into the packer's run queue (``g_row[1].g_column[3].stored[54]``), and its slack is set by logic depth rather than by distance.

6. Layers and reserved tracks
=============================

M7 runs vertically, and every third M7 track from the die's west edge is reserved for the GPU's buses.
Of the 3,395 M7 tracks, 1,132 are reserved and 2,263 remain, which give 307,338 um of track over the die height before the power connection from M6 to M8 takes its share.
The routed design puts 22,465 um of signal wire on M7, 7.3% of that track, so the reservation leaves the buses ample M7.
The buses run west to east mostly on M4 and M6 and use M7 for the north and south legs to the macro rows.

The table compares the buses' wire with the design's signal wire on each layer.

=======  ==========  ===============  ===================  =======
Layer    Direction   Design (um)      Four paths (um)      Share
=======  ==========  ===============  ===================  =======
M2       horizontal  56,754           12,076               21.3%
M3       vertical    105,719          18,905               17.9%
M4       horizontal  75,837           19,424               25.6%
M5       vertical    53,232           13,486               25.3%
M6       horizontal  58,069           17,175               29.6%
M7       vertical    22,465           7,905                35.2%
=======  ==========  ===============  ===================  =======

The three buses alone use 5,364 um of M7 (crossbar 870 um, broadcast 3,312 um, gather 1,182 um).
No segment of any bus missed timing or needed a station for lack of M7.
The bus report does not check the reserved tracks themselves.
These slacks are taken with the reserved tracks empty; the timing check with grounded wires on every reserved track (Reserved-Track Coupling record) takes up to 8.0 ps of setup at SS from the block's M7 nets, and switching coupling to the GPU's buses is not analysed.

7. Latency
==========

The pipeline of the Pukekohe-FRB Specification, section 3.2, takes a chunk at edge 12, one cycle inside the limit of 13, with one station on the crossbar (edge 7) and one on the gather (edge 10).
The spare cycle was kept for one more station on either bus, should the routed layout need it.
Every segment of the three buses in Run 05 meets setup at SS with at least +172.0 ps, so the spare cycle was not used and remains free.

8. Method and limits
====================

The make target ``bus-report`` writes the figures of this plan.
It finds each bus's register groups by the hierarchical names of their flip-flops, follows the combinational logic from each group to the next, and reads the router's drawn wires and the timer's paths for the nets that it finds.
It reads the parasitics that the ECO stage extracted from the same database and then the constraints again, so that the port budgets count from the extracted clock tree as in sign-off.
It stops with an error when a group, a net's wire, a timing path or a report column is missing, or when the parasitics are older than the database.

The detailed router of Run 05 left 22 markers between the obstructions of abutting macros, which sign-off's routing check, run afresh, does not report.
The macros have only typical timing, derated in the constraints, so slack on paths that end at the macros' pins is an estimate.
