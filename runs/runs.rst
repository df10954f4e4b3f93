.. ============================================================================
.. runs.rst : table of implementation runs
.. ============================================================================

====
Runs
====

Each row is one run that decided something. Slack is at SS with 5% OCV and
the specification's uncertainty; before the clock tree the clocks are
ideal. A dash marks a figure that the stage does not produce yet.

=====  ==========  ============  ========  =======  ======  ========  =====  ============  ============================
Run    Level       Stage         WNS (ps)  TNS      Hold    Overflow  DRC    Area (um2)    Record
=====  ==========  ============  ========  =======  ======  ========  =====  ============  ============================
r01    sf_slice    synthesis     --        --       --      --        --     2,440 cells   ``r01_tracker_depth.rst``
r02    sf_slice    placement     +127      0        --      --        --     6,013 design  ``r02_slice_placement.rst``
r03    sf_top      bench         --        --       --      --        --     --            ``r03_bench_and_mutants.rst``
=====  ==========  ============  ========  =======  ======  ========  =====  ============  ============================
