.. ===========================================================================
.. 07_power_grid_ends.rst : the V7 enclosure markers and the signed-off run
.. ===========================================================================

========================================
Runs 06 to 08: Power-Grid Ends and Pass
========================================

After Run 05 the only sign-off miss left in the layout was the deck's rule V7.M7.EN.1, the enclosure of the M7-M8 vias of the power grid by M7.
Three runs moved the ends of the grid's straps until the rule held, and the third gave ``SIGNOFF PASS``.
Each ran the flow with 8 threads and then the whole sign-off with 12 cores, alone on the machine.

The runs
========

====  =======  ===============================================  ===================================
Run   Commit   Grid change                                      V7.M7.EN.1 markers
====  =======  ===============================================  ===================================
05    46963e8  M8 offset 1.0 um                                 30, on the lowest M8 strap (y = 1.57)
06    b7491e9  M8 offset 2.0 um                                 14, on the highest M8 strap
07    53f36cb  M8 offset 1.6 um                                 14, at y = 133.33, x = 109 to 115 um
08    2af3e1b  M7 straps run to the block's edge, offset 1.6    0
====  =======  ===============================================  ===================================

The cause
=========

The grid builder ends each M7 strap at the outer edge of the last M8 strap of the strap's own net.
VDD and VSS straps alternate on M8, so at each end of the block one net's M7 straps stopped exactly at the outer edge of that net's end M8 strap.
The end row of V7 cuts under that M8 strap then had no M7 beyond them on one side, and the rule asks for 11 nm of enclosure on two opposite sides.
Moving the M8 straps, as Runs 06 and 07 did, only moved the failing end from one net to the other, since the rule follows the builder's cut of the M7 strap and not the position of the M8 strap.
With ``-extend_to_boundary`` on the M7 stripes (commit 2af3e1b) the M7 straps run from y = 0 to 135.81 um in the final DEF, past the end M8 straps, whose outer edges lie at 2.15 and 133.35 um.

Run 08
======

The flow ran from synthesis to the GDS in about 15 minutes on a build folder emptied by a restart of the machine, and the whole sign-off then took 14 minutes of its own clock (847 s to its last group).
Its stage summaries read as follows (ps; cell area in um2).

=======  ======  =======  ======  ===========  ========  ==========  =========
Stage    Corner  WNS      TNS     Worst hold   Overflow  Router DRC  Area
=======  ======  =======  ======  ===========  ========  ==========  =========
cts      SS      +2.8     0       +9.9         --        --          16,917
cts      FF      +221.1   0       +5.7         --        --          16,917
route    SS      +15.8    0       -2.2         0         22          16,917
route    FF      +230.8   0       -3.6         0         22          16,917
eco      SS      +15.8    0       +20.1        --        22          17,027
eco      FF      +230.8   0       +6.7         --        22          17,027
=======  ======  =======  ======  ===========  ========  ==========  =========

The flow's area includes the 20 macros (7,724.6 um2); sign-off's standard-cell area is 9,174.4 um2.
The 22 router markers lie between the obstructions of abutting macros, as in Run 05; sign-off's routing check, run afresh on the DEF, reports none.

Sign-off ended as follows.

::

  SIGNOFF PASS frb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  setup/func/SS   +21.0 ps  g_bank[2].u_bank.u_state.u_macro/rdata_out[31] to g_bank[2].u_bank.g_store[2].u_store_gate.u_icg/ENA
  hold/func/SS    +20.7 ps  g_bank[2].u_bank.g_store[3].stored[42] to g_bank[2].u_bank.head_entry[23] (SI)
  setup/func/TT  +175.0 ps  chunk_ready to u_gather.u_skid_gate1.u_icg/ENA
  hold/func/TT    +13.1 ps
  setup/func/FF  +233.2 ps
  hold/func/FF     +6.3 ps  g_bank[4].u_bank.g_store[14].stored[30] to g_bank[4].u_bank.g_store[14].stored[46] (SI)
  setup/shift/SS +3035 ps   hold/shift/SS +20.7 ps   hold/shift/FF +6.3 ps
  drc            0 markers beyond a stock block's; the deck ran on 62 of the die's 308 windows
  ir             VDD 0.59%, VSS 0.86% (6.02 mV), at most 3%
  power          159.0 mW on the workload run, func, TT (macros by their Liberty and stated power)
  clocks         port skew 17.1 ps (SS), clock slew 42.2 ps (TT)
  coverage       99.6% of lines, 99.4% of branches
  mutants        100% of all, 90% of control

The figures that the run wrote to ``runs/signoff.csv`` with ``--record`` are committed with it.

What the pass leaves out
========================

These come from sign-off's own notes on Run 08 and stand as written.

- DRC was sampled: the deck ran on 62 of the die's 308 windows.
  Other draws are in the next section.
- Paths through the memories are estimates, because the memories' timing views are typical only.
- Power and drop count the memories only by their Liberty and their stated power.
- Switching activity comes from a run without cell delays, so glitch power is left out.
- The memories are black boxes in the GDS and in the layout-versus-schematic trace, and ASAP7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted.
- Equivalence was proven with ``scan_en`` at 0 only; the shift mode is checked by the scan shift simulation of the project's checks.

Further DRC draws
=================

Sign-off's DRC check ran 22 more times on the GDS of Run 08, alone, with ``--only drc --seed N`` for N = 2 to 23, 4 cores each and an output folder each.
Every draw passed, with no marker beyond those of the 14 rules that stock blocks break too, which sign-off does not judge.
Each draw again took 62 windows.
Counted by the centre of each window's clipped shapes on the 22 by 14 grid of windows, the 23 draws together covered 229 of the 308 windows, so 79 windows were never checked.
The draws are not uniform: after 14 draws the union was 209 windows, and the last nine added 20.
DRC of the whole die therefore remains unchecked in those 79 windows.
