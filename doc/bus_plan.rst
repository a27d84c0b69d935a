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

All figures are from Run 10, the release run of release 1.0, on the database after the ECO stage and the parasitics that the ECO stage extracted from it.
Setup is timed at SS and hold at SS and FF, at 937.5 ps.
The factor-2 slack is the setup slack at SS with the couplings to the GPU's bus wires on the reserved M7 tracks taken at Miller factor 2 (section 6.2).
Wire lengths are those of the drawn wires.
Positions are placed centres in um, x from the die's west edge and y from its south edge, on the die of 217.296 x 135.810 um.

The table gives the main figures of each bus.

================  ==================  ============================  ===========  ==========  ==========  =========  =========
Bus               Width               Stations                      Wire (um)    Setup SS    Factor 2    Hold SS    Hold FF
================  ==================  ============================  ===========  ==========  ==========  =========  =========
Crossbar          126 bits            crossbar station              11,795       +343.9 ps   +321.0 ps   +39.7 ps   +15.5 ps
Broadcast         41 bits registered  none                          9,806        +219.3 ps   +165.8 ps   +69.5 ps   +19.7 ps
Gather            161 bits a beat     gather station, skid buffer   27,143       +166.8 ps   +158.3 ps   +43.0 ps   +14.6 ps
Primitive path    163 bits            none                          40,422       +33.3 ps    +26.4 ps    +67.0 ps   +31.7 ps
================  ==================  ============================  ===========  ==========  ==========  =========  =========

Each slack is the worst over the paths that start at one of the bus's register groups and end at the registers, macro pins or ports that the group drives along the bus.
The block as a whole has +18.2 ps of setup slack at SS in the flow's extraction and +9.6 ps at factor 2, both on paths that start at a bank's state macro and lie on none of these buses.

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
issue register                ``u_dispatch.u_issue.issue_valid``, ``issue_bin``,      141    112.5, 47.9   83.7 to 129.7   39.6 to 54.1
                              ``issue_eof``
station, bank 0               ``u_dispatch.u_crossbar.g_station[0].index_held``,      24     118.3, 54.8   103.8 to 129.8  49.3 to 59.0
                              ``parent_held``
station, bank 1               ``u_dispatch.u_crossbar.g_station[1]``                  24     125.6, 57.0   110.8 to 132.3  52.2 to 57.9
station, bank 2               ``u_dispatch.u_crossbar.g_station[2]``                  24     128.1, 55.6   120.6 to 132.9  53.3 to 56.6
station, bank 3               ``u_dispatch.u_crossbar.g_station[3]``                  24     124.9, 36.4   113.5 to 131.7  25.2 to 51.4
station, bank 4               ``u_dispatch.u_crossbar.g_station[4]``                  24     133.8, 48.1   132.7 to 135.0  45.0 to 51.2
station valid and end bits    ``u_dispatch.u_crossbar.ins_valid``, ``ins_eof``        6      104.3, 48.4   84.2 to 114.0   39.6 to 53.3
============================  ======================================================  =====  ============  ==============  =============

The end-of-frame bits of both groups (``issue_eof``, ``ins_eof``) stand apart at x = 84 um, and the other bits of the issue register start at x = 91.9 um.
The station's bank groups stand 10 to 25 um east of the die's centre line (x = 108.6 um), beside the issue register rather than toward the banks.
The distance is therefore carried by the segment from the station to the banks.
Bank 3's group is spread in y, with seven of its eight index bits at y = 25 to 28 um, level with bank 3's input register.

The station drives each bank's input register (``g_bank[b].u_bank.op_index``, ``op_parent``, ``op_valid`` and the select flags) and, through the bank's sweep multiplexer, the read address and read enable of the bank's three register files.
The receivers are placed as the table gives.

======  ======  ================  ================  =================================
Bank    Row     ``op_index``      ``op_parent``     Read-address pins of the macros
                centre x, y       centre x, y       x (state, tail 0, tail 1)
======  ======  ================  ================  =================================
0       north   102.1, 112.6      123.5, 61.3       61.2, 78.4, 95.2
1       north   135.3, 118.2      132.7, 67.0       146.5, 129.3, 112.4
2       north   174.9, 117.8      163.3, 87.0       163.3, 180.5, 197.3
3       south   131.3, 26.0       131.0, 31.6       136.4, 114.0, 97.2
4       south   172.5, 26.0       154.3, 32.3       153.2, 175.6, 192.4
======  ======  ================  ================  =================================

The read-address pins stand at y = 119.0 um in the north row and y = 21.8 um in the south row.
In the north banks the parent bits of the input register are placed 31 to 51 um south of ``op_index``, in the band between the macro rows, and the crossbar carries the parent IDs only that far.

