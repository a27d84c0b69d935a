.. ===========================================================================
.. integration.rst : placing frb in the GPU from its hand-off views
.. ===========================================================================

==============================
Pukekohe-FRB Integration Notes
==============================

1. Design
=========

``frb`` is a hard block of one flat level, and the GPU places two instances of it, one per eye.
Release 1.6 is the base layers of Run 35, which carry 60 spare-cell clusters, with ECO 1 of Run 36 on them, a metal-only change that makes bit 43 of the trailer the culled flag (section 11).
The figures in this chapter are from Run 24, the release run of release 1.2, unless another run is named; the clock figures of section 3, the power of section 7.2, the coupling check of section 8 and the crosstalk analysis of section 9 are from Run 35 (release 1.6's base) where they name it, and the scan chains of section 6 and the spare cells of section 11 are ECO 1's (Run 36), whose scripts the release run (Run 37) repeats.
The outline and pins are those of Run 24 but for the scan pins, which stand at their chains' ends (section 2.4), and the views' read-back passed against the committed pin order.
Its layout was made by the flow's make targets and signed off with ``SIGNOFF PASS``, and the hand-off views of section 10 were written by ``make eco1`` from ECO 1's routed database and final DEF.
The memories are timed with corner factors derived from the kit's cells (Pukekohe-FRB Specification, section 9.1), and the read clocks of the lane SRAMs and the state macros are taken from one buffer level higher in the clock tree (section 3.3).

2. Outline and orientation
==========================

2.1 Outline
-----------

The abstract of Run 24 describes the block as the table gives.

==============  ===========================================================================
Item            Value
==============  ===========================================================================
Outline         217.296 x 135.810 um (29,510.970 um2), origin at the south-west corner
Signal pins     279, on M4 and M6 at the west (98) and east (162) edges, on M5 at the south
                edge (19), none at the north edge
Supply pins     20 ``VDD`` and 20 ``VSS`` straps on M9 (section 7.1)
M1 to M6        closed over the whole outline
M7              the block's wires as obstructions, the reserved tracks free (section 8)
M8              the block's 49 supply straps as obstructions
==============  ===========================================================================

2.2 Orientation
---------------

The block may be placed in R0 only, and both instances then have the primitive port at the west edge and the chunk port at the east edge.
The table lists every orientation with the place of the reserved M7 tracks that it would give.

===========  ============  =======  ===================  ==================================================
Orientation  DEF names     Allowed  Reserved M7 tracks   Reason
===========  ============  =======  ===================  ==================================================
R0           N             yes      0.016 + 0.192k um    every pin and reserved track on the GPU's tracks
MY           FN            no       0.128 + 0.192k um    ports change edges, south pins off the M5 tracks
MX           FS            no       0.016 + 0.192k um    south pins move north, west and east pins off the
                                                         M4 or M6 tracks
R180         S             no       0.128 + 0.192k um    both of the above
R90, R270    W, E, FW, FE  no       none                 M7 would run east to west
===========  ============  =======  ===================  ==================================================

Track positions are counted from the west edge of the placed instance.
The final DEF has 3,395 M7 tracks from x = 0.016 um at a pitch of 0.064 um, and the last lies at 217.232 um, 0.064 um from the east edge.
Mirrored about the vertical axis, the last reserved track (index 3393, at 217.168 um) comes to 0.128 um from the new west edge.
The track patterns are not symmetric about the die's centre lines (the M5 tracks, for example, start 0.012 um from the west edge and end 0.036 um from the east edge).
With the GPU's tracks in the kit's pattern, an MY instance whose reserved tracks align therefore has its 19 south pins 0.008 um off the GPU's M5 tracks.
Under MX the M4 and M6 pins of the west and east edges cannot both land on the GPU's tracks, and the pins of one of the two layers are 0.008 um off.
A rotation by 90 degrees would turn M7 horizontal, and the reserved tracks could then not carry the GPU's vertical buses.

The abstract states no ``SYMMETRY``, which LEF reads as R0 only, in agreement with this section.

2.3 Reserved-track alignment
----------------------------

Every third M7 track of the block, from index 0, is reserved for the GPU's buses.
These are 1,132 tracks at x = 0.016 + 0.192k um (k = 0 to 1131), the last at 217.168 um.
The block's origin must therefore sit 0.016 um west of one of the GPU's reserved tracks, at x = G - 0.016 + 0.192n um, where G is the position of any reserved track of the GPU.
With the GPU's tracks in the kit's pattern (M7 from 0.016 um at 0.064 um, reserved from index 0), this is an origin at a multiple of 0.192 um in x, which also puts the south M5 pins on the GPU's tracks.
A multiple of 0.192 um in y puts the M4 and M6 pins on the GPU's tracks.
The test top of the views' read-back places the block at (19.200, 21.120) um, and a wire that it routes from south to north of the block takes a reserved M7 track.

2.4 Pin order
-------------

The pin order is committed as ``doc/frb_pins.csv``, which ``make pin-order`` writes from the final DEF and ``make views`` holds to it.
It lists every signal pin with its name, direction, bit, edge, layer and position, and the table sums it up by interface.

================  ==============================================  =====  =====  ======  ==========================================
Interface         Ports                                           Pins   Edge   Layers  Order and span
================  ==============================================  =====  =====  ======  ==========================================
primitive         ``prim_ready``, ``prim_valid``,                 98     west   M4, M6  ``prim_ready``, ``prim_valid``, then
                  ``prim_data[95:0]``                                                   ``prim_data`` in bit order upwards,
                                                                                        y = 46.764 to 88.144 um
chunk             ``chunk_ready``, ``chunk_valid``,               162    east   M4, M6  ``chunk_ready``, ``chunk_valid``, then
                  ``chunk_data[159:0]``                                                 ``chunk_data`` in bit order upwards,
                                                                                        y = 15.324 to 120.464 um
clock and reset   ``clk``, ``rst_n``                              2      south  M5      ``rst_n`` at x = 107.628 um, ``clk`` at
                                                                                        108.636 um
test              ``scan_en``, ``scan_in[7:0]``,                  17     south  M5      ``scan_en`` at 109.644 um, each chain's
                  ``scan_out[7:0]``                                                     pins at its end flops (section 6),
                                                                                        x = 22.524 to 211.212 um
================  ==============================================  =====  =====  ======  ==========================================

The pins of the west and east columns alternate between M4 and M6.
``rst_n`` and ``scan_en`` stand 1.008 um either side of ``clk``, and no other pin is nearer to it than 1 um.
Every scan pin stands at least 2 um from ``clk``, so that no switching scan output runs beside the GPU's clock wire, and 1 um or more from the next scan pin.
A chain end that falls within that stretch has its pin moved out of it; in release 1.4 the nearest are ``scan_out[3]`` at 104.316 um and ``scan_in[4]`` at 120.204 um.

3. Clock
========

3.1 Clock pin
-------------

``clk`` is a 0.024 x 0.084 um M5 pin on the south edge, centred at x = 108.636 um, between ``rst_n`` (107.628 um) and ``scan_en`` (109.644 um), and the scan pins keep clear of it (section 2.4).
The abstract declares ``clk`` with ``USE CLOCK``, and its capacitance in the SS model is 8.52 fF.
It drives one clock tree, whose leaves are 13,549 register and 35 macro clock pins.
The worst slew at a register clock pin is 23.3 ps at TT in Run 29, the development build of release 1.4 (40.8 ps in Run 28 with release 1.3's tree), and the memory clock pins of section 3.3 see at most 25.0 ps there (Run 24).

3.2 Insertion delay and skew
----------------------------

The table gives sign-off's clock figures and those of the project's clock-tree check, for the rising edge, on Run 35, the base of release 1.6; ECO 1 moves only its own flop's clock pin to another leaf.

=============================================  ==================  =========  ==================  ======================
Figure                                         SS                  TT         FF                  Source
=============================================  ==================  =========  ==================  ======================
Mean clock arrival at the registers            257.2 ps            193.4 ps   157.8 ps            sign-off, clocks check
Port skew over the port registers, worst       9.6 ps                                             sign-off, clocks check
Late arrival at 13,609 register clock pins     274.7 to 305.1 ps   not run    166.8 to 184.7 ps   clock-tree check
Register skew                                  30.4 ps (pending)   not run    17.9 ps             clock-tree check
Late arrival at 35 memory clock pins           215.1 to 299.1 ps   not run    127.8 to 179.3 ps   clock-tree check
=============================================  ==================  =========  ==================  ======================

The register clock pins include the 60 spare flops, which hang on the tree as ungated registers.
The register skew misses its limit of 30 ps at SS by 0.4 ps with the spare flops on the tree (Pukekohe-FRB Specification, section 12.1), which moves no port budget, since the port registers keep a port skew of 9.6 ps.

The mean arrival is the reference of every port budget (section 4).
Sign-off counts it from the edge at the input of the constraints' driving cell (``BUFx4_ASAP7_75t_L``) and includes that cell's delay, 16.6 ps at SS on Run 24's worst setup path.
Port skew is the largest difference between the mean and the arrival at a register that a port reaches, against the limit of 46.9 ps (a twentieth of the period).
Sign-off also records a clock skew of 27.6 ps on Run 35 (34.5 ps on Run 31), and its report does not name the corner.

The models carry the insertion delay as minimum and maximum clock-tree arcs on ``clk``, and every arc from ``clk`` already contains it.
The GPU's clock tree must allow for it by reaching ``clk`` that much earlier than its own registers, so that the block's registers, not its pin, are balanced with them.
Balanced to the pin, the block captures late by its insertion delay.
The views' test top, whose clock has no tree, shows this in the read-back of ``make views`` with the clock propagated: on Run 29's views ``scan_in[0]`` reads a hold slack of -29.4 ps at FF and -24.7 ps at SS in shift mode, and ``prim_valid`` -2.1 ps at FF and +20.6 ps at SS in the functional mode.
The same top with an ideal clock reads +110.0 ps and more at both pins.

The clock-tree check reads its extraction into the timer, so its arrivals include the tree's wires.
Its register skew is the spread of the late arrivals over the register clock pins alone, held to 30 ps at SS; the memory clock pins, some early by design (section 3.3), are listed apart, each with the worst path that starts at its memory.
The check times the flow's own extraction with the late derate of the constraints, so its figures do not match sign-off's one for one, and the port budgets count from sign-off's mean arrival.

3.3 Memory read clocks
----------------------

After the clock tree is built, the clock gates of the 5 lane SRAMs and the read clock gates of the 5 state macros are moved one buffer level up the register tree, the buffer behind each gate is removed and the gate is sized to ``ICGx8DC_ASAP7_75t_L`` (Pukekohe-FRB Specification, section 12).
The read clocks then arrive earlier, which gives the paths out of these read ports more time and takes the same time from the paths into them (address and enables).
The state macros' write ports keep their places in the tree, as do the tail macros and every register.
Each moved gate drives its memory's clock pin and wire alone, and these 10 pins see 33.2 to 36.4 ps of slew at SS and 21.8 to 25.0 ps at TT in the flow's extraction.
They are within the tree's target of 60 ps at both corners, and sign-off, whose clocks check applies its limit of 60 ps at TT to the register clock pins only, does not judge them.
Release 1.1 sized these gates to ``ICGx4_ASAP7_75t_L``, whose pins saw 62 to 66 ps at SS.

4. Port budgets
===============

The budgets are the delays outside the block, counted from the mean clock arrival at the block's registers (Pukekohe-FRB Specification, section 2.3).
The table gives the maximum delay at each port, and the minimum is 0 at every port in both modes.

======================================  ==========  =====  =========  =========  ========
Ports                                   Interface   Edge   Input      Output     Shift
======================================  ==========  =====  =========  =========  ========
``prim_valid``, ``prim_data``           primitive   west   375 ps                1.5 ns
``prim_ready``                          primitive   west              420 ps     1.5 ns
``chunk_valid``, ``chunk_data``         chunk       east              470 ps     1.5 ns
``chunk_ready``                         chunk       east   470 ps                1.5 ns
``rst_n``, ``scan_en``, ``scan_in``     test        south  375 ps                1.5 ns
``scan_out``                            test        south             375 ps     1.5 ns
======================================  ==========  =====  =========  =========  ========

An input budget is the time that the GPU may take from the mean arrival to a settled input pin, and an output budget the time that it may take from the pin to the setup of its capturing register.
With a minimum of 0, the GPU must change no input before the mean arrival, and its capturing registers must need no hold after it.

The integrator's constraints are ``frb_func.sdc`` (937.5 ps) and ``frb_shift.sdc`` (5,000 ps) of the views.
They are self-contained, with the clock propagated, the budgets above, the uncertainty of 28 ps for setup and 8 ps for hold, derates of 5% each way on cells and wires, a ``BUFx4_ASAP7_75t_L`` driving every input, 5 fF on every output and ``scan_en`` held at 0 or 1.
The files are written in a session with all three corners loaded, so they carry the stricter memory factor of each kind (Pukekohe-FRB Specification, section 9.1): early 0.67 and late 1.58 on the memories' delays, 1.58 on their setup checks and 1.58 on their hold checks.
Because sign-off uses each corner's own factors, these files time setup and hold through the memories more strictly than sign-off at TT and FF, and hold at SS through the memories' early delay.
Each budget counts from the clock pin of one register, the one nearest the mean arrival at SS, TT and FF, which the views name with ``-reference_pin`` (``g_bank[1].u_bank.g_store[9].stored[56]$_DFF_P_/CLK`` in ECO 1's views, ``g_bank[1].u_bank.g_store[14].stored[6]$_DFF_P_/CLK`` in the base's).

5. Reset
========

``rst_n`` is synchronous and active low, and it must arrive already synchronized to ``clk``, because the block has no reset synchronizer (Pukekohe-FRB Specification, section 2.4).
Reset takes effect 3 edges after ``rst_n`` is first sampled low, and ``rst_n`` must stay low for at least 5 consecutive edges.
At the edges before it takes effect both ports work as before, and packets accepted there are lost.
From then on ``prim_ready`` and ``chunk_valid`` are low and ``chunk_data`` is 0.
After the release each bank clears its bins in a sweep of 128 cycles, and ``prim_ready`` rises at most 140 cycles after the third edge that follows the last low sample of ``rst_n``, in the unconfigured state.
SRAM contents survive reset, and no trailer is sent for a frame that reset cuts off.
The edge-by-edge behaviour is given in the Pukekohe-FRB Interface Specification, section 8.
The project's reset check found no unknown control output in the 202 cycles after 5 cycles of reset, on the RTL and on the synthesized netlist.

6. Scan
=======

The 8 chains shift on the rising edge of ``clk`` while ``scan_en`` is high, in shift mode at 200 MHz.
``scan_en`` is also the test enable of all 210 clock gates, so every gated clock runs during shift.
The kit's scan flip-flop has only an inverting output, and each flop inverts the data that it passes on, and the inverters between flops add to the count.
The chains are ordered by clock once the tree is built: the flops of one leaf clock net follow each other, and the leaves of one clock gate, so that 12,213 of the 13,541 links of release 1.6's base join flops of one leaf (Pukekohe-FRB Specification, section 13).
Each chain's pins stand on the south edge at its end flops, so a chain's ``scan_in`` may lie east of its ``scan_out``.
The table gives each chain of ECO 1's layout (Run 36) from its chain file, with its pins' x positions on the south edge.
ECO 1's flop joined chain 5, which now holds 1,694 flops, so patterns must be generated from release 1.6's own chain file.

=====  =============  ==============  =====  ==========  ==================
Chain  ``scan_in``    ``scan_out``    Flops  Inversions  At ``scan_out``
=====  =============  ==============  =====  ==========  ==================
0      23.292 um      20.796 um       1693   1863        inverted
1      22.284 um      106.476 um      1694   1714        true
2      110.652 um     126.204 um      1693   1733        inverted
3      128.220 um     104.316 um      1694   1694        true
4      103.308 um     161.196 um      1694   1694        true
5      162.204 um     151.068 um      1694   1694        true
6      152.076 um     201.324 um      1694   1696        true
7      202.332 um     213.420 um      1694   1694        true
=====  =============  ==============  =====  ==========  ==================

A bit at ``scan_in`` appears at ``scan_out`` after as many shift edges as the chain has flops, inverted where the count of inversions is odd.
The chain file also lists every flop in order with the inversions from ``scan_in`` to its scan input.
The project's scan shift check shifted every chain clean on the final netlist.
Capture runs with ``scan_en`` low and is covered by the functional timing at any period of 937.5 ps or longer.
``scan_en`` is a constant in both modes' constraints, so its own switching is not timed, and the test controller must let it settle before the next edge of ``clk``.

7. Power
========

7.1 Supply straps
-----------------

The supply pins are vertical M9 straps from y = 1.341 um to 134.469 um, alternating ``VDD`` and ``VSS`` every 5.4 um from the west, ``VDD`` first.
The table gives their west edges.

=======  ==========  ==========  =========  =====  =========
Net      First       Last        Width      Count  Pitch
=======  ==========  ==========  =========  =====  =========
VDD      3.360 um    208.560 um  1.600 um   20     10.800 um
VSS      8.760 um    213.960 um  1.600 um   20     10.800 um
=======  ==========  ==========  =========  =====  =========

The GPU's grid lands on these 40 straps, at x = 3.360 + 10.8k um for ``VDD`` and 8.760 + 10.8k um for ``VSS`` (k = 0 to 19) from the block's origin.
Below them the block has its own M8 straps (1.6 um at 2.7 um) and straps on M7, M6 and M5 down to the rails.
Sign-off's drop holds each strap at the supply over its whole length, which the GPU's grid matches only if it feeds every strap along its length rather than from one end.

7.2 Power and drop
------------------

The table gives the power of the workload run at TT from sign-off's power check and the static drop from its drop check, on Run 35, the base of release 1.6; ECO 1 (Run 36) reads the same to 0.01 mW, since the workload culls nothing.
The spares add their leakage, 0.82 uW, and the clock power of their flops, which release 1.5's base put at 0.12 mW with their share of the leaves (record Run 31).

======================================  ====================================================
Figure                                  Value
======================================  ====================================================
Power, workload run, TT                 161.5 mW
Macros                                  145.4 mW, of which 75.0 mW stated and the rest from
                                        their Liberty
Standard cells                          16.1 mW (clock 4.9 mW, registers 5.5 mW, logic
                                        5.7 mW)
Leakage, within the figures above       2.7 mW
Static drop, ``VDD``                    0.59% (4.15 mV), at the state macro of bank 3
Static drop, ``VSS``                    0.86% (5.99 mV), at the state macro of bank 4
======================================  ====================================================

The drop is computed with ideal supplies at the 20 M9 straps of each net and covers the block alone.
The drops of the levels add, and the GPU grid's drop down to the block's M9 straps comes on top of the block's own.
Taking the GPU's budget as the specification's 3% a rail, the block uses 19.8% of it on ``VDD`` and 28.5% on ``VSS``, and leaves 2.41% and 2.14% to the GPU's grid.

8. Reserved M7 tracks
=====================

The reserved tracks have a pitch of 0.192 um and start 0.016 um from the block's west edge (section 2.3).
No signal or supply shape of the block lies on a reserved track or within the layer's spacing of a 0.032 um wire centred on it, in the final DEF or in the abstract.
Clock nets are routed on M2 to M6, below the buses.

The switching of the GPU's buses is bounded statically with Miller factors (Reserved-Track Coupling record).
A minimum-width wire is laid over the full height of every reserved track, each on a net of its own, and the block's couplings to these wires are timed at 0, 1 and 2 times their value, while its own couplings stay as extracted.
Factor 1 is the grounded wire, factor 2 a bus bit switching against the block's net and factor 0 one switching with it.
The Miller bound times late paths at factor 2 and early paths at factor 0.
The ECO stage repairs the block on the crosstalk analysis of section 9, in which each bus wire is an aggressor switching anywhere in the cycle, with a setup margin of 5 ps and a hold margin of 6 ps, and mends setup once more with the block's couplings to the bus wires at this bound.
The table gives the worst slacks of Run 35 in the coupling check's own extraction, which keeps couplings down to 0.001 fF, with the block alone for comparison.

============  ==========  ===========  ====================================  ===============  ==============
Case          Late paths  Early paths  Bus bit against the block's net       Setup WNS at SS  Hold WNS at FF
============  ==========  ===========  ====================================  ===============  ==============
block alone   --          --           no bus wire                           +36.4 ps         +12.4 ps
factor 0      0           0            switching with it                     +35.7 ps         +12.4 ps
factor 1      1           1            quiet                                 +36.4 ps         +12.4 ps
factor 2      2           2            switching against it                  +37.0 ps         +12.4 ps
Miller bound  2           0            against it on late paths, with it on  +34.6 ps         +11.7 ps
                                       early paths
============  ==========  ===========  ====================================  ===============  ==============

No endpoint fails in any case, at SS or at FF.
Hold at FF in the bound is above the ECO's margin of 6 ps.

9. Estimates and limits
=======================

The following figures rest on estimates.

- The macros have typical timing views only. Their delays and checks are scaled at each corner by factors derived from the kit's cells (Pukekohe-FRB Specification, section 9.1), from 0.67 on early delays at FF to 1.58 on late delays, setup checks and hold checks at SS. The factors are the spread of the kit's cells, not a characterisation of the memories, so timing through the memories is an estimate.
- Macro power is what their Liberty gives plus the stated 4.0 mW per register file and 3.0 mW per SRAM, so the power and the drop are estimates.
- Power activity comes from a simulation without cell delays, which leaves out glitch power.
- The views' SPEF is the flow's extraction, one file for all three corners, with more wire capacitance than sign-off's (12% more on release 1.2's layout, 68.58 pF against 61.35 pF); it was not compared again on release 1.6.
- The Liberty models hold no power.

Crosstalk among the block's own nets is analysed by the project's crosstalk analysis (Pukekohe-FRB Specification, section 17), which runs on the final layout after sign-off.
It takes the switching window of every net, works out a late and an early delta for each victim from its driver, its wire and its aggressors' transitions inside their windows, and times setup and hold in the functional mode and in scan shift at SS and at FF.
Setup keeps only the on-chip-variation part of the common-path credit.
Glitches are bounded at the receivers of registers, clock gates, memories and ports.
The table gives its worst slacks on the layout of Run 35, the base of release 1.6, beside the uniform factors that release 1.2 used; ECO 1's layout (Run 36) reads within 0.6 ps of it in every session.

==========  ======  ================  ================  ================
Session     Check   Per victim        Uniform factors   Uniform factors
                                      4.0, -1.0         2, 0
==========  ======  ================  ================  ================
func SS     setup   -68.3 ps          -372.9 ps         -60.2 ps
func SS     hold    +22.6 ps          -145.5 ps         -13.5 ps
func FF     hold    +3.9 ps           -65.7 ps          -3.2 ps
shift SS    hold    +23.7 ps          -22.8 ps          +22.7 ps
shift FF    hold    +3.9 ps           -28.1 ps          +1.5 ps
==========  ======  ================  ================  ================

Setup at SS misses on the late deltas of the clock tree and of weak drivers' data nets, and stands as pending (Pukekohe-FRB Specification, section 17.5).
Hold closes at SS and FF in both modes.
Four nets exceed the threshold of the buffer or inverter that the ECO's glitch repair put at their receivers, at FF, one of them also at SS, and stand as pending; no other net exceeds its threshold.
The analysis rests on the following estimates (Pukekohe-FRB Specification, section 17.6).

- Couplings under 0.001 fF are grounded by the extractor and not counted as switching.
- Switching windows take no credit for logical correlation.
- Each victim is one pole charged through its driver's holding resistance, with a far branch's rise added to late deltas, and the SPICE cases that check it take receivers as pin capacitance.
- Glitches are judged at the inputs of registers, clock gates, memories, ports and the cells of the ECO's glitch repair, and a glitch is not carried through any cell to the receivers behind it.
- The glitch bound is raised by 1.1.
- Memory inputs and output ports take estimated glitch thresholds, and nets driven by memories or ports have no SPICE case.
- Crosstalk through the memories and through the power grid is not analysed.

The following were not analysed.

- Timing windows of the GPU's buses, whose wires the Miller bound of section 8 and the crosstalk analysis both take as switching anywhere in the cycle.
- DRC samples 62 of the die's 308 windows a run; no further draws were run on release 1.6's layout.
- The macros are black boxes in DRC and LVS.
- The kit has no LVS deck, and LVS traced the metal to the cells' pins without extracting devices.
- The kit has no antenna rules, and the antenna check does not apply.
- Equivalence was proved with ``scan_en`` at 0 only, and the chains rest on the scan shift simulation.

10. Hand-off views
==================

Release 1.5's views are ECO 1's, written by ``make eco1`` into ``build/eco1/views``; ``make views`` writes the base's into ``build/views`` in the same way. They are listed with their SHA-256 in ``MANIFEST``, which ``grep -v '^#' MANIFEST | sha256sum -c`` checks.
The target reads them back, with the stream against the abstract, the abstract and each model in a test top, and both netlists in the timer with the SPEF and constraints of each corner and mode.
Each timing model is written in a session of its own corner and carries that corner's memory factors, while the constraints carry the stricter factor of each kind (section 4).
The table lists them.

==========================  ============================================================  ============================
File                        Contents                                                      Read by
==========================  ============================================================  ============================
``frb.gds``                 stream of the final layout, as signed off, with the macros    GDS merge, DRC and LVS
                            as empty cells
``frb.lef``                 abstract with outline, pins, M9 supply straps and             floorplan, placer and router
                            obstructions
``frb.v``                   final netlist                                                 timer, simulator, equivalence
``frb_power.v``             final netlist with supply connections and physical cells      LVS, simulator with supplies
``frb_func.sdc``            constraints of the functional mode                            timer
``frb_shift.sdc``           constraints of the shift mode                                 timer
``frb_SS.spef``             parasitics of the final layout, the same in all three files   timer
``frb_TT.spef``             as ``frb_SS.spef``                                            timer
``frb_FF.spef``             as ``frb_SS.spef``                                            timer
``frb_func_SS.lib``         timing model, functional mode, SS                             timer, synthesis
``frb_func_TT.lib``         timing model, functional mode, TT                             timer
``frb_func_FF.lib``         timing model, functional mode, FF                             timer
``frb_shift_SS.lib``        timing model, shift mode, SS                                  timer
``frb_shift_FF.lib``        timing model, shift mode, FF                                  timer
``frb_scan_chains.txt``     chains, their flops in order and their inversions             pattern generation
``frb_pins.csv``            every signal pin with its edge, layer and position            floorplan, bus planning
``MANIFEST``                SHA-256 of every view                                         ``sha256sum -c``
==========================  ============================================================  ============================

No timing model is written for the shift mode at TT.
Each timing model gives the block the area of its outline (section 2.1).

11. Spare cells and ECOs
========================

11.1 What ECO 1 changes at the ports
------------------------------------

ECO 1 sets bit 43 of the trailer's entry field, the culled flag, when a primitive accepted in the frame touched no bin (Pukekohe-FRB Interface Specification, section 6.3).
The chunk port carries the flag in the trailer beat alone, in word 0, and every other field, packet and ordering rule is unchanged, so a list writer that ignored the reserved bit works as before.
Releases up to 1.4 and the release 1.5 and 1.6 bases without ECO 1 read 0 there.
The pins, pin order, outline, ports and base layers are the base's, which the ECO's frozen check holds, and only chain 5 of the scan chains changes (section 6).

11.2 Spares left after ECO 1
----------------------------

The base carries 60 clusters on a 10 by 6 grid, each of three ``INVx1``, two ``NAND2x1``, two ``NOR2x1``, one each of ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``XOR2x1`` and ``BUFx4``, an ``SDFHx1`` on the clock tree and a ``TIELOx1`` that ties every input (Pukekohe-FRB Specification, section 18).
Every standard-cell site lies within 23.8 um of a cluster.
ECO 1 used 17 spares in clusters 18, 21, 27, 28, 29, 31, 37 and 39, and the table gives what is left on release 1.6, with the core split in three columns and two rows.

=========  ==========  ============  ==========  ==========  ============  ==========  =====
Cell       South-west  South-centre  South-east  North-west  North-centre  North-east  Free
=========  ==========  ============  ==========  ==========  ============  ==========  =====
INVx1      27          36            25          30          33            25          176
NAND2x1    17          24            18          20          22            18          119
NOR2x1     17          24            17          20          22            18          118
AOI21x1    9           12            8           10          11            9           59
OAI21x1    9           12            9           10          11            8           59
AOI22x1    9           12            9           10          11            9           60
XOR2x1     9           12            9           10          11            9           60
BUFx4      9           12            5           9           11            7           53
SDFHx1     9           12            8           10          11            9           59
=========  ==========  ============  ==========  ==========  ============  ==========  =====

``make spares`` with ``SPARES_DEF`` on a layout lists every spare with its state and the reach from every site to its nearest free spare of each kind.

11.3 Making a later ECO
-----------------------

A later change follows ECO 1's pattern, which the specification's section 18.1 sets out.
Its RTL, model, testbench and case changes go into a patch under ``eco/`` on top of ECO 1's, ``make eco`` builds the patched copy and its netlist, and a new stage script describes the patch as spare gates with their connections by register name, as ``flow/eco1.tcl`` does.
The script starts from the last released routed database, takes each gate from the nearest cluster with a free spare of its type, stops before any change if none lies within reach, rewires, routes the changed nets and reports every path and limit of the patch.
A new flop takes a spare ``SDFHx1``, which already hangs on the clock tree, and joins a shortest chain by metal, so the chain file and the chains' table change.
Its own sign-off configuration includes the locked limits, keeps the previous layout in its ``[frozen]`` table and sets its cells added, removed, resized and moved to 0.
The GPU then takes new metal masks and new views, and the base masks stay.
