# Pukekohe-FRB

Pukekohe-FRB (`frb`) is the foveated tile binner of a standalone headset's GPU, one instance per eye.
It takes one primitive or configuration packet a cycle on a 96-bit valid/ready port at the west edge, clips each screen box against three nested rings of 32, 64 and 128-pixel bins around the gaze point, and appends the primitive's parent ID to the list of every bin that the box touches.
Five lanes and five list banks make up to five insertions a cycle, and four-entry chunks of the lists leave, two a cycle, on a 160-bit valid/ready port at the east edge.
The block is one flat level in ASAP7 at 1.0667 GHz, with about 41,000 standard cells as synthesized (55,000 placed, with the clock tree, scan, repair, hold and spare cells) and 20 SRAM macros.

![Floorplan of frb](doc/frb_layout.png)

*Floorplan of Run 31, the base of release 1.5, drawn from its final DEF by `make doc-picture`: the lanes' descriptor SRAMs (L), the banks' state (S) and tail (T) register files numbered by lane and bank, the placed standard cells (spares among them) in grey, and the ports as ticks on the west (primitive), east (chunk) and south (clock, reset, scan) edges. ECO 1 changes no cell of it.*

## Status

Release 1.5 is the release 1.4 design on **base layers with 60 spare-cell clusters, plus ECO 1**, a metal-only change on those spares that makes bit 43 of the trailer the culled flag (interface specification, section 6.3).
The base is signed off with `signoff run signoff/frb.toml` and ECO 1 with `signoff run signoff/frb_eco1.toml`, whose frozen table holds the base layers, pins, pin order, outline and ports of the base's final layout; ECO 1 adds, removes, resizes and moves no cell.
Both pass all 29 checks of sign-off (Run 31: Release 1.5 Base, and Run 32: Release 1.5 ECO 1, in `runs/`), and sign-off has nothing pending, so there is no `signoff/pending`.
Run 33, the release run, was made from a clean checkout of commit beb601f with `make`, which builds and signs off the base and ECO 1 and ended in `SIGNOFF PASS frb: 29 passed` and `SIGNOFF PASS frb_eco1: 30 passed` with every project check passed or pending, and `signoff run --release` on both configurations, which ended `SIGNOFF PASS` on each (record Run 33: Release 1.5 in `runs/`). Its layouts are those of the development builds, whose figures the documents give.
The project's checks leave three items open and pending with their reasons: the register skew at SS (39.9 ps against 30 ps, since the spare flops hang on the tree), crosstalk setup at SS per victim (-92.8 ps as a bound, -56.2 ps on the worst path) and 8 glitches at the inputs of the glitch repair's buffers, which release 1.5 judges for the first time.
RTL freeze is at commit e790190 (the committed RTL is unchanged since; ECO 1's RTL change is the patch in `eco/`), with `NUM_BANKS` = 5 and a die of 217.296 x 135.810 um.

Release 1.4 was Run 30, made from commit d8efb49 (record Run 30: Release 1.4); release 1.3 was Run 28, from commit ea95f50, release 1.2 was Run 24, from commit 0df5bb6, release 1.1 was Run 15, from commit dfbf701, and release 1.0 was Run 10, from commit 8920ca3.
Release 1.4 had no spare cells, so a late change of function would have needed new base layers (review finding K6).
Release 1.3 carried 31,039 hold buffers, three quarters of them on scan links between flops under different clock gates (review finding H1).
Release 1.2 judged crosstalk with one Miller factor on every coupling (4.0 late, -1.0 early), which read -299.9 ps of setup at SS, and it kept the crosstalk part of the common-path credit (review findings X2 and X3).
Release 1.1 timed every coupling of the block as grounded (review finding X1), and release 1.0's memory timing was about 30% too fast at SS (review finding T1).

## Targets and results

The table compares each target of the specification, and further aims of the layout (crosstalk, bus crosstalk, hold cells and router markers), with the figures of the development builds of release 1.5, the base (Run 31) and ECO 1 on it (Run 32), whose scripts are the release's. Where the two differ, the ECO's figure follows the base's.

| Target | Limit | Measured (Run 31, base; Run 32, ECO 1) |
|---|---|---|
| Clock, func mode | 937.5 ps, setup at SS | +34.7 ps worst setup slack (sign-off, couplings as ground), both |
| Hold | SS, TT and FF, both modes | +11.3 ps worst (FF), both |
| Crosstalk, setup | 0 or better at SS, per victim, credit without crosstalk (section 17) | -92.8 ps, a bound over endpoints with more than 20 paths (-56.2 ps on the worst path enumerated, also with the whole credit); pending. Run 29: -85.4 and -55.3 ps |
| Crosstalk, hold | 0 or better at SS and FF, both modes | +18.1 ps at SS (func), +22.0 ps (shift); +3.8 ps at FF in both modes |
| Glitches | no net over its receiver's threshold | 2 nets at SS and 6 at FF, all at the inputs of the glitch repair's buffers, judged from release 1.5 on; pending |
| Memory timing | scaled from the typical view by the kit's cells | 1.58 late at SS on delays and setup checks, 0.67 early at FF |
| Throughput | 1.0 insertion a bank a cycle | 5.000 insertions a cycle at 5 banks (workload run) |
| Latency without contention | 13 cycles at most | 12 cycles (latency run) |
| Outline | 1.6:1, 52% starting utilization, 29,511 um2 at most | 217.296 x 135.810 um die (29,511 um2), unchanged by ECO 1 |
| Utilization at the end | 62% at most | 61.25% (release 1.4: 60.3%) |
| Standard cells | about 50,000 | 40,823 synthesized (ECO 1: 40,511), 54,920 placed without taps and fill, 840 of them spares |
| Spare cells | about 1% of the cell area, every site within 25 um of a cluster | 60 clusters, 92.7 um2 (0.97%); worst site 23.774 um; 764 spares free after ECO 1 |
| ECO 1, frozen | no cell added, removed, resized or moved; same base layers, pins, pin order, outline and ports | 0, 0, 0, 0; base layers, pins, pin order, outline and ports unchanged; 33 nets changed |
| Hold cells | 6,000 at most, the flow's and the ECO's | 5,990: 1,330 of the flow's repairs, 4,660 of the ECO's (release 1.4: 4,926) |
| Register skew | 30 ps at most at SS, memories apart | 39.9 ps at SS, 30.7 ps at FF; pending (release 1.4: 24.5 and 19.1 ps) |
| Port skew | 46.9 ps at most | 10.9 ps; mean arrival 231.0 ps at SS |
| SLVT share | 32% of cells at most | 12.76% (release 1.4: 16.73%) |
| Static IR drop | 3% per rail | 0.86% (VSS) |
| Power | none; a rise needs its reason | 161.4 mW on the workload run, TT, base and ECO 1 alike (release 1.4: 161.2 mW); the spares leak 0.82 uW and their flops take 0.21 mW of clock power with the buffers that serve them alone |
| Reserved M7 tracks | no signal wire on them | 0 shapes on or within spacing |
| Bus crosstalk | setup closed at Miller factor 2, hold with the ECO's 6 ps | +31.1 ps at factor 2 and +23.6 ps in the bound at SS; hold +10.6 ps in the bound at FF |
| Router markers | none | 0 |
| Scan | 8 chains, balanced within one flop, ordered by clock | base: 8 chains of 1,693 to 1,694 flops; ECO 1: 2 of 1,693 and 6 of 1,694; both shifted clean |
| Coverage | 90% of lines and branches | 99.6% lines, 99.4% branches |
| Mutants | 85% of all, 70% of control | 100%, 90%; 20 of ECO 1's 21 mutants of the new logic caught, one listed as equivalent |

## Release notes

Release 1.5 is commit beb601f, recorded in Run 33: Release 1.5, the base layers of Run 31 and ECO 1 of Run 32 on them, made again from a clean checkout.
It ships ECO 1's layout and the hand-off views that `make eco1` writes into `build/eco1/views` from it (integration notes, section 10); the base's own views stay in `build/views`.
The pin order is committed as `doc/frb_pins.csv`; the scan pins moved to their chains' new ends on the south edge, and every other pin is unchanged.
The datasheet chapters are the specification, the interface specification, the integration notes, the bus plan and the design review, in `doc/`.

Since release 1.4 (Run 30, commit d8efb49):

- 60 spare clusters on a 10 by 6 grid, each three inverters, two NAND2, two NOR2, AOI21, OAI21, AOI22, XOR2, BUFx4, an SDFHx1 and a tie cell, placed once the placement is legal, with their inputs tied and the gates dont_touch; `make spares` reports them (specification, section 18; review finding K6).
- ECO 1, the culled flag in trailer bit 43: the patch in `eco/` (RTL, model, testbench and cases), `make eco` for the patched copy and its netlist, `flow/eco1.tcl` for the metal-only change on spares, and `signoff/frb_eco1.toml` with its frozen table and goals; CI runs the ECO's lock, design and testbench checks (section 18.6).
- The glitch bound judges the inputs of the cells that the glitch repair placed, with SPICE thresholds for every buffer and inverter of the kit (review finding K5).
- The SPICE cases start every driver at the level it holds and keep every node on a DC path, against release 1.4's singular matrix (review finding K1).
- `make scan-wire` measures the routed scan wire (K3).
- The scan enable tree keeps its buffers through the timing repair behind the tree, and the floorplan check leaves the spare flops out of the chains (review findings E1 and E9).
- The layout's ECO stage is `make route-eco`; `make eco` now builds ECO 1's patched copy.
- The committed RTL, model, testbench and cases are unchanged, and the latency stays 12 cycles.

What stays open or unanalysed (each is written down in the records and the integration notes):

- The register skew at SS is 39.9 ps against 30 ps, pending in `checks/clock_tree.pending`; with the spare flops among its sinks the tree builder made its upper levels one level shallower over part of the die, and eight ways of building or repairing the tree did not reach the limit (record Run 31; review finding K7).
- Crosstalk per victim: setup at SS misses by 92.8 ps as a bound, 7.4 ps worse than release 1.4, and 8 glitches at the inputs of the glitch repair's buffers exceed those cells' thresholds; both pending in `checks/crosstalk/pending`, and no repair against the buffers' inputs was built.
- ECO 1's layout reads setup at SS per victim 7.5 ps worse than the base's (-100.3 against -92.8 ps on Run 32's layout), since the router's pass over the changed nets moved wires of their neighbours, which were not held to their base wires (record Run 32).
- The SLVT share's rise of release 1.4 has its cause found, and a recovery of SLVT cells with slack to spare was built and measured on Run 31's layout but not taken into the release flow (review finding K2).
- SPICE calibration on the base's layout: 53 cases, none failed, 50 covered; case03, case49 and case52 stand as `case:` rows, and the calibration was not run again with them nor on ECO 1's layout (record Run 31).
- DRC: the sign-off runs and 7 draws on the release layout all passed and covered 182 of the die's 308 windows; the draws were stopped for time before three in a row added no window, and 126 windows, most of them in the macro rows, were never checked (record Run 33).
- The register skew check and the hold classes judge the flow's extraction; sign-off holds the clock to its own limits.
- Hold repair has no higher-threshold buffer to use, since the design's libraries stop at LVT.
- Timing, power and drop through the 20 SRAM macros are estimates. Their timing is the typical view scaled by the spread of the kit's logic cells, and their power is what their Liberty and the stated macro power give.
- The macros are black boxes in the GDS, DRC and LVS. ASAP7 has no LVS deck, so no device was extracted.
- Equivalence is proved with `scan_en` at 0 only, and the shift mode rests on the scan shift simulation. The switching of `scan_en` itself is not timed, because both modes hold it constant.
- The views' SPEF is the flow's extraction, with more wire capacitance than sign-off's, and the Liberty models hold no power. The views' SDC carries the memories' stricter factors of all corners at once.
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
| `make vt-stages`, `make vt` | SLVT cells by stage, and the Vt recovery trial beside the flow with `make vt-report` and `make check-vt-recover` |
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
