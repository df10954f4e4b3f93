.. ============================================================================
.. r04_top_placement.rst : first placement of the top with eight slices
.. ============================================================================

=============================
Run r04: top placement
=============================

The top was synthesized with the slice as a black box and placed with eight
copies of an abstract of the placed slice (LEF, and Liberty at the slow and
fast corners, each written in a session of its own) by ``make top_place``
with 8 threads. The slices stand in two rows of four about the spine, the
north row mirrored about the x axis, with 12 um channels. The abstract
comes from the placed slice, not the routed one, so the slice's arcs carry
ideal clocks and estimated wires. An earlier trial on a stand-in abstract
missed setup by 83 ps on the path from ``n_gnt_credit`` to the slices'
grant release pins. That path closes with the real abstract, whose release
input has the slice's own 400 ps budget.

The figures are the following.

==================================  ================================
Figure                              Value
==================================  ================================
synthesized cells of the top        14,872 (4,065 flops)
placed cells of the top             16,020 (SLVT 6.8%)
placed cells, block                 about 140,500 (8 x 15,557 + 16,020)
setup WNS at SS, ideal clocks       +6.2 ps, TNS 0
==================================  ================================

The report lines read as follows.

.. code-block:: text

   worst slack max 6.20
   tns max 0.00
   slack  depth  startpoint  endpoint
   6.2    12     test_mode   u_merge.u_gnt.priority_mask[6]$_SDFFE_PN1P_/D

The flow leaves ``scan_en`` and ``test_mode`` free so that shift paths are
repaired, and the worst paths start at ``test_mode`` through the reset
bypass into the synchronous resets of the merge and the counters. In the
functional mode those pins are 0 by case analysis and the paths do not
exist, so the functional slack is at least this figure. The block is about
21% below the planned 179,000 cells, because the slice reaches only 74% of
its planned size at the largest accepted tracker depth. Hold, the clock
tree and routing of the top were not run.
