.. ===========================================================================
.. 33_release_1_5.rst : the clean-checkout run of release 1.5
.. ===========================================================================

======================
Run 33: Release 1.5
======================

Run 33 is the release run of ``frb`` 1.5, the base layers with 60 spare clusters and ECO 1 on them.
It rebuilt every result from a clean checkout of commit beb601f, which carries the spare cells, ECO 1's patch, stage script and sign-off configuration, and the documents with the figures of Runs 31 and 32, the development builds.
``make`` ended ``SIGNOFF PASS`` on both configurations, the base with 29 checks passed and ECO 1 with 30, its frozen check among them, and ``signoff run --release`` ended ``SIGNOFF PASS`` again on both, with nothing open in sign-off.
The project's checks passed with their pending rows: the register skew at SS, crosstalk setup at SS and the glitches at the glitch repair's buffers.

What was run
============

The commit was cloned into a new folder beside the project, so that the sign-off command compared the lock, and its ``build`` was linked to an empty folder.
``make`` ran with its pinned 8 threads; it builds and signs off the base, then builds ECO 1 on the base's routed database and signs it off with ``signoff/frb_eco1.toml``.
``signoff run --release`` then ran on both configurations, each into a folder of its own.
CI (``.ci/run``, empty ``HOME``) passed on a fresh clone of the release commit (10 passed, 0 failed).

========================================  ============================================================
Step                                      Result
========================================  ============================================================
``make`` (every result, base and ECO 1)   exit 0 after 89 minutes 57 seconds, ``SIGNOFF PASS frb: 29 passed`` and
                                          ``SIGNOFF PASS frb_eco1: 30 passed``, every project check
                                          passed or pending, the patched culled run failing on the
                                          base's netlist at bit 43 alone and passing on ECO 1's
Release run of ``frb.toml``               exit 0, ``SIGNOFF PASS frb: 29 passed``, the report marked as
                                          a release, started once the base's sign-off in ``make`` had
                                          ended
Release run of ``frb_eco1.toml``          exit 0, ``SIGNOFF PASS frb_eco1: 30 passed``, the report
                                          marked as a release
========================================  ============================================================

Each release run was ``signoff run CONFIG --release``, and they overlapped the end of ``make``, each into a folder of its own, since their inputs were final by then.

The layouts are those of the development builds: the base's final DEF is the same file as Run 31's and ECO 1's final DEF the same file as Run 32's final attempt, so the figures of those records hold for this run.

Sign-off
========

.. code-block:: text

   SIGNOFF PASS frb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS frb_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   frozen base_layers pass 0 changes
   frozen pins pass 0 changes
   frozen pin_order pass 0 changes
   frozen outline pass 0 changes
   frozen ports pass 0 changes
   goals cells_added, cells_removed, cells_resized, cells_moved: 0 (at most 0)
   nets_rerouted 33
   record 18 of 18 items passed (both configurations)

ECO 1's sign-off reads setup at SS +34.7 ps, hold at FF +11.3 ps, 161.38 mW on the workload run at TT and 388,445 um of wire, against the base's +34.7 ps, +11.3 ps, 161.38 mW and 387,914 um.
Its crosstalk analysis closes with the base's pending rows, setup at SS per victim -100.3 ps and hold at FF +3.7 ps.

Calibration and DRC draws
=========================

The SPICE calibration was run on Run 31's layout, whose final DEF is this run's base's, and is in that record: 53 cases, none failed, 50 covered, and three stand as ``case:`` rows.
It was not run again with those rows, nor on ECO 1's layout.

The DRC draws ran on ECO 1's development layout, whose DEF is this run's, with ``flow/drc_draws.py`` and ``signoff/frb_eco1.toml``, each draw in a folder of its own, one draw at a time on 3 cores and a second series of two at a time on 2 cores each.
A draw took about 15 minutes on the loaded machine, and the draws were stopped for time after seeds 1 to 5 and 41 and 42, all passing.
Counted by ``flow/drc_windows.py`` on the 22 by 14 grid, they covered 62, 102, 129, 146, 159, 169 and 182 windows, so the rule of three draws in a row without a new window was not met, and 126 windows were never checked, most of them in the macro rows along the north and south edges.

.. code-block:: text

   Map, row 13 at the north edge: # checked, . never checked
   ......#........#......
   .......#........#.....
   ..##..##.##..##..#..##
   ..##..##.###.##.##..##
   ..#######.############
   ###################.##
   #############.########
   ######.########.##.#.#
   #################.####
   ..###.###############.
   ..####.#######.######.
   ....#.....#..#.###.##.
   ...........###..####..
   ...#.........#.##.....

Not met or not checked
======================

- The register skew at SS, 39.9 ps against 30 ps, pending in ``checks/clock_tree.pending``.
- Crosstalk setup at SS per victim and the glitches at the glitch repair's buffers, pending in ``checks/crosstalk/pending``; ECO 1's layout reads setup 7.5 ps worse than the base's.
- The SLVT recovery was measured beside the flow and not taken.
- DRC: 126 of the 308 windows never checked, and the three-draw rule not met.
- The calibration was not run on ECO 1's layout.