2.2 Wires and slack
-------------------

The routed wire of each segment is given by layer in the table, with its slack.

=====================  ====  =====  =====  =====  =====  =====  ====  ======  =======  ========  ========  =======  =======
Segment                Nets  M2     M3     M4     M5     M6     M7    Total   Longest  Setup SS  Factor 2  Hold SS  Hold FF
                             (um)   (um)   (um)   (um)   (um)   (um)  (um)    net      (ps)      (ps)      (ps)     (ps)
=====================  ====  =====  =====  =====  =====  =====  ====  ======  =======  ========  ========  =======  =======
issue to station       642   724    1,154  1,211  515    528    95    4,228   65.2     +448.8    +440.7    +65.0    +24.6
station to banks       590   694    1,208  1,544  1,994  1,603  524   7,567   106.7    +343.9    +321.0    +39.7    +15.5
=====================  ====  =====  =====  =====  =====  =====  ====  ======  =======  ========  ========  =======  =======

The worst setup path runs from ``g_station[1].index_held[6]`` into bank 1's ``op_tail_read1``, and at factor 2 from ``index_held[5]`` into the same register.
The worst hold path runs from ``g_station[3].parent_held[6]`` into bit 6 of bank 3's ``op_parent`` at both corners.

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
descriptor write register    41      16.8 to 33.8, centre 25.2     70.6 to 106.5, centre 90.0
lane 0 SRAM, north row       41      18.9                          109.8 to 118.8
lane 1 SRAM, north row       41      36.1                          109.8 to 118.8
lane 2 SRAM, south row       41      18.9                          21.3 to 30.2
lane 3 SRAM, south row       41      41.3                          21.3 to 30.2
lane 4 SRAM, south row       41      74.8                          21.3 to 30.2
===========================  ======  ============================  ============================

An SRAM's x is that of its pin edge and its y the span of its write-data pins.
The address and chip-enable pins stand at y = 128.9 to 132.1 um in the north row and y = 40.3 to 43.6 um in the south row.

3.2 Wires and slack
-------------------

The routed wire is given by layer in the table, with its slack.

=====================  ====  =====  =====  =====  =====  =====  =====  ======  =======  ========  ========  =======  =======
Segment                Nets  M2     M3     M4     M5     M6     M7     Total   Longest  Setup SS  Factor 2  Hold SS  Hold FF
                             (um)   (um)   (um)   (um)   (um)   (um)   (um)    net      (ps)      (ps)      (ps)     (ps)
=====================  ====  =====  =====  =====  =====  =====  =====  ======  =======  ========  ========  =======  =======
builder to SRAMs       357   506    336    1,047  1,421  3,547  2,950  9,806   164.1    +219.3    +165.8    +69.5    +19.7
=====================  ====  =====  =====  =====  =====  =====  =====  ======  =======  ========  ========  =======  =======

The broadcast spans both macro rows from a register between them, so 30% of its wire runs north and south on M7, the largest share of any segment.
The worst setup path runs from ``desc_we`` to address pin 6 of lane 1's SRAM, at factor 2 as well, and the segment loses 53.4 ps at factor 2, more than any other.
The address and chip-enable pins also take the lane's read address through the lane's multiplexer, and the paths counted here start at the builder's register only.
The worst hold path runs from ``descriptor_used[18]`` to write-data pin 18 of lane 2's SRAM at both corners.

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
chunk queue head, bank 0      78     129.6, 80.4       112.7 to 143.2   70.3 to 94.6
chunk queue head, bank 1      78     164.1, 79.7       150.8 to 174.6   68.7 to 92.7
chunk queue head, bank 2      78     189.2, 82.1       173.0 to 201.1   70.3 to 103.0
chunk queue head, bank 3      78     162.8, 50.2       148.7 to 171.4   28.8 to 64.7
chunk queue head, bank 4      78     187.5, 58.4       172.9 to 198.0   37.9 to 65.5
gather station                161    202.0, 72.5       178.0 to 211.2   63.3 to 105.7
skid buffer                   320    210.2, 71.5       205.7 to 214.1   45.8 to 104.9
output register               161    213.2, 70.1       209.2 to 214.4   42.3 to 106.5
============================  =====  ================  ===============  ===============

The chunk pins stand on the east edge (x = 217.3 um) from y = 16.0 to 120.5 um.
The station stands near the east edge, so the segment from the queue heads to the station carries the distance across the bank area.

4.2 Wires and slack
-------------------

The routed wire of each segment is given by layer in the table, with its slack.

