.. ===========================================================================
.. 04_coverage_build.rst : testbench failure in the coverage build
.. ===========================================================================

=========================
Testbench Coverage Build
=========================

The first coverage check on the committed RTL (commit 0c0784e) failed, although the same eleven testbench runs passed in the plain build and in the four-state simulator.
The coverage build failed nine runs, all of them in the same way.

::

  ERROR edge 296: frame 0 slot 18: chunk 88120000000000180001, expected 88120000000000110001

Entry 1 of the chunk held parent 0x18 where the model expected 0x11, the parent of a later primitive.
Waveforms of the plain and the coverage builds were compared.
Every register of the row stage matched, except that the second queue entry seen by the row stage kept its old value for one cycle.
The select ``queue_item[advance(queue_read, 1)]`` was compiled with its index read before it was computed, once line coverage wrapped the function call.
No other line of the RTL calls a function inside an index.

The row stage now keeps a second read pointer one ahead of ``queue_read`` (commit e790190), so both selects are indexed straight from flip-flops.
Three flip-flops were added, and timing, latency and throughput are unchanged.

=================  ============  ============
Build              Before        After
=================  ============  ============
plain              11 of 11      11 of 11
coverage           2 of 11       11 of 11
coverage check     error         pass
=================  ============  ============

The fault lies in the simulator's coverage code, not in the design.
A function call inside the index of a wide select is avoided in the RTL for that reason.
