.. ===========================================================================
.. 06_reserved_coupling.rst : timing with grounded wires on reserved tracks
.. ===========================================================================

========================
Reserved-Track Coupling
========================

Every third M7 track of the block is left empty for the GPU buses that cross it, and in the GPU each of these tracks holds a wire.
The block's own extraction sees the tracks empty, so every M7 net beside one has more capacitance in the chip than at sign-off (finding S3 of the Pukekohe-FRB Design Review).
This run extracts the routed block with a grounded wire on each reserved track and times it at SS and FF.

What was run
============

``make reserved-coupling`` ran with 4 threads on the routed database of Run 06 (commit b7491e9), the output of the ECO stage.
One session of the layout tool read the database and extracted it twice with the kit's extraction rules, first as routed and then with the added wires.
Each SPEF was read at SS and FF, and the port budgets were read again after each extraction, as the ECO stage does.
The session saved no database.

=============================  ==============================================================
Item                           Value
=============================  ==============================================================
reserved tracks                1,132 of 3,395 M7 tracks, indices 0, 3, 6 ... from the west edge
added wire                     0.032 um wide (the LEF's minimum), centred on the track
length                         135.810 um, the full die height
net of the wires               ``VSS``, as stripes of this session only
M7 nets                        1,593, all of them beside a reserved track
=============================  ==============================================================

With a stride of 3 each free track neighbours a reserved one, so every M7 net lies beside a reserved track.

The extraction counts a signal net's coupling to a supply net as capacitance to ground.
With the stripes on ``VSS`` the couplings kept between pairs of nets fell from 266,639 to 257,152, and every M7 net gained capacitance.
A trial with the wires as separate signal nets without pins gave the same capacitance on the sampled nets, so the stripes on ``VSS`` were kept.

Timing
======

=============================  ======  ==========  ==========  ========
Figure                         Corner  Without     With        Change
=============================  ======  ==========  ==========  ========
worst setup slack              SS      +15.6 ps    +7.7 ps     -8.0 ps
setup violating endpoints      SS      0           0           0
worst hold slack               SS      +20.1 ps    +20.1 ps    0.0 ps
hold violating endpoints       SS      0           0           0
worst setup slack              FF      +230.7 ps   +226.3 ps   -4.4 ps
worst hold slack               FF      +6.7 ps     +6.8 ps     +0.1 ps
hold violating endpoints       FF      0           0           0
=============================  ======  ==========  ==========  ========

The worst setup path is the same with and without the wires, from the state macro of bank 2 into the clock gate of its store 2.
The figures without the wires match the ECO stage's summary.

Capacitance
===========

Wire capacitance is the same at both corners, which read one SPEF.

===========================  ======  ======  ==========  ==========  =========
Nets                         Count   Grown   Without     With        Change
===========================  ======  ======  ==========  ==========  =========
beside a reserved track      1,593   1,593   14,543 fF   16,274 fF   +1,731 fF
clock nets                   1,215   1,166   6,083 fF    6,168 fF    +85 fF
other nets                   52,409  44,262  41,680 fF   42,173 fF   +493 fF
===========================  ======  ======  ==========  ==========  =========

The M7 nets gained 11.9% together, 1.09 fF a net on average.

===============  ==========  ==========  =========  =======
Net              Without     With        Change     Share
===============  ==========  ==========  =========  =======
``net10``        39.440 fF   46.550 fF   +7.110 fF  18.0%
``net569``       21.946 fF   28.795 fF   +6.849 fF  31.2%
``scan_en_2_1``  34.184 fF   40.919 fF   +6.735 fF  19.7%
``net3793``      30.643 fF   37.297 fF   +6.653 fF  21.7%
``net571``       17.050 fF   23.300 fF   +6.249 fF  36.7%
===============  ==========  ==========  =========  =======

No clock net runs on M7, but 1,166 of the 1,215 clock nets gained capacitance, 1.4% together, from their wires on the layers below, which run under or cross the reserved tracks.

Result
======

Setup and hold close at SS and FF with grounded wires on every reserved track.
The wires take 8.0 ps of setup slack at SS and leave hold unchanged within 0.1 ps.

On the routed database before the ECO the check fails, as it must, with 4 hold violating endpoints with the wires (2 at SS, 2 at FF), and the make target stops with an error.

Limits
======

The wires are grounded, so the check covers only the added load.
Switching on the GPU buses is not analysed.
A bus bit that moves against an M7 net can make the coupling act as up to twice its value, and one that moves with it as nearly none, which speeds early paths and so reaches hold.
Glitches on quiet nets are not checked either.
The GPU's real wire widths and spacing are not known to the block, and the check takes the minimum width, so wider buses couple more.
The layers that the GPU routes over the block above M7 are not modelled.
The figures are the flow's extraction, not sign-off's, which reads hold at the ports about 3 ps worse (Run 05 First Routed Layout).

Repeat on Run 08
================

The same target ran with 4 threads on the routed database of Run 08 (commit 2af3e1b), whose signal routing the power-grid changes of Runs 07 and 08 left in place.
With the wires, setup at SS went from +15.8 ps to +7.7 ps (-8.0 ps) and at FF from +230.8 ps to +226.7 ps (-4.1 ps); hold stayed at +20.1 ps at SS and moved from +6.7 ps to +6.8 ps at FF, with no violating endpoint at either corner.
The 1,593 M7 nets gained 1,743.5 fF together and the clock nets 87.1 fF.
