.. ===========================================================================
.. 34_memory_hold_one_mode.rst : memory hold at SS under one mode, stopped
.. ===========================================================================

====================================
Run 34: Memory Hold under One Mode
====================================

Release 1.5 timed the memories' 50 ps hold check unscaled at every corner, while their delays and setup checks took the kit's SS factor of 1.58.
Commit 0c62265 scales the hold check at SS by 1.58 and keeps 10% on it at TT and FF (Pukekohe-FRB Specification, section 9.1).
Run 34 built the layout on that commit with the flow's sessions as they were, which hold SS and FF under one mode and so take the stricter factor of each kind at both corners.
It was stopped during the ECO's third round.

Cause
=====

Under one mode the FF corner's hold check at the memories' pins is 79.0 ps, where sign-off asks 55.0 ps.
The worst hold end after the ECO's first round shows it (``reports/hold_paths_fast.rpt`` of the round):

.. code-block:: text

   u_dispatch.g_lane[0].u_lane.u_sram.u_macro/clk (fakeram_256x64)   188.8
   library hold time                                                  79.0   267.8
   data arrival time                                                         247.0
   slack (VIOLATED)                                                          -20.8

The repair padded every short path into the memories' address, data, mask and enable pins by up to 24 ps more than sign-off needs, at the corner where the paths are fastest, and many of those pins end the bin-state update and the lanes' address paths.

Figures
=======

The table sets the hold cells of Run 34's stages beside those of Run 31, release 1.5's base, and gives the ECO's own view of setup at SS, per victim with the whole common-path credit, after each round's repair.

=================================  =============  =================
Figure                             Run 31         Run 34
=================================  =============  =================
Hold cells behind the tree         795            1,532
Hold cells on global routes        535            24
ECO round 1, functional / shift    4,502 / 84     6,026 / 1,230
ECO round 1, setup in its view     --             -173.3 ps, 900 ends
ECO round 2, setup in its view     --             -122.9 ps, 954 ends
=================================  =============  =================

After two rounds its repairs had added 9,066 hold cells (198 and 56 in the second round), against the budget of 6,000 (Pukekohe-FRB Specification, section 12.3), with a third round still to come, so it was stopped.
The ECO's view of setup is not sign-off's: release 1.4's second round read -104.9 ps in it and that layout signed off at +37.7 ps (record Run 29), so Run 34's setup was not judged.
In the first round's view the worst setup end was ``scan_out[6]``, behind three hold cells on the last flop of chain 6, whose output also feeds a tail memory's data pin.

Fix
===

Commit 7d37e62 makes each corner of the flow's sessions a scene with a mode of its own, whose constraints are read with that corner named, so the memories take each corner's factors as sign-off does.
On Run 34's routed database the two-mode session reads the memories' hold check as 79.0 ps at SS and 55.0 ps at FF.
The views' session keeps one mode, so the hand-off constraints carry the stricter factor of each kind.
Run 35 is the layout on that flow.

Not done
========

Run 34 reached no final layout, so sign-off and the project's checks did not run on it.
