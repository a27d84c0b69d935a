.. ===========================================================================
.. 15_release_1_1.rst : the clean-checkout run of release 1.1
.. ===========================================================================

======================
Run 15: Release 1.1
======================

Run 15 is the release run of ``frb`` 1.1.
It rebuilt every result from a clean checkout of commit dfbf701, which carries the memories' corner factors derived from the kit's cells, the read clocks of the lane SRAMs and state macros taken from higher in the register tree, the scan pins kept clear of the clock pin, and the documents brought to them.
It ended ``SIGNOFF PASS`` in ``make`` and ``SIGNOFF PASS`` again in the release run of the sign-off command, with nothing open.

What was run
============

The commit was cloned into a new folder beside the project, so that the sign-off command compared the lock, and its ``build`` was linked to an empty folder.
``make`` then ran with its pinned 8 threads, followed by ``signoff run signoff/frb.toml --release`` and, since the command does not record figures in a release run, ``signoff run signoff/frb.toml --record`` in a run of its own.
Two further DRC draws ran beside the release run, which took it longer than it would alone.

===============================  ==========================================================
Step                             Result
===============================  ==========================================================
``make`` (every result)          exit 0 after 28 minutes 56 seconds, ``SIGNOFF PASS`` in its whole sign-off run
``signoff run --release``        exit 0 after 21 minutes 25 seconds, ``SIGNOFF PASS frb: 29 passed``, the report marked as a release
``signoff run --record``         a run of its own after the release run, which wrote the figures into ``runs/signoff.csv``
===============================  ==========================================================

