.. ===========================================================================
.. 11_memory_corner_factors.rst : the memories' corner factors and setup at SS
.. ===========================================================================

===========================================
Runs 11 to 14: Memory Corner Factors
===========================================

Release 1.0 (Run 10) passed sign-off with the 20 memories timed from their typical view with 10% each way on their delays, and no scaling of their setup and hold checks.
Ten percent is sign-off's least bar for a typical-only view, not what a memory does at SS (0.63 V, 100 C).
These runs replace it with factors derived from the kit's own cells and close setup at SS on them.

The factors
===========

``constraints/macro_factors.py`` (commit a412ba8) derives the factors from the kit's LVT Liberty, as the Pukekohe-FRB Specification, section 9.1, describes: over 10,291 delay tables of 200 cells, inner points only, the SS/TT ratio has a median of 1.392 and a 95th percentile of 1.500, and the FF/TT ratio a median of 0.759 and a 5th percentile of 0.709.
Late at SS is 1.500 x 1.05 = 1.58, on the memories' delays and setup checks; early at FF is 0.709 x 0.95 = 0.67, on their delays; hold checks stay at the typical figure; every other bound keeps 10%.
The memories' clock to output is then 344.4 ps at SS, against 239.8 ps in release 1.0, and their setup check 79.0 ps, against 50 ps.
The script writes ``constraints/frb_macros.sdc``; ``make check-macro-factors`` fails while that file differs from the script's result, and ``make check-macro-factors-fails`` shows it failing on a copy with the released 1.10 at SS.
The factors reach sign-off through the modes' constraints, the layout flow (whose sessions hold SS and FF at once and so take the stricter factor of each kind) and the timing views (one corner a session).

Before: Run 10 on the new factors
=================================

Sign-off's timing group (``signoff run --only timing``) timed Run 10's final layout, unchanged, with the constraints of commit a412ba8.
It failed setup in the functional mode at SS by 80.6 ps, with 178 of 29,518 endpoints missing by 6.493 ns in all; hold at FF stayed +6.8 ps.
``flow/path_classes.py`` sums sign-off's own endpoint table up by the start point of each endpoint's worst path: (a) a lane's descriptor SRAM, (b) a bank's state macro, (c) anything else.

==========  =========  ==========  =======  ===========  ===============
Class       Endpoints  Worst (ps)  Missed   Total (ps)   Within 50 ps
==========  =========  ==========  =======  ===========  ===============
(a) lane    55         -80.6       55       -2,814.5     55
(b) state   6,935      -70.8       123      -3,678.9     1,065
(c) other   22,528     +40.5       0        0            46
==========  =========  ==========  =======  ===========  ===============

Run 10's reports gave the causes.

- Class (a): the lane SRAM's read data runs through the slot arithmetic (subtraction, hole compare, addition, division and remainder by 5) into ``out_bin``, 590 ps of cells and wires at SS after 344.4 ps of clock to output.
  The SRAM was clocked at 258.2 ps, 47 ps after the ``out_bin`` flops (211 ps), because it hangs on its own clock gate, which the tree builder takes for a leaf sink and follows with a BUFx12.
- Class (b): the state macro's read data runs through the forwarding select, the parent compare and the count step into ``state_forward``, the write port, the store clock gates' enables and the queue counters.
  The read port was clocked at 255.7 ps, 39 ps after ``state_forward`` (217.0 ps), behind the same gate and buffer; the worst path also carried two hold buffers (``hold4502``, ``hold4503``, 64 ps), put there for the hold check of the write port, which shares the read data's first gates.
- Both classes' inputs had slack to give: 215.9 ps into the lane SRAMs' address pins and 378.6 ps into the state macros' read address pins.
- SLVT was 3.79% of the cells against the 32% allowed.

Attempts
========

Each attempt rebuilt the layout from synthesis, which reads the constraints, and was timed by sign-off's timing group.
The stage rows are the flow's own figures; the bound rows time late paths with the GPU bus wires on the reserved M7 tracks at Miller factor 2 and early paths at factor 0, before the ECO stage repairs against them.

Run 11, sizing and Vt (commit a412ba8)
--------------------------------------

The flow's own timing and repair took the new factors and nothing else changed.
Synthesis gave 40,823 cells (6.5% SLVT) against 40,771, the placement and the tree were rebuilt, and repair at each stage sized cells up and swapped them to SLVT.

=======  ======  =======  ======  ===========  ========  ==========  =========
Stage    Corner  WNS      TNS     Worst hold   Overflow  Router DRC  Area
=======  ======  =======  ======  ===========  ========  ==========  =========
cts      SS      +12.5    0       +12.7        --        --          16,937
global   SS      +9.9     0       +3.7         0         --          16,937
global   FF      +220.3   0       -4.4         0         --          16,937
route    SS      +16.8    0       +17.9        0         0           17,048
route    FF      +216.2   0       -0.9         0         0           17,048
bound    SS      -8.0     -10.7   -1.0         --        --          17,048
bound    FF      +196.9   0       -6.3         --        --          17,048
eco      SS      +16.8    0       +22.7        --        0           17,161
eco      FF      +218.4   0       +6.7         --        0           17,161
=======  ======  =======  ======  ===========  ========  ==========  =========

