.. ===========================================================================
.. 05_first_routed.rst : first routed layout and whole sign-off run of frb
.. ===========================================================================

=============================
Run 05: First Routed Layout
=============================

The frozen RTL (commit e790190) was taken through every stage with 8 threads at commit 46963e8: synthesis, floorplan, power grid, scan swap, placement and stitching, clock tree, routing, ECO, the final DEF and the GDS merge.
The whole flow took under 5 minutes, and a repeat of the stages from the floorplan gave a byte-identical DEF.
Then the whole sign-off ran on it with 12 cores in 23 minutes.

The flow's stage summaries read as follows (ps; cell area in um2).

=======  ======  =======  ======  ===========  ========  ==========  =========
Stage    Corner  WNS      TNS     Worst hold   Overflow  Router DRC  Area
=======  ======  =======  ======  ===========  ========  ==========  =========
cts      SS      +2.8     0       +9.9         --        --          16,917
cts      FF      +221.1   0       +5.7         --        --          16,917
route    SS      +16.5    0       +9.7         0         22          16,917
route    FF      +224.9   0       -3.4         0         22          16,917
eco      SS      +16.5    0       +13.8        --        22          17,019
eco      FF      +224.9   0       +7.0         --        22          17,019
=======  ======  =======  ======  ===========  ========  ==========  =========

The 22 router markers lie between the obstructions of abutting macros.
Sign-off's own routing check, run afresh on the DEF, reports none.

Sign-off ended SIGNOFF FAIL with 26 checks passed and three failed.

::

  FAIL  slack   hold/func/SS: -0.001147 ns, prim_data[69] to u_input_port.g_entry[1].stored[69]$_DFF_P_/D;
                1 of 29518 endpoints miss
  FAIL  drc     rule/V7.M7.EN.1: 30 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
                at (137.94, 1.57) in frb_top, (136.59, 1.57) in frb_top ... ; stock blocks have none
  ERROR record  runs/signoff.csv has no row for frb: run once with --record, and commit it

The hold miss was hidden from the flow.
The port budgets count from the register nearest the mean clock arrival, and the flow chose that register when it read the constraints before extraction.
It chose an input-port register in a late branch of the tree, so the input paths looked about 15 ps better than in sign-off.
Sign-off took a bank register as the reference, whose clock arrives 52 ps before the failing input register's.
The ECO stage now reads the budgets again after extraction, as sign-off does, and repairs hold up to a margin of 6 ps, which covers the 3 ps by which sign-off's extraction still reads these paths worse.

The DRC markers all lie on the lowest M8 strap, at y = 1.57 um, where the M7 straps end at the core's edge.
The lowest M8 strap reached below the core, so the M7-M8 vias of its lowest row had no M7 beyond them.
The M8 straps now start 1 um higher, fully over the M7 straps.
Sign-off samples the DRC windows of a die this size, so the 30 markers stand for the whole lowest strap.

The passing checks gave these figures.

=================================  =====================================
Figure                             Value
=================================  =====================================
setup slack, func, SS              +21.3 ps
hold slack, func, FF               +0.5 ps
clock latency, skew, slew          247 ps, 42 ps, 42.2 ps (SS)
port skew                          17 ps
placed cells                       53,283
utilization                        60.0%
power (workload, TT)               159.0 mW, of which 145.4 mW macros
static drop                        0.89% (6.2 mV)
coverage                           99.6% lines, 99.4% branches
mutants caught                     100% of all, 90% of control
wire length                        371,450 um, 22,465 um on M7
=================================  =====================================

Timing through the memories rests on their typical-only views and is an estimate.
