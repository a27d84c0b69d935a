.. ===========================================================================
.. 35_release_1_6_base.rst : base layers with the memories' SS hold scaled
.. ===========================================================================

==================================
Run 35: Release 1.6 Base
==================================

Run 35 is the development build of release 1.6's base at commit 7d37e62, on the same RTL, floorplan, placement and spare grid as release 1.5.
The memories' hold checks are scaled at SS by 1.58 and by 1.10 at TT and FF (Pukekohe-FRB Specification, section 9.1), and each corner of the layout's sessions is timed under a mode of its own, after Run 34 showed what one mode for both corners costs.
Synthesis, floorplan, power grid and placement were taken from Run 34, whose inputs are the same, and every stage from the clock tree on was built again.
The release run (Run 37) made the same layout from a clean checkout.

Clock tree
==========

Under two modes the tree builder gives the same placement a tree of 1,681 buffers where release 1.5's had 1,654.
``make check-clock-tree`` reads it on the final layout as follows.

=======================  ======================  ======================
Figure                   Run 31 (release 1.5)    Run 35
=======================  ======================  ======================
Registers' clocks, SS    237.9 to 277.7 ps       274.7 to 305.1 ps
Register skew, SS        39.9 ps                 30.4 ps
Register skew, FF        30.7 ps                 17.9 ps
Clock network power, SS  --                      5.24 mW
=======================  ======================  ======================

The skew is 0.4 ps over its limit of 30 ps and stands as pending in the row ``clock_tree`` of ``signoff/pending``; no further tree was tried on this placement.

Hold cells
==========

``flow/hold_classes.py`` on the final netlist classes each hold cell by the stage that placed it and the pins that its chain ends at.

===========================  =======  =====  =====  =====  =====
End pins                     flow     eco 1  eco 2  eco 3  total
===========================  =======  =====  =====  =====  =====
scan input only              72       808    63     57     1,000
scan input and other pins    1        7      1      0      9
memory pin                   639      337    35     10     1,021
register data                299      1,335  154    28     1,816
output port                  0        8      3      0      11
other logic                  117      492    40     11     660
all                          1,128    2,987  296    106    4,517
===========================  =======  =====  =====  =====  =====

Release 1.5's base held 5,990, of which 1,330 came from the flow and 4,660 from the ECO, against the budget of 6,000 (Pukekohe-FRB Specification, section 12.3).

Bin-state update
================

The update from each state macro's read port to its own write pins, timed at SS in a two-mode session on the final database and the ECO's extraction, reads as follows.

=====  ==============  =============  ==================
Bank   Worst end       Setup at SS    Hold cells on it
=====  ==============  =============  ==================
0      wdata_in[63]    +107.7 ps      0
1      wdata_in[53]    +117.8 ps      0
2      wdata_in[24]    +87.6 ps       2
3      wdata_in[31]    +36.4 ps       3
4      wdata_in[21]    +48.3 ps       3
=====  ==============  =============  ==================

Bank 3's path passes an ``HB2xp67``, an ``HB1xp67`` and a ``BUFx2`` of the repair (114.7 ps at SS) before ``wdata_in[31]``, whose own hold slack is +111.5 ps at SS and +40.0 ps at FF, so the cells serve another end behind the same driver.
The session's figures were read by hand in a script that is not committed; sign-off's setup of +41.1 ps at SS covers every one of these ends.

Crosstalk
=========

``make crosstalk`` on the final layout reads, in ps:

==========  ======  ===========  ===========
Session     Check   Run 31       Run 35
==========  ======  ===========  ===========
func SS     setup   -92.8        -68.3
func SS     worst   -56.2        -44.6
            path
func SS     hold    +18.1        +22.6
func FF     hold    +3.8         +3.9
shift FF    hold    +3.8         +3.9
all         glitch  2 at SS,     1 at SS,
                    6 at FF      4 at FF
==========  ======  ===========  ===========

Every glitch over its threshold is at the input of a buffer or inverter that the ECO's glitch repair put at a receiver, the worst 63.7 mV over it at FF on ``xtalk_net8283``.
The setup bound and the glitching nets stand as entries of the rows ``crosstalk_setup`` and ``crosstalk_glitch``.

SPICE calibration
=================

``make crosstalk-calibration`` on this layout's analysis drew 54 cases and simulated them on 6 cores in 2,681 s, within its budget of 5,400 s.
Case04 failed: ngspice met a singular matrix at an internal node of a ``BUFx4`` that drives an aggressor, in the run with the aggressors quiet, so the case has no figure, and the cause was not analysed.
Of the 53 that ran, 51 were covered, and two glitch cases were not:

=======  ======  ======  ===============  ==========  ========  ========
Case     Check   Corner  Net              Driver      SPICE     Analysis
=======  ======  ======  ===============  ==========  ========  ========
case51   glitch  SS      xtalk_net8287    BUFx5       0.4409 V  0.4131 V
case53   glitch  FF      _17583_          OR2x6       0.6173 V  0.4963 V
=======  ======  ======  ===============  ==========  ========  ========

Both nets end at a buffer of the glitch repair and are over its threshold already; the one-pole bound spreads the couplings over the whole net and the wire's far end rises above it (Pukekohe-FRB Specification, section 17.6).
They stand as entries of the row ``crosstalk_calibration`` with SPICE's excess, 27.8 mV and 121.0 mV.
The case folder of this calibration was removed by a later rerun of the crosstalk sessions in the same build, so its figures rest on the calibration's log; the calibration of Run 37 repeats it on the release layout.

Results
=======

``signoff run signoff/frb.toml`` ended ``SIGNOFF PASS frb: 29 passed``.

======================================  ======================  ======================
Figure                                  Run 31                  Run 35
======================================  ======================  ======================
Setup at SS (sign-off)                  +34.7 ps                +41.1 ps
Hold at FF (sign-off)                   +11.3 ps                +12.1 ps
Placed cells, without taps and fill     54,920                  53,375
Cell area                               9,512.5 um2             9,392.4 um2
Utilization at the end                  61.25%                  60.83%
Port skew                               10.9 ps                 9.6 ps
SLVT share                              12.76%                  9.42% of 53,375 cells
Static drop, VSS                        0.86%                   0.86%
Power, workload run, TT                 161.4 mW                161.5 mW
Wire                                    387,914 um              389,913 um
Reserved tracks, factor 2 at SS         --                      +37.0 ps
Reserved tracks, Miller bound at SS     +23.6 ps                +34.6 ps
Reserved tracks, hold in the bound, FF  +10.6 ps                +11.7 ps
Router markers                          0                       0
======================================  ======================  ======================

The chains end at other flops than release 1.5's, so eleven scan pins moved along the south edge, and ``doc/frb_pins.csv`` was written again.

Not done
========

- The tree was not tried again against the skew's 0.4 ps over its limit.
- Case04's singular matrix was not analysed, and no glitch repair was built for the nets at the repair's buffers.
- The DRC draws of further windows were not run on this layout.
