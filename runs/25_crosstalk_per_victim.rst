.. ===========================================================================
.. 25_crosstalk_per_victim.rst : crosstalk delta per victim, tree trials, ECO
.. ===========================================================================

===================================
Runs 25 to 27: Crosstalk per Victim
===================================

Release 1.2 (Run 24) judged crosstalk with one Miller factor on every coupling whose windows overlapped, 4.0 on late paths and -1.0 on early ones, and closed none of its checks at those factors.
The factors were too large for some victims and too small for others.
``net1519`` (INVx2) read +112.3 ps against SPICE's +53.5 ps, ``net2607`` of Run 22 asked for a factor beyond 5, and the short hold net ``net10`` needed its capacitance to fall below zero to reach SPICE's speed-up.
The setup checks also kept the whole common-path credit, crosstalk included.
The worst setup path of Run 16 was credited 51.1 ps of common clock path, although its launch and capture edges see different aggressors.
The ECO repaired hold at the factors 2 and 0, with 20,792 hold buffers in Run 24.

These runs replace the factors with a late and an early delta worked out for each victim and edge, take the crosstalk part out of the setup credit (Pukekohe-FRB Specification, section 17.1), and measure three things with them: release 1.2's layout (Run 25), four clock trees (Run 26), and the development build of release 1.3 with the ECO on the new analysis (Run 27).

Run 25: release 1.2's layout
============================

Run 25 timed the ECO database of Run 24 with the per-victim analysis as it stood when commit 7d0a251 was made, in the functional mode at SS and FF.
The sessions converged in 9 passes at SS and 8 at FF.
Each session also timed the same layout on its final windows at the uniform factors (ps):

=============================  ==========  =========  =======  ========  ========
Analysis                       Setup SS    Hold SS    Ends     Hold FF   Ends
=============================  ==========  =========  =======  ========  ========
couplings as ground            +33.2       +33.7      0        +11.7     0
per victim                     -113.5      +2.7       0        -18.9     53
per victim, whole credit       -51.5       --         --       --        --
uniform 4.0 and -1.0           -287.5      -142.7     15,442   -42.3     15,635
uniform 2 and 0                -55.1       +9.8       0        +5.9      0
=============================  ==========  =========  =======  ========  ========

The per-victim setup figure counted the clock port's net twice in the credit's crosstalk part, which made it too low.
Its worst path, into the clock gate ``g_bank[2].u_bank.g_store[2].u_store_gate.u_icg``, read as follows:

.. code-block:: text

   common-path credit                              38.7 ps
     of which crosstalk                            43.5 ps
     of which on-chip variation                    -4.8 ps
   slack with the whole credit                    -46.2 ps
   slack with the variation credit only           -89.7 ps

The fix counts only the instance pins of the common path, so the clock port drops out (commit c8a8295), and Run 27 gives the corrected reading.
Per victim, hold closes at SS and misses at FF on 53 endpoints by up to 18.9 ps, where the uniform factors 4.0 and -1.0 failed 15,442 endpoints at SS by up to 142.7 ps.

Glitch pulses that add only where their aggressors' windows overlap left 6 nets over their threshold at SS and 13 at FF, against 9 and 18 with every aggressor at once.
The worst at both corners is ``net2449`` (BUFx4 into an ICGx8DC enable), 411.7 mV against 379.0 mV at SS and 501.6 mV against 415.4 mV at FF, followed by clock-gate enables driven by ``AND4x2`` and ``AO21x2`` cells.

The first four SPICE cases drawn from this layout by the new rule, with aggressors kept inside their windows and offsets in 5 ps steps, read as the table gives.
Delays are in ps and glitch peaks in V.

======  ================  ===============  ==========  ===========  ============  ==========
Case    Class             Driver           SPICE       Per victim   Uniform       Uniform
                                                                    4.0, -1.0     2, 0
======  ================  ===============  ==========  ===========  ============  ==========
case01  setup             SDFHx1           +42.96      +73.33       +82.92        +28.17
case03  setup             AND4x2           +39.59      +53.25       +79.28        +39.84
case21  hold at SS        SDFHx1           -55.76      -99.04       -55.18        -37.14
case47  glitch at SS      BUFx4            0.3953      0.4117       --            --
                          (``net2449``)
======  ================  ===============  ==========  ===========  ============  ==========

Each of the four is covered per victim.
The uniform factors 4.0 and -1.0 miss the hold case by 0.6 ps, and 2 and 0 miss it and the SDFHx1 setup case.
The per-victim model is conservative by 1.3 to 1.8 times on these cases, most on the weak SDFHx1 drivers, and the glitch bound of case47 sits 4% above SPICE (0.4131 V with every aggressor at once).