The synthesized netlist, the placed DEF, the ECO database, the final DEF and netlists, the coupling report and the bus report came out byte-identical to those of the development build made from the same scripts, from which the documents took their figures.
Every view but the stream has the same SHA-256 as in the development build, and the stream differs only in the time stamps of its records, with identical geometry (KLayout's layout comparison).

Stages
======

The flow's stage summaries read as follows (ps; cell area with the macros, in um2).
The bound rows time late paths with the GPU bus wires at Miller factor 2 and early paths at factor 0, before the ECO.

=======  ======  =======  ======  ===========  ========  ==========  =========
Stage    Corner  WNS      TNS     Worst hold   Overflow  Router DRC  Area
=======  ======  =======  ======  ===========  ========  ==========  =========
cts      SS      +2.3     0       +12.8        --        --          16,959
cts      FF      +222.7   0       +5.1         --        --          16,959
global   SS      +6.9     0       +3.0         0         --          16,959
global   FF      +218.2   0       -4.6         0         --          16,959
route    SS      +17.7    0       +18.8        1         0           17,073
route    FF      +216.2   0       +4.7         1         0           17,073
bound    SS      -10.8    -22.4   +9.8         --        --          17,073
bound    FF      +205.7   0       -3.0         --        --          17,073
eco      SS      +20.4    0       +21.2        --        0           17,187
eco      FF      +211.5   0       +7.2         --        0           17,187
=======  ======  =======  ======  ===========  ========  ==========  =========

Synthesis gave 40,823 standard cells (7,039.87 um2, 6.5% SLVT).
After the tree, the ten read clock gates of the lane SRAMs and state macros were moved one buffer level up and sized to ``ICGx4_ASAP7_75t_L``, and the stitcher kept every scan pin 2 um or more from ``clk``.
The first global route ended with no overflow, and the incremental route after the repair left one gcell edge one track over its adjusted capacity, with free tracks; the detailed router ended with 0 markers and no clock net on M7.
Before its ECO the bound missed setup at SS by 10.8 ps at 3 endpoints and hold at FF by 3.0 ps at 5, so the ECO repaired both, with six Vt swaps for setup and 1,411 hold buffers.

Sign-off
========

The whole run in ``make`` ended as follows.

::

  SIGNOFF PASS frb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  lock          3 of 3 items passed
  slack         setup/func/SS +24.8 ps, u_dispatch.g_lane[2].u_lane.u_sram.u_macro/rd_out[23]
                to u_dispatch.g_lane[2].u_lane.out_bin[20]; hold/func/FF +6.6 ps
  ir            drop/VDD 0.61% (4.27 mV), drop/VSS 0.86% (5.99 mV), at most 3
  goals         insertions_per_bank_cycle 1.0, bench_latency_cycles 12, die_area_um2 29,511
  record        18 of 18 items passed
  drc           the deck ran on 62 of the die's 308 windows

The release run applied the release bars to the same build and ended with the same 29 passed checks and the same figures, its record check comparing them, within its 2% bar, with ``runs/signoff.csv`` of Run 12's development build.

::

  SIGNOFF PASS frb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

No item is pending, so there is no ``signoff/pending``.

Sign-off's endpoint table at SS, summed up by ``flow/path_classes.py``, gives the classes of the record Runs 11 to 14: Memory Corner Factors.

==========  =========  ==========  =======  ===============
Class       Endpoints  Worst (ps)  Missed   Within 50 ps
==========  =========  ==========  =======  ===============
(a) lane    55         +24.8       0        44
(b) state   6,920      +30.4       0        38
(c) other   22,543     +28.4       0        147
==========  =========  ==========  =======  ===============

The table gives the main figures.

=================================  =============================================
Figure                             Value
=================================  =============================================
setup slack, func, SS              +24.8 ps
hold slack, worst (FF)             +6.6 ps
mean clock arrival, SS, TT, FF     246.6, 181.2 and 144.2 ps
port skew, SS                      18.1 ps (at most 46.9)
clock slew, TT                     40.3 ps at the registers (at most 60)
memory read clock pins             230.0 to 248.5 ps at SS, slew 62 to 66 ps at
                                   SS and 41 to 45 ps at TT
placed cells, cell area            54,912 cells, 9,334.1 um2
utilization                        60.6% (sign-off, cells, taps and macros)
wire length                        365,125 um, 19,988 um on M7
power, workload run, TT            159.1 mW, of which 145.4 mW macros
static drop                        0.61% VDD, 0.86% VSS
coverage, mutants                  99.6% lines, 99.4% branches; 100% and 90%
=================================  =============================================

Project checks and reports
==========================

The project's own checks ran after the whole sign-off run, and every one passed.

::

  reserved_tracks: PASS 0 signal shapes on reserved M7 tracks (0 overlapping, 0 within spacing),
                   0 supply shapes (0 overlapping, 0 within spacing)
  vt_mix: PASS SLVT 3.81% of 54912 cells (at most 32%), flops all LVT, 1217 clock cells all LVT
  pins: PASS 279 pins on their edges and layers, 2 buses in bit order, 1.0 um clear of clk, 0 misses
  utilization: PASS 52.19% at the floorplan (plan 52 +/- 1%), 60.30% at the end (60.75% with taps)
  clock_tree: PASS slow insertion 235.0 to 292.6 ps, global skew 57.5 ps over 13584 clock pins
  clock_tree: PASS fast insertion 128.7 to 173.7 ps, global skew 45.0 ps over 13584 clock pins
  scan_shift: PASS 8 of 8 chains shift clean over 1950 cycles (lengths 1693 to 1694)
  reset_x: PASS no control output unknown in 202 cycles after 5 cycles of reset   (RTL and netlist)
  ir_drop: PASS worst 0.855% on VSS at sign-off (at most 3%), flow estimate 1.719%

The clock-tree check's global skew now includes the ten memory read clocks that are early by design.
The placed netlist was proved equal to the RTL with ``scan_en`` at 0.
The memories' corner factors matched the kit's Liberty (``make check-macro-factors``).
The reserved-coupling check passed with setup at SS of +6.5 ps at Miller factor 2 and +6.2 ps in the bound, and hold at FF of +5.2 ps in the bound, which is not judged and lies under the ECO's 6 ps hold margin.
The layout tool's own crosstalk setting, which times every coupling of the block at factor 2, reads -45.0 ps of setup at SS and -5.6 ps of hold at FF for the block alone (``make crosstalk-aim``, which judges nothing).

``make views`` wrote every view and read each back, with each Liberty model written in a session of its one corner and that corner's memory factors.
The abstract has 279 signal pins, 20 ``VDD`` and 20 ``VSS`` straps on M9, M1 to M6 closed, and 3,058 obstructions on M7 and 49 on M8, and the reserved-track check passed on it and on the DEF and failed, as it must, on the abstract with one track covered.
The stream was read back against the abstract (outline as the LEF, all 281 pins labelled), the netlist with each SPEF and SDC annotated every loaded net (169 drivers without a load unannotated), and the chain file matched the stitcher's record for all 13,549 flops.
In the test top the abstract and each model timed a register through ``prim_valid`` and from ``chunk_valid`` (and ``scan_in[0]``, ``scan_out[0]`` in shift mode).
With the test top's clock propagated, hold into ``prim_valid`` reads -17.1 ps at SS and -18.1 ps at FF, because that top has no tree to match the block's insertion delay, which the integration notes, section 3.2, explain.

DRC draws
=========

Sign-off's DRC runs the deck on 62 of the die's 308 windows, drawn by a seed.
Eight further draws (``signoff run --only drc --seed N``, N = 2 to 9, two at a time with 4 cores each) ran on the development build, whose stream has the same geometry as the release run's, from 12 to 21 minutes each.
Every draw passed, with no marker beyond those of the 14 rules that stock blocks break too, which sign-off does not judge.
Counted by the centre of each window's clipped stream on a grid of 22 by 14 windows over the die, the release run and the 8 draws together covered 196 of the 308 windows, and 112 were never checked.

What failed or went unchecked
=============================

Nothing failed.
Sign-off's DRC runs on 62 of the die's 308 windows a draw, and 112 windows of this layout were never checked (section on DRC draws).
Timing, power and drop through the macros are estimates: the timing is the typical view scaled by the spread of the kit's logic cells, and the power is the stated macro power.
The ten moved memory clock gates drive their pins with 62 to 66 ps of slew at SS, which sign-off does not judge at SS.
Crosstalk among the block's own nets is not analysed, and the Miller margin of the GPU buses at factor 2 is 6.5 ps.
The views' SPEF is the flow's extraction, the Liberty models hold no power, and the views' SDC carries the memories' stricter factors of all corners at once.
