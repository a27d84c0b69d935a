.. ===========================================================================
.. README.rst : table of layout and sizing runs of frb
.. ===========================================================================

=========
Run Table
=========

Each row is one run of the flow on the full design.
Timing is setup at SS in the functional mode, with the 5% derates and 28 ps of uncertainty.
The memories had 10% on their delays up to Run 10 and from Run 11 on carry the factors derived from the kit's cells (1.58 late at SS on their delays and setup checks).
Before the clock tree the clock is ideal, so hold figures at placement only show that nothing is grossly short.
Overflow is the global router's, counted in tracks after its last iteration.
Area is standard-cell area without taps and fill.
A dash marks a figure that the stage does not give.

====  ===========  ================  ==========  ========  =========  ========  ========  =====  ==========
Run   Commit       Stage reached     WNS (ps)    TNS (ns)  Hold (ps)  Overflow  DRC       Cells  Area (um2)
====  ===========  ================  ==========  ========  =========  ========  ========  =====  ==========
01    before       synthesis         --          --        --         --        --        49538  8153
02    before       placement         -111.1      -51.9     +2.7       1         --        50341  8219
03    0c0784e      placement         +32.4       0.0       +2.8       0         --        40819  7008
05    46963e8      sign-off          +21.3       0.0       -1.1       0         30        40771  9167
06    b7491e9      sign-off          +20.8       0.0       +6.3       0         14        40771  --
07    53f36cb      sign-off          --          --        --         0         14        40771  --
08    2af3e1b      sign-off, PASS    +21.0       0.0       +6.3       0         0         40771  9174
09    2bec4e6      sign-off, PASS    +24.0       0.0       +8.2       0         0         40771  9210
10    8920ca3      release, PASS     +24.0       0.0       +6.8       0         0         40771  9224
11    a412ba8      sign-off timing   +18.8       0.0       +6.4       0         --        40823  --
12    23ce0e1      sign-off, PASS    +32.5       0.0       +6.6       0         0         40823  9376
13    trial        sign-off timing   +33.4       0.0       +6.5       0         --        40823  --
14    trial        sign-off timing   +15.1       0.0       +6.4       0         --        40823  --
15    dfbf701      release, PASS     +24.8       0.0       +6.6       1         0         40823  9334
16    cc23c62      crosstalk         --          --        --         1         0         40823  9334
17    trial        crosstalk         --          --        --         0         0         40823  --
18    trial        crosstalk         --          --        --         0         0         40823  --
19    trial        crosstalk         --          --        --         0         0         40823  --
20    trial        crosstalk         --          --        --         0         0         40823  --
21    trial        crosstalk         --          --        --         0         0         40823  --
22    trial        crosstalk         --          --        --         0         0         40823  --
23    trial        crosstalk         --          --        --         0         0         40823  --
24    0df5bb6      release, PASS     +41.2       0.0       +11.0      0         0         40823  11405
25    trial        crosstalk         --          --        --         0         0         40823  --
26    trial        crosstalk         --          --        --         0         0         40823  --
27    a4a1442      sign-off, PASS    +10.3       0.0       +10.7      1         0         40823  11264
28    ea95f50      release, PASS     +11.1       0.0       +10.7      1         0         40823  11264
29    b6314b4      sign-off, PASS    +37.7       0.0       +11.9      0         0         40823  9252
30    d8efb49      release, PASS     +37.7       0.0       +11.9      0         0         40823  9252
31    21ef301      sign-off, PASS    +34.7       0.0       +11.3      0         0         40823  9513
32    de89622      sign-off, PASS    +34.7       0.0       +11.3      0         0         40511  9513
33    beb601f      release, PASS     +34.7       0.0       +11.3      0         0         40511  9513
34    0c62265      ECO, stopped      --          --        --         0         --        40823  --
35    7d37e62      sign-off, PASS    +41.1       0.0       +12.1      0         0         40823  9392
36    69b2c9f      sign-off, PASS    +41.1       0.0       +12.1      0         0         40511  9392
37    eebf750      release, PASS     +41.1       0.0       +12.1      0         0         40511  9392
====  ===========  ================  ==========  ========  =========  ========  ========  =====  ==========

Runs 01 and 02 used the RTL before the expander's final form, which was not committed.
Cells are the synthesized netlist's standard cells.
Run 06's area and Run 07's timing were not kept beyond their verdicts, whose only miss was the DRC rule V7.M7.EN.1; the build folder that held them was emptied by a restart of the machine before Run 08.
From Run 05 on the timing figures are sign-off's, hold is the worst over SS and FF, DRC counts the markers of sign-off's DRC check beyond a stock block's, and area includes the clock tree and repair buffers.
The flow's detailed router left 22 markers between back-to-back macros in Runs 05 to 08 and none from Run 09 on.
Run 15's overflow of 1 is the incremental global route's after the repair, one gcell edge one track over its adjusted capacity, and its detailed route ended with 0 markers.
Runs 11, 13 and 14 ran only sign-off's timing group, so they have no DRC count or sign-off area; Runs 13 and 14 were trials of uncommitted settings on commit 23ce0e1.
Run 10 on the new factors, which is no run of the flow, missed by 80.6 ps (record Runs 11 to 14).
Runs 16 to 23 were timed by the crosstalk analysis alone, and their figures are in their record; Run 16 is Run 15's layout rebuilt, and Runs 17 to 23 were trials on copies of the working tree, Run 21's taken to the routed layout only.
Run 24's cells are the synthesized netlist's; the layout places 79,126, of which 20,792 are the crosstalk ECO's hold buffers.
Run 25 is Run 24's layout timed by the per-victim crosstalk analysis, and Run 26 four clock trees built from one placement and timed by it before any ECO; their figures are in their record.
Run 27 is the development build of release 1.3 from the working tree of commit a4a1442; its overflow of 1 is the incremental global route's after the repair on global routes, and the layout places 77,700 cells, of which 21,296 are the crosstalk ECO's hold buffers.
Run 28's overflow of 1 is likewise the incremental global route's after the repair on global routes, and its layout places 77,698 cells, of which 21,293 are the crosstalk ECO's hold buffers.
Run 29 is the development build of release 1.4 from the working tree of commit b6314b4, its fourth attempt on Run 28's placement; its sign-off run was a record run, and its layout places 52,083 cells, of which 4,926 are hold cells. Its earlier attempts are in its record.
Run 30 rebuilt Run 29's layout from a clean checkout of commit d8efb49: its final DEF is the same file.
Run 31 is the development build of release 1.5's base from the working tree of commit 21ef301, with 60 spare clusters; its sign-off run failed the record check alone, on the new cell area, and a record run renewed the record; its layout places 54,920 cells, of which 840 are spares and 5,990 hold cells.
Run 32 is ECO 1 on Run 31's routed database in two attempts, the first from the working tree of commit de89622, whose sign-off figures the row gives, and the second with the flop's clock moved and its scan links and flag buffered; its cells are the patched netlist's synthesized count, and its layout places the same cells in the same places.
Run 33 rebuilt Runs 31 and 32 from a clean checkout of commit beb601f: both final DEFs are the same files, and the row gives ECO 1's figures.

