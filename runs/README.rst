.. ===========================================================================
.. README.rst : table of layout and sizing runs of frb
.. ===========================================================================

=========
Run Table
=========

Each row is one run of the flow on the full design.
Timing is setup at SS in the functional mode, with the 5% derates, 10% on the memories and 28 ps of uncertainty.
Before the clock tree the clock is ideal, so hold figures at placement only show that nothing is grossly short.
Overflow is the global router's, counted in tracks after its last iteration.
Area is standard-cell area without taps and fill.
A dash marks a figure that the stage does not give.

====  ===========  ================  ==========  ========  =========  ========  ========  =====  ==========
Run   RTL commit   Stage reached     WNS (ps)    TNS (ns)  Hold (ps)  Overflow  DRC       Cells  Area (um2)
====  ===========  ================  ==========  ========  =========  ========  ========  =====  ==========
01    before       synthesis         --          --        --         --        --        49538  8153
02    before       placement         -111.1      -51.9     +2.7       1         --        50341  8219
03    0c0784e      placement         +32.4       0.0       +2.8       0         --        40819  7008
05    46963e8      sign-off          +21.3       0.0       -1.1       0         30        40771  9167
====  ===========  ================  ==========  ========  =========  ========  ========  =====  ==========

Runs 01 and 02 used the RTL before the expander's final form, which was not committed.
Cells are the synthesized netlist's standard cells.
From Run 05 on the timing figures are sign-off's, hold is the worst over SS and FF, DRC counts the markers of sign-off's DRC check beyond a stock block's, and area includes the clock tree and repair buffers.

Records
=======

The records below describe the runs that decided something.

- Run 01, First Synthesis and Sizing: the first synthesis of the whole design and the choice of ``NUM_BANKS``.
- Run 02, First Placement: the expander's long path and its fix.
- Run 03, Placement at 937.5 ps: placement of the committed RTL.
- Testbench Coverage Build: the coverage build's failure and the row-stage change.
- Run 05, First Routed Layout: the whole flow and the first whole sign-off run, its hold and DRC misses and their fixes.
- Reserved-Track Coupling: timing of Run 06 with grounded wires on every reserved M7 track.
