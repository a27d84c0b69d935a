.. ===========================================================================
.. 32_release_1_5_eco1.rst : ECO 1, the culled flag on spare cells
.. ===========================================================================

==================================
Run 32: Release 1.5 ECO 1
==================================

ECO 1 makes bit 43 of the trailer the culled flag (Pukekohe-FRB Interface Specification, section 6.3) as a metal-only change on the spare cells of Run 31's base layers.
Run 32 is its development build from the working tree of commit de89622, started on Run 31's routed database with ``make eco1``, and signed off with ``signoff run signoff/frb_eco1.toml``.
The release run (Run 33) made the same layout from a clean checkout.

Function first
==============

``make eco`` applies ``eco/eco1.patch`` to a copy of the RTL, model, testbench and case generator under ``build/eco/src``, regenerates the cases from the patched model and synthesizes the copy.
The patched netlist holds 13,550 registers against the base's 13,549, and is proved equal to the patched RTL.
The patched culled run, on the gate-level netlists with the kit's cell models, reads:

.. code-block:: text

   base's final netlist: run culled: 72973 edges, 675 packets accepted, 4442 chunks and 255 trailers taken, 85 errors
                         eco_bench_base: PASS the run fails on bit 43 of all 85 culled trailers, and on nothing else
   ECO's final netlist:  run culled: 72973 edges, 675 packets accepted, 4442 chunks and 255 trailers taken, 0 errors

Spares used
===========

The script took each gate's spare from the cluster nearest its group.
The tester group's mean register place is (35.5, 71.0) um, beside the ring tester, and the flag and bit groups stand beside the gather.

==========  ===========  ==================  ===========
Gate        Cell         Spare               From group
==========  ===========  ==================  ===========
ring0eof    ``NAND2x1``  spare_21_nand2x1_0  20.2 um
culled_at   ``NOR2x1``   spare_21_nor2x1_0   20.8 um
send        ``BUFx4``    spare_31_bufx4_0    21.4 um
keep_n      ``INVx1``    spare_28_invx1_0    6.2 um
hold_n      ``NOR2x1``   spare_28_nor2x1_0   7.4 um
clear       ``INVx1``    spare_28_invx1_1    6.4 um
next        ``AOI21x1``  spare_28_aoi21x1_0  8.1 um
flag_flop   ``SDFHx1``   spare_28_sdfhx1_0   11.0 um
load_n      ``INVx1``    spare_39_invx1_2    14.8 um
picks_n     ``INVx1``    spare_39_invx1_1    14.9 um
bit43       ``OAI21x1``  spare_39_oai21x1_0  15.7 um
==========  ===========  ==================  ===========

The flop joined chain 5 ahead of ``g_bank[3].u_bank.head_entry[73]``, on another clock leaf, and takes its enable from ``scan_en_0_714``.
The chains now hold 2 times 1,693 and 6 times 1,694 flops, and the scan shift check shifted all 8 clean on the ECO's netlist with its ``chains.txt``.
With every NAND2 spare taken, the script stopped before any change (``make eco1-fails``):

.. code-block:: text

   eco1: no free NAND2x1 spare within 60.0 um of the tester group at (35.5, 71.0) for ring0eof

Paths of the patch
==================

The script's report, on the flow's extraction, gives the least slack into each pin that the patch drives and out of its flop.

========================================  =========  =========  =========
End                                       Setup SS   Hold SS    Hold FF
========================================  =========  =========  =========
flag flop D                               +265.4     +107.7     +48.2
station bit 43 D                          +160.8     +97.8      +42.0
flag flop SI (shift)                      +4825.6    +41.8      +12.8
next chain flop SI (shift)                +4803.7    +48.0      +16.3
========================================  =========  =========  =========

No changed net breaks a slew, capacitance or fanout limit.

Sign-off
========

``signoff run signoff/frb_eco1.toml`` passed 29 checks, the frozen check among them, and failed the record check, for which ``runs/signoff.csv`` had no row of ``frb_eco1`` yet; a record run then wrote them.

.. code-block:: text

   frozen base_layers pass 0 changes
   frozen pins pass 0 changes
   frozen pin_order pass 0 changes
   frozen outline pass 0 changes
   frozen ports pass 0 changes
   goals cells_added pass 0 (at most 0)
   goals cells_removed pass 0 (at most 0)
   goals cells_resized pass 0 (at most 0)
   goals cells_moved pass 0 (at most 0)
   equiv registers pass 13585 of 13585 registers' next states proved equal to the synthesised netlist

The 23 changed nets are listed in ``build/eco1/changed_nets.txt``, and sign-off counts 23 nets rerouted.

Before and after
================

======================================  ======================  ======================
Figure                                  Base (Run 31)           ECO 1 (Run 32)
======================================  ======================  ======================
Cells added, removed, resized, moved    --                      0, 0, 0, 0
Registers                               13,549                  13,550
Setup at SS (sign-off)                  +34.7 ps                +34.7 ps
Hold at FF (sign-off)                   +11.3 ps                +11.3 ps
Power, workload run, TT                 161.38 mW               161.38 mW
Wire                                    387,914 um              388,344 um
Free spares                             780                     769
======================================  ======================  ======================

Not met or not checked
======================

- The base's pending items stand on the ECO's layout too: the register skew at SS, crosstalk setup at SS and the glitches at the glitch repair's buffers.
- The workload run culls nothing, so ECO 1 changes none of its power.
