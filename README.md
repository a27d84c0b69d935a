# Pukekohe-FRB

Pukekohe-FRB (`frb`) is the foveated tile binner of a standalone headset's GPU, one instance per eye.
It takes one primitive or configuration packet a cycle on a 96-bit valid/ready port at the west edge, clips each screen box against three nested rings of 32, 64 and 128-pixel bins around the gaze point, and appends the primitive's parent ID to the list of every bin that the box touches.
Five lanes and five list banks make up to five insertions a cycle, and four-entry chunks of the lists leave, two a cycle, on a 160-bit valid/ready port at the east edge.
The block is one flat level in ASAP7 at 1.0667 GHz, with about 41,000 standard cells as synthesized (79,000 placed, with the clock tree, scan, repair and hold buffers) and 20 SRAM macros.

![Floorplan of frb](doc/frb_layout.png)

*Floorplan of Run 24, the release run of release 1.2, drawn from its final DEF by `make doc-picture`: the lanes' descriptor SRAMs (L), the banks' state (S) and tail (T) register files numbered by lane and bank, the placed standard cells in grey, and the ports as ticks on the west (primitive), east (chunk) and south (clock, reset, scan) edges.*

## Status

Release 1.2 is **signed off, with its crosstalk analysis open at the calibrated factors**.
Run 24, its release run, was made from a clean checkout of commit 0df5bb6 with `make`, which ended in `SIGNOFF PASS frb: 29 passed`, and `signoff run signoff/frb.toml --release`, which ended in `SIGNOFF PASS frb: 29 passed` (record Run 24: Release 1.2 in `runs/`).
Both modes (`func` and `shift`) pass sign-off at SS, TT and FF, the locked outline goal is judged, and the project's own checks pass.
The project's crosstalk analysis (`make crosstalk`, specification, section 17) does not close at the factors that its SPICE cases ask for: setup at SS, hold in both modes and glitches on up to 80 nets stand as pending with their reasons in `checks/crosstalk/pending`, and so does one SPICE case whose speed-up the analysis cannot reach.
Sign-off itself has nothing pending, so there is no `signoff/pending`.
RTL freeze is at commit e790190 (RTL unchanged since), with `NUM_BANKS` = 5 and a die of 217.296 x 135.810 um.

Release 1.1 was Run 15, made from commit dfbf701 (record Run 15: Release 1.1), and release 1.0 was Run 10, made from commit 8920ca3 (record Run 10: Release 1.0).
Release 1.1 timed every coupling of the block as grounded; the crosstalk analysis reads its layout at -100.4 ps of setup and -59.4 ps of hold at SS even at factors 2 and 0 (review finding X1).
Release 1.0's memory timing was about 30% too fast at SS (review finding T1).

## Targets and results

The table compares each target of the specification, and further aims of the layout (crosstalk, bus crosstalk and router markers), with the figures of the release layout.

| Target | Limit | Measured (Run 24) |
|---|---|---|
| Clock, func mode | 937.5 ps, setup at SS | +41.2 ps worst setup slack (sign-off, couplings as ground) |
| Hold | SS, TT and FF, both modes | +11.0 ps worst (FF) |
| Crosstalk, setup | 0 or better at SS, section 17 | -299.9 ps at the calibrated factors 4.0 and -1.0, -63.4 ps at 2 and 0; pending |
| Crosstalk, hold | 0 or better at SS and FF, both modes | -156.9 ps (SS) to -51.9 ps (shift, FF) at the calibrated factors, +5.5 ps worst at 2 and 0; pending |
| Glitches | no net over its receiver's threshold | 43 nets at SS and 80 at FF over the raised bound, worst by 138.3 mV; pending |
| Memory timing | scaled from the typical view by the kit's cells | 1.58 late at SS on delays and setup checks, 0.67 early at FF |
| Memory read clocks | the tree's 60 ps slew | 33.2 to 36.4 ps at SS (flow's extraction) |
| Throughput | 1.0 insertion a bank a cycle | 5.000 insertions a cycle at 5 banks (workload run) |
| Latency without contention | 13 cycles at most | 12 cycles (latency run) |
| Outline | 1.6:1, 52% starting utilization, 29,511 um2 at most | 217.296 x 135.810 um die (29,511 um2), 67.9% at the end |
| Standard cells | about 50,000 | 40,823 synthesized, 79,126 placed without taps and fill, 20,792 of them hold buffers of the crosstalk ECO |
| SLVT share | 32% of cells at most | 10.58% |
| Static IR drop | 3% per rail | 0.59% VDD, 0.86% VSS |
| Power | none | 160.3 mW on the workload run, TT |
| Clock tree | port skew 46.9 ps at most | port skew 21.7 ps; mean arrival 248.8 ps at SS |
| Reserved M7 tracks | no signal wire on them | 0 shapes on or within spacing |
| Bus crosstalk | setup closed at Miller factor 2, hold with the ECO's 6 ps | +29.8 ps at factor 2 and +7.7 ps in the bound at SS; hold +11.3 ps in the bound at FF (flow's extraction) |
| Router markers | none | 0 |
| Scan | 8 chains, balanced within one flop | 8 chains of 1,693 to 1,694 flops, shifted clean |
| Coverage | 90% of lines and branches | 99.6% lines, 99.4% branches |
| Mutants | 85% of all, 70% of control | 100%, 90% |

