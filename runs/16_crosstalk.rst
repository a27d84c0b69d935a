.. ===========================================================================
.. 16_crosstalk.rst : crosstalk of the block's own nets, analysed and repaired
.. ===========================================================================

=============================================
Runs 16 to 23: Crosstalk Analysis and Closure
=============================================

Release 1.1 (Run 15) timed every coupling capacitance of the block as grounded, and bounded only the GPU's bus wires on the reserved M7 tracks, with no switching windows.
The layout tool's own setting, every coupling of the block at twice its value, read -45.0 ps of setup at SS and -5.6 ps of hold at FF on that layout.
These runs add the project's crosstalk analysis (``make crosstalk``, Pukekohe-FRB Specification, section 17), measure the layout with it, and repair against it.

The analysis
============

The final database is extracted with couplings kept by pairs of nets down to 0.001 fF, with a minimum-width wire over every reserved track on a net of its own.
On the layout of Run 15 that gives 2,398,263 couplings: 20.8 pF among the block's nets, 4.7 pF from them to the bus wires and 2.1 pF among the bus wires themselves, against 32.6 pF of wire capacitance to ground (the bus wires' own included).
Coupling is 73% of the data nets' wire capacitance, and 68% of the clock nets' on Run 17's layout.

Each session loads one mode at one corner with sign-off's constraints and derates.
Pass 0 times every coupling as ground and writes each net's switching window from the timer.
Each later pass counts couplings to aggressors whose windows overlap at the late factor on late paths and at the early factor on early paths, times the block again and takes new windows, until the set of switching couplings stops growing.
The sessions converged in 5 to 8 passes of the 12 allowed.
A coupling, once switching, stays so: in the first version the shift session at SS lost and regained a few pairs (2,180,447, then 2,180,444, then 2,180,442) and had not converged after 8 passes.

Windows gave little credit on this block.
92% of the couplings (2,210,325 of 2,398,263) overlap in the functional mode at SS, because most data nets' windows run from a register's launch early in the cycle to late arrivals that wrap past the next clock edge.

Before: Run 15's layout (Run 16)
================================

Run 16 is the layout of Run 15, rebuilt unchanged at commit cc23c62 (sign-off passed with 29 checks), timed by the analysis at the specification's starting factors, 2 late and 0 early.

===========  ===============================  ==========  ==========  ===========
Session      Couplings                        Setup (ps)  Hold (ps)   Hold ends
===========  ===============================  ==========  ==========  ===========
func SS      as ground                        +20.1       +21.2       0
func SS      switching windows                -100.4      -59.4       3,743
func SS      every coupling switching         -105.7      -70.4       4,501
func FF      switching windows                +177.3      -29.4       6,520
shift FF     switching windows                +3,159.5    -23.2       5,193
===========  ===============================  ==========  ==========  ===========

The worst setup path launched at 334.1 ps of late clock and was captured at 186.6 ps of early clock, with 51.1 ps of common path credited.
The worst hold path ran from the input port ``prim_data[95]``, whose budget counts from a register clocked at 194.2 ps (early), into a register clocked at 317.6 ps (late): the port budgets' reference register shares no credited path with the capturing one.

Classes were measured by holding one kind of net's couplings at factor 1 in the analysis (``XTALK_SHIELD``).

=====================================================  ==========  ==========
What-if on Run 16                                      Setup (ps)  Hold (ps)
=====================================================  ==========  ==========
all couplings at the factors                           -100.4      -59.4
clock nets' couplings at 1                             -37.9       +8.5
only clock nets' couplings to other clock nets,         +10.2       +9.3
constants and bus wires at the factors
=====================================================  ==========  ==========

The clock tree's couplings to data nets carry the hold misses and most of the setup miss.
The data paths' own couplings carry a setup miss of 37.9 ps.
Of the clock nets' 3.9 pF of coupling, 2.6 pF is to data nets, 0.3 pF to the bus wires, and 3.1 pF comes in couplings under 0.05 fF each, the crossings of wires on the layers above and below.

Attempts on the clock class
===========================

Each layout was rebuilt from synthesis with four threads (so its placement differs from an eight-thread build), on a copy of the working tree, and timed by the analysis at 2 and 0.

================================================  =====  ==========  ==========  ==========  ============
Layout                                            Run    Setup SS    Hold SS     Hold FF     Clock coupling
================================================  =====  ==========  ==========  ==========  ============
Run 15's flow                                     16     -100.4      -59.4       -29.4       3.8 pF
all clock nets at twice the spacing                17     -82.7       -67.4       -34.1       3.9 pF
all clock nets at three times the spacing          18     -88.4       -69.0       -34.4       3.9 pF
clock wires twice as wide and spaced, clusters     19     -104.1      -68.5       -34.3       --
of 12, 35 ps slew, BUFx16f in the tree
as Run 19, clock nets kept to M2 to M5             20     -102.9      -87.3       -43.0       --
================================================  =====  ==========  ==========  ==========  ============

