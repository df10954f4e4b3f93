.. ============================================================================
.. r06_sram_column_gap.rst : gap between the stacked table SRAMs
.. ============================================================================

=====================================
Run r06: gap between stacked SRAMs
=====================================

The first detailed routing of the slice, on the placement of r05, kept a
spacing violation at the lowest pin of each upper table SRAM that the router
never cleared. That pin (``rd_out[0]``) lies 48 nm above the macro's lower
edge, and with the two SRAMs of a column abutted it can only be reached on
M4 against the lower macro's obstruction.

The floorplan now stands the upper SRAM of each column 2.16 um above the
lower one, which is one M4 pitch grid step and eight rows. The slice was
placed again with the change and the project's floorplan check passed.

==============================  ==========  ==========
Figure                          Before      After
==============================  ==========  ==========
setup WNS at SS, placed (ps)    +127.2      +140.3
TNS                             0           0
floorplan check                 pass        pass
==============================  ==========  ==========

The clock tree and routing on the new placement had not finished at the
time of this record, so whether the violation is gone is not yet shown.