## Release notes

Release 1.2 is commit 0df5bb6, recorded in Run 24: Release 1.2.
It contains the signed-off layout of Run 24 and the hand-off views that `make views` writes into `build/views` from it, as for release 1.1 (integration notes, section 10).
The pin order is committed as `doc/frb_pins.csv`.
The datasheet chapters are the specification, the interface specification, the integration notes, the bus plan and the design review, in `doc/`.

Since release 1.1 (Run 15, commit dfbf701):

- Crosstalk of the block's own nets is analysed (`make crosstalk`): couplings kept apart from ground, switching windows from the timer iterated to convergence in both modes at SS and FF, the GPU's bus wires among the aggressors, and a glitch bound on every quiet net at register, clock-gate, memory and port receivers against thresholds simulated on the kit's netlists (specification, section 17).
- SPICE cases from the layouts (`make crosstalk-calibration`) showed that factor 2 does not bound this block's crosstalk: effective factors of 3.06 on a clock leaf, 3.80 on a long net and beyond 5 on a weakly held net (Run 22), and 3.38, 3.78 and -0.73 on the release layout. The analysis's factors were raised to 4.0 late and -1.0 early, and the glitch bound by 1.1.
- The flow's repairs after the clock tree and on global routes time switching neighbours, and the ECO stage repairs on the analysis's parasitics at factors 2 and 0, in two rounds: hold in both modes, setup, and the drivers of glitching nets. Hold then closes in both modes at those factors, with 20,792 hold buffers, which take utilization from 62% after routing to 68%.
- Setup at SS stays short by the clock tree's own delta: about 70% of every clock net's wire capacitance is coupling, mostly crossings under 0.05 fF. Spacing rules on the whole tree (two and three times), a stronger tree with shorter leaves, clock wires kept off M6 and repair under the analysis were tried and did not close it (record Runs 16 to 23: Crosstalk Analysis and Closure).
- The ten moved memory clock gates are `ICGx8DC_ASAP7_75t_L`, whose pins see 33.2 to 36.4 ps of slew at SS, within the tree's 60 ps.
- The reserved-track bound is met with the ECO's 6 ps of hold margin (+11.3 ps at FF, against +5.2 ps in release 1.1), since the ECO now repairs hold on the crosstalk analysis's parasitics, which hold the bus wires at that bound.
- Sign-off's DRC samples 62 of the die's 308 windows a run. On this layout the sign-off run and four further draws (`--seed` 2 to 5) all passed and together covered 160 windows; the other 148 were never checked, and the record of Run 24 lists them.
- The RTL is unchanged, and the latency stays 12 cycles.

What stays open or unanalysed (each is written down in the records and the integration notes):

- Crosstalk at the calibrated factors: setup at SS, hold in both modes and glitches on 43 to 80 nets, pending in `checks/crosstalk/pending`. One SPICE case, a short hold net whose capacitance is almost all coupling, is sped up more than the analysis can model and is pending too; the calibration rests on five cases a layout, aligned together at their aggressors' fastest transitions.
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
| `make` | every result from the committed files: layout to GDS, the whole sign-off run, the project's checks with the crosstalk analysis and its SPICE cases, equivalence of the placed netlist, the Miller-factor coupling check, the bus report and the hand-off views |
| `make synth` | synthesis at SS into `build/flow/1_synth` |
| `make final` | layout through routing, ECO, final DEF, netlist and GDS |
| `make signoff` | the whole sign-off run on the final layout, then the project's checks |
| `make checks` | the project's own checks (reserved tracks, Vt mix, pins, utilization, clock tree, scan shift, reset, IR drop, crosstalk and its calibration) |
| `make crosstalk` | the crosstalk analysis of the final layout, in `build/crosstalk` |
| `make crosstalk-calibration` | the five SPICE cases of the analysed layout against the analysis |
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
