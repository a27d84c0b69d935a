# Pukekohe-FRB

Pukekohe-FRB (`frb`) is the foveated tile binner of a standalone headset's GPU, one instance per eye.
It takes one primitive or configuration packet a cycle on a 96-bit valid/ready port at the west edge, clips each screen box against three nested rings of 32, 64 and 128-pixel bins around the gaze point, and appends the primitive's parent ID to the list of every bin that the box touches.
Five lanes and five list banks make up to five insertions a cycle, and four-entry chunks of the lists leave, two a cycle, on a 160-bit valid/ready port at the east edge.
The block is one flat level in ASAP7 at 1.0667 GHz, with about 41,000 standard cells and 20 SRAM macros.

![Routed layout of frb](doc/frb_layout.png)

*Routed layout of Run 08 (commit 2af3e1b), drawn from the final DEF by `make doc-picture`. Descriptor SRAMs sit at the west end of the north and south macro rows, the banks' register files east of them, and the logic fills the band between.*

## Status

The design is **signed off**: the whole sign-off run on the routed layout of Run 08 (commit 2af3e1b) ends `SIGNOFF PASS frb: 28 passed`, in both modes (`func` and `shift`) at SS, TT and FF, and every one of the project's own checks (`make checks`) passes on it.
No item is pending, so there is no `signoff/pending`.
RTL freeze is declared at commit e790190 (RTL unchanged since), with `NUM_BANKS` = 5 and a die of 217.296 x 135.810 um.

What the pass leaves out, from sign-off's own notes and the project's records (the run records Runs 06 to 08: Power-Grid Ends and Pass, and Reserved-Track Coupling):

- Sign-off's DRC samples 62 of the die's 308 windows a run; 22 further draws (`--seed` 2 to 23) all passed, and the 23 draws together covered 229 of the 308 windows, so 79 were never checked.
- Timing, power and drop through the 20 SRAM macros are estimates: their timing views are typical only, and their power is what their Liberty and the stated macro power give.
- The macros are black boxes in the GDS and the layout trace; ASAP7 has no LVS deck, so no device was extracted.
- Switching crosstalk from the GPU buses on the reserved M7 tracks is not analysed; only their grounded load is (setup -8.0 ps at SS, +7.7 ps left).
- The synthesized design has 40,771 standard cells, 18% under the planned 50,000, at the `NUM_BANKS` nearest to it (run record Run 01: First Synthesis and Sizing).
- Two control mutants survive, both shown equivalent in the specification's section on coverage and mutants.
- The die-area goal (29,511 um2 at most) stands in the sign-off configuration and is not yet part of the locked limits.

## Targets and results

The table compares each target of the specification with the latest measured figure, and names the run and commit that made it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Clock, func mode | 937.5 ps, setup at SS | +21.0 ps worst setup slack | Run 08, 2af3e1b |
| Hold | SS, TT and FF, both modes | +6.3 ps worst (FF) | Run 08, 2af3e1b |
| Throughput | 1.0 insertion a bank a cycle | 5.000 insertions a cycle at 5 banks | workload run, Run 08 |
| Latency without contention | 13 cycles at most | 12 cycles | latency run, Run 08 |
| Outline | 1.6:1, 52% starting utilization | 217.296 x 135.810 um die (29,511 um2), 52.15% at the floorplan, 59.73% at the end | Run 08, 2af3e1b |
| Standard cells | about 50,000 | 40,771 synthesized, 53,386 in the final netlist (see run record Run 01) | Run 08, 2af3e1b |
| SLVT share | 32% of cells at most | 4.52% | Run 08, 2af3e1b |
| Static IR drop | 3% per rail | 0.59% VDD, 0.86% VSS | Run 08, 2af3e1b |
| Power | none | 159.0 mW on the workload run, TT | Run 08, 2af3e1b |
| Clock tree | port skew 46.9 ps at most | port skew 17.1 ps; insertion 150 to 197 ps at SS | Run 08, 2af3e1b |
| Reserved M7 tracks | no signal wire on them | 0 shapes on or within spacing | Run 08, 2af3e1b |
| Scan | 8 chains, balanced within one flop | 8 chains of 1,693 to 1,694 flops, shifted clean | Run 08, 2af3e1b |
| Coverage | 90% of lines and branches | 99.6% lines, 99.4% branches | Run 08, 2af3e1b |
| Mutants | 85% of all, 70% of control | 100%, 90% | Run 08, 2af3e1b |

## Tools

The project needs the `signoff` command, which is its sign-off: only SIGNOFF PASS is signed off.
Synthesis, layout, simulation and equivalence run on the tools listed in [tools/README.rst](tools/README.rst), which also gives their versions and which step each runs.
Open tools do the rest: Verilator, OpenROAD (pictures), KLayout (GDS merge) and Python 3.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model, cases, lock, design, testbench, mutants, coverage, flow through placement, equivalence, early sign-off and floorplan checks |
| `make` | every result from the committed files: layout to GDS, the whole sign-off run, the project's checks, equivalence of the placed netlist, coupling timing and the bus report |
| `make synth` | synthesis at SS into `build/flow/1_synth` |
| `make final` | layout through routing, ECO, final DEF, netlist and GDS |
| `make signoff` | the whole sign-off run on the final layout |
| `make checks` | the project's own checks (reserved tracks, Vt mix, pins, utilization, clock tree, scan shift, reset, IR drop) |

Stages are redone when the content of their inputs changes.
`build/` holds every result and is never committed.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, design review, bus plan |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | reference model in Python |
| `tb/`, `tests/` | testbench, memory and clock-gate models, generated test cases |
| `constraints/` | SDC of the functional and scan-shift modes |
| `flow/` | layout stages and their settings |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and run records |
| `tools/` | tool-specific scripts, command lines and versions |
