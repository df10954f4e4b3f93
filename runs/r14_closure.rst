.. ============================================================================
.. r14_closure.rst : ECO stage, top tree layers and chain order
.. ============================================================================

============================================================
Run r14: ECO stage in both chains, top rebuilt on fixed tree
============================================================

What ran
========

The slice of r12 went through its new ECO stage and final stage again
(``make THREADS=8 slice_gds slice_routed_picture``), and was signed off
again. The top was then built from its synthesis on that slice's views
(``make THREADS=8 top_cts`` and ``make THREADS=8 top_gds
top_routed_picture``) with these changes:

- synchronizer second stages found from their first stage and kept out of
  the chains;
- the clock tree's inner nets routed on M6 and M7 alone and estimated on
  those layers;
- the top registers' midrange set 6 ps after the slices' middle;
- each chain's runs of top flops ordered again by clock leaf after the
  tree, and 15 ps of hold kept at the tree stage instead of 20 ps;
- the ECO stage in the chain, with threshold-voltage swaps for hold first.

The RTL change of 085d1d6 (assertions only) changed the top's synthesis
key, so the top was built from synthesis. Its netlist has 14,973 cells
after synthesis and 4,065 flops.

Slice
=====

The ECO stage's timer read the routed slice's hold at FF as +5.12 ps, as
r12's sign-off run did, once the balance buffers' clock nets were renamed
apart from their instances. It swapped 25 cells to a slower flavour, hold
rose to +11.39 ps, and no net changed, so the routed wires stood. The full
sign-off run in both modes gave SIGNOFF PASS, 28 checks: setup +30.7 ps
(SS), hold +11.4 ps (FF), clock skew 30.7 ps, mean latency 236.8 ps, IR
drop 0.51%, deck clean on the 36 of 130 windows that it sampled.

Top stages
==========

The table gives each top stage's time and result.

===========  =========  ======================================================
Stage        Time       Result
===========  =========  ======================================================
synthesis    119 s      14,973 cells, 4,065 flops
floorplan    27 s       4,053 scan flops swapped, 12 synchronizer flops kept
placement    877 s      15,942 cells of the top's own
clock tree   1,004 s    slice pins 202.0 to 202.4 ps, top registers 404.6 to
                        444.7 ps (mean 419.5 ps) against 399.2 to 442.1 ps
                        inside the slices (nominal SS, placement estimate);
                        141 delay buffers; 1,283 hold buffers; setup +29.4
                        ps (SS), hold +14.3 ps (FF)
routing      7,276 s    0 overflow after extra iterations; 110 slew buffers,
                        67 hold buffers; global route setup +15.4 ps (SS),
                        hold +15.0 ps (FF); 12 router passes to 0 violations
ECO          --         stopped; see below
final        209 s      from the routing stage (``TOP_ROUTED=route``): func
                        setup +32.6 ps (SS), hold +3.2 ps (FF); shift hold
                        +2.4 ps (FF); 18,458 cells of the top's own
===========  =========  ======================================================

The router's passes ended with 6,986, 1,152, 1,008, 63, 17, 16, 16, 2, 2,
2, 2 and 0 violations, at a peak of 25 GB. The top's own cells fell from
22,447 (r13) to 18,458, and the whole block from 173,799 to 169,810 cells.

ECO stage on the top
====================

The ECO stage read hold at FF as +3.2 ps on the routed top's extraction.
Its swaps of 14 cells to a slower flavour took it to +5.65 ps, at
``g_slice[4].u_slice/scan_in[0]``, which is under the 6 ps below which the
stage buffers, so it added one hold buffer and two nets changed. The
router then routed the whole top again from its guides, as in r11 on the
slice:

::

    [INFO DRT-0199]   Number of violations = 703.
    Viol/Layer          M1     M2
    Metal Spacing      290    413

