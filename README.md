# Pukekohe-FRB

Pukekohe-FRB (`frb`) is the foveated tile binner of a standalone headset's GPU, one instance per eye.
It takes one primitive or configuration packet a cycle on a 96-bit valid/ready port at the west edge, clips each screen box against three nested rings of 32, 64 and 128-pixel bins around the gaze point, and appends the primitive's parent ID to the list of every bin that the box touches.
Five lanes and five list banks make up to five insertions a cycle, and four-entry chunks of the lists leave, two a cycle, on a 160-bit valid/ready port at the east edge.
The block is one flat level in ASAP7 at 1.0667 GHz, with about 41,000 standard cells as synthesized (52,000 placed, with the clock tree, scan, repair and hold cells) and 20 SRAM macros.

![Floorplan of frb](doc/frb_layout.png)

*Floorplan of Run 29, the development build of release 1.4, drawn from its final DEF by `make doc-picture`: the lanes' descriptor SRAMs (L), the banks' state (S) and tail (T) register files numbered by lane and bank, the placed standard cells in grey, and the ports as ticks on the west (primitive), east (chunk) and south (clock, reset, scan) edges.*

## Status

Release 1.4 is **signed off, with one class of its crosstalk analysis open**: setup at SS per victim.
Run 30, its release run, was made from a clean checkout of commit d8efb49 with `make`, which ended in `SIGNOFF PASS frb: 29 passed` with every project check passed, and `signoff run signoff/frb.toml --release`, which ended in `SIGNOFF PASS frb: 29 passed` (record Run 30: Release 1.4 in `runs/`). Its layout is that of Run 29, the development build with the same scripts, whose figures the documents give (record Run 29: Release 1.4 Development).
Both modes (`func` and `shift`) pass sign-off at SS, TT and FF, the locked outline goal is judged, and sign-off has nothing pending, so there is no `signoff/pending`.
Release 1.4 recovers area and power from release 1.3's hold buffers at their causes: the scan chains are ordered by clock behind the tree, the tree has short strong leaves and a register skew of 24.5 ps at SS, and hold is repaired with the kit's delay cells beside the capture pins. The layout holds 4,926 hold cells against 31,039 and ends at 60.3% utilization against 67.4%.
The project's crosstalk analysis (`make crosstalk`, specification, section 17) now adds a far branch's rise to late deltas, which SPICE showed the one-pole model missing. On it, hold closes at SS and FF in both modes and no net exceeds its glitch threshold; setup at SS misses by 85.4 ps as a bound (55.3 ps on the worst path enumerated), where release 1.3's layout reads 175.8 ps on the same model. The miss stands as pending with its reason in `checks/crosstalk/pending`.
RTL freeze is at commit e790190 (RTL unchanged since), with `NUM_BANKS` = 5 and a die of 217.296 x 135.810 um.

Release 1.3 was Run 28, made from commit ea95f50 (record Run 28: Release 1.3); release 1.2 was Run 24, from commit 0df5bb6, release 1.1 was Run 15, from commit dfbf701, and release 1.0 was Run 10, from commit 8920ca3.
Release 1.3 carried 31,039 hold buffers, three quarters of them on scan links between flops under different clock gates (review finding H1).
Release 1.2 judged crosstalk with one Miller factor on every coupling (4.0 late, -1.0 early), which read -299.9 ps of setup at SS, and it kept the crosstalk part of the common-path credit (review findings X2 and X3).
Release 1.1 timed every coupling of the block as grounded (review finding X1), and release 1.0's memory timing was about 30% too fast at SS (review finding T1).

## Targets and results

The table compares each target of the specification, and further aims of the layout (crosstalk, bus crosstalk, hold cells and router markers), with the figures of the development build of release 1.4 (Run 29), whose scripts are the release's.

