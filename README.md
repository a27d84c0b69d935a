# Pukekohe-FRB

Pukekohe-FRB (`frb`) is the foveated tile binner of a standalone headset's GPU, one instance per eye.
It takes one primitive or configuration packet a cycle on a 96-bit valid/ready port at the west edge, clips each screen box against three nested rings of 32, 64 and 128-pixel bins around the gaze point, and appends the primitive's parent ID to the list of every bin that the box touches.
Five lanes and five list banks make up to five insertions a cycle, and four-entry chunks of the lists leave, two a cycle, on a 160-bit valid/ready port at the east edge.
The block is one flat level in ASAP7 at 1.0667 GHz, with about 41,000 standard cells as synthesized (55,000 placed, with the clock tree, scan, repair, hold and spare cells) and 20 SRAM macros.

![Floorplan of frb](doc/frb_layout.png)

*Floorplan of Run 35, the base of release 1.6, drawn from its final DEF by `make doc-picture`: the lanes' descriptor SRAMs (L), the banks' state (S) and tail (T) register files numbered by lane and bank, the placed standard cells (spares among them) in grey, and the ports as ticks on the west (primitive), east (chunk) and south (clock, reset, scan) edges. ECO 1 changes no cell of it.*

## Status

**Release 1.6 is not signed off.**
It is the release 1.5 design on new base layers, whose memories' hold checks are scaled at SS as their setup checks are (1.58 at SS, 1.10 at TT and FF), plus ECO 1, the metal-only change on spare cells that makes bit 43 of the trailer the culled flag (interface specification, section 6.3).
Sign-off passes on both: `signoff run signoff/frb.toml` ends `SIGNOFF PASS frb: 29 passed` and `signoff run signoff/frb_eco1.toml` ends `SIGNOFF PASS frb_eco1: 30 passed`, with cells added, removed, resized and moved all 0 (Run 35: Release 1.6 Base, Run 36: Release 1.6 ECO 1).
The project's own checks leave four misses, each in `signoff/pending` with its figure and cause, and the SPICE calibration also fails outright on one case that did not simulate; the design is signed off only when none is left:

| Row | Miss | Best figure, base (Run 35) | ECO 1 (Run 36) |
|---|---|---|---|
| `clock_tree` | register skew at SS, limit 30 ps | 30.4 ps | 30.4 ps |
| `crosstalk_setup` | setup at SS per victim, limit 0 | -68.3 ps (a bound; -44.6 ps on the worst path enumerated) | -67.9 ps |
| `crosstalk_glitch` | nets over the threshold of the glitch repair's buffers | 4 nets at FF, 1 at SS, worst margin -63.7 mV (`xtalk_net8283`) | the same nets, worst margin -63.5 mV |
| `crosstalk_calibration` | SPICE cases beyond the analysis | case51 and case53, glitches 27.8 and 121.0 mV above the bound; case04 did not simulate (singular matrix), a failed check | not run |