Sign-off's setup at SS was +18.8 ps, hold at FF +6.4 ps.
It closed every class, but with SLVT at 11.47% of 55,181 cells, three times Run 10's share, and the bound missed by 8.0 ps before the ECO.

Run 12, read clocks one level up, gate sized to drive the memory (commit 23ce0e1)
----------------------------------------------------------------------------------

The cause in both classes is the memory's late clock, so after the tree ``flow/clock_hoist.tcl`` moved the clock input of each lane SRAM's gate and each state macro's read gate one buffer level up the tree, removed the BUFx12 behind the gate and sized the gate to ``ICGx4_ASAP7_75t_L`` to drive the memory's pin itself.
The state macros' write gates, the tail macros and the registers kept their places.

=======  ======  =======  ======  ===========  ========  ==========  =========
Stage    Corner  WNS      TNS     Worst hold   Overflow  Router DRC  Area
=======  ======  =======  ======  ===========  ========  ==========  =========
cts      SS      +6.0     0       +12.9        --        --          16,970
global   SS      +10.9    0       +5.8         0         --          16,970
global   FF      +230.7   0       -3.4         0         --          16,970
route    SS      +25.7    0       +18.8        0         0           17,116
route    FF      +233.5   0       +4.7         0         0           17,116
bound    SS      +12.0    0       +9.6         --        --          17,116
bound    FF      +215.7   0       +0.5         --        --          17,116
eco      SS      +25.7    0       +23.6        --        0           17,229
eco      FF      +234.4   0       +7.3         --        0           17,229
=======  ======  =======  ======  ===========  ========  ==========  =========

Sign-off's setup at SS was +32.5 ps and hold at FF +6.6 ps, with SLVT at 4.10% of 55,318 cells.
The whole sign-off run of the development build at this commit passed every timing check, and the project's scan shift simulation stopped on the new gate: it has no model of ``ICGx4_ASAP7_75t_L``, and the bench's clock-gate model is locked.
Sign-off's path showed why the gain was smaller than planned: lane 2's gate now drives 26 fF of pin and wire itself, with an 87 ps slew and 74.5 ps from its clock input to the SRAM, where the two-cell gate and buffer of Run 10 took 62 ps.
Its clock input gained 28 ps on the higher net, so lane 2's SRAM was clocked at 244.8 ps, 16 ps after its ``out_bin`` flops (229.0 ps), not before them.

Run 13, read clocks two levels up, gate and buffer kept (trial on commit 23ce0e1)
-----------------------------------------------------------------------------------

The same script with ``MACRO_CLOCK_HOIST`` = 2, the gate left at ``ICGx2_ASAP7_75t_L`` and its BUFx12 kept, so that the buffer drives the memory's pin; the settings were not committed.
Lane 4's SRAM on the worst path was clocked at 181.4 ps at SS, 53 ps before its ``out_bin`` flops (234.4 ps).

=======  ======  =======  ======  ===========  ========  ==========  =========
Stage    Corner  WNS      TNS     Worst hold   Overflow  Router DRC  Area
=======  ======  =======  ======  ===========  ========  ==========  =========
cts      SS      +23.7    0       +10.9        --        --          17,104
global   SS      +21.7    0       -9.1         0         --          17,104
global   FF      +219.0   0       -17.8        0         --          17,104
route    SS      +20.7    0       +10.5        0         0           17,234
route    FF      +205.5   0       +2.0         0         0           17,234
bound    SS      -28.7    -390.8  -3.5         --        --          17,234
bound    FF      +180.5   0       -3.5         --        --          17,234
eco      SS      +27.8    0       +21.7        --        0           17,354
eco      FF      +216.5   0       +6.8         --        0           17,354
=======  ======  =======  ======  ===========  ========  ==========  =========

Sign-off's setup at SS was +33.4 ps and hold at FF +6.5 ps, with SLVT at 7.31% of 57,069 cells.
The 69 ps of clock that it gained on Run 12 gave 0.9 ps of slack: timing repair stops once a path meets its margin, so it sized the lane logic less (581 ps of cells and wires on the worst path at the ECO stage, against 504 ps in Run 12), while the earlier memories brought hold misses at FF after global routing (29 endpoints, -17.8 ps), 1,751 more cells and a bound that missed by 28.7 ps before the ECO.

Run 14, read clocks one level up, gate and buffer kept (trial on commit 23ce0e1)
----------------------------------------------------------------------------------

