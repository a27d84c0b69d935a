.. ===========================================================================
.. 03_placement.rst : placement of frb at 937.5 ps
.. ===========================================================================

=============================
Run 03: Placement at 937.5 ps
=============================

The committed RTL (commit 0c0784e, row-stage change of commit e790190 aside) was synthesized and placed with 6 threads.
Synthesis gave 40,819 standard cells, 13,546 flip-flops, 210 clock gates and 5.6% SLVT cells.
The floorplan derived a core of 212.976 x 133.110 um and a die of 217.296 x 135.810 um, at 1.6000:1, with 51.97% starting utilization.
After placement the utilization was 57%.

The placed reports read as follows.

===============================  ==============
Figure                           Value
===============================  ==============
worst setup slack at SS          +32.4 ps
total negative slack             0.0 ns
worst hold slack (ideal clock)   +2.8 ps
global route overflow            0 tracks
standard cells, taps excluded    44,442
static drop, flow estimate, SS   1.10% VDD, 1.38% VSS
===============================  ==============

The worst path runs from the packer's bin-step register through the lane's column adder into the column register of lane 3 (830.5 ps of arrival against 863.0 ps required).
Next come the lanes' descriptor SRAM reads into their slot registers (+42 ps and up) and the row stage's queue read into the packer (+56 ps).
The drop figures are the flow's own estimate with vectorless activity and the macro powers of the specification added, not sign-off's.
Hold is judged only after the clock tree.
