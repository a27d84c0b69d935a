# Pukekohe-FRB

Pukekohe-FRB (`frb`) is the foveated tile binner of a standalone headset's GPU, one instance per eye.
It takes one primitive or configuration packet a cycle on a 96-bit valid/ready port at the west edge, clips each screen box against three nested rings of 32, 64 and 128-pixel bins around the gaze point, and appends the primitive's parent ID to the list of every bin that the box touches.
Five lanes and five list banks make up to five insertions a cycle, and four-entry chunks of the lists leave, two a cycle, on a 160-bit valid/ready port at the east edge.
The block is one flat level in ASAP7 at 1.0667 GHz, with about 41,000 standard cells as synthesized (55,000 placed) and 20 SRAM macros.

![Floorplan of frb](doc/frb_layout.png)

*Floorplan of Run 15, the release run of release 1.1, drawn from its final DEF by `make doc-picture`: the lanes' descriptor SRAMs (L), the banks' state (S) and tail (T) register files numbered by lane and bank, the placed standard cells in grey, and the ports as ticks on the west (primitive), east (chunk) and south (clock, reset, scan) edges.*

## Status

Release 1.1 is **signed off**.
Run 15, its release run, was made from a clean checkout of commit dfbf701 with `make`, which ended in `SIGNOFF PASS frb: 29 passed`, and `signoff run signoff/frb.toml --release`, which ended in `SIGNOFF PASS frb: 29 passed`.
Both modes (`func` and `shift`) pass at SS, TT and FF with the memories timed on factors derived from the kit's cells, the locked outline goal is judged, every one of the project's own checks (`make checks`) passes, and nothing is pending, so there is no `signoff/pending`.
RTL freeze is at commit e790190 (RTL unchanged since), with `NUM_BANKS` = 5 and a die of 217.296 x 135.810 um.
The run record is Run 15: Release 1.1, in `runs/`.

Release 1.0 was Run 10, made from commit 8920ca3 (record Run 10: Release 1.0).
It is superseded: its memory timing was about 30% too fast at SS, and its layout misses setup by 80.6 ps on the factors of release 1.1 (review finding T1).

## Targets and results

The table compares each target of the specification, and two further aims of the layout (bus crosstalk and router markers), with the figures of the release run.

