.. ===========================================================================
.. 09_macro_back_gaps.rst : router markers between back-to-back macros
.. ===========================================================================

=============================
Run 09: Macro Back Gaps
=============================

Runs 05 to 08 ended detailed routing with 22 markers, all between the obstructions of two macros that stand back to back.
Sign-off's routing check, run afresh on the DEF, reported none, but a block handed over with router markers would be questioned at integration, and the same abutment would flag again in the GPU's own router runs.
Run 09 gives each back-to-back pair a gap of the metal spacing rule and routes with no marker.

The markers
===========

The router's report of Run 08 held 22 entries of one kind, three lines each.

::

  violation type: Metal Spacing
          srcs: inst:g_bank\[0\].u_bank.u_tail0.u_macro inst:g_bank\[0\].u_bank.u_tail1.u_macro
          bbox = (86.9300, 99.3600) - (86.9400, 132.9600) on Layer M1
  violation type: Metal Spacing
          srcs: inst:u_dispatch.g_lane\[3\].u_lane.u_sram.u_macro inst:u_dispatch.g_lane\[4\].u_lane.u_sram.u_macro
          bbox = (58.0840, 2.1600) - (58.1040, 44.1600) on Layer M4

Seven pairs of register files gave one marker each on M1, M2 and M3, and the pair of descriptor SRAMs of lanes 3 and 4 gave one on M4.
The register files' M4 obstruction stops 0.1 um inside their outline, so no pair of them marks on M4.

The cause
=========

The floorplan placed a back-to-back neighbour at the next site after the macro's east edge.
Neither macro is a whole number of 0.054 um sites wide (the register file is 8.36 um, 154.8 sites, and the SRAM 16.72 um, 309.6 sites), so the round-up left 10 nm between two register files and 20 nm between two SRAMs.
Both macros obstruct M1 to M3 over their whole outline, and the SRAM M4 as well.
The technology LEF asks 18 nm on M1 to M3, and its M4 spacing table asks 72 nm beside a shape wider than 25 nm, which every obstruction is.
So the 10 nm gaps broke M1 to M3, and the 20 nm gap between the SRAMs broke M4 only.

The fix
=======

``MACRO_BACK_SPACING`` (0.072 um, the widest of these rules) is now added after each macro that has a back-to-back neighbour east of it, before the round-up to the site grid.
The gaps come out at 0.118 um between register files and 0.074 um where an SRAM is involved, and they are taken from the channels.

The floorplan check reads the macros' obstructions and each layer's widest spacing (the plain rule or the last entry of its spacing table) from the LEFs, and fails on any back-to-back pair whose obstructions on a common layer stand closer.
Run on Run 08's placed DEF it failed with 22 findings, the same pairs and layers as the router's 22 markers.

::

  FAIL macros g_bank\[0\].u_bank.u_tail0.u_macro and g_bank\[0\].u_bank.u_tail1.u_macro stand back to back
       with their M1 obstructions 0.010 um apart, under the 0.018 um that M1 asks
  FAIL macros u_dispatch.g_lane\[3\].u_lane.u_sram.u_macro and u_dispatch.g_lane\[4\].u_lane.u_sram.u_macro
       stand back to back with their M4 obstructions 0.020 um apart, under the 0.072 um that M4 asks

On Run 09 it reports ``9 back-to-back macro pairs keep their obstructions at least 0.074 um apart``, and its failing run in CI moves lane 4's SRAM one site west and expects the M4 finding above.

The clock layers
================

The first route with the gaps stopped in its repair step.
The global router had routed 30 clock leaves on M7, and the step that routes them again on M2 to M6, incrementally, left an overflow.

::

  [INFO GRT-0752] Incremental routing of 542 nets left an overflow of 48. Rerouting them with the nets
                  around the congestion, in up to 3 passes.
  [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.

The overflow lay in the channel between the SRAMs of lanes 2 and 3, at x = 33.6 to 35.9 um and y = 40.5 to 42.2 um, near the top of the SRAMs' pin edges.
The route script then failed on the router's note of overflow already in memory (GRT-1276), which it did not read, and stopped as it must for a line it cannot read.
The router's clock layer range binds only clock nets that reach no register or macro clock pin, so the leaves took M7 in the first route.
The route stage now holds every clock net to M2 to M6 before its first global route, through the layout tool's own per-net layer range, so the router resolves the congestion with every net in view.
A trial of the global route alone on the same clock-tree database gave no overflow and no clock net on M7 with the hook, against the 4 tracks above without it.
The route script also reads GRT-1276 as overflow now, and still checks that no clock net keeps a guide on M7.

Run 09
======

The flow ran with 8 threads at commit 2bec4e6, from the floorplan to the GDS, and the whole sign-off then ran with 8 cores and ``--record``.
Its stage summaries read as follows (ps; cell area with the macros, in um2).

=======  ======  =======  ======  ===========  ========  ==========  =========
Stage    Corner  WNS      TNS     Worst hold   Overflow  Router DRC  Area
=======  ======  =======  ======  ===========  ========  ==========  =========
cts      SS      +12.7    0       +19.3        --        --          16,852
cts      FF      +219.7   0       +6.3         --        --          16,852
global   SS      +14.3    0       +5.2         0         --          16,852
global   FF      +211.9   0       -8.8         0         --          16,852
route    SS      +15.2    0       +16.1        0         0           16,960
route    FF      +226.8   0       +3.1         0         0           16,960
eco      SS      +15.2    0       +22.3        --        0           17,062
eco      FF      +226.7   0       +9.0         --        0           17,062
=======  ======  =======  ======  ===========  ========  ==========  =========

The hold misses at global route were repaired before detailed routing, as in earlier runs.
The router noted 3 further violations among cells, supplies, fill and blockages that it does not count (DRT-9916, first a metal spacing on M5), where Run 08 had 310.
The router's checker, run afresh on the ECO database with 4 threads (``drt::check_drc``), reported 0 violations.

The table compares Run 08 with Run 09.

==================================  ====================  ====================
Figure                              Run 08 (2af3e1b)      Run 09 (2bec4e6)
==================================  ====================  ====================
router markers                      22                    0
channels, north and south           17.280 and 22.464 um  17.172 and 22.356 um
global-route overflow               0                     0
setup slack, func, SS (sign-off)    +21.0 ps              +24.0 ps
hold slack, worst (sign-off, FF)    +6.3 ps               +8.2 ps
standard-cell area (sign-off)       9,174.4 um2           9,209.7 um2
wire length (sign-off)              371,621 um            373,334 um
power (workload, TT)                159.0 mW              159.1 mW
static drop, VDD and VSS            0.59% and 0.86%       0.59% and 0.86%
SLVT share                          4.52%                 3.79%
utilization at the end              59.73%                59.86%
==================================  ====================  ====================

Sign-off ended ``SIGNOFF PASS frb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``, with the locked outline goal judged (``die_area_um2`` = 29,511), and every one of the project's own checks passed.
The worst setup path moved to the descriptor SRAM of lane 2 into the lane's output register (``rd_out[24]`` to ``out_bin[23]``), and the worst hold path lies in the expander's packer at FF.

What was not checked
====================

Sign-off's DRC ran on 62 of the die's 308 windows, and no further draws were made on this layout.
The 3 violations that the router noted and did not count were not looked at one by one, since its checker run afresh found none.
