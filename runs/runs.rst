.. ============================================================================
.. runs.rst : table of implementation runs
.. ============================================================================

====
Runs
====

Each row is one run that decided something. Slack is at SS with 5% OCV and
the specification's uncertainty; before the clock tree the clocks are
ideal. Hold is the fast corner's. Area is the standard-cell area after
synthesis and the design area, macros and slices included, after
placement. A dash marks a figure that the stage does not produce yet.

=====  ===========  ============  ========  =======  ======  ========  =====  ============  ==============================
Run    Level        Stage         WNS (ps)  TNS      Hold    Overflow  DRC    Area (um2)    Record
=====  ===========  ============  ========  =======  ======  ========  =====  ============  ==============================
r01    sf_slice     synthesis     --        --       --      --        --     2,440         ``r01_tracker_depth.rst``
r02    sf_slice     placement     +127      0        --      --        --     6,013         ``r02_slice_placement.rst``
r03    sf_top       bench         --        --       --      --        --     --            ``r03_bench_and_mutants.rst``
r04    sf_top       placement     +6.2      0        --      --        --     98,061        ``r04_top_placement.rst``
r05    sf_slice     clock tree    +50.8     0        +9.8    --        --     --            ``r05_slice_scan_cts.rst``
r06    sf_slice     placement     +140.3    0        --      --        --     --            ``r06_sram_column_gap.rst``
r07    sf_top       placement     +9.6      0        --      --        --     --            ``r07_top_pin_registers.rst``
r08    sf_slice     sign-off      +87.9     0        +6.5    0         0      11,899        ``r08_slice_routed.rst``
r09    sf_top       final         +49.9     0        -3.9    0         --     --            ``r09_top_scan_cts.rst``
r10    sf_top       sign-off      +49.8     0        -3.9    0         0      136,794       ``r10_top_signoff.rst``
r11    sf_slice     final         +20.8     0        +3.9    0         0      --            ``r11_slice_balance.rst``
r12    sf_slice     sign-off      +30.7     0        +5.1    0         0      11,899        ``r12_slice_signoff.rst``
r13    sf_top       sign-off      +7.0      0        -1.5    0         0      136,794       ``r13_top_on_signed_slice.rst``
r14    sf_slice     sign-off      +30.7     0        +11.4   0         0      11,899        ``r14_closure.rst``
r14    sf_top       sign-off      +32.6     0        +3.3    0         0      136,794       ``r14_closure.rst``
r15    sf_slice     sign-off      +30.7     0        +11.4   0         0      11,899        ``r15_clock_balance.rst``
r15    sf_top       sign-off      +80.5     0        +9.2    0         0      136,794       ``r15_clock_balance.rst``
r16    sf_slice     sign-off      +30.7     0        +11.4   0         0      11,899        ``r16_release.rst``
r16    sf_top       sign-off      +69.5     0        +8.8    0         0      136,794       ``r16_release.rst``
r17    sf_slice     sign-off      +30.7     0        +11.4   0         0      11,899        ``r17_release.rst``
r17    sf_top       sign-off      +69.5     0        +12.3   0         0      136,794       ``r17_release.rst``
r18    sf_top_eco1  final         +68.1     0        +12.1   0         39     --            ``r18_fence_eco.rst``
r19    sf_slice     sign-off      +30.7     0        +11.4   0         0      11,899        ``r19_release.rst``
r19    sf_top       sign-off      +71.2     0        +12.6   0         0      136,794       ``r19_release.rst``
r19    sf_top_eco1  sign-off      +69.8     0        +12.1   0         0      136,794       ``r19_release.rst``
r20    sf_top_eco1  routing       --        --       --      --        0      --            ``r20_corner_patch.rst``
r21    sf_slice     sign-off      +30.7     0        +11.4   0         0      11,899        ``r21_release.rst``
r21    sf_top       sign-off      +77.2     0        +12.1   0         0      136,794       ``r21_release.rst``
r21    sf_top_eco1  sign-off      +75.7     0        +11.9   0         0      136,794       ``r21_release.rst``
r22    sf_slice     sign-off      +30.7     0        +11.4   0         0      11,899        ``r22_release.rst``
r22    sf_top       sign-off      +71.2     0        +12.6   0         0      136,794       ``r22_release.rst``
r22    sf_top_eco1  sign-off      +69.8     0        +12.1   0         0      136,794       ``r22_release.rst``
r23    sf_slice     sign-off      +30.7     0        +11.4   0         0      11,899        ``r23_base_build.rst``
r23    sf_top       sign-off      +74.3     0        +8.6    0         0      136,794       ``r23_base_build.rst``
r24    sf_slice     ECO           +30.6     0        +14.0   --        7      --            ``r24_eco_held_routing.rst``
r25    sf_slice     sign-off      +72.9     0        +12.2   0         0      11,876        ``r25_sram_clock_gates.rst``
r26    sf_slice     clock tree    +46.9     0        +9.4    --        --     --            ``r26_slice_tree_trials.rst``
r27    sf_top       clock tree    +46.4     0        +9.8    --        --     98,319        ``r27_top_hold_trials.rst``
=====  ===========  ============  ========  =======  ======  ========  =====  ============  ==============================
