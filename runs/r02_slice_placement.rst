.. ============================================================================
.. r02_slice_placement.rst : first placement of the slice at full size
.. ============================================================================

===============================
Run r02: slice placement
===============================

The slice was synthesized at a tracker depth of 48 and taken through
floorplan, power grid and timing-driven placement by ``make slice_place``
with 8 threads. Scan flops replace the plain flops in the floorplan stage,
and their scan inputs are tied until the chains are stitched. The core was
first sized from the synthesized area, which put the starting utilization at
55.9% once the scan flops were in, and the project's floorplan check failed
it. The core is now sized after the scan swap.

The figures are the following.

==================================  ================================
Figure                              Value
==================================  ================================
synthesized cells                   14,837 (4,245 flops, 123 ICG)
synthesized cell area               2,437.7 um2
core                                120.26 x 92.88 um (1.295:1)
starting utilization                53.0%
placed instances                    15,557
placed utilization                  53.3% (54% with taps)
setup WNS at SS, ideal clocks       +127.2 ps, TNS 0
SLVT share                          12.1%
run time                            6 minutes from RTL
==================================  ================================

The report lines read as follows.

.. code-block:: text

   worst slack max 127.24
   tns max 0.00
   slack  depth  startpoint          endpoint
   127.2  12     cfg_install_enable  u_table.g_macro[1].u_sram.u_macro/addr_in[1]

The worst paths start at the quasi-static control input ``cfg_install_enable``
with its 400 ps budget and end at the SRAM address pins after 10 to 12
cells. The worst register-to-register path, from the probe query register
to the SRAM address, has +181 ps. No change was needed for this phase. Hold,
the clock tree and routing were not run.
