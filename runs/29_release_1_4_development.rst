.. ===========================================================================
.. 29_release_1_4_development.rst : hold buffers at their causes
.. ===========================================================================

=====================================
Run 29: Release 1.4 Development
=====================================

Release 1.3 (Run 28) was signed off with 77,698 placed cells, 31,039 of them hold buffers, and 67.4% utilization.
Run 29 is the development build of release 1.4 in the project's working tree, in four attempts on one placement, which is that of Run 28 (the placed DEF is the same file).
It first classed release 1.3's hold buffers by cause, then built the clock tree, the scan order and the hold repair anew, and mended the crosstalk model and its calibration on the way.

Hold buffers of release 1.3
===========================

``make hold-classes`` (``flow/hold.mk``, ``flow/hold_classes.py`` and ``flow/hold_timing.tcl``) classes every hold buffer of a final layout three ways, on the timer at FF: by the pins at which its chain ends, by the mode that asks for it and by how its path's launch and capture clocks relate.
It was run on Run 28's build with sign-off's FF extraction, in 66 s:

.. code-block:: text

   make -f flow/hold.mk hold-classes HOLD_FLOW=<Run 28>/flow \
     HOLD_SPEF=<Run 28>/signoff/frb-release/parasitics/FF.spef HOLD_OUT=<folder>

The flow's buffers are those that the routed DEF already holds, and the ECO's the rest.
By the pins at which the chains end, three quarters serve scan inputs.

=========================  =====  ======  ======
Chain ends at              Flow   ECO     Total
=========================  =====  ======  ======
scan input only            7,626  15,706  23,332
scan input and other pins  43     558     601
memory pin                 550    479     1,029
register data              1,037  2,575   3,612
output port                0      4       4
other logic                490    1,971   2,461
total                      9,746  21,293  31,039
=========================  =====  ======  ======

A mode asks for a buffer where an end below it would have less slack than the repair's margin (5 ps for the flow, 6 ps for the ECO) without the buffers of that repair and later ones.
The flow's buffers are judged on the final extraction less their own delay, and the ECO's on each round's own crosstalk sessions before that round.
The kit's scan flops check hold at D and at SI whatever SE is, so each mode also times the input that its constant ``scan_en`` deselects; with those checks left out the modes part as the table gives.

====================  =====  ======  ======
Mode that asks        Flow   ECO     Total
====================  =====  ======  ======
functional only       678    2,899   3,577
scan shift only       4,396  12,656  17,052
both modes            433    1,091   1,524
neither, within 5 ps  3,261  2,099   5,360
neither, by more      978    2,548   3,526
====================  =====  ======  ======