Its second pass left the same 703 markers after 15 minutes, and the stage
was stopped, since the routing check would fail it. The final database was
taken from the routing stage, and ``TOP_ROUTED`` now defaults to
``route`` so that ``make`` rebuilds this result. Why the router's second
pass of an ECO leaves M1 and M2 spacing markers that its first routing
never had is not known; the ECO's buffer path stays unusable until it is.

Clock tree layers and the flat clock
====================================

In the routed top the H-tree's halves now run on the same layer:

::

    clock_west_net M3 0.0 M4 0.2 M5 3.1 M6 134.0 M7 0.1
    clock_east_net M3 0.0 M4 0.3 M5 3.4 M6 134.1
    clock_spine    M3 0.3 M4 31.5 M5 2.3 M6 237.2
    clock_trunk    M3 0.3 M4 0.1 M5 0.1 M6 9.2 M7 126.1

The west slices are still clocked about 10 ps after the east ones (sinks
of slices 0, 1, 4 and 5 early from 380.3 ps, of slices 2, 3, 6 and 7 from
368.8 ps, SS with 5% OCV). The spine's M4 lies on its west branch: from the
tap at x 269.0 um it runs on M4 to x 237.7 um before it rises to M6, which
the layer range of global route should have kept it from; why the router
took it there was not traced. ``make clock_flat`` on the routed top over the routed slice:

::

    latest late arrival    475.2 at g_slice[4].u_slice/u_recall_queue.g_entry[6].stored_vector[38]$_DFF_P_/CLK
    earliest early arrival 341.1 at u_merge.u_snp.g_slice[0].u_credit_return.owed[2]$_SDFFE_PN0P_/CLK
    insertion  475.2     590.0
    skew       134.1     100.0

The skew still misses, now because the top registers came early: their
sinks run from 341.1 ps (early) to 441.9 ps (late), against 368.8 to
475.2 ps for the slices' sinks. At the tree stage they had been placed
within the slices' range (404.6 to 444.7 ps against 399.2 to 442.1 ps,
nominal, on placement estimates with M6 and M7 values), so extraction
read the register tree about 25 ps faster, relative to the slice pins,
than that estimate. r09 had found M7's values the closest for the
register tree; the inner nets' estimate on M6 and M7 together was
changed with the layers, and this run shows that change was wrong for the
registers. The slices' own span (lookup_tag[1] early to the recall
queue's gated flops late, about 92 ps under the derate) is unchanged.

Hold buffers and the tree-stage estimate
========================================

After the chain order by leaf, the tree stage inserted 1,283 hold buffers
(r13: 5,124), and global route 67 more. In the final database the 1,350
hold buffers sit on 709 scan hops' paths, 236 paths into D pins, and 405
feed another buffer or gate (port buffers and the slices' inputs among
them). The hold slack at FF of each endpoint was read at the tree stage
(placement estimate) and on the final extraction, and compared:

==========  =========  ======  ======  ======  ======
Run         Endpoints  Worst   1%      5%      Median
==========  =========  ======  ======  ======  ======
r13 SI      4,031      -40.2   -18.1   -8.2    0.0
r14 SI      4,033      -22.0   -11.1   -2.2    -0.1
r13 D       1,021      -25.9   -12.0   -2.5    +0.4
r14 D       1,483      -37.8   -33.0   -22.5   +0.7
==========  =========  ======  ======  ======  ======

The table gives final minus tree-stage slack in ps, so a negative figure is
hold that extraction read shorter. Ordered by leaf, the scan hops lose at
most 2.2 ps in 95 of 100 cases, against 8.2 ps before, which supports the
tree stage's 15 ps. Paths into D pins lose more than before; why was not
traced.

Own checks
==========

Run on the routed top over the routed slice, one by one, in the order in
which ``make signoff`` runs them:

