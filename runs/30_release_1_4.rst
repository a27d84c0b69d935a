.. ===========================================================================
.. 30_release_1_4.rst : the clean-checkout run of release 1.4
.. ===========================================================================

======================
Run 30: Release 1.4
======================

Run 30 is the release run of ``frb`` 1.4.
It rebuilt every result from a clean checkout of commit d8efb49, which carries the scan order by clock, tree C at a 15 ps skew aim with its register skew check, hold repair with delay cells beside the capture pins, the glitch repair at the receivers, three ECO rounds, the crosstalk model's branch term and the documents with the figures of Run 29, the development build.
It ended ``SIGNOFF PASS`` in ``make`` and ``SIGNOFF PASS`` again in the release run of the sign-off command, with nothing open in sign-off.
The project's crosstalk analysis passed with one class pending, setup at SS.

What was run
============

The commit was cloned into a new folder beside the project, so that the sign-off command compared the lock, and its ``build`` was linked to an empty folder.
``make`` ran with its pinned 8 threads, followed by ``signoff run signoff/frb.toml --release`` into a folder of its own once ``make`` had ended.
``make crosstalk-calibration`` and ``make hold-classes`` ran on the same build after ``make``.
CI (``.ci/run``, empty ``HOME``) passed on a fresh clone of the same commit (9 passed, 0 failed).

===============================  ==========================================================
Step                             Result
===============================  ==========================================================
``make`` (every result)          exit 0 after 66 minutes 42 seconds, ``SIGNOFF PASS frb: 29 passed`` in its whole
                                 sign-off run, every project check passed, crosstalk with its pending row
``signoff run --release``        exit 0 after 15 minutes 42 seconds, ``SIGNOFF PASS frb: 29 passed``, the report
                                 marked as a release, the record check passed on Run 29's figures
``make crosstalk-calibration``   see Calibration
``make hold-classes``            exit 0, see Hold cells
===============================  ==========================================================

The first attempt at the release run and at the calibration, started together at 19:57, ended in crashes when the machine's disk filled with earlier builds (``No space left on device``); both were started again on the same build once the disk was cleared, and only the second attempts are recorded here.

The layout is that of Run 29: the final DEF is the same file, and the GDS differs only in the date records of its library and its 209 cells.
The stage summaries, the hold cells by stage and the sign-off figures are therefore those of Run 29, attempt d, in its record.

The release run's verdicts, from its log (``build/signoff/frb-release``):

.. code-block:: text

   signoff 1.6d: frb (block, asap7); logs in /var/cache/frb-r14-release/signoff/frb-release
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 34 s
   PASS  placement    4 of 4 items passed, 53 s
   PASS  structure    6 of 6 items passed, 55 s
   PASS  design       14 of 14 items passed, 72 s
   PASS  bench        15 of 15 items passed, 79 s
   PASS  coverage     3 of 3 items passed, 104 s
   PASS  crossings    2 of 2 items passed, 141 s
   PASS  grid         7 of 7 items passed, 145 s
   PASS  equiv        6 of 6 items passed, 170 s
   PASS  macros       11 of 11 items passed, 197 s
   PASS  rtl          6 of 6 items passed, 336 s
   PASS  lvs          7 of 7 items passed, 342 s
   PASS  electrical   13 of 13 items passed, 360 s
   PASS  parasitics   3 of 3 items passed, 361 s
   PASS  corners      11 of 11 items passed, 363 s
   PASS  slack        36 of 36 items passed, 364 s
   PASS  gatesim      24 of 24 items passed, 566 s
   PASS  drc          3 of 3 items passed, 751 s
   PASS  power        3 of 3 items passed, 800 s
   PASS  mutants      2 of 2 items passed, 801 s
   PASS  routing      6 of 6 items passed, 828 s
   PASS  exceptions   3 of 3 items passed, 873 s
   PASS  constrained  19 of 19 items passed, 874 s
   PASS  clocks       10 of 10 items passed, 874 s
   PASS  sdc          20 of 20 items passed, 874 s
   PASS  ir           2 of 2 items passed, 929 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS frb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Hold cells
==========

``make hold-classes`` on this build classes the 4,926 hold cells of the final layout, 1,277 of the flow's repairs and 3,649 of the ECO's, against release 1.3's 31,039 (record Run 29).

Each table gives release 1.3's layout (Run 28, before) beside this one (after), the flow's and the ECO's cells together; the full tables, with the flow and the ECO apart and the histograms, are written to ``build/meas/hold_classes/tables.rst``.
The classes of this build are the same as those of Run 29's build, file for file but for the folder names.

=========================  ========  =======
Chain ends at              Before    After
=========================  ========  =======
scan input only            23,332    991
scan input and other pins  601       8
memory pin                 1,029     1,096
register data              3,612     1,882
output port                4         14
other logic                2,461     935
total                      31,039    4,926
=========================  ========  =======

The mode that asks is judged without the hold checks at the inputs that the mode's ``scan_en`` deselects.

====================  ========  =======
Mode that asks        Before    After
====================  ========  =======
functional only       3,577     1,864
scan shift only       17,052    818
both modes            1,524     1,256
neither, within 5 ps  5,360     556
neither, by more      3,526     432
====================  ========  =======