=========================  ====  =====  =====  =====  =====  =====  ====  ======  =======  ========  ========  =======  =======
Segment                    Nets  M2     M3     M4     M5     M6     M7    Total   Longest  Setup SS  Factor 2  Hold SS  Hold FF
                                 (um)   (um)   (um)   (um)   (um)   (um)  (um)    net      (ps)      (ps)      (ps)     (ps)
=========================  ====  =====  =====  =====  =====  =====  ====  ======  =======  ========  ========  =======  =======
heads to station           980   1,599  2,741  5,264  3,313  5,095  623   18,636  99.3     +166.8    +158.3    +57.3    +21.7
station to skid, output    650   679    1,254  1,034  979    313    166   4,424   74.2     +566.1    +543.8    +46.4    +17.8
skid to output             799   492    1,012  155    124    0      0     1,782   14.4     +743.4    --        +43.0    +14.6
output to chunk port       483   627    1,102  104    437    6      24    2,300   41.3     +242.7    +212.3    +60.2    +28.2
=========================  ====  =====  =====  =====  =====  =====  ====  ======  =======  ========  ========  =======  =======

The segment from the skid buffer to the output register has no wire on M7 and is not timed at factor 2.
The worst setup path of the gather, and of the three buses, runs from bank 0's ``head_valid`` into ``u_gather.station_data[52]``, at factor 2 as well.
The output segment's setup slack is counted against the 470 ps output budget of the chunk port, and its worst path runs from ``u_gather.chunk_valid`` to the ``chunk_valid`` port.

5. Primitive path
=================

The ring tester register (``u_ring_tester.stored``, ``test_valid``, 163 bits) is placed with its centre at 29.3, 73.8, over x = 12.0 to 53.3 um and y = 51.2 to 90.6 um.
It feeds the row stage's decode into the primitive queue and, while the queue is empty, the packer's run queue directly (Pukekohe-FRB Specification, section 3.2).
Its receivers lie between x = 14.0 and 107.3 um, in the west half of the die, so the path does not cross the die and has no station.

The routed wire is given by layer in the table, with its slack.

=====================  =====  =====  =====  =====  =====  =====  =====  ======  =======  ========  ========  =======  =======
Segment                Nets   M2     M3     M4     M5     M6     M7     Total   Longest  Setup SS  Factor 2  Hold SS  Hold FF
                              (um)   (um)   (um)   (um)   (um)   (um)   (um)    net      (ps)      (ps)      (ps)     (ps)
=====================  =====  =====  =====  =====  =====  =====  =====  ======  =======  ========  ========  =======  =======
tester to expander     6,325  6,925  9,885  9,364  4,814  6,415  3,019  40,422  115.2    +33.3     +26.4     +67.0    +31.7
=====================  =====  =====  =====  =====  =====  =====  =====  ======  =======  ========  ========  =======  =======

The 6,325 nets average 6.4 um, so most of this wire belongs to the decode logic between the two registers rather than to long wires.
The worst setup path runs from ``u_ring_tester.stored[103]`` into the packer's run queue (``g_row[0].g_column[3].stored[34]``), and at factor 2 into ``g_row[1].g_column[2].stored[22]``.
The path has the most M7 wire of any segment and loses 6.8 ps at factor 2.

6. Layers and reserved tracks
=============================

6.1 Layers
----------

M7 runs vertically, and every third M7 track from the die's west edge is reserved for the GPU's buses.
Of the 3,395 M7 tracks, 1,132 are reserved and 2,263 remain, which give 307,338 um of track over the die height before the power connection from M6 to M8 takes its share.
The routed design puts 20,984 um of signal wire on M7, 6.8% of that track, so the reservation leaves the buses ample M7.
The buses run west to east mostly on M4 and M6, and north and south to the macro rows on M3, M5 and M7.

The table compares the buses' wire with the design's signal wire on each layer.

=======  ==========  ===============  ===================  =======
Layer    Direction   Design (um)      Four paths (um)      Share
=======  ==========  ===============  ===================  =======
M2       horizontal  59,831           12,246               20.5%
M3       vertical    106,376          18,692               17.6%
M4       horizontal  74,464           19,724               26.5%
M5       vertical    53,426           13,596               25.4%
M6       horizontal  59,247           17,507               29.5%
M7       vertical    20,984           7,401                35.3%
=======  ==========  ===============  ===================  =======

The three buses alone use 4,381.8 um of M7 (crossbar 618.7 um, broadcast 2,949.7 um, gather 813.4 um), and the primitive path 3,018.7 um.
No segment of any bus missed timing or needed a station for lack of M7.