==========================  ======  ==============================================
Check                       Result  Figure
==========================  ======  ==============================================
check_floorplan             PASS    slice, 22 of 22 rules
check_floorplan_top         PASS    3 of 3 rules, 12 synchronizer flops, 0 chained
scan_shift_slice            PASS    4 of 4 chains
scan_shift_top              PASS    17 of 17 chains, 38,013 scan flops
reset_x                     PASS    no control output unknown after both resets
slvt_share                  PASS    slice 10.48%, top 6.99%, block 10.10%
clock_flat                  FAIL    insertion 475.2 ps, skew 134.1 ps
flat_timing_func_SS         PASS    setup +38.8 ps, hold +22.8 ps
flat_timing_func_FF         PASS    hold +8.0 ps
flat_timing_shift_SS        PASS    setup +815.4 ps, hold +37.3 ps
flat_timing_shift_FF        PASS    hold +13.5 ps
==========================  ======  ==============================================

Flat hold at FF, which missed by 4.6 ps into slices 1 and 5 in r13, now
holds by 8.0 ps, and its pending row was removed. The floorplan check's
top rule fails on r13's placement (4 second stages in a chain) and on the
planted fault of ``tests/sync_chain_fault.sh``.

Sign-off of the top
===================

The full sign-off run of the top in both modes (``signoff run
signoff/sf_top.toml --record``, 76 minutes beside the own checks) passed
28 checks, among them electrical (worst slew 293.9 ps at SS against 320
ps), IR (VDD 1.51%, VSS 1.56% against 2%), routing, the deck (0 markers on
the 281 of 1,404 windows it sampled), levels and the outline goal
(136,794 um2 against at most 138,000 um2). It failed one:

::

    FAIL  slack        30 of 31 items passed, 788 s
            fail pending/hold/*: nothing fails under the pending row sf_top:slack:hold/*: remove the row
    SIGNOFF FAIL sf_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

The row was removed and the slack check run again alone (``--only slack``,
its own output folder), which passed all 36 items: setup +32.6 ps (SS),
hold +22.8 ps (SS) and +3.3 ps (FF) in func, and +3.3 ps (FF) in shift.
The worst hold is the scan input ``scan_in[8]`` into ``g_slice[4]``'s
``scan_in[0]``, the endpoint that the ECO stage had read at +3.2 ps before
its swaps. No full run has been made with the row removed, so the top is
not signed off by this run.

``scripts/signoff_summary.sh report build/signoff`` over these logs:

::

    signoff sf_slice       SIGNOFF PASS   28 passed
    signoff sf_top         SIGNOFF FAIL   28 passed; failed: slack
    check_floorplan        PASS           22 of 22 rules
    check_floorplan_top    PASS           3 of 3 rules
    scan_shift_slice       PASS           4 of 4 chains
    scan_shift_top         PASS           17 of 17 chains
    reset_x                PASS           no control output X in 3333 ns after both resets
    slvt_share             PASS           sf_slice 10.48%, sf_top 6.99%, whole 10.10%
    clock_flat             FAIL           insertion 475.2 ps (limit 590.0), skew 134.1 ps (limit 100.0)
    flat_timing_func_SS    PASS           setup +38.8 ps, hold +22.8 ps
    flat_timing_func_FF    PASS           hold +8.0 ps
    flat_timing_shift_SS   PASS           setup +815.4 ps, hold +37.3 ps
    flat_timing_shift_FF   PASS           hold +13.5 ps
    verdict: FAIL, 11 of 13 passed, not passed: signoff sf_top, clock_flat

Hand-off views
==============

``make -j4 handoff`` wrote the hand-off views from this run's databases in
2 minutes, and its own check passed 38 items. The manifest gives the top's
sign-off verdict as FAIL, as its full run ended, so these views are a trial
of the target, not a release.

What was not done
=================

- ``make signoff`` was not run as one command from a clean checkout; its
  steps were run one by one on this build in the same order.
- The register tree's estimate was not set back to M7's values, and the
  tree was not rebuilt after this run's flat clock result.
- The slice's tree, at 30.7 ps of skew against its 20 ps budget, was not
  rebuilt.