Each check reads its bound from `signoff/pending` and fails when a measurement is worse than its entry, when a miss has no entry and when an entry names no miss (specification, sections 15.5 and 16).
Release 1.5 (commit beb601f) was not signed off either: it carried these kinds of misses in files of the checks' own, and its memories' hold checks were not scaled at SS.
Release 1.6 is commit eebf750, recorded as Run 37: Release 1.6, a run of `make` from a clean checkout.
RTL freeze is at commit e790190 (the committed RTL is unchanged since; ECO 1's RTL change is the patch in `eco/`), with `NUM_BANKS` = 5 and a die of 217.296 x 135.810 um.

Release 1.5 was Run 33, from commit beb601f (record Run 33: Release 1.5); release 1.4 was Run 30, from commit d8efb49, release 1.3 was Run 28, from commit ea95f50, release 1.2 was Run 24, from commit 0df5bb6, release 1.1 was Run 15, from commit dfbf701, and release 1.0 was Run 10, from commit 8920ca3.
Release 1.5 timed the memories' 50 ps hold check unscaled at every corner, about 29 ps short of the kit's own scaling at SS.
Release 1.4 had no spare cells, so a late change of function would have needed new base layers (review finding K6).
Release 1.3 carried 31,039 hold buffers, three quarters of them on scan links between flops under different clock gates (review finding H1).
Release 1.2 judged crosstalk with one Miller factor on every coupling (4.0 late, -1.0 early), which read -299.9 ps of setup at SS, and it kept the crosstalk part of the common-path credit (review findings X2 and X3).
Release 1.1 timed every coupling of the block as grounded (review finding X1), and release 1.0's memory timing was about 30% too fast at SS (review finding T1).

## Targets and results

The table compares each target of the specification, and further aims of the layout (crosstalk, bus crosstalk, hold cells and router markers), with the figures of the development builds of release 1.6, the base (Run 35) and ECO 1 on it (Run 36), whose scripts are the release's. Where the two differ, the ECO's figure follows the base's.

| Target | Limit | Measured (Run 35, base; Run 36, ECO 1) |
|---|---|---|
| Clock, func mode | 937.5 ps, setup at SS | +41.1 ps worst setup slack (sign-off, couplings as ground), both (release 1.5: +34.7 ps) |
| Hold | SS, TT and FF, both modes | +12.1 ps worst (FF), both |
| Memory timing | scaled from the typical view by the kit's cells | 1.58 late at SS on delays, setup and hold checks, 0.67 early at FF, 1.10 on the hold checks at TT and FF |
| Bin-state update | setup at SS behind its hold cells | +36.4 ps worst (bank 3, three hold cells on the path) |
| Crosstalk, setup | 0 or better at SS, per victim, credit without crosstalk (section 17) | -68.3 ps, a bound over endpoints with more than 20 paths (-44.6 ps on the worst path enumerated); ECO 1: -67.9 ps; pending |
| Crosstalk, hold | 0 or better at SS and FF, both modes | +22.6 ps at SS (func), +23.7 ps (shift); +3.9 ps at FF in both modes; ECO 1: +23.2 ps at SS, +3.9 ps at FF |
| Glitches | no net over its receiver's threshold | 1 net at SS and 4 at FF, all at the inputs of the glitch repair's buffers, worst margin -63.7 mV; ECO 1: the same nets, worst margin -63.5 mV; pending |
| Crosstalk calibration | the analysis covers SPICE on every case | 53 of 54 cases ran on Run 35's layout, 51 covered; case51 and case53 (glitches) pending, case04 failed on a singular matrix |
| Throughput | 1.0 insertion a bank a cycle | 5.000 insertions a cycle at 5 banks (workload run) |
| Latency without contention | 13 cycles at most | 12 cycles (latency run) |
| Outline | 1.6:1, 52% starting utilization, 29,511 um2 at most | 217.296 x 135.810 um die (29,511 um2), unchanged by ECO 1 |
| Utilization at the end | 62% at most | 60.83% (release 1.5: 61.25%) |
| Standard cells | about 50,000 | 40,823 synthesized (ECO 1: 40,511), 53,375 placed without taps and fill, 840 of them spares |
| Spare cells | about 1% of the cell area, every site within 25 um of a cluster | 60 clusters, 92.7 um2; worst site 23.774 um; 763 spares free after ECO 1 |
| ECO 1, frozen | no cell added, removed, resized or moved; same base layers, pins, pin order, outline and ports | 0, 0, 0, 0; base layers, pins, pin order, outline and ports unchanged; 35 nets rerouted |
| Hold cells | 6,000 at most, the flow's and the ECO's | 4,517: 1,128 of the flow's repairs, 3,389 of the ECO's, 1,021 of them at memory pins (release 1.5: 5,990) |
| Register skew | 30 ps at most at SS, memories apart | 30.4 ps at SS, 17.9 ps at FF; ECO 1: 30.4 ps at SS; pending (release 1.5: 39.9 and 30.7 ps) |
| Port skew | 46.9 ps at most | 9.6 ps; mean arrival 257.2 ps at SS |
| SLVT share | 32% of cells at most | 9.42% (release 1.5: 12.76%) |
| Static IR drop | 3% per rail | 0.86% (VSS) |
| Power | none; a rise needs its reason | 161.5 mW on the workload run, TT, base and ECO 1 alike (release 1.5: 161.4 mW) |
| Reserved M7 tracks | no signal wire on them | 0 shapes on or within spacing |
| Bus crosstalk | setup closed at Miller factor 2, hold with the ECO's 6 ps | +37.0 ps at factor 2 and +34.6 ps in the bound at SS; hold +11.7 ps in the bound at FF |
| Router markers | none | 0 |
| Scan | 8 chains, balanced within one flop, ordered by clock | base: 8 chains of 1,693 to 1,694 flops; ECO 1: 2 of 1,693 and 6 of 1,694; both shifted clean |
| Coverage | 90% of lines and branches | 99.6% lines, 99.4% branches |
| Mutants | 85% of all, 70% of control | 100%, 90%; 20 of ECO 1's 21 mutants of the new logic caught, one listed as equivalent |

## Release notes

Release 1.6 is commit eebf750, recorded in Run 37: Release 1.6, the base layers of Run 35 and ECO 1 of Run 36 on them, made again from a clean checkout.
It ships ECO 1's layout and the hand-off views that `make eco1` writes into `build/eco1/views` from it (integration notes, section 10); the base's own views stay in `build/views`.
The pin order is committed as `doc/frb_pins.csv`; eleven scan pins moved along the south edge to their chains' new ends, and every other pin is unchanged.
The datasheet chapters are the specification, the interface specification, the integration notes, the bus plan and the design review, in `doc/`.

Since release 1.5 (Run 33, commit beb601f):

- The memories' hold checks are scaled at SS by 1.58, the factor of their setup checks, which also covers the kit's own rising-edge captures (median SS/TT hold ratio 1.478), and carry 1.10 at TT and FF; `make check-macro-factors-fails` shows the check failing on an SDC that keeps 1.00 at SS (specification, section 9.1).
- The layout's sessions time each corner under a mode of its own, so each corner is repaired against its own memory factors; under one mode the FF corner took the SS hold check, and the repairs of Run 34 had added 9,066 hold cells by the ECO's second round. The hand-off SDC keeps one mode and the stricter factor of each kind (integration notes, section 4).
- New base layers: the same RTL, floorplan and spare grid, with a new clock tree and new repairs (Run 35). ECO 1 runs on them by the same script, now with a sixth spare BUFx4 ahead of its flop's D, 17 spares in all (Run 36).
- The misses of the project's checks stand in `signoff/pending` under `clock_tree`, `crosstalk_setup`, `crosstalk_glitch` and `crosstalk_calibration`, each with its figures by design, and each check fails on a measurement worse than its entry, on a miss without an entry and on an entry that names no miss; `checks/clock_tree.pending` and `checks/crosstalk/pending` are gone.
- The interface specification states when the rate of `NUM_BANKS` insertions a cycle holds, with the bank queues' capacity, the state after an end of frame, and bit 45 of the trailer that a rejected configuration's frame ends with.
- The committed RTL, model, testbench and cases are unchanged, and the latency stays 12 cycles.

Scripts that the release's build does not run, and the commit at which they were last run:

- The SLVT recovery trial (`make vt`, `flow/vt*.tcl`) ran at commit beb601f on release 1.5's layout and was not taken; it was not run on the two-mode sessions.
- ECO 1's script and patch run in the build on every base, so none of ECO 1 stands outside it.

What stays open or unanalysed (each is written down in the records and the integration notes):

- The four rows of `signoff/pending`, with the figures of the Status table: the register skew at SS, the crosstalk setup at SS per victim, the glitches at the inputs of the glitch repair's buffers, and the SPICE calibration cases that the analysis does not cover.
- SPICE calibration: case04 of Run 35's layout stopped on a singular matrix at an internal node of an aggressor's `BUFx4` driver in its quiet run, so the calibration fails and that case has no figure; the cause was not analysed, and ECO 1's layout was not calibrated (record Run 35).
- DRC: the sign-off runs passed on both layouts; the draws of further windows were not run on release 1.6, so the windows that sign-off's own samples left out are unchecked (record Run 37).
- The register skew check and the hold classes judge the flow's extraction; sign-off holds the clock to its own limits.
- Hold repair has no higher-threshold buffer to use, since the design's libraries stop at LVT.
- Timing, power and drop through the 20 SRAM macros are estimates. Their timing is the typical view scaled by the spread of the kit's logic cells, and their power is what their Liberty and the stated macro power give.
- The macros are black boxes in the GDS, DRC and LVS. ASAP7 has no LVS deck, so no device was extracted.
- Equivalence is proved with `scan_en` at 0 only, and the shift mode rests on the scan shift simulation. The switching of `scan_en` itself is not timed, because both modes hold it constant.
- The views' SPEF is the flow's extraction, with more wire capacitance than sign-off's, and the Liberty models hold no power. The views' SDC carries the memories' stricter factors of all corners at once, the SS hold check included.
- The block may be placed in R0 only (integration notes, section 2.2).
- The synthesized design has 40,823 standard cells, 18% under the planned 50,000, at the `NUM_BANKS` nearest to it (run record Run 01).
- Two control mutants survive, both shown equivalent in the specification's section on coverage and mutants.

## Tools

The project needs the `signoff` command, which is its sign-off: only SIGNOFF PASS is signed off.
Synthesis, layout, simulation and equivalence run on the tools listed in [tools/README.rst](tools/README.rst), which also gives their versions and which step each runs.
Open tools do the rest: Verilator, OpenROAD (pictures), KLayout (GDS merge, picture and views' read-back), ngspice with the kit's compact model (crosstalk calibration and noise thresholds) and Python 3 with NumPy.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model, cases, lock, design, testbench, mutants, coverage, flow through placement, equivalence, early sign-off, floorplan checks, the memories' corner factors, the crosstalk checks' fail cases, and ECO 1's lock, design and testbench on its patched copy |
| `make` | every result from the committed files: layout to GDS, the whole sign-off run, the project's checks with the crosstalk analysis and the clock tree by level, equivalence of the placed and clock-tree netlists, the Miller-factor coupling check, the bus report, the hand-off views, the spare and scan-wire reports, and ECO 1 with its sign-off (`make eco1`) |
| `make synth` | synthesis at SS into `build/flow/1_synth` |
| `make final` | layout through routing, the layout's ECO (`make route-eco`), final DEF, netlist and GDS |
| `make eco` | ECO 1's patched copy of the RTL, model, testbench and cases in `build/eco/src`, its cases from the patched model and its netlist |
| `make eco1` | ECO 1 on the base's routed database, its GDS, sign-off with `signoff/frb_eco1.toml`, the project's checks, the coupling check, views, spare report and the patched culled run on both netlists, in `build/eco1` |
| `make eco1-fails` | ECO 1's script run with every NAND2 spare taken, which must stop before any change |
| `make eco-function`, `make eco-mutants`, `make eco-bench-base` | the patched copy's function checks, the mutants of the new logic, and the patched culled run on a netlist (`ECO_BASE_NETLIST`) |
| `make vt-stages`, `make vt` | SLVT cells by stage, and the Vt recovery trial beside the flow with `make vt-report` and `make check-vt-recover`, last run at commit beb601f and outside the build |
| `make signoff` | the whole sign-off run on the final layout, then the project's checks |
| `make checks` | the project's own checks (reserved tracks, Vt mix, pins, utilization, clock tree, scan shift, reset, IR drop, crosstalk and the clock tree by level) |
| `make clock-levels` | the clock nets' crosstalk deltas per tree level, with drivers, layers, widths and share of coupling |
| `make crosstalk` | the crosstalk analysis of the final layout, in `build/crosstalk` |
| `make crosstalk-calibration` | the SPICE cases of the analysed layout, drawn by the specification's rule, against the analysis (runs on its own, within a budget of 90 minutes on 6 cores) |
| `make hold-classes` | every hold cell of the final layout classed by end pins, asking mode and clocks, with skew histograms at FF |
| `make drc-draws` | sign-off's DRC on seeded draws of windows until three in a row add none |
| `make spares` | every spare cell of the final DEF (`SPARES_DEF`) with its state, area and leakage, the spare flops' clock power at TT, each site's distance to its nearest cluster and the free spares by region, in `build/spares`; fails when a site lies over 25 um from a cluster or a cluster lacks a cell of its mix |
| `make scan-wire` | the routed length of the nets that feed scan inputs, from the final DEF (`SCAN_WIRE_DEF`) |
| `make check-noise-thresholds` | fails while the noise thresholds differ from a new simulation of the kit's netlists (`make noise-thresholds` writes them, in about 15 minutes) |
| `make check-macro-factors` | fails while the memories' corner factors differ from those of the kit's Liberty (`make macro-factors` writes them) |
| `make reserved-coupling` | timing with the GPU buses on the reserved tracks at Miller factors 0, 1 and 2 |
| `make bus-report` | stations, layers and slack of the long buses |
| `make views` | the hand-off views in `build/views`, each read back |
| `make pin-order` | `doc/frb_pins.csv` from the final DEF |
| `make doc-picture` | `doc/frb_layout.png` from the final DEF |
| `python3 flow/path_classes.py build/signoff/frb` | sign-off's setup endpoints at SS summed up by class of path (lane SRAM, state macro, other) |

Stages are redone when the content of their inputs changes, and run at 8 threads unless `NUM_THREADS` says otherwise.
`build/` holds every result and is never committed.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, integration notes, bus plan, design review, pin order |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | reference model in Python |
| `tb/`, `tests/` | testbench, memory and clock-gate models, generated test cases, the views' test top |
| `constraints/` | SDC of the functional and scan-shift modes, the memories' corner factors and their generator |
| `flow/` | layout stages and their settings, the views |
| `checks/` | the project's own checks, the crosstalk analysis and its SPICE side in `checks/crosstalk` |
| `eco/` | ECO 1's patch of the RTL, model, testbench and case generator, the make include that builds its patched copy and netlist, and its checks |
| `signoff/` | sign-off configurations of the base and of ECO 1, locked limits |
| `runs/` | run table and run records |
| `tools/` | tool-specific scripts, command lines and versions |
