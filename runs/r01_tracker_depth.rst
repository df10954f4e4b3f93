.. ============================================================================
.. r01_tracker_depth.rst : first synthesis and the tracker depth
.. ============================================================================

=======================================
Run r01: first synthesis, tracker depth
=======================================

The slice was synthesized at full size with ``flow/synth.tcl`` (Yosys, ASAP7
SS libraries, LVT flops, macros as black boxes), first at the planned tracker
depth of 32 and then at 48. The top was synthesized with the slice as a black
box. The tracker depth sets the slice's size most, and the specification
accepts 24 to 48 entries, so it is set to the depth whose slice comes
nearest the planned 21,000 placed cells.

The statistics lines read as follows.

.. code-block:: text

   depth 32:   12196 5.09E+03 cells      3551 DFFHQNx1_ASAP7_75t_L   107 ICGx1
   depth 48:   14842 5.53E+03 cells      4245 DFFHQNx1_ASAP7_75t_L   123 ICGx1

The counts below include the five macros. Standard-cell area excludes them.

=======  =============  ==================  ===============================
Depth    Slice cells    Cell area (um2)     Eight slices and top (cells)
=======  =============  ==================  ===============================
32       12,196         1,997               about 109,800
48       14,842         2,440               about 131,000
=======  =============  ==================  ===============================

Even at 48 entries the synthesized slice is below the planned 21,000 cells,
so the depth is set to 48, the largest accepted. Placement, scan and repair
add to the count, and the placed figure is recorded with the placement runs.
The block as built is therefore smaller than the planned 179,000 cells. No
logic was added to close the gap, because every cell must serve the
function.

The top's own logic synthesized to about 12,260 cells (estimate from the
top's unit synthesis, RVT only), against 11,000 planned.
