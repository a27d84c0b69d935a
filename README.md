# Pukekohe-FRB

Pukekohe-FRB (`frb`) is the foveated tile binner of a standalone headset's GPU, one instance per eye.
It takes one primitive or configuration packet a cycle on a 96-bit valid/ready port at the west edge, clips each screen box against three nested rings of 32, 64 and 128-pixel bins around the gaze point, and appends the primitive's parent ID to the list of every bin that the box touches.
Five lanes and five list banks make up to five insertions a cycle, and four-entry chunks of the lists leave, two a cycle, on a 160-bit valid/ready port at the east edge.
The block is one flat level in ASAP7 at 1.0667 GHz, with about 41,000 standard cells as synthesized (78,000 placed, with the clock tree, scan, repair and hold buffers) and 20 SRAM macros.

![Floorplan of frb](doc/frb_layout.png)

*Floorplan of Run 28, the release run of release 1.3, drawn from its final DEF by `make doc-picture`: the lanes' descriptor SRAMs (L), the banks' state (S) and tail (T) register files numbered by lane and bank, the placed standard cells in grey, and the ports as ticks on the west (primitive), east (chunk) and south (clock, reset, scan) edges.*

## Status

Release 1.3 is **signed off, with three classes of its crosstalk analysis open**.
Run 28, its release run, was made from a clean checkout of commit ea95f50 with `make`, which ended in `SIGNOFF PASS frb: 29 passed`, and `signoff run signoff/frb.toml --release`, which ended in `SIGNOFF PASS frb: 29 passed` (record Run 28: Release 1.3 in `runs/`).
Both modes (`func` and `shift`) pass sign-off at SS, TT and FF, the locked outline goal is judged, and the project's own checks pass.
The project's crosstalk analysis (`make crosstalk`, specification, section 17) now works out a delta for each victim and takes the crosstalk part out of the setup credit. On it, setup at SS misses by 106.6 ps, hold at FF by 14.4 ps on nine memory write-data pins, and five nets exceed their glitch thresholds. These three classes stand as pending with their reasons in `checks/crosstalk/pending`.
Its SPICE calibration (`make crosstalk-calibration`, run on its own after `make`) covered 49 of the 51 cases that simulated; two cases that the model falls short of by up to 16% stand pending, and one case timed out, so the calibration run itself ends in failure on this layout (record Run 28).
Sign-off itself has nothing pending, so there is no `signoff/pending`.
RTL freeze is at commit e790190 (RTL unchanged since), with `NUM_BANKS` = 5 and a die of 217.296 x 135.810 um.

Release 1.2 was Run 24, made from commit 0df5bb6 (record Run 24: Release 1.2); release 1.1 was Run 15, from commit dfbf701, and release 1.0 was Run 10, from commit 8920ca3.
Release 1.2 judged crosstalk with one Miller factor on every coupling (4.0 late, -1.0 early), which read -299.9 ps of setup at SS, and it kept the crosstalk part of the common-path credit (review findings X2 and X3).
Release 1.1 timed every coupling of the block as grounded (review finding X1), and release 1.0's memory timing was about 30% too fast at SS (review finding T1).

## Targets and results

The table compares each target of the specification, and further aims of the layout (crosstalk, bus crosstalk and router markers), with the figures of the release layout.

| Target | Limit | Measured (Run 28) |
|---|---|---|
| Clock, func mode | 937.5 ps, setup at SS | +11.1 ps worst setup slack (sign-off, couplings as ground) |
| Hold | SS, TT and FF, both modes | +10.7 ps worst (FF) |
| Crosstalk, setup | 0 or better at SS, per victim, credit without crosstalk (section 17) | -106.6 ps, a bound over endpoints with more than 20 paths (-67.2 ps on the worst path enumerated, -52.2 ps with the whole credit); pending |
| Crosstalk, hold | 0 or better at SS and FF, both modes | +15.0 ps at SS (func), +24.8 ps (shift); -14.4 ps at FF on 9 memory write-data pins in both modes; pending |
| Glitches | no net over its receiver's threshold | 1 net at SS and 4 at FF, worst by 61.7 mV; pending |
| Crosstalk, release 1.2's factors | for comparison | -301.7 ps setup at 4.0 and -1.0, -77.0 ps at 2 and 0 |
| Memory timing | scaled from the typical view by the kit's cells | 1.58 late at SS on delays and setup checks, 0.67 early at FF |
| Throughput | 1.0 insertion a bank a cycle | 5.000 insertions a cycle at 5 banks (workload run) |
| Latency without contention | 13 cycles at most | 12 cycles (latency run) |
| Outline | 1.6:1, 52% starting utilization, 29,511 um2 at most | 217.296 x 135.810 um die (29,511 um2), 67.4% at the end |
| Standard cells | about 50,000 | 40,823 synthesized, 77,698 placed without taps and fill, 21,293 of them hold buffers of the crosstalk ECO |
| SLVT share | 32% of cells at most | 9.74% |
| Static IR drop | 3% per rail | 0.86% (VSS) |
| Power | none | 160.3 mW on the workload run, TT |
| Clock tree | port skew 46.9 ps at most | port skew 23.7 ps; mean arrival 248.5 ps at SS |
| Reserved M7 tracks | no signal wire on them | 0 shapes on or within spacing |
| Bus crosstalk | setup closed at Miller factor 2, hold with the ECO's 6 ps | +8.2 ps at factor 2 and +6.4 ps in the bound at SS; hold +10.7 ps in the bound at FF |
| Router markers | none | 0 |
| Scan | 8 chains, balanced within one flop | 8 chains of 1,693 to 1,694 flops, shifted clean |
| Coverage | 90% of lines and branches | 99.6% lines, 99.4% branches |
| Mutants | 85% of all, 70% of control | 100%, 90% |

