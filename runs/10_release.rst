.. ===========================================================================
.. 10_release.rst : the clean-checkout run of release 1.0
.. ===========================================================================

======================
Run 10: Release 1.0
======================

Run 10 is the release run of ``frb`` 1.0.
It rebuilt every result from a clean checkout of commit 8920ca3, which carries the closure work (locked outline goal, back gaps between macros, Miller-factor bound of the GPU buses, floorplan picture) and the hand-off views, pin order, integration notes and bus plan.
It ended ``SIGNOFF PASS`` in ``make`` and ``SIGNOFF PASS`` again in the release run of the sign-off command, with nothing open.

What was run
============

The commit was cloned into a new folder beside the project, so that the sign-off command compared the lock, and its ``build`` was linked to an empty folder.
``make`` then ran with its pinned 8 threads, followed by ``signoff run signoff/frb.toml --release``.

===============================  ==========================================================
Step                             Result
===============================  ==========================================================
``make`` (every result)          exit 0 after 17 minutes 44 seconds, ``SIGNOFF PASS`` in its whole sign-off run
``signoff run --release``        exit 0 after 10 minutes 19 seconds, ``SIGNOFF PASS frb: 29 passed``, the report marked as a release
===============================  ==========================================================

The synthesized netlist, the ECO database and the final DEF came out byte-identical to those of the development build made from the same scripts before the commit, from which the bus plan, the integration notes and the Reserved-Track Coupling record took their figures.
The GDS differs only in the time stamps of its records, and its geometry is identical (KLayout's layout comparison).
The commit that records this run adds the pin order, summed up by interface, to the integration notes, and changes no input of the build.

Stages
======

The flow's stage summaries read as follows (ps; cell area with the macros, in um2).
The bound rows time late paths with the GPU bus wires at Miller factor 2 and early paths at factor 0, before the ECO.

=======  ======  =======  ======  ===========  ========  ==========  =========
Stage    Corner  WNS      TNS     Worst hold   Overflow  Router DRC  Area
=======  ======  =======  ======  ===========  ========  ==========  =========
cts      SS      +12.7    0       +19.3        --        --          16,852
cts      FF      +219.7   0       +6.3         --        --          16,852
global   SS      +14.3    0       +5.2         0         --          16,852
global   FF      +211.9   0       -8.8         0         --          16,852
route    SS      +15.2    0       +16.1        0         0           16,960
route    FF      +226.8   0       +3.1         0         0           16,960
bound    SS      +2.1     0       +6.4         --        --          16,960
bound    FF      +210.1   0       -3.1         --        --          16,960
eco      SS      +18.2    0       +22.2        --        0           17,077
eco      FF      +226.7   0       +7.3         --        0           17,077
=======  ======  =======  ======  ===========  ========  ==========  =========

Synthesis gave 40,771 standard cells (7,029.85 um2, 5.9% SLVT), the floorplan 493 rows of 3,944 sites with channels of 17.172 um north and 22.356 um south, and the route stage held 1,373 clock nets to M2 to M6, routed no clock net on M7, and ended with no overflow and 0 router markers.

Sign-off
========

The whole run in ``make`` ended as follows.

::

  SIGNOFF PASS frb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  lock          2 of 2 items passed
  slack         setup/func/SS +24.0 ps, u_dispatch.g_lane[2].u_lane.u_sram.u_macro/rd_out[24]
                to u_dispatch.g_lane[2].u_lane.out_bin[23]; hold/func/FF +6.8 ps
  ir            drop/VDD 0.59% (4.15 mV), drop/VSS 0.86% (5.99 mV), at most 3
  goals         insertions_per_bank_cycle 1.0, bench_latency_cycles 12, die_area_um2 29,511
  record        18 of 18 items passed
  drc           the deck ran on 62 of the die's 308 windows

The release run applied the release bars to the same build and ended with the same 29 passed checks and the same figures.

::

  SIGNOFF PASS frb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

No item is pending, so there is no ``signoff/pending``.
The record check compared the figures with ``runs/signoff.csv`` of Run 09, and all 18 lay within its 2% bar.

The table gives the main figures.

=================================  =============================================
Figure                             Value
=================================  =============================================
setup slack, func, SS              +24.0 ps
hold slack, worst (FF)             +6.8 ps
mean clock arrival, SS, TT, FF     235.6, 172.9 and 137.4 ps
port skew, SS                      22.8 ps (at most 46.9)
clock slew, TT                     39.6 ps (at most 60)
placed cells, cell area            53,999 cells, 9,224.1 um2
utilization                        60.2% (sign-off, cells, taps and macros)
wire length                        373,697 um, 20,984 um on M7
power, workload run, TT            159.1 mW, of which 145.4 mW macros
static drop                        0.59% VDD, 0.86% VSS
coverage, mutants                  99.6% lines, 99.4% branches; 100% and 90%
=================================  =============================================

Project checks and reports
==========================

The project's own checks ran after the whole sign-off run, and every one passed.

::

  reserved_tracks: PASS 0 signal shapes on reserved M7 tracks (0 overlapping, 0 within spacing),
                   0 supply shapes (0 overlapping, 0 within spacing)
  vt_mix: PASS SLVT 3.79% of 53999 cells (at most 32%), flops all LVT, 1372 clock cells all LVT
  pins: PASS 279 pins on their edges and layers, 2 buses in bit order, 0 misses
  utilization: PASS 52.15% at the floorplan (plan 52 +/- 1%), 59.91% at the end (60.36% with taps)
  clock_tree: PASS slow insertion 229.3 to 271.9 ps, global skew 42.6 ps over 13584 clock pins
  clock_tree: PASS fast insertion 131.6 to 158.6 ps, global skew 27.1 ps over 13584 clock pins
  scan_shift: PASS 8 of 8 chains shift clean over 1950 cycles (lengths 1693 to 1694)
  reset_x: PASS no control output unknown in 202 cycles after 5 cycles of reset   (RTL and netlist)
  ir_drop: PASS worst 0.855% on VSS at sign-off (at most 3%), flow estimate 1.600%

The placed netlist was proved equal to the RTL with ``scan_en`` at 0.
The reserved-coupling check passed with setup at SS of +9.6 ps at Miller factor 2 and +5.1 ps in the bound, and hold at FF of +6.4 ps in the bound (Reserved-Track Coupling record).
Its report and the bus report are identical, line for line, to those of the development build, so the bus plan's tables are this run's.

``make views`` wrote every view and read each back.
The abstract has 279 signal pins (130 on M4, 130 on M6, 19 on M5), 20 ``VDD`` and 20 ``VSS`` straps on M9, M1 to M6 closed, and 3,616 obstructions on M7 and 49 on M8, and the reserved-track check passed on it and on the DEF and failed, as it must, on the abstract with one track covered.
The stream was read back against the abstract (outline as the LEF, all 281 pins labelled), the netlist with each SPEF and SDC annotated every loaded net (169 drivers without a load unannotated), and the chain file matched the stitcher's record for all 13,549 flops.
In the test top the abstract and each model timed a register through ``prim_valid`` and from ``chunk_valid`` (and ``scan_in[0]``, ``scan_out[0]`` in shift mode).
With the test top's clock propagated, hold into ``prim_valid`` reads -1.9 ps at SS and -12.2 ps at FF, because that top has no tree to match the block's insertion delay, which the integration notes, section 3.2, explain.
Every view but the stream has the same SHA-256 as in the development build.

DRC draws
=========

Sign-off's DRC runs the deck on 62 of the die's 308 windows, drawn by a seed.
After the release run, 18 further draws (``signoff run --only drc --seed N``, N = 2 to 19, three at a time with 4 cores each) ran on the same build, from 11 to 13 minutes each.
Every draw passed, with no marker beyond those of the 12 to 14 rules that stock blocks break too, which sign-off does not judge.
Counted from the extents of the windows' clipped streams, the release run and the 18 draws together covered 223 of the 308 windows, and 85 were never checked.

What failed or went unchecked
=============================

Nothing failed.
Sign-off's DRC runs on 62 of the die's 308 windows a draw, and 85 windows of this layout were never checked (section on DRC draws).
Timing, power and drop through the macros rest on typical-only views and the stated macro power, so they are estimates.
Crosstalk among the block's own nets is not analysed, and the layout tool's blanket factor of 2 on every coupling reads -54.6 ps of setup at SS (Reserved-Track Coupling record).
The views' SPEF is the flow's extraction, and the Liberty models hold no power.
