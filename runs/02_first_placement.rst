.. ===========================================================================
.. 02_first_placement.rst : first placement of frb and the expander path
.. ===========================================================================

=======================
Run 02: First Placement
=======================

The first placement took a netlist of 50,341 cells (13,191 flip-flops, 8,219 um2) through the floorplan, the power grid, scan swap, global placement, chain stitching and detailed placement.
The outline came out at 1.6:1 with 51.94% starting utilization, and 57.1% after the scan swap and legalization.
Setup at SS, with an ideal clock and placement parasitics, missed by 111.1 ps, with 51.9 ns of total negative slack over about 1,006 endpoints.

The failing endpoints were grouped by their start and end points.

==========================================================  =========  ==========
Path                                                        Endpoints  Worst (ps)
==========================================================  =========  ==========
row stage queue read pointer to the packer's run entries    969        -111
descriptor SRAM read data to the lane's slot register       --         -65
bank state read data to the state write data                --         +61
==========================================================  =========  ==========

The row stage read each raw ring-test result out of its input queue and decoded it on the way to the run queue, so the queue pointer fanned out through the decode into every run entry.
The queue now holds primitives already decoded, which takes the read off the critical path, and the packer's register carries the row address with a small offset and the column pieces, so that the lane finishes the address and the column in the next cycle.
The lane was changed only in taking the column pieces from the packer, and its SRAM path meets with 42 ps to spare in Run 03.
Global routing overflowed by one track on one gcell edge.

The netlist came from RTL that was not committed, so the run cannot be repeated.