===================  ========  =======
Clocks of the path   Before    After
===================  ========  =======
same leaf net        159       188
same clock gate      329       548
same root, no gate   133       47
different gates      27,190    2,119
memory clock         1,881     1,560
port                 1,347     464
===================  ========  =======

The scan links count with the buffered ones in brackets.

============================  ==================  ==================
Scan links                    Before              After
============================  ==================  ==================
within one leaf net           3,145 (96)          12,216 (133)
leaves of one gate            550 (308)           1,096 (536)
ungated leaves of the root    21 (17)             24 (9)
between gates                 9,825 (9,777)       205 (200)
hold skew at FF, mean / max   8.7 / 37.1 ps       0.6 / 27.1 ps
============================  ==================  ==================

The register pairs of the hold-repaired data paths number 2,956 against 3,818, with a hold skew at FF of 14.9 ps on average (from -27.5 to 34.4 ps) against 17.7 ps.
The class that still asks most is the memories' pins, 1,096 cells, whose clocks are early by design (specification, section 12.1), then register data inputs; scan shift alone asks for 818 against 17,052.
The 432 cells that neither mode asks for by more than 5 ps were not traced one by one; the rule sees FF alone and not the flow's placement and global-route estimates, on which the flow repaired.

Crosstalk
=========

``make crosstalk`` on the final layout read the figures of Run 29 (specification, section 17.5): setup at SS -85.4 ps per victim as a bound (-55.3 ps on the worst path enumerated, -38.8 ps with the whole credit), hold +20.9 ps at SS and +3.4 ps at FF in the functional mode, +21.1 ps and +3.4 ps in scan shift, and no net over its glitch threshold, the least margin 1.5 mV at FF.

Calibration
===========

``make crosstalk-calibration`` drew 56 cases from the release layout by the rule of the specification's section 17.2 and simulated them on 6 cores pinned one run each, in 2,056 s, within its budget of 5,400 s.
It ended with exit 2, so the calibration is not passed on this layout.

- 55 cases simulated and 54 are covered; the largest SPICE to model ratios are 0.842 for setup (case46), 0.671 for hold (case22) and 1.023 for a glitch (case53).
- case53, ``net3473``'s glitch at FF (a BUFx4 net), reads 0.4532 V in SPICE against the bound's 0.4431 V, 1.02 times; the bound with every aggressor at once, 0.4554 V, covers it. It now stands as the pending row ``case:case53``, and its cause was not analysed.
- case50, a glitch case at SS on ``_18056_`` (an AND3x1 net, 8 aggressors), failed: ngspice reported a singular matrix at a node of an aggressor's driver, stepped gmin and ended without a result. It was not run again or analysed for lack of time, and a failed case is a failure of the calibration.

Case37's stall of release 1.3 did not recur; no run reached the time-out of 300 s.

DRC draws
=========

Sign-off's DRC runs the deck on 62 of the die's 308 windows, drawn by a seed.
The draws ran with ``make drc-draws`` (``flow/drc_draws.py``, two draws at a time on 3 cores each) on Run 29's final layout, whose DEF is this run's and whose GDS differs from this run's only in date records, while the release build ran; they were stopped at seed 17 to free the cores for the release run.
Every draw passed.
Counted by ``flow/drc_windows.py`` on a 22 by 14 grid, with this run's sign-off run of ``make`` first, the sign-off run and draws 2 to 17 covered 62, then 110, 139, 152, 164, 175, 184, 192, 196, 200, 202, 204, 207, 208, 211, 216 and 217 windows.
Each of the last draws still added a window or more, so the rule of three draws in a row without a new window was not met, and 91 windows were never checked, most of them in the rows of macros along the north and south edges, where the draws seldom fall.
The map gives the windows, row 13 at the north edge (# checked, . never checked).

.. code-block:: text

   ..##..#....#.#.#.##.##
   .......#.....#..#...#.
   #.##..######.##.#####.
   ..###.##.###.##.###.##
   ..##.#################
   ######################
   ######################
   ######################
   #################.####
   ..###################.
   ..###.####.###.###.###
   ..#.#..#.#..##.#####..
   ...#....#..#######.#..
   ..##.......#.#.###.###

Never checked, as (column, row) from the south-west corner:

.. code-block:: text

   (0,0) (1,0) (4,0) (5,0) (6,0) (7,0) (8,0) (9,0) (10,0) (12,0) (14,0) (18,0) (0,1) (1,1) (2,1) (4,1) (5,1) (6,1) (7,1) (9,1) (10,1) (18,1) (20,1) (21,1) (0,2) (1,2) (3,2) (5,2) (6,2) (8,2) (10,2) (11,2) (14,2) (20,2) (21,2) (0,3) (1,3) (5,3) (10,3) (14,3) (18,3) (0,4) (1,4) (21,4) (17,5) (0,9) (1,9) (4,9) (0,10) (1,10) (5,10) (8,10) (12,10) (15,10) (19,10) (1,11) (4,11) (5,11) (12,11) (15,11) (21,11) (0,12) (1,12) (2,12) (3,12) (4,12) (5,12) (6,12) (8,12) (9,12) (10,12) (11,12) (12,12) (14,12) (15,12) (17,12) (18,12) (19,12) (21,12) (0,13) (1,13) (4,13) (5,13) (7,13) (8,13) (9,13) (10,13) (12,13) (14,13) (16,13) (19,13)