Run 26: clock trees
===================

The clock tree's own deltas carry most of the setup miss at SS, since the crosstalk part of the credit is no longer given back.
Four trees were built from the same placement, each routed with the coupling-aware repair off and timed per victim before any ECO.

==========  =======================================================================
Tree        Change
==========  =======================================================================
A           the flow's tree, as the baseline
B           leaf buffers at least BUFx8, clusters of 16 sinks within 25 um
C           B with a 40 ps slew target and a BUFx16f root
D           C with ICGx4 clock gates
==========  =======================================================================

The figures are in ps, with capacitance in pF and buffers counted by size.

=====================================  ==================  ================  ==================  ==========
Figure                                 A                   B                 C                   D
=====================================  ==================  ================  ==================  ==========
buffers x4 / x8 / x12 / x16f           551/250/206/0       0/1288/187/13     0/1354/14/197       --
clock levels                           7                   --                7                   9
latency at SS                          258 to 291          --                231 to 264          --
global skew SS / FF                    87.7 / 57.6         --                69.1 / 51.1         97.6 / 70.7
register clock slew                    61.0                --                36.0                --
clock capacitance                      6.21                --                6.57                --
routed setup / hold SS, as ground      +10.9 / +18.1       +29.5 / +20.3     +32.4 / +18.8       +26.7 / +20.2
setup SS per victim                    -256.4              not run           -186.5              -189.6
setup SS, whole credit                 -206.0              not run           -156.9              -138.3
hold SS / FF per victim                -91.7 / -59.3       not run           -48.1 / -58.7       -47.2 / -56.2
hold shift SS per victim               -71.4               not run           -35.9               -42.9
leaf level late sum / largest          3831 / 13.7         --                1475 / 4.4          --
port to sink, late less early SS / FF  87.3 / 42.8         --                58.2 / 44.8         --
=====================================  ==================  ================  ==================  ==========

Tree C cuts its leaf level's late deltas from 3831 ps to 1475 ps in sum by driving every leaf with a BUFx8 or stronger over shorter wires, and it is better than A on every per-victim figure, but it closes none.
Tree D's ICGx4 gates add two levels and widen the skew, and against C it gains on setup with the whole credit and on hold at FF, and loses on setup per victim and on hold in shift.
Two other changes were rejected without a build.
Wide-wire trunks were not tried, because about 80% of the clock nets' coupling is in crossings under 0.05 fF, which grow with width.
Moving the clock gates to their registers' centroids would gain little, since the ICGx2 gates already stand a median 2.2 um from it.
Clustering across the die was not tried.

Tree C was judged after the ECO of release 1.3's layout had started, and a rebuild with it did not fit before the release run, so release 1.3 keeps tree A.
It is the first change for the next release.

Run 27: release 1.3's layout
============================

Run 27 is the development build of release 1.3, made with ``make`` from the working tree of commit a4a1442, whose ECO mends plain setup after its hold repair (see ECO below).
The layout tool's coupling-aware aim now serves the setup repair only, so the routed layout reaches the ECO without the interim hold buffers of release 1.2.
The flow's stage summaries read as follows (ps; cell area with the macros, in um2).
The crosstalk and eco rows are the ECO's view, the per-victim deltas on the drivers' cell arcs with the whole common-path credit, and the routed row between the rounds is round 1's layout on its plain parasitics.

==============  ======  =======  ==========  ===========  ========  ==========  =========
Stage           Corner  WNS      TNS         Worst hold   Overflow  Router DRC  Area
==============  ======  =======  ==========  ===========  ========  ==========  =========
cts             SS      +6.7     0           +12.2        --        --          17,174
cts             FF      +225.4   0           +5.1         --        --          17,174
global          SS      +7.5     0           +9.8         0         --          17,174
global          FF      +225.7   0           -0.9         0         --          17,174
repair          SS      +37.5    0           +15.7        1         --          17,295
route           SS      +37.3    0           +16.3        1         0           17,295
route           FF      +236.3   0           +5.0         1         0           17,295
crosstalk, 1    SS      -110.6   -3,728.0    -83.9        --        --          17,295
crosstalk, 1    FF      +167.5   0           -51.7        --        --          17,295
eco, round 1    SS      -109.0   -17,279.8   -21.2        --        0           18,866
eco, round 1    FF      +142.2   0           -8.4         --        0           18,866
routed, 1       SS      -0.2     -0.2        +31.3        --        --          18,866
routed, 1       FF      +193.3   0           +10.3        --        --          18,866
crosstalk, 2    SS      -109.2   -15,668.7   -1.2         --        --          18,866
crosstalk, 2    FF      +139.9   0           -46.9        --        --          18,866
eco, round 2    SS      -103.7   -14,073.3   +19.9        --        0           19,116
eco, round 2    FF      +144.2   0           +5.6         --        0           19,116
==============  ======  =======  ==========  ===========  ========  ==========  =========

