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

All figures are from Run 15, the release run of release 1.1, on the database after the ECO stage and the parasitics that the ECO stage extracted from it.
Setup is timed at SS and hold at SS and FF, at 937.5 ps.
The factor-2 slack is the setup slack at SS with the couplings to the GPU's bus wires on the reserved M7 tracks taken at Miller factor 2 (section 6.2).
Wire lengths are those of the drawn wires.
Positions are placed centres in um, x from the die's west edge and y from its south edge, on the die of 217.296 x 135.810 um.

The table gives the main figures of each bus.

================  ==================  ============================  ===========  ==========  ==========  =========  =========
Bus               Width               Stations                      Wire (um)    Setup SS    Factor 2    Hold SS    Hold FF
================  ==================  ============================  ===========  ==========  ==========  =========  =========
Crossbar          126 bits            crossbar station              12,068       +314.2 ps   +300.2 ps   +28.5 ps   +9.7 ps
Broadcast         41 bits registered  none                          8,874        +298.5 ps   +262.4 ps   +77.1 ps   +14.7 ps
Gather            161 bits a beat     gather station, skid buffer   26,935       +173.1 ps   +164.2 ps   +32.0 ps   +10.3 ps
Primitive path    163 bits            none                          37,973       +29.4 ps    +12.5 ps    +64.9 ps   +25.3 ps
================  ==================  ============================  ===========  ==========  ==========  =========  =========

Each slack is the worst over the paths that start at one of the bus's register groups and end at the registers, macro pins or ports that the group drives along the bus.
The block as a whole has +20.4 ps of setup slack at SS in the flow's extraction and +6.5 ps at factor 2, both on paths inside the expander's packer that end at ``u_dispatch.u_expander.u_packer.head_remaining[6]`` and lie on none of these buses.

1.2 Segments
------------

A bus is divided into segments at its registers.
A segment holds the nets of the combinational logic from one register group to the next group or to the bus's receivers.
Nets that lead only to scan inputs or to control logic outside the bus, such as the busy and pop terms, are left out.
A register output net that also feeds the next flip-flop of a scan chain is counted with its whole wire.
A segment is timed at factor 2 when it has wire on M7.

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

=====================  ====  =====  =====  =====  =====  =====  ====  ======  =======  ========  ========  =======  =======
Segment                Nets  M2     M3     M4     M5     M6     M7    Total   Longest  Setup SS  Factor 2  Hold SS  Hold FF
                             (um)   (um)   (um)   (um)   (um)   (um)  (um)    net      (ps)      (ps)      (ps)     (ps)
=====================  ====  =====  =====  =====  =====  =====  ====  ======  =======  ========  ========  =======  =======
issue to station       636   793    1,203  1,152  776    268    324   4,517   37.6     +426.2    +401.7    +61.9    +26.8
station to banks       549   566    1,143  1,385  1,905  1,924  627   7,551   92.6     +314.2    +300.2    +28.5    +9.7
=====================  ====  =====  =====  =====  =====  =====  ====  ======  =======  ========  ========  =======  =======

The worst setup path runs from ``g_station[1].index_held[4]`` into bank 1's ``op_tail_read0``, at factor 2 as well.
The worst hold path runs from ``g_station[3].parent_held[5]`` into bit 5 of bank 3's ``op_parent`` at SS, and from ``parent_held[3]`` into bit 3 at FF.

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

=====================  ====  =====  =====  =====  =====  =====  =====  ======  =======  ========  ========  =======  =======
Segment                Nets  M2     M3     M4     M5     M6     M7     Total   Longest  Setup SS  Factor 2  Hold SS  Hold FF
                             (um)   (um)   (um)   (um)   (um)   (um)   (um)    net      (ps)      (ps)      (ps)     (ps)
=====================  ====  =====  =====  =====  =====  =====  =====  ======  =======  ========  ========  =======  =======
builder to SRAMs       170   246    244    763    1,323  3,227  3,071  8,874   167.2    +298.5    +262.4    +77.1    +14.7
=====================  ====  =====  =====  =====  =====  =====  =====  ======  =======  ========  ========  =======  =======