``MACRO_CLOCK_HOIST`` = 1 with the gate and its BUFx12 kept, which separates the buffer's removal from the move; not committed.
Lane 2's SRAM was clocked at 244.2 ps, 14.5 ps after its flops (229.7 ps): the gate's wire to the higher net and the buffer took what the move gained.

=======  ======  =======  ======  ===========  ========  ==========  =========
Stage    Corner  WNS      TNS     Worst hold   Overflow  Router DRC  Area
=======  ======  =======  ======  ===========  ========  ==========  =========
cts      SS      +12.9    0       +12.9        --        --          16,972
global   SS      +10.0    0       +5.9         0         --          16,972
global   FF      +226.2   0       -2.9         0         --          16,972
route    SS      +10.5    0       +19.2        0         0           17,094
route    FF      +236.5   0       +4.4         0         0           17,094
bound    SS      -31.4    -67.5   +8.4         --        --          17,094
bound    FF      +218.5   0       -0.6         --        --          17,094
eco      SS      +12.0    0       +21.2        --        0           17,199
eco      FF      +223.0   0       +7.1         --        0           17,199
=======  ======  =======  ======  ===========  ========  ==========  =========

Sign-off's setup at SS was +15.1 ps and hold at FF +6.4 ps, with SLVT at 4.65% of 55,102 cells.

After: the classes in each run
==============================

Sign-off's setup at SS by class (worst slack in ps, with the endpoints within 50 ps), and the run's whole figures.

==========================  ==============  ==============  ==============  ===========  =======  ======  ======
Run                         (a) lane        (b) state       (c) other       Hold FF      SLVT     Cells   Missed
==========================  ==============  ==============  ==============  ===========  =======  ======  ======
10 on the new factors       -80.6 (55)      -70.8 (1,065)   +40.5 (46)      +6.8         3.79%    53,999  178
11 sizing and Vt            +21.1 (50)      +18.8 (54)      +25.9 (192)     +6.4         11.47%   55,181  0
12 one level, ICGx4         +32.5 (37)      +37.3 (25)      +38.3 (23)      +6.6         4.10%    55,318  0
13 two levels, buffer       +33.4 (21)      +43.1 (1)       +37.9 (34)      +6.5         7.31%    57,069  0
14 one level, buffer        +15.1 (45)      +39.8 (24)      +32.1 (133)     +6.4         4.65%    55,102  0
==========================  ==============  ==============  ==============  ===========  =======  ======  ======

Cells are the final DEF's cells without taps and fill, as the Vt check counts them.
Run 12's layout is the one taken: its worst slack is within 0.9 ps of the best, with the fewest SLVT cells, the least area but one and a bound that met before the ECO.
Its setup at SS is +32.5 ps and its three classes lie within 6 ps of one another, so no class is left that the new model exposes beyond the other two.
No RTL change was needed, so the register after the lane SRAM and the registered state read that the finding allowed were not built, and the latency stays 12 cycles.

Run 12 in full
==============

A development build of commit 23ce0e1 reproduced Run 12's trial layout, and its whole sign-off run passed every check but the record check, whose wire length lay 2.1% from ``runs/signoff.csv`` of Run 09; the file was then renewed with ``--record``.
The project's scan shift simulation stopped on the ICGx4 gate, which the bench's clock-gate model does not cover, and passed once the checks were given a model of it (commit 9021855).
The table gives the development build's figures.

=====================================  ==============================================
Figure                                 Run 12, development build of 23ce0e1
=====================================  ==============================================
Setup at SS, func                      +32.5 ps, lane 2's SRAM to ``out_bin[20]``
Hold at FF                             +6.6 ps
Miller factor 2 at SS                  +17.9 ps, +12.0 ps in the bound
Placed cells, SLVT                     55,318, 4.10%
Static drop                            0.61% VDD, 0.86% VSS
Power, workload run at TT              159.2 mW
Port skew, mean arrival at SS          17.3 ps, 248.8 ps
Memory read clock pins, slew           62 to 66 ps at SS, 41 to 45 ps at TT
=====================================  ==============================================

The new placement also put chain 2's end beside the clock pin, so ``scan_out[2]`` stood 0.096 um from ``clk``.
Commit feccf0e keeps every scan pin 2 um clear of ``clk`` and adds that clearance to the pins check, which failed on this layout.
The release layout (Run 15) is therefore rebuilt from placement on, with the same factors and read clocks, and its figures are in its own record.

What the runs leave open:

- The factors are the spread of the kit's logic cells, not a characterisation of the memories, so timing through them stays an estimate.
- The chosen way of taking the skew rests on four layouts, one of each kind, and the flow's own repair, which stops at its margins, decides much of the final slack; a different placement could order Runs 12 to 14 otherwise.
- The larger gates drive their memory pins with 62 to 66 ps of slew at SS, more than the tree's 60 ps target, which sign-off does not judge at SS.