## Release notes

Release 1.3 is commit ea95f50, recorded in Run 28: Release 1.3.
It contains the signed-off layout of Run 28 and the hand-off views that `make views` writes into `build/views` from it (integration notes, section 10).
The pin order is committed as `doc/frb_pins.csv`, unchanged.
The datasheet chapters are the specification, the interface specification, the integration notes, the bus plan and the design review, in `doc/`.

Since release 1.2 (Run 24, commit 0df5bb6):

- Crosstalk delay is worked out per victim and edge, from the victim's driver, wire and couplings and each aggressor's transition inside its window, in place of one factor on every coupling; speed-ups are no longer clipped at zero capacitance (specification, section 17.1; review finding X3).
- Setup is credited only with the common clock path's on-chip-variation part; same-edge hold keeps the whole credit, and the crosstalk report shows the worst path's credit split (review finding X2).
- Glitch pulses add only where their aggressors' windows overlap (review finding X5).
- `make crosstalk-calibration` draws 52 SPICE cases from the layout by a written rule (at least 40 asked), with each aggressor inside its window, and compares the per-victim and uniform figures with SPICE's (specification, section 17.2).
- `make clock-levels` reports the clock nets' deltas per tree level with each level's drivers, layers, widths and share of coupling.
- The layout tool's coupling-aware setting serves setup repair only, so the routed layout reaches the ECO without hold buffers inserted against a blanket factor. The ECO repairs on the per-victim view, first sizing up or buffering the drivers of 2,304 victims with more than 25 ps of late delta and of 45 glitching nets, and then mends setup with the bus wires at the reserved-track bound. It inserted 21,293 hold buffers, three quarters of them on scan-chain connections (review finding X4).
- Four clock trees were timed per victim before the ECO (record Runs 25 to 27: Crosstalk per Victim); the best, with short strong leaves, was not built into this release.
- Sign-off's DRC samples 62 of the die's 308 windows a run. On this layout the sign-off run and 19 further draws (`--seed` 2 to 20) all passed and together covered 222 windows; the other 86 were never checked, and the record of Run 28 lists them.
- The RTL is unchanged, and the latency stays 12 cycles.

What stays open or unanalysed (each is written down in the records and the integration notes):

- Crosstalk per victim: setup at SS, hold at FF on nine lane-memory write-data pins, and glitches on five nets, pending in `checks/crosstalk/pending` with their best figures.
- SPICE calibration: the model falls short on case05 (a setup delta, 1.16 times) and case50 (`net2449`'s glitch at FF, 1.11 times), pending as `case:` rows; case37 timed out in the simulator and was not run again.
- DRC: 86 of the 308 windows were never checked, and the draws stopped before three in a row added no window.
- 21,293 hold buffers of the ECO, more than the 2,000 the plan aimed at, on scan-chain connections and other short paths from weak scan-flop outputs; tree C, which halved hold at SS before the ECO, was not built.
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
| `make` | every result from the committed files: layout to GDS, the whole sign-off run, the project's checks with the crosstalk analysis and the clock tree by level, equivalence of the placed netlist, the Miller-factor coupling check, the bus report and the hand-off views |
| `make synth` | synthesis at SS into `build/flow/1_synth` |
| `make final` | layout through routing, ECO, final DEF, netlist and GDS |
| `make signoff` | the whole sign-off run on the final layout, then the project's checks |
| `make checks` | the project's own checks (reserved tracks, Vt mix, pins, utilization, clock tree, scan shift, reset, IR drop, crosstalk and the clock tree by level) |
| `make clock-levels` | the clock nets' crosstalk deltas per tree level, with drivers, layers, widths and share of coupling |
| `make crosstalk` | the crosstalk analysis of the final layout, in `build/crosstalk` |
| `make crosstalk-calibration` | the SPICE cases of the analysed layout, drawn by the specification's rule, against the analysis (runs on its own, about an hour on 12 cores) |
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