The broadcast spans both macro rows from a register beside the south row, so 35% of its wire runs north and south on M7, the largest share of any segment.
The worst setup path runs from ``desc_we`` to address pin 0 of lane 1's SRAM in the north row, at factor 2 as well, and the segment loses 36.1 ps at factor 2, more than any other.
The address and chip-enable pins also take the lane's read address through the lane's multiplexer, and the paths counted here start at the builder's register only.
The worst hold path runs from ``descriptor_used[28]`` to write-data pin 28 of lane 2's SRAM at both corners.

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
chunk queue head, bank 1      78     167.0, 77.2       150.4 to 180.1   67.6 to 90.0
chunk queue head, bank 2      78     189.9, 84.1       172.3 to 201.1   69.3 to 110.0
chunk queue head, bank 3      78     159.1, 53.3       142.6 to 169.2   34.7 to 63.6
chunk queue head, bank 4      78     184.3, 60.7       169.5 to 195.1   52.2 to 64.4
gather station                161    200.6, 69.0       175.5 to 210.0   54.9 to 103.5
skid buffer                   320    209.6, 71.1       204.6 to 213.2   47.4 to 103.8
output register               161    213.1, 70.8       208.1 to 214.4   46.0 to 104.6
============================  =====  ================  ===============  ===============

The chunk pins stand on the east edge (x = 217.3 um) from y = 16.0 to 120.5 um.
The station stands near the east edge, so the segment from the queue heads to the station carries the distance across the bank area.
The five head valid bits are placed at x = 162.2 to 172.3 um, and bank 0's lies 19 um east of the bank's entry bits.

4.2 Wires and slack
-------------------

The routed wire of each segment is given by layer in the table, with its slack.

=========================  ====  =====  =====  =====  =====  =====  ====  ======  =======  ========  ========  =======  =======
Segment                    Nets  M2     M3     M4     M5     M6     M7    Total   Longest  Setup SS  Factor 2  Hold SS  Hold FF
                                 (um)   (um)   (um)   (um)   (um)   (um)  (um)    net      (ps)      (ps)      (ps)     (ps)
=========================  ====  =====  =====  =====  =====  =====  ====  ======  =======  ========  ========  =======  =======
heads to station           994   1,428  2,832  4,482  3,255  5,738  838   18,573  118.6    +173.1    +164.2    +60.5    +24.7
station to skid, output    943   802    981    1,208  613    212    182   3,998   59.0     +476.9    +461.7    +50.8    +14.9
skid to output             931   517    858    187    15     0      0     1,577   15.0     +724.3    --        +32.0    +10.3
output to chunk port       483   625    1,389  117    608    7      41    2,787   39.4     +214.7    +208.2    +61.6    +30.1
=========================  ====  =====  =====  =====  =====  =====  ====  ======  =======  ========  ========  =======  =======

The segment from the skid buffer to the output register has no wire on M7 and is not timed at factor 2.
The worst setup path of the gather, and of the three buses, runs from bank 0's ``head_valid`` into ``u_gather.station_data[130]``, and at factor 2 into ``station_data[123]``.
The output segment's setup slack is counted against the 470 ps output budget of the chunk port, and its worst path runs from ``u_gather.chunk_valid`` to the ``chunk_valid`` port.

5. Primitive path
=================

The ring tester register (``u_ring_tester.stored``, ``test_valid``, 163 bits) is placed with its centre at 29.0, 66.8, over x = 8.8 to 59.9 um and y = 52.2 to 87.9 um.
It feeds the row stage's decode into the primitive queue and, while the queue is empty, the packer's run queue directly (Pukekohe-FRB Specification, section 3.2).
Its receivers lie between x = 13.8 and 111.2 um, no more than 2.6 um east of the die's centre line, so the path does not cross the die and has no station.

The routed wire is given by layer in the table, with its slack.

=====================  =====  =====  =====  =====  =====  =====  =====  ======  =======  ========  ========  =======  =======
Segment                Nets   M2     M3     M4     M5     M6     M7     Total   Longest  Setup SS  Factor 2  Hold SS  Hold FF
                              (um)   (um)   (um)   (um)   (um)   (um)   (um)    net      (ps)      (ps)      (ps)     (ps)
=====================  =====  =====  =====  =====  =====  =====  =====  ======  =======  ========  ========  =======  =======
tester to expander     6,378  6,860  9,088  9,524  4,168  5,558  2,775  37,973  111.7    +29.4     +12.5     +64.9    +25.3
=====================  =====  =====  =====  =====  =====  =====  =====  ======  =======  ========  ========  =======  =======