Records
=======

The records below describe the runs that decided something.

- Run 01, First Synthesis and Sizing: the first synthesis of the whole design and the choice of ``NUM_BANKS``.
- Run 02, First Placement: the expander's long path and its fix.
- Run 03, Placement at 937.5 ps: placement of the committed RTL.
- Testbench Coverage Build: the coverage build's failure and the row-stage change.
- Run 05, First Routed Layout: the whole flow and the first whole sign-off run, its hold and DRC misses and their fixes.
- Reserved-Track Coupling: timing of Runs 06 and 08 with grounded wires on every reserved M7 track, then the Miller-factor bound of the GPU buses' switching, Run 08's miss, the ECO's repair against the bound, and Run 10's figures.
- Runs 06 to 08, Power-Grid Ends and Pass: the V7 enclosure markers at the ends of the power grid, their cause and fix, and the run that gave SIGNOFF PASS.
- Run 09, Macro Back Gaps: the router's 22 markers between back-to-back macros, the gap that removed them, and the clock nets held to their layers from the first global route.
- Run 10, Release 1.0: the clean-checkout run of ``make`` and of the sign-off command's release bars, with the hand-off views.
- Runs 11 to 14, Memory Corner Factors: the memories' factors derived from the kit's cells, Run 10's misses on them by class of path, and the four layouts that closed setup at SS, sizing alone and three ways of clocking the memories' reads earlier.
- Run 15, Release 1.1: the clean-checkout run of ``make`` and of the sign-off command's release bars, with the memories' corner factors, the read clocks moved up the tree and the scan pins clear of ``clk``, and its DRC draws.
- Runs 16 to 23, Crosstalk Analysis and Closure: the crosstalk analysis on Run 15's layout, the classes that carry it, the attempts on the clock tree, the coupling-aware repairs and the ECO under the analysis, and the SPICE cases that raised its factors.
- Run 24, Release 1.2: the clean-checkout run of ``make`` and of the sign-off command's release bars, with the crosstalk analysis and its pending classes, and its DRC draws.
- Runs 25 to 27, Crosstalk per Victim: the crosstalk delta per victim and the setup credit without its crosstalk part, release 1.2's layout under them, four clock trees, the development build of release 1.3 with the ECO on the new analysis, and its SPICE cases.
- Run 28, Release 1.3: the clean-checkout run of ``make`` and of the sign-off command's release bars, with the per-victim crosstalk analysis, its pending classes, the hold buffers by class, the SPICE calibration on the release layout and its DRC draws.
- Run 29, Release 1.4 Development: release 1.3's hold buffers classed by cause, the scan order by clock, tree C at a 15 ps aim, delay cells beside the capture pins, the glitch repair at the receivers, the crosstalk model's branch term from case05 and the calibration's budget, in four attempts.
- Run 30, Release 1.4: the clean-checkout run of ``make`` and of the sign-off command's release bars, with the hold cells by class before and after, the SPICE calibration on the release layout and its DRC draws.
- Run 31, Release 1.5 Base: the spare clusters, the register skew that the spare flops cost and the eight trees tried against it, the hold cells by stage, the crosstalk analysis with the glitch repair's buffers judged, and the SPICE calibration on its layout.
- Run 32, Release 1.5 ECO 1: the culled flag on 16 spare cells, the patched run failing on the base and passing on the ECO, the hold misses of the first layout and their fix, the paths of the patch, the frozen sign-off and the figures before and after.
- Run 33, Release 1.5: the clean-checkout run of ``make`` and of the sign-off command's release bars on the base and on ECO 1, and the DRC draws on the release layout.
- Run 34, Memory Hold under One Mode: the memories' hold checks scaled at SS under the flow's one-mode sessions, whose FF corner took the SS check and whose repairs ran past the hold-cell budget; stopped.
- Run 35, Release 1.6 Base: the flow's sessions with a mode for each corner, the new tree's skew, the hold cells by stage and end, the bin-state update behind its hold cells, the crosstalk analysis and the SPICE calibration.
- Run 36, Release 1.6 ECO 1: ECO 1 on the new base, its hold miss in the crosstalk analysis at the flop's D and the sixth spare buffer that closed it.
- Run 37, Release 1.6: the clean-checkout run of ``make`` on the base and ECO 1, and the SPICE calibration on the release layout.
