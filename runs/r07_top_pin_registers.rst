.. ============================================================================
.. r07_top_pin_registers.rst : top pin registers held under their pins
.. ============================================================================

=========================================
Run r07: top pin registers under the pins
=========================================

In r04 the registers of the south and north pins were fixed in their edge
strips before global placement, and only the flops on the ports' own nets
were found. Placement then left the buffers between a pin and its register
free, and long wires ran between them. The placement stage now finds every
pin register through the buffers and inverters behind its port after global
placement, moves the register and those cells back under the pin, to the
middle of the edge strip, and legalizes them there. The abstract of the
slice was also rewritten from the slice of r06.

The run was made with ``make top_place`` from a clean build folder.

==============================  ==========  ==========
Figure                          r04         r07
==============================  ==========  ==========
setup WNS at SS (ps)            +6.2        +9.6
TNS                             0           0
placed cells of the top         16,020      19,886
SLVT share                      6.8%        5.5%
==============================  ==========  ==========

.. code-block:: text

   worst slack max 9.60
   tns max 0.00
   slack  depth  startpoint  endpoint
   9.6    13     test_mode   cfg_install_enable$_SDFFE_PN1P_/D

The worst paths still start at ``test_mode``, which the flow leaves free.
With ``scan_en`` and ``test_mode`` at 0, as in the functional mode, the
worst path runs from the south input queue's read pointer to the
``s_lreq_credit`` register at +179 ps. Hold at FF before any repair was
+0.3 ps, and a trial global route had no overflow. All these figures rest on
the abstract of the placed slice, whose clock is ideal, so they are
estimates.
The cell count grew by 3,866, mostly buffers that repair inserts on the
longer runs from the pin strips to the spine. At 19,886 the top is within
its ceiling of 22,000 but 81% over the planned 11,000, which was not
examined further in this run.
