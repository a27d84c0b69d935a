.. ===========================================================================
.. 24_release_1_2.rst : the clean-checkout run of release 1.2
.. ===========================================================================

======================
Run 24: Release 1.2
======================

Run 24 is the release run of ``frb`` 1.2.
It rebuilt every result from a clean checkout of commit 0df5bb6, which carries the crosstalk analysis, its SPICE calibration and noise thresholds, the coupling-aware repairs, the ECO under the analysis, the ICGx8DC read-clock gates and the documents brought to them.
It ended ``SIGNOFF PASS`` in ``make`` and ``SIGNOFF PASS`` again in the release run of the sign-off command, with nothing open in sign-off.
The project's crosstalk analysis passed with its misses listed as pending, which the README and the specification's section 17.5 give.

What was run
============

The commit was cloned into a new folder beside the project, so that the sign-off command compared the lock, and its ``build`` was linked to an empty folder.
``make`` then ran with its pinned 8 threads, followed by ``signoff run signoff/frb.toml --release``.
``runs/signoff.csv`` at that commit had been written by a ``--record`` run of its own on the development build of the same scripts (27 passed, the lock not applicable there and the record not applicable in a record run), and no second record run was made after the release run.
CI (``.ci/run``) ran in a fresh clone of the same commit beside the release run, and four DRC draws (``--seed`` 2 to 5) ran on the development build's layout beside the other runs.

===============================  ==========================================================
Step                             Result
===============================  ==========================================================
``make`` (every result)          exit 0 after 50 minutes 32 seconds, ``SIGNOFF PASS frb: 29 passed`` in its whole
                                 sign-off run, every project check passed, crosstalk with its pending rows
``signoff run --release``        exit 0 after 16 minutes 31 seconds, ``SIGNOFF PASS frb: 29 passed``, the report
                                 marked as a release; started once ``make``'s own sign-off run had ended, into a
                                 folder of its own, while ``make`` ran its checks and views
CI, fresh clone                  9 passed, 0 failed
===============================  ==========================================================

The synthesized netlist, the placed, routed and ECO DEFs, the ECO database, the final DEF and netlists, the crosstalk report, the coupling report, the bus report and every view but the stream came out byte-identical to those of the development build made from the same scripts, from which the documents took their figures.

Stages
======

The flow's stage summaries read as follows (ps; cell area with the macros, in um2).
The crosstalk rows are the ECO's view, the analysis at factors 2 and 0, before each of its two rounds.

==============  ======  =======  =========  ===========  ========  ==========  =========
Stage           Corner  WNS      TNS        Worst hold   Overflow  Router DRC  Area
==============  ======  =======  =========  ===========  ========  ==========  =========
cts             SS      +39.2    0          +11.2        --        --          17,375
global          SS      +37.8    0          +8.4         0         --          17,375
global          FF      +222.0   0          +1.3         0         --          17,375
repair          SS      +45.6    0          +16.0        0         --          17,493
route           SS      +49.9    0          +11.5        0         0           17,493
route           FF      +229.2   0          +5.6         0         0           17,493
crosstalk, 1    SS      -34.1    -7,299.8   -56.4        --        --          17,493
crosstalk, 1    FF      +190.2   0          -25.6        --        --          17,493
eco, round 1    SS      +39.8    0          +31.0        --        0           19,010
eco, round 1    FF      +222.1   0          +10.7        --        0           19,010
crosstalk, 2    SS      -87.5    -17,175.4  -2.2         --        --          19,010
crosstalk, 2    FF      +165.5   0          -0.6         --        --          19,010
eco, round 2    SS      +36.7    0          +33.6        --        0           19,258
eco, round 2    FF      +215.7   0          +11.7        --        0           19,258
==============  ======  =======  =========  ===========  ========  ==========  =========

The first round sized up 75 drivers of glitching nets (18 had no stronger size) and inserted 17,853 hold buffers, 12,550 of them in the functional mode; the second sized 19 more and inserted 2,939.

Sign-off
========

=============================  ===================================================
Figure                         Run 24
=============================  ===================================================
Setup, worst                   +41.2 ps at SS, ``chunk_ready`` to a gather clock gate's enable
Hold, worst                    +11.0 ps at FF (+32.3 ps at SS), a scan input
Placed cells, cell area        79,126 cells, 11,405 um2, 67.9% of the core
SLVT                           8,373 of 79,126 cells, 10.58%
Static IR drop                 0.59% VDD, 0.86% VSS
Power                          160.3 mW on the workload run, TT
Clock                          mean arrival 248.8 ps at SS, port skew 21.7 ps,
                               register clock slew 40.5 ps at TT
Wire length                    397,111 um, 0 router markers, 0 DRC violations
=============================  ===================================================

Crosstalk
=========