The rule sees FF alone, and not the placement and global-route parasitics on which the flow repaired, so the 8,886 that neither mode asks for are not explained by it.
Replaying the ECO's second round gave the same 1,590 buffers, several of them on scan inputs with 12.45 ps of slack in that round's own timing, above the 6 ps margin.
The repair keeps slack in hand at ends that already meet its margin unless ``-hold_missed_only`` is given (the tool's help), which release 1.4 now gives.

By clocks, almost every buffer sits on a path whose launch and capture registers hang under different clock gates.

===================  =====  ======  ======
Clocks of the path   Flow   ECO     Total
===================  =====  ======  ======
same leaf net        0      159     159
same clock gate      0      329     329
same root, no gate   8      125     133
different gates      8,079  19,111  27,190
memory clock         906    975     1,881
port                 753    594     1,347
===================  =====  ======  ======

Of the 13,541 scan links of the chains, 3,145 joined flops on one leaf net, and 96 of those carried hold buffers; 9,777 of the 9,825 links between gates carried them.
At FF the links' skew (capture less launch, mean of early and late arrival) averages 0.0 ps, from -20.9 to +20.9 ps, but their hold skew, capture late less launch early less the common path's pessimism, averages 8.7 ps and reaches 37.1 ps.
The 0.95 and 1.05 clock derates on the unshared part of the tree below the gates make that difference, so a scan link between gates needs hold buffers however small its nominal skew.
The 3,818 register pairs of the hold-repaired data paths have a hold skew of 17.7 ps on average, from -26.5 to 40.6 ps.

Changes
=======

===========================================  ======================================================================
Change                                       Cause it answers
===========================================  ======================================================================
Scan chains ordered again by clock behind    links between gates (H1): flops of one leaf net follow each other,
the tree (``flow/scan_restitch.tcl``)        the leaves of one gate follow each other, and the ports move to the
                                             chain ends
Tree C built to half the skew limit          skew (H2): no buffer under BUFx8, 16 sinks within 25 um, a 40 ps
                                             slew, a BUFx16f root, and the builder's skew aim at 15 ps
Register skew check with a limit             skew (H2): ``checks/clock_tree.tcl`` fails above 30 ps at SS and
                                             lists the memories' early clocks apart
Delay cells for hold repair                  hold cells (H3): HB1xp67 to HB4xp67 freed for the repair alone, on
(``flow/hold_repair.tcl``)                   single-pin nets only, moved beside the pin that their chain ends at,
                                             and no padding of ends that meet the margin
Glitch repair by copy or buffer at the       glitches (H4): a driver of its own at the receivers of a long
receiver (``flow/glitch_repair.tcl``)        glitching net
Late deltas with a branch term               case05 (H4): a far branch that rises above its net
A third ECO round                            misses that move between rounds
===========================================  ======================================================================

The chains keep 8 chains balanced within one flop and their pins on the south edge, clear of ``clk``; ``chains.txt`` now comes from the clock tree stage, and the tree stage's netlist is proved equal to the RTL with ``scan_en`` at 0 (``make equiv-cts``).

Attempts
========

All four attempts started from the same placement.
Attempt a was stopped after the ECO's first round, attempts b and c ran to the final layout, and attempt d is the build that release 1.4's scripts give.

Attempt a
---------

The tree, the new scan order and the delay cells alone took the tree stage's hold repair from 7,723 buffers (Run 28) to 704, with setup +31.2 ps and hold +5.5 ps at FF on placement estimates.
The routed layout read +34.5 ps of setup at SS and +4.4 ps of hold at FF, and its register skew, by the new check on its extraction, 23.5 ps at SS and 17.6 ps at FF against Run 28's 54.2 and 35.8 ps.
The ECO's first round inserted 4,812 hold buffers, against 18,131 in Run 28's, but left setup at -141.1 ps in its own view on the scan inputs of chains 4 and 5:

.. code-block:: text

   scan_in[4] (in)                                  668.1 ^
   input2709/Y (HB1xp67_ASAP7_75t_L)               929.1 ^     260.9
   ...
   u_reset_tree.leaf_rst_n[4]$_DFF_P_/SI          1247.8 ^
   slack (VIOLATED)                                -141.1

The hold repair had sized the port buffer down to a delay cell, which then drove the wire from the pin, which stayed where the placement's chain had ended, to the new chain's first flop, 13.5 fF at 252 ps of slew, with a speed-up of 167 ps in the crosstalk view.
Attempt b moved each chain's ports to its end flops and its port buffers onto them, gave cells that the repair sizes down to delay cells their own masters back, and let the repair pad no end that meets its margin.

Attempt b
---------

The tree stage inserted 513 hold buffers and the ECO 2,202, 3,377 in the final layout.
Sign-off failed on electrical: 14 pins over the slew limit of 320 ps at SS, the worst ``hold12388/Y`` at 392.7 ps, a delay cell that the hold repair had put on a net into four write-data pins of a tail memory.
The record item failed too, on figures that left release 1.3's record (cell area 9,108.5 um2 against 11,264).
The crosstalk analysis, at release 1.3's model, read setup at SS -61.5 ps per victim and hold at FF -31.4 ps on 577 endpoints, and glitches on 1 net at SS and 4 at FF, the worst 102.5 mV over on ``net10837``, again a net that a delay cell drove to two pins.
A delay cell has the drive of a fractional buffer.
Attempt c gave every hold cell that drives more than one pin a BUFx2 in its place, held those while the repair ran again, and added the glitch repair.

Attempt c
---------

The final layout held 3,513 hold buffers and was not analysed further, because the crosstalk model changed (see Calibration) and the ECO works on it.

Attempt d
---------

Attempt d is attempt c with the crosstalk model's branch term (see Calibration) and a third ECO round, the scripts of release 1.4.
It was built with ``make final`` in the project's working tree, then run through ``signoff run signoff/frb.toml --record``, which ended ``SIGNOFF PASS frb: 28 passed`` (the record not applicable) and renewed ``runs/signoff.csv``, and through the project's checks, the clock-tree netlist's proof, the reserved-coupling check, the bus report and the views, which all passed.

The stage summaries read as follows (ps; cell area with the macros, in um2).
The crosstalk and eco rows are the ECO's view, per victim with the whole common-path credit, on the layout before each round and after its repair.

==============  ======  =======  ==========  ===========  ========  ==========  =========
Stage           Corner  WNS      TNS         Worst hold   Overflow  Router DRC  Area
==============  ======  =======  ==========  ===========  ========  ==========  =========
cts             SS      +47.7    0           +20.3        --        --          16,659
cts             FF      +228.9   0           +5.0         --        --          16,659
route           SS      +35.7    0           +21.2        0         0           16,767
route           FF      +234.0   0           +4.2         0         0           16,767
crosstalk, 1    SS      -97.9    -2,052.7    -57.1        --        --          16,767
crosstalk, 1    FF      +156.2   0           -71.6        --        --          16,767
eco, round 1    SS      -66.7    -7,966.3    +12.8        --        0           17,050
eco, round 1    FF      +153.9   0           -9.2         --        0           17,050
crosstalk, 2    SS      -167.0   -15,849.9   +19.0        --        --          17,050
crosstalk, 2    FF      +160.2   0           -33.0        --        --          17,050
eco, round 2    SS      -104.9   -6,023.5    +22.6        --        0           17,078
eco, round 2    FF      +158.4   0           +4.0         --        0           17,078
crosstalk, 3    SS      -51.0    -4,399.0    +23.3        --        --          17,078
crosstalk, 3    FF      +158.2   0           +4.5         --        --          17,078
eco, round 3    SS      -44.2    -1,698.3    +17.4        --        0           17,105
eco, round 3    FF      +162.3   0           +5.9         --        0           17,105
==============  ======  =======  ==========  ===========  ========  ==========  =========

The hold cells came from the repair after the tree (703), the repair on global routes (574) and the ECO's rounds (3,473, 98 and 78), 4,926 in all.
In the tree stage the repair put 56, 14 and 3 delay cells on nets with several pins in its three passes, each replaced by a BUFx2, and moved 472 of its 549 cells beside their pins.
The ECO's rounds strengthened 1,713, 881 and 520 victims' drivers and gave 53 and then 1 glitching nets a driver at their receivers.

============================  ================  ================
Figure                        Run 28            Run 29, d
============================  ================  ================
placed cells                  77,698            52,083
hold cells                    31,039            4,926
cell area (um2, sign-off)     11,264            9,252
utilization                   67.4%             60.3%
setup SS / hold FF, sign-off  +11.1 / +10.7     +37.7 / +11.9
register skew SS / FF         54.2 / 35.8       24.5 / 19.1
                              (routed)          (final)
port skew                     23.7              9.0
SLVT share                    9.74%             16.73%
wire length (um)              392,857           383,791
power, workload, TT (mW)      160.3             161.2
  clock network               3.07              4.64
  logic                       6.51              5.74
  registers                   5.33              5.38
  leakage                     2.78              2.76
============================  ================  ================

Power rises by 0.9 mW: the stronger clock leaves cost 1.57 mW, and the hold cells that went save 0.77 mW of logic.
The SLVT share rises from 9.74% to 16.73%, under the limit of 32%; its cause was not analysed.

The crosstalk analysis of the final layout (``make crosstalk``, with the branch term) reads as follows, in ps.

==========  ======  ===========  =============  ==============
Session     Check   Per victim   Run 28, same   Run 28, old
                                 model          model
==========  ======  ===========  =============  ==============
func SS     setup   -85.4        -175.8         -106.6
func SS     setup,  -38.8        -155.5         -52.2
            whole
            credit
func SS     hold    +20.9        +19.4          +15.0
func FF     hold    +3.4         -20.7          -14.4
shift SS    hold    +21.1        +22.8          +24.8
shift FF    hold    +3.4         -20.7          -14.4
SS, FF      glitch  0, 0 nets    1, 5 nets      1, 4 nets
==========  ======  ===========  =============  ==============

The worst setup path enumerated reads -55.3 ps with the variation credit only, against Run 28's -67.2 ps on the old model.
Hold at FF and the glitches close; setup at SS stays pending, better than Run 28 on either model.

Scan nets
---------

On the same placement the chains' flop-to-flop distance, summed along each chain by the cells' centres, is 26,289 um in the placement's order and 45,349 um in the order by clock.
The routed nets that reach a scan input total 70,428 um on Run 29 against 28,392 um on Run 28, whose scan links ran for the most part through hold buffers, whose nets are not counted there; the whole layout's wire falls from 392,857 to 383,791 um.
The flow reports the distance as the chains are ordered (``scan:`` lines of the tree stage's log); the routed figures were read from the databases by a script of this run that is not committed.

Clock trees
===========

Tree A, the flow's tree of releases 1.0 to 1.3, was built again from the same placement with release 1.4's scan order and hold repair, and taken to the routed layout beside attempt d's tree, so that the two differ in the tree alone.
Each was timed before any ECO, by the clock tree check on the flow's extraction and by the per-victim crosstalk analysis with the branch term (``make crosstalk-sessions``).
Run 28's routed layout, tree A with the old scan order and hold repair, is given beside them.
Clock power is the clock network group of the timer's power report at each corner, with the tool's default activity; sign-off's figure on the workload run at TT is in Run 30's record.

==========================================  ================  ================  ==================
Figure (ps unless stated)                   Tree A, Run 28    Tree A            Tree C at 15 ps
                                                              (new scan, hold)  (attempt d)
==========================================  ================  ================  ==================
clock buffers, smallest                     BUFx4             BUFx4             BUFx8
register skew SS / FF                       54.2 / 35.8       55.1 / 35.4       23.9 / 18.8
hold buffers of the flow's repair           9,746             751               703
routed setup / hold SS, as ground           +37.3 / +16.3     +34.3 / +11.8     +35.7 / +21.2
setup SS per victim (bound)                 -181.9 (old       -166.1            -134.6
                                            model)
setup SS per victim, whole credit           -110.6 (old)      -119.4            -97.9
hold SS / FF per victim                     -90.9 / -51.4     -87.1 / -91.1     -47.7 / -73.9
                                            (old)
hold shift SS per victim                    -65.9 (old)       -63.3             -42.8
clock network power SS / FF (mW)            3.27 / 5.32       3.44 / 5.60       5.09 / 8.28
==========================================  ================  ================  ==================

Tree C at the lower skew aim is better than tree A on every timing figure and meets the 30 ps limit with room, at about half again the clock network's power.
Its leaf buffers of BUFx8 and more drive short wires, so its own deltas are smaller; the hold at FF per victim is still short before the ECO, which repairs it.
Tree C at the builder's default aim of 30 ps was not routed in this run: on placement estimates it reads 32.0 ps of register skew at SS against 22.8 ps at the 15 ps aim, and an aim of 8 ps gave the same tree as 15 ps.

Calibration
===========

Case05, a setup net of release 1.3's calibration driven by a BUFx3, read 8.47 ps in SPICE against the model's 7.28 ps.
Each factor was changed alone on its deck, with the full search over offsets, and in a copy of the model for that net.

================================================  =============  =========================
Factor changed                                    SPICE (ps)     Model (ps)
================================================  =============  =========================
none                                              8.47           7.08
aggressor slews halved / doubled                  12.13 / 6.63   7.41 / 6.51
bus-wire ramps alone doubled                      6.74           6.85
offsets at 1 ps from -80 to 110 ps                8.47           --
holding resistance 0.5 / 1.5 / 2 / 3 times        --             6.57 / 7.28 / 7.41 / 7.55
far branch's couplings moved to the driver pin    5.61           pulse height 0.6% apart
================================================  =============  =========================

The offset step and the holding resistance do not close the gap; where the couplings sit does.
The receiver ``*86835:B2`` sits 645 ohm from the driver, where every other receiver is within 471 ohm, on a branch that holds 2.29 fF of the net's 26.0 fF and 0.96 fF of coupling to a bus wire that ramps in 4.6 ps.
In SPICE that branch rises about 70 mV above the rest of the net, and the receiver crosses 50% at 107.2 ps, is lifted back above it, and crosses again at 115.6 ps.
The model took the victim for one pole and spread that charge over the whole net.
Its late deltas now add the branch term of the specification, section 17.1, and case05 reads 12.18 ps against SPICE's 8.48 ps.
Two further SPICE cases on the nets whose deltas moved most confirm the direction: ``net446`` (BUFx8) reads 49.36 ps in SPICE, 30.76 ps in the old model and 120.21 ps in the new, and ``net37484`` (BUFx2) 146.89, 113.15 and 230.46 ps.
So the old model fell short on release 1.3's broadcast nets too, and the figures of Run 28 rest on it.

Case37 had timed out at 600 s.
Its deck is small (8 aggressors), and its quiet run takes 1 s, but in its timing run ngspice's step fell to 0.5 to 2 fs after about 200 ps and stayed there, driven by one AND3x1 aggressor with a 61 ps input ramp.
The decks now set the current tolerance to 100 pA (``abstol``), against the simulator's 1 pA, and case37 runs in 1.2 s; over the other 51 cases the SPICE figures move by at most 0.13 ps.
``make crosstalk-calibration`` pins one run to each of ``XTALK_SPICE_JOBS`` cores (6), fails a run after 300 s and all cases after 5,400 s.
On Run 28's layout all 52 cases then simulated in 2,062 s on 5 cores, and the calibration ended with exit 0, 51 cases covered and case50 pending.

Release 1.3's layout on the new model
-------------------------------------

The four sessions were timed again on Run 28's database and extraction with the branch term, without a new ECO, so that release 1.4 is compared with release 1.3 on one model.

=========  ======  ===================  =====================
Session    Check   Old model            New model
=========  ======  ===================  =====================
func SS    setup   -106.6 (1,508 ends)  -175.8 (1,604 ends)
func SS    setup,  -52.2                -155.5
           whole
           credit
func SS    hold    +15.0                +19.4
func FF    hold    -14.4 (9 ends)       -20.7 (518 ends)
shift SS   hold    +24.8                +22.8
shift FF   hold    -14.4 (9 ends)       -20.7 (508 ends)
SS         glitch  1 net                1 net
FF         glitch  4 nets               5 nets
=========  ======  ===================  =====================

Late deltas of the broadcast's data nets rose by up to 117 ps at SS and clock nets' by up to 8.7 ps at SS and 17.8 ps at FF, so later capture clocks brought the new hold misses at FF, and ``_18181_`` (an OR5x1 into an ICGx2 enable) went 11.1 mV over at FF on its wider windows.

Glitch repair
=============

On Run 28's layout the four nets over their thresholds were long wires whose charge sharing with the bus wires, not their drivers, set the peak.

===============  ===========================================  ================  =============
Net              Shape                                        Bus coupling      Ideal driver
===============  ===========================================  ================  =============
``net2449``      BUFx6f to a clock gate's enable, 54 um on    7.5 of 13.9 fF    425.7 mV,
                 M7                                                             limit 425.0
``net25329``     hold buffer to a lane SRAM's ``wd_in[6]``,   12.2 of 35.3 fF   374 mV
                 129 um
``net408``       INVx8 to one SI, 73 um on M7                 28%               406 mV
``_17989_``      AND4x2 through two ECO buffers to a clock    38%               245 mV
                 gate's enable, 36 um on M7
===============  ===========================================  ================  =============

``flow/glitch_repair.tcl`` gives each such net with a load more than 10 um from its driver a driver of its own at its judged receivers: a copy of a buffer or inverter, moved there where the original would keep no load, or a BUFx4 at the receivers.
On a copy of Run 28's final layout, routed again and analysed, all four nets cleared their thresholds in every session, the worst margin afterwards +399.5 mV at SS, and no other net went over.
The long wires now end at buffer inputs, which the analysis does not judge, and on two of them (``net2449``'s and ``net25329``'s) the bound at FF stays above a threshold of the buffer's input found by the same method (497.6 against about 433 mV, and 457.3 against about 436 mV).
What a pulse through such a buffer does at its receiver was not simulated; this is a listed weakness.
Routing those four wires below M7 brought their bounds under the buffers' thresholds in a trial that reused the previous windows, but it was not built into the flow.
