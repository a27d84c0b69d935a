.. ===========================================================================
.. 32_release_1_5_eco1.rst : ECO 1, the culled flag on spare cells
.. ===========================================================================

==================================
Run 32: Release 1.5 ECO 1
==================================

ECO 1 makes bit 43 of the trailer the culled flag (Pukekohe-FRB Interface Specification, section 6.3) as a metal-only change on the spare cells of Run 31's base layers.
Run 32 is its development build, started on Run 31's routed database with ``make eco1``, in two attempts: the first, from the working tree of commit de89622, was signed off with ``signoff run signoff/frb_eco1.toml`` and failed hold in the crosstalk analysis on its three new ends, and the second moved the flop's clock and buffered its scan links and the flag's way into the station bit.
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
scan links  ``BUFx4``    spare_28_bufx4_0,   at the pins
                         spare_18_bufx4_0,
                         spare_27_bufx4_0,
                         spare_37_bufx4_0
flag delay  ``BUFx4``    spare_39_bufx4_0    at the pin
==========  ===========  ==================  ===========

The flop joined chain 5 ahead of ``g_bank[3].u_bank.head_entry[73]`` and takes its enable from ``scan_en_0_714``.
Its clock pin moved by metal from ``clknet_leaf_100_clk``, a leaf that the tree built for spare flops alone, to ``clknet_leaf_101_clk``, the nearest ungated leaf of the design's registers, 12.4 um from their mean place.
The chains now hold 2 times 1,693 and 6 times 1,694 flops, and the scan shift check shifted all 8 clean on the ECO's netlist with its ``chains.txt``.
With every NAND2 spare taken, the script stopped before any change (``make eco1-fails``):

.. code-block:: text

   eco1: no free NAND2x1 spare within 60.0 um of the tester group at (35.5, 71.0) for ring0eof

Paths of the patch
==================

In the first attempt the flop kept the leaf that the tree had given spare flops alone, which reached it at 127.1 ps at FF against 171.5 to 176.9 ps at the registers beside it.
Plain hold passed on every new end, but the crosstalk analysis of that layout took 25 ps from the flag's long net at FF and read, per victim:

.. code-block:: text

   g_bank[3].u_bank.head_entry[73]$_DFF_P_/SI (SDFHx2_ASAP7_75t_L)  176.7  150.4  -26.3 (VIOLATED)
   spare_28_sdfhx1_0/SI (SDFHx1_ASAP7_75t_L)  170.3  160.1  -10.2 (VIOLATED)
   u_gather.station_data[43]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  163.4  155.1   -8.3 (VIOLATED)

The second attempt moves the flop's clock to the nearest ungated leaf of the design's registers and runs each of its scan links through a spare ``BUFx4``, which adds delay and keeps the next link off the flag's net.
The ungated leaves still clock the flop about 40 ps ahead of the gated station register, and with one buffer a link the analysis read 5.6 ps short at FF into station bit 43, and then 1.5 ps short on the next link with 1.6 ps left on the flop's own, so the flag reaches the bit's gate through a spare ``BUFx4`` and each link takes two.
The script's report, on the flow's extraction, gives the least slack into each pin that the patch drives.

========================================  =========  =========  =========
End                                       Setup SS   Hold SS    Hold FF
========================================  =========  =========  =========
flag flop D                               +276.9     +111.8     +49.4
station bit 43 D                          +162.6     +141.2     +65.5
flag flop SI (shift)                      +4753.9    +108.7     +46.0
next chain flop SI (shift)                +4706.6    +146.8     +67.5
========================================  =========  =========  =========

No changed net breaks a slew, capacitance or fanout limit.

Sign-off
========

On the first attempt ``signoff run signoff/frb_eco1.toml`` passed 29 checks, the frozen check among them, and failed the record check, for which ``runs/signoff.csv`` had no row of ``frb_eco1`` yet; a record run then wrote them.
The second attempt's layout is signed off by the release run (Run 33), whose record gives the result.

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

The first attempt changed 23 nets, which sign-off counted as rerouted, and the second 33, listed in ``build/eco1/changed_nets.txt``.

Before and after
================

Sign-off's figures in the table are the first attempt's, and the second attempt changes only the flop's scan links and clock pin.

======================================  ======================  ======================
Figure                                  Base (Run 31)           ECO 1 (Run 32)
======================================  ======================  ======================
Cells added, removed, resized, moved    --                      0, 0, 0, 0
Registers                               13,549                  13,550
Setup at SS (sign-off)                  +34.7 ps                +34.7 ps
Hold at FF (sign-off)                   +11.3 ps                +11.3 ps
Power, workload run, TT                 161.38 mW               161.38 mW
Wire                                    387,914 um              388,344 um
Free spares                             780                     764
======================================  ======================  ======================

Crosstalk
=========

The router's pass over the changed nets also moves wires of their neighbours, and the per-victim analysis reads setup at SS 7.5 ps worse on ECO 1's final layout than on the base's, with hold unchanged to 0.1 ps and the same glitches.

==========  ======  ===========  ==================  ===========
Session     Check   Base         ECO 1, one buffer   ECO 1
                                 a link
==========  ======  ===========  ==================  ===========
func SS     setup   -92.8        -100.3              -100.3
func SS     hold    +18.1        +18.1               +18.0
func FF     hold    +3.8         -1.5                +3.7
shift SS    hold    +22.0        +21.1               +21.7
all         glitch  2 SS, 6 FF   2 SS, 6 FF          2 SS, 6 FF
==========  ======  ===========  ==================  ===========

On the final layout the crosstalk check passes with the base's pending rows, and hold closes per victim in every session.

Not met or not checked
======================

- Setup at SS per victim is worse on ECO 1's layout than on the base's, against the aim that no figure be worse; the rerouted neighbours were not held to their base wires.

- The base's pending items stand on the ECO's layout too: the register skew at SS, crosstalk setup at SS and the glitches at the glitch repair's buffers.
- The workload run culls nothing, so ECO 1 changes none of its power.