``make crosstalk`` on the final layout, at the calibrated factors 4.0 and -1.0, beside the same layout at the starting factors 2 and 0 (ps):

==========  ======  ==================  ================  ================
Session     Check   Calibrated factors  Starting factors  Blanket, 2 and 0
==========  ======  ==================  ================  ================
func SS     setup   -299.9              -63.4             -75.0
func SS     hold    -156.9              +7.0              -4.5
func FF     hold    -72.2               +5.5              -0.3
shift SS    hold    -129.0              +21.4             -4.5
shift FF    hold    -51.9               +6.1              -0.3
==========  ======  ==================  ================  ================

Glitch bounds raised by 1.1 exceed their thresholds on 43 nets at SS and 80 at FF (functional mode), worst by 138.3 mV at FF on ``_18057_``, a clock gate's enable driven by an ``AND4x2``.
Every miss stands under a row of ``checks/crosstalk/pending``, so the check passes with them listed.
``make crosstalk-calibration`` took five cases from this layout (Pukekohe-FRB Specification, section 17.2): the clock net, the long net and the worst setup delta are covered at factor 4.0 (effective 3.38, 3.78 and 2.77), the glitch bound (0.427 V) is above SPICE's peak (0.423 V), and the short hold net's speed-up (-19.7 ps) exceeds the analysis's (-17.0 ps) though its factor (-0.73) is covered; that case is pending.
The analysis at the starting factors was run on the development build's layout only (``make crosstalk-sessions`` with the factors given).

Items of the release
====================

- The ten moved memory clock gates (ICGx8DC) drive their pins with 33.2 to 36.4 ps of slew at SS and 21.8 to 25.0 ps at TT, read in one-corner timing sessions on the flow's extraction of the development build.
- The reserved-track bound holds setup at SS with +29.8 ps at factor 2 and +7.7 ps in the bound, and hold at FF with +11.3 ps in the bound, above the ECO's 6 ps.

DRC draws
=========

Sign-off's DRC runs the deck on 62 of the die's 308 windows, drawn by a seed.
On the development build's layout, which is this run's, the sign-off run and four draws (``signoff run signoff/frb.toml --only drc --seed N``, N = 2 to 5, each with its own ``--out``) all passed.
Counted by ``flow/drc_windows.py`` on a 22 by 14 grid by the centre of each window's via shapes, they covered 62, then 109, 137, 149 and 160 windows, so 148 were never checked.
The draws favour the middle of the die: the rows of macros along the north and south edges are where the unchecked windows lie.
The windows never checked, by column and row from the south-west corner:

(0,0) (1,0) (2,0) (3,0) (4,0) (5,0) (6,0) (7,0) (8,0) (9,0) (10,0) (11,0) (12,0) (14,0) (15,0) (17,0) (18,0) (19,0) (20,0) (21,0) (0,1) (1,1) (2,1) (3,1) (4,1) (5,1) (6,1) (7,1) (8,1) (9,1) (10,1) (12,1) (14,1) (15,1) (18,1) (20,1) (21,1) (0,2) (1,2) (2,2) (3,2) (5,2) (6,2) (7,2) (8,2) (9,2) (10,2) (11,2) (12,2) (14,2) (18,2) (20,2) (21,2) (0,3) (1,3) (4,3) (5,3) (9,3) (10,3) (11,3) (14,3) (18,3) (21,3) (0,4) (1,4) (21,4) (10,5) (17,5) (6,6) (12,6) (15,6) (18,6) (20,6) (13,7) (17,7) (13,8) (0,9) (1,9) (4,9) (9,9) (14,9) (17,9) (20,9) (0,10) (1,10) (4,10) (5,10) (7,10) (8,10) (12,10) (15,10) (17,10) (18,10) (19,10) (21,10) (0,11) (1,11) (4,11) (5,11) (8,11) (9,11) (11,11) (12,11) (15,11) (16,11) (18,11) (19,11) (21,11) (0,12) (1,12) (2,12) (3,12) (4,12) (5,12) (6,12) (7,12) (8,12) (9,12) (10,12) (11,12) (12,12) (13,12) (14,12) (15,12) (17,12) (18,12) (19,12) (20,12) (21,12) (0,13) (1,13) (2,13) (3,13) (4,13) (5,13) (7,13) (8,13) (9,13) (10,13) (12,13) (13,13) (14,13) (16,13) (17,13) (18,13) (19,13) (20,13) (21,13)

What was not done
=================

- The crosstalk analysis does not close at its calibrated factors (setup, hold, glitches and one SPICE case are pending), and the analysis at the starting factors leaves setup at SS short by 63.4 ps.
- 148 DRC windows were never checked.
- No second ``--record`` run was made after the release run; the committed figures come from the development build's record run.