| Target | Limit | Measured (Run 29) |
|---|---|---|
| Clock, func mode | 937.5 ps, setup at SS | +37.7 ps worst setup slack (sign-off, couplings as ground) |
| Hold | SS, TT and FF, both modes | +11.9 ps worst (FF) |
| Crosstalk, setup | 0 or better at SS, per victim, credit without crosstalk (section 17) | -85.4 ps, a bound over endpoints with more than 20 paths (-55.3 ps on the worst path enumerated, -38.8 ps with the whole credit); pending. Release 1.3's layout: -175.8 ps on the same model |
| Crosstalk, hold | 0 or better at SS and FF, both modes | +20.9 ps at SS (func), +21.1 ps (shift); +3.4 ps at FF in both modes |
| Glitches | no net over its receiver's threshold | none; least margin 1.5 mV at FF |
| Crosstalk, release 1.2's factors | for comparison | -271.6 ps setup at 4.0 and -1.0, -82.5 ps at 2 and 0 |
| Memory timing | scaled from the typical view by the kit's cells | 1.58 late at SS on delays and setup checks, 0.67 early at FF |
| Throughput | 1.0 insertion a bank a cycle | 5.000 insertions a cycle at 5 banks (workload run) |
| Latency without contention | 13 cycles at most | 12 cycles (latency run) |
| Outline | 1.6:1, 52% starting utilization, 29,511 um2 at most | 217.296 x 135.810 um die (29,511 um2) |
| Utilization at the end | 62% at most | 60.3% (release 1.3: 67.4%) |
| Standard cells | about 50,000 | 40,823 synthesized, 52,083 placed without taps and fill |
| Hold cells | 6,000 at most, the flow's and the ECO's | 4,926: 1,277 of the flow's repairs, 3,649 of the ECO's (release 1.3: 31,039) |
| Register skew | 30 ps at most at SS, memories apart | 24.5 ps at SS, 19.1 ps at FF (release 1.3: 54.2 and 35.8 ps on its routed layout) |
| Port skew | 46.9 ps at most | 9.0 ps; mean arrival 245.2 ps at SS |
| SLVT share | 32% of cells at most | 16.73% |
| Static IR drop | 3% per rail | 0.86% (VSS) |
| Power | none; a rise needs its reason | 161.2 mW on the workload run, TT (release 1.3: 160.3 mW); the clock network's stronger leaves add 1.57 mW, and the hold cells that went save 0.77 mW |
| Reserved M7 tracks | no signal wire on them | 0 shapes on or within spacing |
| Bus crosstalk | setup closed at Miller factor 2, hold with the ECO's 6 ps | +28.3 ps at factor 2 and +24.3 ps in the bound at SS; hold +11.3 ps in the bound at FF |
| Router markers | none | 0 |
| Scan | 8 chains, balanced within one flop, ordered by clock | 8 chains of 1,693 to 1,694 flops, shifted clean; 12,216 of 13,541 links within one leaf clock net |
| Coverage | 90% of lines and branches | 99.6% lines, 99.4% branches |
| Mutants | 85% of all, 70% of control | 100%, 90% |

## Release notes

Release 1.4 is commit d8efb49, recorded in Run 30: Release 1.4.
It contains the signed-off layout and the hand-off views that `make views` writes into `build/views` from it (integration notes, section 10).
The pin order is committed as `doc/frb_pins.csv`; the scan pins moved to their chains' new ends on the south edge, and every other pin is unchanged.
The datasheet chapters are the specification, the interface specification, the integration notes, the bus plan and the design review, in `doc/`.

Since release 1.3 (Run 28, commit ea95f50):

- `make hold-classes` classes every hold cell of a layout by the pins its chain ends at, the mode that asks for it and how its path's clocks relate, with the skew of the scan links and repaired pairs at FF (record Run 29).
- The scan chains are ordered again by clock once the tree is built, with the ports at the chains' ends; the clock-tree stage's netlist is proved equal to the RTL with `scan_en` at 0 (`make equiv-cts`) (specification, section 13; review finding H1).
- The clock tree is tree C of Run 26, leaves of BUFx8 and up at a 40 ps slew, built to a 15 ps aim; `make check-clock-tree` holds the register skew to 30 ps at SS and lists the memories' early clocks apart (section 12.1; H2).
- Hold repair uses the kit's delay cells on nets with one pin, moves each new hold cell beside its capture pin and pads no end that meets its margin (section 12.3; H3).
- The ECO runs three rounds and gives long glitching nets a driver at their receivers (section 17.4).
- The crosstalk model adds a far branch's rise to late deltas, found on case05; the SPICE decks set a current tolerance that cures case37's stall, and the calibration has a time budget and a core count (section 17.1; H4).
- `make drc-draws` runs sign-off's DRC on seeded draws until three in a row add no window.
- The RTL is unchanged, and the latency stays 12 cycles.

What stays open or unanalysed (each is written down in the records and the integration notes):

- Crosstalk per victim: setup at SS misses by 85.4 ps as a bound, pending in `checks/crosstalk/pending`.
- SPICE calibration on the release layout (record Run 30): 56 cases drawn, 55 simulated, 54 covered; case53 (a glitch, 1.02 times the bound) is pending as a `case:` row, and case50 failed in the simulator on a singular matrix and was not rerun, so `make crosstalk-calibration` ends in failure on this layout.
- Glitches are judged at register, clock-gate, memory and port inputs; the long wires that the ECO now ends at a buffer near the receiver are not judged at that buffer's input, and on release 1.3's layout two such wires were over a threshold found for it (specification, section 17.6).
- DRC: the sign-off run and 16 draws all passed and covered 217 of the die's 308 windows; the draws stopped before three in a row added no window, and 91 windows, most of them in the macro rows, were never checked (record Run 30).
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
| `bash .ci/run` | the test command: model, cases, lock, design, testbench, mutants, coverage, flow through placement, equivalence, early sign-off, floorplan checks, the memories' corner factors and the crosstalk checks' fail cases |
| `make` | every result from the committed files: layout to GDS, the whole sign-off run, the project's checks with the crosstalk analysis and the clock tree by level, equivalence of the placed and clock-tree netlists, the Miller-factor coupling check, the bus report and the hand-off views |
| `make synth` | synthesis at SS into `build/flow/1_synth` |
| `make final` | layout through routing, ECO, final DEF, netlist and GDS |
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
| `signoff/` | sign-off configuration, locked limits |
| `runs/` | run table and run records |
| `tools/` | tool-specific scripts, command lines and versions |
