.. ===========================================================================
.. 37_release_1_6.rst : clean-checkout run of release 1.6
.. ===========================================================================

==================================
Run 37: Release 1.6
==================================

Run 37 is release 1.6: ``make`` from a clean clone of commit eebf750 with an empty build folder, followed by ``make crosstalk-calibration`` on the same build.
It builds and signs off the base and ECO 1 on it, and runs the project's checks on both.

Results
=======

``make`` ended with exit 0 after 113 min 4 s, on 8 threads while two record runs of sign-off shared the machine.

.. code-block:: text

   SIGNOFF PASS frb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS frb_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   clock_tree: PENDING slow register skew 30.4 ps (limit 30 ps at SS), within the pending row's 30.4 ps
   result: crosstalk closes in every session but for the pending entries above

The lock check had nothing to compare, because the clone stood where no locked folder lies beside it; ``signoff lock`` in the working tree of the same commit ended ``LOCK PASS``.
Both final DEFs are byte for byte those of the development builds (Run 35 for the base and Run 36 for ECO 1), so the figures of those records hold for the release.
Every project check passed or stood within its entry of ``signoff/pending``: the clock tree at 30.4 ps on both layouts, setup per victim at -68.3 ps on the base and -67.9 ps on ECO 1, and the glitching nets at their margins.

SPICE calibration
=================

``make crosstalk-calibration`` on the release layout drew the same 54 cases as Run 35 and took 2,155 s on 6 cores.

.. code-block:: text

   cases 53, covered 51, pending 2, not covered 0
   FAIL build/crosstalk/cases/case04.json: ngspice met a singular matrix at xa5drv.x_pm_bufx4_asap7_75t_l%y.28
   PENDING case51: analysis glitch 0.4131 V is below SPICE 0.4409 V, 27.8 mV within the pending row's 27.8 mV
   PENDING case53: analysis glitch 0.4963 V is below SPICE 0.6173 V, 121.0 mV within the pending row's 121.0 mV

The calibration therefore fails, on case04 alone, which has no figure; the cause of its singular matrix was not analysed.

Record runs
===========

``signoff run --record`` on the development builds' layouts renewed ``runs/signoff.csv`` for ``frb`` and ``frb_eco1`` (``SIGNOFF PASS frb: 28 passed`` and ``SIGNOFF PASS frb_eco1: 29 passed``, the record check not applicable in a run that records).

Not done
========

- Release 1.6 is not signed off: the four rows of ``signoff/pending`` stand, and the calibration fails on case04.
- The DRC draws of further windows were not run on the release layout; sign-off's own DRC samples passed on both layouts.
- ECO 1's layout was not calibrated in SPICE.