The 6,378 nets average 6.0 um, so most of this wire belongs to the decode logic between the two registers rather than to long wires.
The worst setup path runs from ``u_ring_tester.stored[103]`` into the packer's run queue (``u_dispatch.u_expander.u_packer.g_row[2].g_column[0].stored[51]``), and at factor 2 from ``stored[30]`` into ``g_row[1].g_column[3].stored[32]``.
The path has the most M7 wire of any segment after the broadcast and loses 16.9 ps at factor 2.

6. Layers and reserved tracks
=============================

6.1 Layers
----------

M7 runs vertically, and every third M7 track from the die's west edge is reserved for the GPU's buses.
Of the 3,395 M7 tracks, 1,132 are reserved and 2,263 remain, which give 307,338 um of track over the die height before the power connection from M6 to M8 takes its share.
The routed design puts 19,988 um of signal wire on M7, 6.5% of that track, so the reservation leaves the buses ample M7.
The buses run west to east mostly on M4 and M6, and north and south to the macro rows on M3, M5 and M7.

The table compares the buses' wire with the design's signal wire on each layer.

=======  ==========  ===============  ===================  =======
Layer    Direction   Design (um)      Four paths (um)      Share
=======  ==========  ===============  ===================  =======
M2       horizontal  59,318           11,836               20.0%
M3       vertical    104,039          17,738               17.0%
M4       horizontal  74,626           18,819               25.2%
M5       vertical    50,870           12,663               24.9%
M6       horizontal  56,890           16,935               29.8%
M7       vertical    19,988           7,858                39.3%
=======  ==========  ===============  ===================  =======

The three buses alone use 5,082.6 um of M7 (crossbar 951.7 um, broadcast 3,070.8 um, gather 1,060.2 um), and the primitive path 2,775.4 um.
No segment of any bus missed timing or needed a station for lack of M7.

6.2 Crosstalk bound by segment
------------------------------

In the GPU each reserved track holds a bus wire, which couples to the block's M7 nets beside it and to the wires below that cross under it.
The coupling check (make target ``reserved-coupling``) extracts the routed block with a minimum-width wire over the full height of each reserved track, each on a net of its own, and times it with the couplings to these wires at Miller factors 0, 1 and 2.
Factor 2 stands for a bus bit that switches against the victim, factor 1 for a quiet bus, and factor 0 for a bit that switches with the victim.
The method is given in the run record Reserved-Track Coupling, section Switching at Miller factors.
The 1,132 bus wires are 0.032 um wide and 135.810 um long.
Of the block's 56,555 nets, 23,384 couple to them, 4,732.2 fF in all, against 20,812.0 fF of coupling among the block's nets and 16,638.3 fF to ground.

The table gives, for each segment with wire on M7, its routed setup slack at SS and its setup slack at factor 2.

===================================  =====  ========  ========  ========
Segment                              M7     Setup SS  Factor 2  Change
                                     (um)   (ps)      (ps)      (ps)
===================================  =====  ========  ========  ========
crossbar, issue to station           324    +426.2    +401.7    -24.5
crossbar, station to banks           627    +314.2    +300.2    -14.0
broadcast, builder to SRAMs          3,071  +298.5    +262.4    -36.1
gather, heads to station             838    +173.1    +164.2    -8.9
gather, station to skid, output      182    +476.9    +461.7    -15.2
gather, output to chunk port         41     +214.7    +208.2    -6.6
primitive, tester to expander        2,775  +29.4     +12.5     -16.9
===================================  =====  ========  ========  ========

The change is taken before rounding.
It is not in proportion to a segment's M7 wire, because the factor applies to each coupling to a bus wire along the path and along its clocks, on the layers below M7 as well.
The least setup slack at factor 2 is the primitive path's +12.5 ps, and the least of the three buses is the gather's +164.2 ps.

These slacks read factor 2 on the launch and the capture paths alike, so the delay that the bus wires add to a capture clock is credited to them.
The bound of the coupling check reads the capture clocks at factor 0, and the factor-2 slacks can therefore be kinder than the bound.
For the whole block the worst setup slack is +6.5 ps at factor 2 and +6.2 ps in the bound (section 6.3), 0.3 ps apart on the same path.
The bound is not reported by segment, but no path in the bound, on a bus or elsewhere, has less than the block's +6.2 ps.

6.3 Whole block
---------------

The table gives the whole block's worst slacks in ps, with late paths at the late factor and early paths at the early one.
No row has a violating endpoint.

