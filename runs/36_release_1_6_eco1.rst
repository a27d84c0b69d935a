.. ===========================================================================
.. 36_release_1_6_eco1.rst : ECO 1 on release 1.6's base layers
.. ===========================================================================

==================================
Run 36: Release 1.6 ECO 1
==================================

ECO 1, the culled flag in trailer bit 43, is a script on the base's routed database (Pukekohe-FRB Specification, section 18.6), so release 1.6's new base layers (Run 35) take it by running the same script again.
Run 36 is its development build with ``make eco1``, in two attempts: the first with the script of release 1.5 (commit 7d37e62), the second with a sixth spare ``BUFx4`` ahead of the flop's D (commit 69b2c9f).
The release run (Run 37) made the second layout from a clean checkout.

First attempt
=============

The script found the same clusters as on release 1.5's base, moved the flop's clock from ``clknet_leaf_92_clk`` to the ungated leaf ``clknet_leaf_91_clk``, 11.9 um from its registers' mean, and joined it to chain 5 ahead of ``g_bank[3].u_bank.head_entry[73]``.
Sign-off passed (``SIGNOFF PASS frb_eco1: 30 passed``), and every plain path of the patch closed, the least +44.1 ps of hold at FF into the flop's D.
The crosstalk analysis did not:

.. code-block:: text

   func_FF    per_victim     171.8        0.0     0     -2.6       -2.6     1
   shift_FF   per_victim    3189.2        0.0     0     -2.3       -2.3     1

   spare_28_sdfhx1_0/D (SDFHx1_ASAP7_75t_L)  210.1  207.5   -2.6 (VIOLATED)

The path runs from the ring tester's ``test_valid`` through the tester group's NOR2 and its ``BUFx4`` on the long wire to the flag group, where the early delta at the receiving inverter reads -9.5 ps.
A hold miss in the crosstalk analysis has no pending row, so the ECO cannot ship with it.

Fix
===

``flow/eco1.tcl`` now runs the flag's next value into the flop's D through one more spare ``BUFx4`` (``spare_29_bufx4_0``), as it already does for the scan links and the station bit.
The second attempt reads as the table gives.

=========================================  ====================  ====================
Figure                                     First attempt         Second attempt
=========================================  ====================  ====================
Spares used                                16                    17
Nets rerouted (sign-off)                   --                    35
Hold at FF into the flop's D, plain        +44.1 ps              +75.8 ps
Least hold of the patch at FF, plain       +42.2 ps (SI)         +42.2 ps (SI)
Least setup of the patch at SS             +119.6 ps             +119.5 ps
Crosstalk hold at FF, per victim           -2.6 ps               +3.9 ps
Crosstalk setup at SS, per victim          -67.7 ps              -67.9 ps
Nets over a glitch threshold               4 at FF, 1 at SS      4 at FF, 1 at SS
Register skew at SS                        30.4 ps               30.4 ps
=========================================  ====================  ====================

Results
=======

``signoff run signoff/frb_eco1.toml`` on the second layout ended ``SIGNOFF PASS frb_eco1: 30 passed``, with cells added, removed, resized and moved all 0, the base layers, pins, pin order, outline and ports frozen, setup +41.1 ps at SS and hold +12.1 ps at FF.
The patched culled run fails on the base's final netlist at bit 43 of all 85 culled trailers and nowhere else, and passes on the ECO's.
Scan shift passes on all 8 chains (lengths 1,693 to 1,694), and ``make spares`` reads 763 spares free.
The setup bound, the glitching nets and the register skew stand as ECO 1's entries in ``signoff/pending``.

Not done
========

- The SPICE calibration was not run on ECO 1's layout.
- The views' read-back passed; the views were not compared with release 1.5's beyond the pin order.