6.2 Crosstalk bound by segment
------------------------------

In the GPU each reserved track holds a bus wire, which couples to the block's M7 nets beside it and to the wires below that cross under it.
The coupling check (make target ``reserved-coupling``) extracts the routed block with a minimum-width wire over the full height of each reserved track, each on a net of its own, and times it with the couplings to these wires at Miller factors 0, 1 and 2.
Factor 2 stands for a bus bit that switches against the victim, factor 1 for a quiet bus, and factor 0 for a bit that switches with the victim.
The method is given in the run record Reserved-Track Coupling, section Switching at Miller factors.
The 1,132 bus wires are 0.032 um wide and 135.810 um long.
Of the block's 55,659 nets, 23,012 couple to them, 4,820.2 fF in all, against 21,597.6 fF of coupling among the block's nets and 16,971.9 fF to ground.

The table gives, for each segment with wire on M7, its routed setup slack at SS and its setup slack at factor 2.

===================================  =====  ========  ========  ========
Segment                              M7     Setup SS  Factor 2  Change
                                     (um)   (ps)      (ps)      (ps)
===================================  =====  ========  ========  ========
crossbar, issue to station           95     +448.8    +440.7    -8.2
crossbar, station to banks           524    +343.9    +321.0    -22.9
broadcast, builder to SRAMs          2,950  +219.3    +165.8    -53.4
gather, heads to station             623    +166.8    +158.3    -8.5
gather, station to skid, output      166    +566.1    +543.8    -22.3
gather, output to chunk port         24     +242.7    +212.3    -30.4
primitive, tester to expander        3,019  +33.3     +26.4     -6.8
===================================  =====  ========  ========  ========

The change is taken before rounding.
It is not in proportion to a segment's M7 wire, because the factor applies to each coupling to a bus wire along the path and along its clocks, on the layers below M7 as well.
The least setup slack at factor 2 is the primitive path's +26.4 ps, and the least of the three buses is the gather's +158.3 ps.

These slacks read factor 2 on the launch and the capture paths alike, so the delay that the bus wires add to a capture clock is credited to them.
The bound of the coupling check reads the capture clocks at factor 0, and the factor-2 slacks can therefore be kinder than the bound.
For the whole block the worst setup slack is +9.6 ps at factor 2 and +5.1 ps in the bound (section 6.3), 4.5 ps apart.
The bound is not reported by segment, but no path in the bound, on a bus or elsewhere, has less than the block's +5.1 ps.

6.3 Whole block
---------------

The table gives the whole block's worst slacks in ps, with late paths at the late factor and early paths at the early one.
No row has a violating endpoint.

=============  =====  =====  ========  ========  ========  ========
Extraction     Late   Early  Setup SS  Hold SS   Setup FF  Hold FF
=============  =====  =====  ========  ========  ========  ========
block alone    --     --     +18.2     +22.2     +226.7    +7.3
factor 0       0      0      +19.2     +22.2     +230.5    +7.2
factor 1       1      1      +17.4     +22.1     +222.3    +7.3
factor 2       2      2      +9.6      +22.0     +214.9    +7.3
bound          2      0      +5.1      +19.6     +210.1    +6.4
=============  =====  =====  ========  ========  ========  ========

The block-alone row is the block's own extraction without the bus wires.
The bound reads factor 2 on late paths and factor 0 on early ones, so the capture clocks get no help from the buses.
The coupling check fails unless setup at SS closes at factor 2 and in the bound.
The worst setup path at factor 2 runs from bank 1's state macro into the clock-gate enable of its store 1, through seven nets that couple to the bus wires, the largest with 3.4 fF (``_18350_``, 35.8% of its wire capacitance).
Hold is reported by the check and not judged, because the block's own extraction, which sign-off times, stands for factor 0.
In the bound, with the capture clocks at factor 2, hold at FF reads +6.4 ps.

The ECO stage judges and repairs setup and hold on the same bound as the check.
It repairs setup to a margin of 5 ps, which leaves room for the couplings of the nets that it reroutes, and hold to a margin of 6 ps.
Before its ECO, Run 10 read +2.1 ps of setup at SS and -3.1 ps of hold at FF in the bound, both under their margins, so the ECO repaired both.
After it the check reads +5.1 ps of setup at SS in the bound and +9.6 ps at factor 2 (run record Reserved-Track Coupling, section Run 10).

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
In Run 10 each segment of the three buses meets setup at SS with at least +166.8 ps, and with at least +158.3 ps at factor 2, so the spare cycle is not used and remains free.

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
The macros have only typical timing, derated in the constraints, so slack on paths that end at the macros' pins is an estimate.
