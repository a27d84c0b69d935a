.. ===========================================================================
.. 01_sizing.rst : first synthesis of frb and the bank count
.. ===========================================================================

==================================
Run 01: First Synthesis and Sizing
==================================

The first synthesis that mapped the whole design ran at the planned ``NUM_BANKS`` of 5, at the SS corner with LVT and SLVT cells.
It gave 49,538 standard cells (42,833 without buffers and ties), 13,140 flip-flops and 8,153 um2 of cells.
The count lies within 1% of the 50,000 cells of the specification.
Four or six banks move it by roughly one bank's share (about 6,000 to 7,000 cells), so 5 is the value nearest 50,000, and ``NUM_BANKS`` stays at 5.

The expander was then restructured for timing (Run 02), and the committed RTL synthesizes to fewer cells.
The table gives the counts of the committed RTL (commit 0c0784e) at each allowed bank count, from the same synthesis script with the top parameter set.

=========  ===============  =====================  ==========  ==========  ============
Banks      Standard cells   Without buffers, ties  Flip-flops  Cell area   Macros
=========  ===============  =====================  ==========  ==========  ============
4          33,623           28,699                 11,619      5,838 um2   16
5          40,819           34,898                 13,546      7,008 um2   20
6          46,411           40,610                 15,484      8,104 um2   24
=========  ===============  =====================  ==========  ==========  ============

At 5 banks the committed RTL is 18% under 50,000 at synthesis.
Placement adds port buffers, repair buffers and the scan-enable tree, and the placed design of Run 03 holds 44,442 standard cells without taps, before the clock tree and hold repair.
On the committed RTL six banks would come nearer 50,000 (46,411 at synthesis), with 24 macros in place of the planned 20.
The bank count was set once, at the first synthesis of the whole design, and is not changed by the later restructuring.
The shortfall is recorded as it is, and the design was neither padded nor cut to move it.