=============  =====  =====  ========  ========  ========  ========
Extraction     Late   Early  Setup SS  Hold SS   Setup FF  Hold FF
=============  =====  =====  ========  ========  ========  ========
block alone    --     --     +20.4     +21.2     +211.5    +7.2
factor 0       0      0      +20.3     +21.2     +213.5    +7.3
factor 1       1      1      +20.1     +21.2     +211.6    +7.2
factor 2       2      2      +6.5      +21.1     +209.7    +7.2
bound          2      0      +6.2      +16.3     +201.2    +5.2
=============  =====  =====  ========  ========  ========  ========

The block-alone row is the block's own extraction without the bus wires.
The bound reads factor 2 on late paths and factor 0 on early ones, so the capture clocks get no help from the buses.
The coupling check fails unless setup at SS closes at factor 2 and in the bound.
The worst setup path at factor 2 runs in the expander's packer from ``count[2]`` into ``head_remaining[6]``, through five nets that couple to the bus wires, the largest with 4.6 fF (``_18733_``, 50.8% of its wire capacitance).
Hold is reported by the check and not judged, because the block's own extraction, which sign-off times, stands for factor 0.

The ECO stage judges and repairs setup and hold on the same bound as the check.
It repairs setup to a margin of 5 ps, which leaves room for the couplings of the nets that it reroutes, and hold to a margin of 6 ps.
Before its ECO, Run 15 read -10.8 ps of setup at SS and -3.0 ps of hold at FF in the bound.
Setup was under its margin at four endpoints, the worst in lane 4's ``column_held[5]``, and the ECO changed the threshold voltage of six cells, which by the repair's own estimate left +6.2 ps.
Hold was under its margin at 163 endpoints, the worst at a read-address pin of bank 0's tail 0 register file, so the ECO inserted 1,411 hold buffers and resized 367 cells, which by the repair's own estimate left +6.1 ps.
After the ECO the check reads +6.2 ps of setup at SS in the bound and +6.5 ps at factor 2.
Hold at FF in the bound, with the capture clocks at factor 2, reads +5.2 ps on a path into the read address of bank 2's state macro, under the ECO's margin, and is not judged.
The reasons for the gap between the repair's estimate for hold and the extracted result were not analysed.
Run 10, the release run of release 1.0, had read +2.1 ps of setup and -3.1 ps of hold in the bound before its ECO and needed both repairs as well (run record Reserved-Track Coupling, section Run 10).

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

7. Latency
==========

The pipeline of the Pukekohe-FRB Specification, section 3.2, takes a chunk at edge 12, one cycle inside the limit of 13, with one station on the crossbar (edge 7) and one on the gather (edge 10).
The spare cycle was kept for one more station on either bus, should the routed layout need it.
In Run 15 each segment of the three buses meets setup at SS with at least +173.1 ps, and with at least +164.2 ps at factor 2, so the spare cycle is not used and remains free.

8. Method and limits
====================

The make target ``bus-report`` writes the figures of this plan.
It finds each bus's register groups by the hierarchical names of their flip-flops and follows the combinational logic from each group to the registers, macro pins or ports of the next.
For the nets that it finds it reads the router's drawn wires by layer, and the timer's worst paths from the group to those pins, setup at SS and hold at SS and FF.
It reads the parasitics that the ECO stage extracted from the same database and then the constraints again, so that the port budgets count from the extracted clock tree as in sign-off.

It then reads the factor-2 parasitics that the coupling check wrote from the same database, at both corners for late and early paths, reads the constraints again, and times setup at SS once more for each segment with wire on M7.
The capture clocks read factor 2 as well, which is why these slacks can be kinder than the bound (section 6.2).
The target builds neither parasitics file, so the coupling check must have run on the same database first.
The report stops with an error when a group, a net's wire, a timing path or a report column is missing, when a line of the router's length report cannot be read, or when either parasitics file is missing or older than the database.

The report gives hold from the block's own extraction only, and neither hold nor the bound by segment at factor 2.
The slacks are those of the flow's extraction, not of sign-off's.
The report does not check the reserved tracks themselves, and the coupling check stops on any block wire that lies on one.
The macros have only typical timing, which is scaled to the corners by the kit-derived corner factors (Pukekohe-FRB Specification, section 9.1), so slack on paths that start or end at the macros' pins is an estimate.