On the routed layout, before the ECO, the per-victim sessions (at the ECO's tolerance of 2 ps) read the figures below, with the worst setup path's credit split as follows.

======================  ==========  =======  ==========  =======
Session                 Setup       Ends     Hold        Ends
======================  ==========  =======  ==========  =======
func SS, as ground      +37.4       0        +16.4       0
func SS                 -181.9      1,341    -90.9       2,010
func SS, whole credit   -110.6      --       --          --
func FF                 +169.4      0        -51.4       6,559
shift SS                --          --       -65.9       722
shift FF                --          --       -51.4       6,567
======================  ==========  =======  ==========  =======

.. code-block:: text

   Worst path, to g_bank[2].u_bank.g_store[1].u_store_gate.u_icg/ENA:
     common-path credit                              41.3 ps
       of which crosstalk                            29.2 ps
       of which on-chip variation                    12.2 ps
     slack with the whole credit                   -110.6 ps
     slack with the variation credit only          -139.8 ps

The hold misses come from short register-to-register paths.
Most are scan-chain connections into SI pins and the crossbar and memory address paths, whose victims are weak ``SDFHx1`` QN outputs (a holding resistance of 12.2 kOhm at SS) on nets that are mostly coupling.

ECO
---

The two rounds did the work of the table.

===========================================  ================  ================
Repair                                       Round 1           Round 2
===========================================  ================  ================
victims' drivers over 25 ps, sized / BUFx4   1,266 / 199       802 / 44
glitching drivers, sized / BUFx4             28 / 11           6 / 0
hold buffers, functional mode                12,154            1,589
hold buffers, scan shift                     5,977             1,576
plain setup repair, endpoints (worst, ps)    35 (-35.6)        17 (-3.1)
plain setup repair, cells resized            10                6
===========================================  ================  ================

The ECO took utilization from 61% to 67%, and 21,296 hold buffers in all.
Scan shift asked for 7,553 of them, mostly on the chains' SI pins.

The first ECO of this build repaired hold on the per-victim view and did not look at plain setup again.
Its two rounds inserted 21,286 hold buffers.
Setup already missed in that view, so the hold repair took no care of the plain setup that sign-off judges.
The layout failed sign-off's setup at SS by 32.8 ps, on paths from the ``chunk_ready`` port into the skid buffer (``u_gather.skid_data0``) that carried nine of the new hold buffers.

.. code-block:: text

   hold37825/Y (BUFx4_ASAP7_75t_L)        0.7929 v
   hold37826/Y (BUFx4_ASAP7_75t_L)        0.8234 v
   hold37827/Y (BUFx2_ASAP7_75t_L)        0.8472 v
   ...
   u_gather.skid_data0[47]$_DFF_P_/D      1.1501 ^
   data required time                     1.1173
   slack (VIOLATED)                      -0.0328

The ECO now repairs setup once more after hold, on the plain parasitics alone and without removing buffers, and the build above is the second ECO of Run 27.
Round 1's layout then read -0.2 ps of plain setup at SS after its reroute, on one endpoint, and round 2 repaired it again.

That mend read the plain parasitics alone, without the GPU's bus wires.
The first release attempt of release 1.3, a clean checkout of commit 971a014 with Run 27's scripts, then failed the project's reserved-coupling check: setup at SS read -8.3 ps at factor 2 on the bus wires, from ``chunk_ready`` into ``u_gather.skid_data0[140]``.
Commit ea95f50 makes the mend read the analysis's sessions with the couplings to the bus wires at the reserved-track bound, 2 on late paths and 0 on early ones, as the check times them, and Run 28, the release run, is built with it (record Run 28: Release 1.3).

Crosstalk check
---------------

``make crosstalk`` on the final layout read the figures of the table (ps), each session beside the same layout on the same windows at the uniform factors.

==========  ======  ===========  ===========  ===========  ==========  ===========
Session     Check   As ground    Per victim   Ends         Uniform     Uniform
                                                           4.0, -1.0   2, 0
==========  ======  ===========  ===========  ===========  ==========  ===========
func SS     setup   +4.6         -116.3       1,550        -318.6      -122.4
func SS     hold    +31.3        +11.6        0            -148.3      -11.4
func FF     hold    +11.0        -25.3        9            -50.7       -0.8
shift SS    hold    +31.3        +24.8        0            -58.8       +19.5
shift FF    hold    +11.0        -25.3        9            -33.0       +4.6
==========  ======  ===========  ===========  ===========  ==========  ===========

The sessions converged in 8 passes (10 in shift at FF).
With the whole credit setup at SS reads -98.7 ps, and the worst path with its credit split reads:

.. code-block:: text

   Worst path, to u_dispatch.g_lane[4].u_lane.u_sram.u_macro/wd_in[26]:
     common-path credit                              36.2 ps
       of which crosstalk                            23.2 ps
       of which on-chip variation                    13.0 ps
     slack with the whole credit                    -75.5 ps
     slack with the variation credit only           -98.7 ps

The largest crosstalk part of any credit is 77.7 ps, and 1,251 of the 2,059 endpoints within its reach had more than 20 paths and took it as a bound.
The clock tree by level (``make clock-levels``) gives the tree's own share: its leaf level carries 4,280 ps of late delta in sum at SS, up to 15.4 ps a net, and the late less early sum from the port to the sinks reaches 75.4 ps at SS and 40.1 ps at FF.

Hold at FF misses on the write-data pins of the SRAMs of lanes 0 and 1, in both modes.
On the worst, ``wd_in[28]`` of lane 0, a BUFx2 hold buffer of the ECO drives 43.5 fF of the descriptor broadcast's wire to the macro, and the net's early delta is -67.9 ps.

Glitch bounds exceed their thresholds on 1 net at SS and 3 at FF, against 1 and 8 with every aggressor at once, in each mode.

=========  ============================  ==============================  ===========  ===========
Corner     Net (driver)                  Receiver                        Peak (mV)    Margin (mV)
=========  ============================  ==============================  ===========  ===========
SS         ``net2449`` (BUFx6f)          ICGx8DC enable                  395.7        -16.7
FF         ``net2449`` (BUFx6f)          ICGx8DC enable                  487.1        -62.1
FF         ``net25329`` (BUFx3)          lane SRAM ``wd_in[6]``          416.2        -22.2
FF         ``net408`` (INVx8)            SDFHx1 SI                       470.1        -18.5
=========  ============================  ==============================  ===========  ===========

The ECO sized ``net2449``'s driver up from BUFx4 to BUFx6f, and the clock-gate enables that ``AND4x2`` and ``AO21x2`` cells drove in release 1.2 are now driven by the ECO's buffers and pass.
The check passed with its misses under the rows of ``checks/crosstalk/pending``.

Calibration
-----------

``make crosstalk-calibration`` runs on its own after ``make``, and its run on this layout had not ended when this record was written.
Its cases and results on the release layout, which is this run's, are in the record of the release run of release 1.3.

Sign-off
--------

Sign-off's timing on the final layout of the second ECO reads +10.3 ps of setup at SS (from the state macro of bank 1 into ``state_forward[31]``), +200.4 ps at FF and +135.5 ps at TT, and hold +30.2 ps at SS and +10.7 ps at FF in both modes.
The whole sign-off run ended ``SIGNOFF PASS`` with 28 checks passed and 6 not applicable.

=============================  ===================================================
Figure                         Run 27
=============================  ===================================================
Setup, worst                   +10.3 ps at SS
Hold, worst                    +10.7 ps at FF (+30.2 ps at SS)
Placed cells, cell area        77,700 cells, 11,264 um2, 67.4% of the core
Static IR drop                 0.86% (5.99 mV)
Power                          160.4 mW on the workload run, TT
Clock                          mean arrival 248.7 ps at SS, port skew 23.6 ps,
                               register clock slew 40.8 ps
Wire length                    392,750 um
=============================  ===================================================

The layout places 1,426 cells fewer than release 1.2's, although it carries 504 more hold buffers, since the repairs before the ECO no longer insert hold buffers against a blanket factor.

What was not done
=================

- Runs 25 and 26 were timed by the crosstalk analysis alone, and sign-off did not run on them.
- Tree C was not built into release 1.3, and tree B was not timed per victim.
- Only four of Run 25's SPICE cases had ended when the analysis was frozen, and they were stepped at 5 ps.
- The count of hold buffers is an upper bound for the analysis as calibrated, since on case21 the model's speed-up is 1.8 times SPICE's and the ECO repairs against the model.
- The crosstalk check of the first ECO did not finish before that layout was replaced, and its figures are not recorded.
- The bus report and the reserved-track check were not run on this layout when this record was written.
