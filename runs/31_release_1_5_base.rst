.. ===========================================================================
.. 31_release_1_5_base.rst : the base layers with spare cells
.. ===========================================================================

==================================
Run 31: Release 1.5 Base
==================================

Release 1.4 (Run 30) had no spare cells, so a change of function would have needed new base layers.
Run 31 is the development build of release 1.5's base in the project's working tree at commit 21ef301, with 60 spare clusters inserted once the placement is legal (Pukekohe-FRB Specification, section 18).
Its layout is the start of ECO 1 (Run 32), and it was rebuilt by ``make`` from a clean checkout in the release run (Run 33).

Spare cells
===========

The placement stage places each cluster in the free run of sites nearest its grid point, firm, with its inputs on the cluster's tie net.
``make spares`` reads the final DEF and the flow's extraction.

=========================================  ===========================================
Figure                                     Run 31
=========================================  ===========================================
Clusters, cells                            60, 840 (14 a cluster, tie cells included)
Spare area                                 92.7 um2, 0.97% of the 9,512.5 um2 of standard cells
Leakage of the spares, TT                  0.82 uW with the inputs tied (0.98 uW as Liberty's mean over all states)
Leakage of the spares, SS                  6.99 uW tied
Spare flops' clock power, TT               119.3 uW in the flops and their share of the leaves; 213.0 uW with the 16 clock buffers that serve spare flops alone
Worst site to its nearest cluster          23.774 um (limit 25 um)
Mean site distance                         8.494 um
=========================================  ===========================================

Every cell keeps its place through the later stages, since a firm cell is not moved by legalization, and the gates and ties stay as inserted, since they are dont_touch.

Clock tree
==========

The register skew at SS rose from 24.5 ps in Run 29 to 39.9 ps, against the limit of 30 ps.
The spare flops are the cause: the same flow without spares (``SPARE_ROWS`` at 0) reads 25.2 ps on the routed layout.
With the 60 spare flops among its sinks the tree builder made its upper levels one level shallower over part of the die, and gave 16 leaf buffers to spare flops alone.
Lane 2's output clock gate, for one, hangs at the second level, 116 ps from the port, where without spares it hangs at the fourth, 156 ps, and its 27 registers come 14 ps ahead of the median.
The branch of the descriptor builder's pointer gate comes 24 ps behind it.
Each attempt in the table was built on the same placement and routed, and the skew is the clock tree check's on the routed layout at SS.

=========================================================  ============
Attempt                                                    Skew at SS
=========================================================  ============
No spare cells                                             25.2 ps
Spare flops among the sinks (the flow)                     39.7 ps
Spare flops off the clock net while the tree is built,     48.2 ps
then on the nearest ungated leaf
Builder's skew aim at 30 ps instead of 15 ps               47.2 ps
Tree built without timing                                  39.0 ps
The builder's own tree repair after the scan order         34.8 ps
The same, four rounds                                      36.3 ps
The builder's tree repair on the routed layout             40.3 ps (its round undone)
Gated branches retapped by their arrival, two rounds       35.0 ps
=========================================================  ============

The skew moves by 10 to 25 ps between trees that differ in their sinks or obstacles alone, and no attempt reached 30 ps, so the flow keeps the spare flops among the sinks as the specification asks, and the miss stands as pending in ``checks/clock_tree.pending``.
At FF the skew reads 30.7 ps.

Hold cells
==========

The larger skew costs hold cells: 5,990 against 4,926 in Run 29, within the limit of 6,000.

=================================  =======  =======
Stage                              Run 29   Run 31
=================================  =======  =======
Repair behind the tree             703      795
Repair on global routes            574      535
ECO round 1                        3,473    4,502
ECO round 2                        98       84
ECO round 3                        78       74
Total                              4,926    5,990
=================================  =======  =======

Crosstalk
=========

The per-victim analysis on the final layout, with the glitch bound now also judging the inputs of the cells that the ECO's glitch repair placed at receivers (Pukekohe-FRB Specification, section 17.3), reads as follows.

==========  ======  ===========  ===========
Session     Check   Run 29       Run 31
==========  ======  ===========  ===========
func SS     setup   -85.4        -92.8
func SS     worst   -55.3        -56.2
            path
func SS     hold    +20.9        +18.1
func FF     hold    +3.4         +3.8
shift FF    hold    +3.4         +3.8
all         glitch  0 nets       2 at SS, 6 at FF
==========  ======  ===========  ===========

Every glitch over its threshold is at the input of a buffer or inverter that the glitch repair put at a receiver, the worst 71.6 mV over an ``INVx4`` at FF on ``net3279``.
The ECO's own sessions do not judge those inputs, so its rounds did not repair them, and the misses stand as pending with the setup miss.
The setup bound is 7.4 ps worse than Run 29's and the worst enumerated path 0.9 ps worse; the larger register skew is the likely cause, which was not proved.

SPICE calibration
=================

``make crosstalk-calibration`` ran on this layout's analysis on 6 cores in 2,075 s, within its budget of 5,400 s.
It drew 53 cases by the specification's rule, simulated all 53 with none failed, and 50 were covered.
Release 1.4's case50 had stopped on a singular matrix at a node of an aggressor's driver, where a holding latch with both states open gave the simulator no operating point, so every driver now starts from the level that it holds, the operating point is found by gmin stepping, and a deck with a node that reaches no DC path fails before it runs (Pukekohe-FRB Specification, section 17.2).

=======  ======  ======  ============  ===================  ========  ==========  =======
Case     Check   Corner  Net           Driver               SPICE     Analysis    Covered
=======  ======  ======  ============  ===================  ========  ==========  =======
case03   setup   SS      net3235       INVx1                21.94 ps  19.08 ps    no
case49   glitch  SS      _17665_       OR2x4                0.4270 V  0.4084 V    no
case52   glitch  FF      _17665_       OR2x4                0.5687 V  0.5006 V    no
case53   setup   SS      net4796       BUFx16f (SLVT)       24.00 ps  37.44 ps    yes
=======  ======  ======  ============  ===================  ========  ==========  =======

Case49 and case52 are the long wire that the glitch repair ended at a BUFx6f, which is over that cell's threshold already; the one-pole bound spreads the couplings over the whole net, and the wire's far end rises above it.
Case03's shortfall was not analysed.
The three stand as ``case:`` rows in ``checks/crosstalk/pending``, and release 1.4's row for case53, a different net then, is dropped.

Results
=======

The sign-off run of ``make`` failed only the record check, on a cell area of 9,512.5 um2 against the 9,252.2 um2 recorded for Run 29; the record run that followed renewed ``runs/signoff.csv``.

======================================  ======================  ======================
Figure                                  Run 29                  Run 31
======================================  ======================  ======================
Setup at SS (sign-off)                  +37.7 ps                +34.7 ps
Hold at FF (sign-off)                   +11.9 ps                +11.3 ps
Placed cells, without taps and fill     52,083                  54,920
Cell area                               9,252.2 um2             9,512.5 um2
Utilization at the end                  60.3%                   61.25%
Register skew, SS and FF                24.5 and 19.1 ps        39.9 and 30.7 ps
Port skew                               9.0 ps                  10.9 ps
SLVT share                              16.73%                  12.76% of 54,920 cells
Static drop, VDD and VSS                0.59% and 0.86%         0.61% and 0.86%
Power, workload run, TT                 161.2 mW                161.4 mW
Clock network power                     4.64 mW                 4.69 mW
Wire                                    383,791 um              387,914 um
Reserved tracks, Miller bound at SS     +24.3 ps                +23.6 ps
Reserved tracks, hold in the bound, FF  +11.3 ps                +10.6 ps
Router markers                          0                       0
======================================  ======================  ======================

The scan pins moved with the chains' end flops, and ``doc/frb_pins.csv`` was renewed by ``make pin-order``.
The placed and clock-tree netlists, spares included, were proved equal to the RTL with ``scan_en`` at 0.

Not met or not checked
======================

- The register skew at SS, 39.9 ps against 30 ps, pending.
- Crosstalk setup at SS per victim, worse than Run 29, and 8 glitches over the thresholds of the repair's buffers, pending.
- The repair of the glitches at the buffers' inputs was not built.
- The SLVT recovery of row K2 of the design review was tried on this layout and not built into the flow (record Run 32 gives its figures).
