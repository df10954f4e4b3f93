.. ============================================================================
.. r05_slice_scan_cts.rst : slice scan chains and clock tree
.. ============================================================================

=========================================
Run r05: slice scan chains and clock tree
=========================================

The slice's 4,245 scan flops were stitched into four chains by placement,
after global placement, and the clock tree was built with the SRAM clock
pins hung on the register tree afterwards. The project's scan shift check
flushed a pattern through every chain of the placed netlist, and the clock
report measured insertion and skew at every flop and SRAM at SS with the
5% derates.

.. code-block:: text

   chain  reported  measured  inverted  result
   0      1062      1062      0         pass
   1      1061      1061      1         pass
   2      1061      1061      1         pass
   3      1061      1061      1         pass
   scan_shift: PASS

   sinks  count   earliest_early latest_late
   flop   4245    204.4          264.2
   sram   5       207.1          248.8
   insertion  264.2     590.0
   skew       59.8      100.0
   clock_report: PASS

The slack after the clock tree and timing repair is listed below.

==========  ======  ==========
Corner      Check   Slack (ps)
==========  ======  ==========
slow        setup   +50.8
slow        hold    +24.5
fast        setup   +344.5
fast        hold    +9.8
==========  ======  ==========

The insertion delay inside the slice, 264 ps, is 14 ps over the plan's
budget of 250 ps, which leaves 326 ps of the 590 ps limit for the top's
tree. The skew figure already counts the 5% derate. These are figures of
the slice alone; the limits bind the flat design across both levels, which
was not measured yet.