| Target | Limit | Measured (Run 15) |
|---|---|---|
| Clock, func mode | 937.5 ps, setup at SS | +24.8 ps worst setup slack |
| Hold | SS, TT and FF, both modes | +6.6 ps worst (FF) |
| Memory timing | scaled from the typical view by the kit's cells | 1.58 late at SS on delays and setup checks, 0.67 early at FF |
| Throughput | 1.0 insertion a bank a cycle | 5.000 insertions a cycle at 5 banks (workload run) |
| Latency without contention | 13 cycles at most | 12 cycles (latency run) |
| Outline | 1.6:1, 52% starting utilization, 29,511 um2 at most | 217.296 x 135.810 um die (29,511 um2), 52.19% at the floorplan, 60.30% at the end |
| Standard cells | about 50,000 | 40,823 synthesized, 54,912 placed without taps and fill (see run record Run 01) |
| SLVT share | 32% of cells at most | 3.81% |
| Static IR drop | 3% per rail | 0.61% VDD, 0.86% VSS |
| Power | none | 159.1 mW on the workload run, TT |
| Clock tree | port skew 46.9 ps at most | port skew 18.1 ps; mean arrival 246.6 ps at SS |
| Reserved M7 tracks | no signal wire on them | 0 shapes on or within spacing, in the DEF and the LEF |
| Bus crosstalk | setup closed at Miller factor 2 | +6.5 ps at factor 2, +6.2 ps in the bound, at SS (flow's extraction) |
| Router markers | none | 0 |
| Scan | 8 chains, balanced within one flop | 8 chains of 1,693 to 1,694 flops, shifted clean |
| Coverage | 90% of lines and branches | 99.6% lines, 99.4% branches |
| Mutants | 85% of all, 70% of control | 100%, 90% |

## Release notes

Release 1.1 is commit dfbf701, recorded in Run 15: Release 1.1.
It contains the signed-off layout of Run 15 and the hand-off views that `make views` writes into `build/views` from it: the GDS, a LEF abstract with every reserved M7 track open and the supply pins on the M9 straps, Liberty models of the functional mode at SS, TT and FF and of the shift mode at SS and FF, the SPEF at each of sign-off's extraction corners, the scan-inserted netlist with and without supply pins, a self-contained SDC for each mode, and the scan chains.
The pin order is committed as `doc/frb_pins.csv`.
The datasheet chapters are the specification, the interface specification, the integration notes, the bus plan and the design review, in `doc/`.

Since release 1.0 (Run 10, commit 8920ca3):

- The memories are timed with corner factors that `constraints/macro_factors.py` derives from the kit's LVT cells: 1.58 late at SS on their delays and setup checks, 0.67 early at FF on their delays, hold checks at the typical figure, 10% elsewhere (specification, section 9.1). Release 1.0 had 10% on their delays only.
- The lane SRAMs' clock gates and the state macros' read clock gates are moved one level up the register tree after it is built, so that these memories are no longer clocked after the registers that their read data feeds (specification, section 12). On the new factors, release 1.0's layout misses setup at SS by 80.6 ps; release 1.1 meets it with +24.8 ps, with SLVT at 3.81% (records Runs 11 to 14: Memory Corner Factors, and Run 15: Release 1.1).
- The GPU buses' Miller-factor margin is +6.5 ps at factor 2 and +6.2 ps in the bound, against +9.6 ps and +5.1 ps in release 1.0.
- Every scan pin stands at least 2 um from `clk`, and the pins check keeps every south pin at least 1 um from it. All 16 scan pins moved with the new chain ends (`doc/frb_pins.csv`); no other pin moved.
- The RTL is unchanged; no register was added after the lane SRAM or the state read, and the latency stays 12 cycles.

What stays open or unanalysed (each is written down in the records and the integration notes):

- Timing, power and drop through the 20 SRAM macros are estimates. Their timing is the typical view scaled by the spread of the kit's logic cells, not a characterisation of the memories, and their power is what their Liberty and the stated macro power give.
- The ten moved memory clock gates drive their pins with 62 to 66 ps of slew at SS and 41 to 45 ps at TT, within sign-off's 60 ps at TT but above the tree's 60 ps target at SS.
- Sign-off's DRC samples 62 of the die's 308 windows a run. On Run 15's layout the release run and 8 further draws (`--seed` 2 to 9) all passed and together covered 196 windows, so 112 were never checked.
- The macros are black boxes in the GDS, DRC and LVS. ASAP7 has no LVS deck, so no device was extracted.
- Crosstalk is bounded only for the GPU buses on the reserved tracks, with no timing windows and no glitch analysis. Crosstalk among the block's own nets is not analysed, and the layout tool's own setting, which times every coupling at factor 2, misses setup at SS on this layout (integration notes, section 9).
- Equivalence is proved with `scan_en` at 0 only, and the shift mode rests on the scan shift simulation. The switching of `scan_en` itself is not timed, because both modes hold it constant.
- The views' SPEF is the flow's extraction, with more wire capacitance than sign-off's, and the Liberty models hold no power. The views' SDC carries the memories' stricter factors of all corners at once.
- The block may be placed in R0 only (integration notes, section 2.2).
- The synthesized design has 40,823 standard cells, 18% under the planned 50,000, at the `NUM_BANKS` nearest to it (run record Run 01).
- Two control mutants survive, both shown equivalent in the specification's section on coverage and mutants.

## Tools

The project needs the `signoff` command, which is its sign-off: only SIGNOFF PASS is signed off.
Synthesis, layout, simulation and equivalence run on the tools listed in [tools/README.rst](tools/README.rst), which also gives their versions and which step each runs.
Open tools do the rest: Verilator, OpenROAD (pictures), KLayout (GDS merge, picture and views' read-back) and Python 3.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model, cases, lock, design, testbench, mutants, coverage, flow through placement, equivalence, early sign-off, floorplan checks and the memories' corner factors |
| `make` | every result from the committed files: layout to GDS, the whole sign-off run, the project's checks, equivalence of the placed netlist, the Miller-factor coupling check, the bus report and the hand-off views |
| `make synth` | synthesis at SS into `build/flow/1_synth` |
| `make final` | layout through routing, ECO, final DEF, netlist and GDS |
| `make signoff` | the whole sign-off run on the final layout, then the project's checks |
| `make checks` | the project's own checks (reserved tracks, Vt mix, pins, utilization, clock tree, scan shift, reset, IR drop) |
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
| `checks/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits |
| `runs/` | run table and run records |
| `tools/` | tool-specific scripts, command lines and versions |