The spacing rules were kept by the router (2,090 um of the clock wires were tapered at pins) and left the clock nets' coupling where it was, since it is made of crossings, not of neighbours on the same layer.
A stronger tree with shorter leaves moved nothing, and keeping the clock off M6 made hold worse.
Repair on the analysis's parasitics (Run 17's layout, both corners, in a session that routes nothing) found 11,464 hold endpoints and inserted no buffer, and its setup pass took every step back.
Halving the clock nets' couplings in the analysis (factors 1.5 and 0.5 on them) left, on Run 17's layout, -51.1 ps of setup and -32.3 ps of hold at SS, so no rule on the tree short of shielding every crossing closes the class.

Repair under the analysis
=========================

Run 21 (trial) turned on the layout tool's coupling-aware timing for the repairs after the tree and on global routes (``REPAIR_CROSSTALK_AIM``).
The flow's plain setup at SS rose from +20.1 ps to +50.1 ps on the routed layout, for 1.8% more cell area, and the analysis read setup at -34.1 ps and hold at -56.4 ps (SS), -25.6 ps (FF) and -20.3 ps (shift at FF).
With the clock nets' couplings at 1 the ECO's view read +25.4 ps of setup and +9.9 ps of hold at SS, so the data paths' class closes under it.

Run 22 (trial) added the ECO under the analysis in both modes: hold at 6 ps of margin, setup, and the drivers of glitching nets sized up.
One round inserted 12,550 hold buffers in the functional mode and 5,351 in shift, and utilization rose from 62% to 67%.
Hold then stood at +2.6 ps (SS), -0.7 ps (FF) and +1.0 ps (shift at FF), but setup fell to -81.7 ps, mostly on port paths: the hold buffers went onto paths whose new wires the ECO had not yet seen coupled.
Run 23 (trial) ran a second round on Run 22's layout: it sized 54 cells for setup and inserted 1,359 and 1,366 hold buffers more.

=====  ==========  ==========  ==========  ===========  ===========  ===========
Run    Setup SS    Hold SS     Hold FF     Shift SS     Shift FF     Utilization
=====  ==========  ==========  ==========  ===========  ===========  ===========
21     -34.1       -56.4       -25.6       --           -20.3        62%
22     -81.7       +2.6        -0.7        +16.4        +1.0         67%
23     -47.6       +4.8        +5.9        +21.3        +6.1         68%
=====  ==========  ==========  ==========  ===========  ===========  ===========

The flow keeps the coupling-aware repairs and two ECO rounds (commit c662bd7).
Setup at SS stays short by the clock tree's own delta, which no repair of data paths moves.

Calibration in SPICE
====================

The five cases of ``make crosstalk-calibration`` were taken from Run 22's layout (SS for setup and glitch, FF for hold).
Each holds its victim's driver, extracted RC and receivers' pin capacitance, its eight largest switching aggressors with buffer or inverter drivers as the kit's cells with their RC, and every other switching coupling as an ideal full-swing ramp at that aggressor's fastest transition.
The effective factor is the one at which the victim, its couplings grounded at that factor, has SPICE's worst delay.

==================  =======================  ==========  ===========  ===========  ==========
Case                Victim (driver)          Quiet (ps)  SPICE delta  Analysis     Factor
                                                         (ps)         delta (ps)
==================  =======================  ==========  ===========  ===========  ==========
clock net           clknet_leaf_6__15035_    68.1        +17.5        +13.0        3.06
                    (BUFx4)
long net            net444 (BUFx5),          95.6        +85.6        +30.5        3.80
                    21.6 fF of coupling
worst setup delta   net2607 (BUFx2)          43.2        +137.1       +16.1        over 5
hold, short net     net19549 (BUFx2)         16.6        -0.9         -1.6         -0.08
==================  =======================  ==========  ===========  ===========  ==========

The worst glitch (``net2451``, BUFx3 into an ICGx8DC enable) peaked at 0.389 V in SPICE against a bound of 0.381 V.
Two pairs picked from Run 16's extraction, the most strongly coupled nets driven by buffers on both sides, gave effective factors of 2.23 (setup) and -0.44 (hold).
Factor 2 is no bound here: an aggressor that switches in a few picoseconds while a weakly held victim moves slowly pushes it by more than twice its coupling, and on ``net2607`` (80% of its capacitance coupling) it pushed the victim back across half the supply.
The analysis's late factor was raised to 4.0 and the glitch bound by 1.1, with the early factor first at -0.5.
That covers every case but ``net2607``, whose factor lies beyond the search's grid; it stays listed.
On Run 23's layout these factors read -179.1 ps of setup and -84.8 ps of hold at SS, -33.5 ps of hold at FF and -23.2 ps of hold in shift at FF.
The release layout's own hold case (Run 24, ``net10``) then asked for -0.73, and the early factor was lowered to -1.0 (Pukekohe-FRB Specification, section 17.2).

What was not done
=================

- Runs 17 to 23 are trials on copies of the working tree, not commits, and their figures are the analysis's alone; sign-off did not run on them.
- The cases model receivers as pin capacitance and aggressors beyond the eight as ideal ramps, all aligned at the worst offset; their slews are the aggressors' fastest at their drivers.
- The repairs run at factors 2 and 0, not at the raised factors, which would ask for roughly twice the hold buffers of Run 22.
