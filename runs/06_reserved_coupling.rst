.. ===========================================================================
.. 06_reserved_coupling.rst : timing with grounded wires on reserved tracks
.. ===========================================================================

========================
Reserved-Track Coupling
========================

Every third M7 track of the block is left empty for the GPU buses that cross it, and in the GPU each of these tracks holds a wire.
The block's own extraction sees the tracks empty, so every M7 net beside one has more capacitance in the chip than at sign-off (finding S3 of the Pukekohe-FRB Design Review).
The first runs below extract the routed block with a grounded wire on each reserved track and time it at SS and FF, and the later ones bound the buses' switching with Miller factors.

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

Switching at Miller factors
===========================

The grounded wires price the buses' load but not their switching, so the check was rebuilt as a static Miller bound (``make reserved-coupling``).
Each reserved track now carries a full-height wire of minimum width on a net of its own, with a pin at the south edge, because the extractor passes over nets without terminals and counts their metal as ground.
The block is extracted once with the couplings kept over all layers down to 0.001 fF, and the SPEF is rewritten for each factor.
Couplings between a block net and a bus wire go to ground at 0, 1 or 2 times their value, and the block's own couplings stay as extracted.
Each SPEF is timed at SS and FF, and a bound row reads factor 2 on late paths and factor 0 on early ones, so that capture clocks get no help from the buses.
Setup at SS must close at factor 2 and in the bound, or the target fails.
Hold is reported and not judged there, since the block's own extraction, which sign-off times, stands for factor 0.
Factor 1 is the grounded case of the runs above and gave the same figures on Run 08 (+7.7 ps, and 1,743.5 fF on the M7 nets), so the grounded run was dropped.
The check's failing run times factor 40 and expects the setup miss.

Run 08 missed
-------------

On the database of Run 08 the check failed.

::

  extraction      late early corner setup_wns  setup_tns   ends  hold_wns   hold_tns   ends
  block alone        -     - SS          15.8        0.0      0      20.1        0.0      0
  factor 2           2     2 SS         -14.7      -54.3      5      20.2        0.0      0
  Miller bound       2     0 SS         -18.6      -87.7      9      13.7        0.0      0
  Miller bound       2     0 FF         212.0        0.0      0      -1.5       -2.2      2
  result: setup misses at SS at Miller factor 2

The failing endpoints were the clock-gate enables of bank 1's stores and one of bank 2's.
The worst path ran from bank 1's state macro through three nets (``_18350_``, ``_18493_``, ``_18507_``) with 4.7, 2.6 and 1.8 fF of coupling to the bus wires, 34 to 59% of their wire capacitance, on about 33, 18 and 14 um of M7.
In all, 22,976 block nets coupled 5,001.7 fF to the bus wires, against 21,502.6 fF among the block's own nets.

The fix
-------

The ECO stage now judges and repairs on the same bound as the check.
It extracts the routed block with the bus wires as nets, writes the SPEFs of factors 0 and 2, and times late paths at factor 2 and early paths at factor 0.
Setup is repaired to a margin of 5 ps, which leaves room for the couplings of the nets that the ECO itself reroutes, and hold to its margin of 6 ps as before.
A sizing trial of the same kind on a copy of Run 08 changed 20 cells (4 up, 5 down, 11 to SLVT, no buffers) and closed factor 2 with +10.7 ps, and sign-off's timing checks still passed on it (setup +23.5 ps, hold +6.3 ps).
A first version of the stage read early paths at the block's own extraction, and left the check's bound at +2.1 ps on the layout of commit 2177fec, under its own margin; from commit 80acf33 both read factor 0.

Run 10
------

The release run's routed database (Run 10), with the back gaps of Run 09, read +2.1 ps of setup at SS and -3.1 ps of hold at FF in the bound before its ECO, and the ECO repaired both.
After the ECO the check gives the figures below (ps).

=============  =====  =====  ======  =========  =========  =======
Extraction     Late   Early  Corner  Setup WNS  Hold WNS   Misses
=============  =====  =====  ======  =========  =========  =======
block alone    --     --     SS      +18.2      +22.2      0
block alone    --     --     FF      +226.7     +7.3       0
factor 0       0      0      SS      +19.2      +22.2      0
factor 0       0      0      FF      +230.5     +7.2       0
factor 1       1      1      SS      +17.4      +22.1      0
factor 1       1      1      FF      +222.3     +7.3       0
factor 2       2      2      SS      +9.6       +22.0      0
factor 2       2      2      FF      +214.9     +7.3       0
bound          2      0      SS      +5.1       +19.6      0
bound          2      0      FF      +210.1     +6.4       0
=============  =====  =====  ======  =========  =========  =======

Setup closes at SS at factor 2 with +9.6 ps and in the bound with +5.1 ps, and hold at FF stays positive in every row.
23,012 block nets couple 4,820.2 fF to the bus wires, against 21,597.6 fF among themselves.
The figures are the flow's extraction, which reads setup at SS several ps worse than sign-off's own.

The layout tool's own crosstalk mode
------------------------------------

The layout tool has a crosstalk setting of its own, which tools/README.rst names.
It times every coupling at one factor, the block's own couplings as well as those to the bus wires, and it gave the same figures on Run 08 whether the bus wires were driven as inputs that switch anywhere in the cycle, switched only at the clock edge, or were tied to ground.
It therefore cannot time the bus wires as chosen aggressors, and the bound above stands as the project's figure.
``make crosstalk-aim`` prints its figures for comparison and judges nothing.
On Run 10's database it reads setup -54.6 ps at SS and hold -14.1 ps at FF for the block alone with every coupling at factor 2, and -72.8 ps and -13.1 ps with the bus wires switching.
These are a blanket factor of 2 on the block's own couplings, which neither the specification nor sign-off asks for, and they are listed as unanalysed below.

Still unanalysed
----------------

- Timing windows: every bus wire is taken to switch against every victim at the worst moment.
- Glitches on quiet nets.
- Hold speed-up from buses that switch with an early path, which factor 0 covers only as far as removing the coupling.
- The bus wires' own drive, slew and resistance, and the GPU's real widths and spacing; the minimum width is assumed.
- Layers that the GPU routes over the block above M7.
- Crosstalk among the block's own nets, which sign-off does not analyse; a blanket factor of 2 on them, as the layout tool's setting applies it, misses setup by 54.6 ps.
- Couplings under 0.001 fF, counted once at every factor (67.7 fF over 24,048 nets on Run 08).
