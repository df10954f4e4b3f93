.. ============================================================================
.. r13_top_on_signed_slice.rst : top built on the signed-off slice
.. ============================================================================

=================================================
Run r13: top built and routed on the slice of r12
=================================================

What ran
========

With the slice of r12 signed off, the top was built from its synthesis
on the slice's views (``make THREADS=8 top_gds top_routed_picture``):
the slice abstract (LEF, and Liberty at each corner, each in a session of
its own), floorplan, grid, placement, the clock tree with 20 ps of hold
kept, routing on M2 to M7 with slews held 20% under their limit at global
route and 15 ps of hold, fill, extraction and GDS. The routing stage ran
at 14 threads (``TOP_ROUTE_THREADS``) with nothing else on the machine but
a continuous-integration run at the lowest priority.

Stages
======

===========  =========  ======================================================
Stage        Time       Result
===========  =========  ======================================================
abstract     141 s      three views, one session a corner
placement    398 s      15,910 cells of the top's own, 72% utilization
clock tree   637 s      top registers 391.1 to 427.5 ps (mean 404.6 ps)
                        against 390.2 to 433.1 ps inside the slices, slice
                        pins 193.1 to 193.4 ps (nominal SS, placement
                        estimate); 5,124 hold buffers; setup +26.0 ps (SS),
                        hold +19.5 ps (FF)
routing      5,999 s    0 overflow; 52 slew buffers, 318 hold buffers; global
                        route setup +13.0 ps (SS), hold +11.3 ps (FF); 14
                        router passes to 0 violations
final        345 s      func setup +7.0 ps (SS), hold +0.0 ps (FF); shift
                        hold +3.8 ps (FF)
===========  =========  ======================================================

The router's passes ended with 7,297, 1,291, 1,085, 80, 26, 26, 3, 3, 2,
2, 2, 1, 1 and 0 violations; the stubborn-tile passes took up to 29 GB.
At the clock tree stage the tree balance added 157 delay buffers, and
the register branch needed no delay buffer ahead of it (midrange 2.8 ps
from the slices' middle).

Sign-off
========

A run of the sign-off command limited to the layout and timing checks
(``--only structure,crossings,equiv,lvs,parasitics,electrical,slack,
corners,clocks,exceptions,constrained,sdc,routing,grid,placement,ir,
levels,macros``) passed all of them but three, two of which were rows
of ``signoff/pending`` under which nothing failed any more:

- electrical: no pin over the slew limit (worst 308.2 ps at SS against
  320 ps), so the r10 slew row was removed;
- levels: the slice's run now passes, so the r10 row was removed;
- slack: OPEN on hold at FF, -1.5 ps from the input ``scan_in[1]`` into
  ``g_slice[0]``'s ``scan_in[2]``, 2 of 9,136 endpoints and -2.1 ps in
  all, in both modes. Setup is +7.0 ps at SS, hold +18.1 ps at SS and
  +12.0 ps at TT; shift setup +578.4 ps.

Also from that run: static IR drop VDD 1.51% and VSS 1.56% against 2.0%;
port register skew 13.5 ps at SS against 55.6 ps; clock slew 24.5 ps
(TT); 0 opens, shorts and rule violations.

Two full runs started beside it were stopped when it showed the stale
rows. With both rows removed, the full run (``signoff run
signoff/sf_top.toml --out build/signoff/sf_top -j 14 --record``) ended::

    SIGNOFF OPEN sf_top (not signed off): 28 passed; open: slack; not
    applicable: frozen, antenna, rebuilt, faults, record

Its deck checked 281 of the die's 1,404 windows in 52 minutes and found
no violation; 228,300 markers in 18 rules that stock blocks also break are
not judged by it. The check of levels passed on the slice's run of r12.

Own checks
==========

On the routed top over the routed slice of r12:

=====================================  ============================================
Check                                  Result
=====================================  ============================================
``make scan_shift_top``                PASS, 17 of 17 chains
``make reset_x``                       PASS, no control output unknown after both
                                       resets
``make slvt_share``                    PASS: top 5.07% of 22,447 cells, slice
                                       10.49% of 18,919, whole 9.79% of 173,799
``make flat_timing``                   func setup +10.0 ps (SS), hold +18.1 ps
                                       (SS), hold -4.6 ps (FF, 4 endpoints);
                                       shift setup +788.8 ps, hold +37.3 ps (SS),
                                       -4.6 ps (FF, 4 endpoints): FAIL
``make clock_flat``                    insertion 517.6 ps (limit 590), skew
                                       157.4 ps (limit 100): FAIL
=====================================  ============================================

The flat hold misses at FF are all from top registers into slices 1 and
5 (``install_enable_q`` into ``n_snp_valid``, -4.6 and -2.7 ps; a
completion-station register and a grant credit into slice 1, -1.6 and
-0.7 ps).

The flat clock: the H-tree halves
=================================

A dump of every sink's early and late arrival (flat, SS, 5% OCV) showed
the slices in two groups:

==========================  =================  =================  ======
Sinks                       earliest early     latest late        span
==========================  =================  =================  ======
slices 2, 3, 6, 7 (east)    367.8 to 369.6     458.5 to 460.7     about 91
slices 0, 4 (west)          409.8, 412.1       505.3, 507.9       about 96
slices 1, 5 (west)          420.9, 420.8       517.6, 517.5       about 97
top registers               360.2              449.9              89.7
==========================  =================  =================  ======

Each slice copy alone spans 91 to 97 ps; the block's 157.4 ps comes from
the west slices arriving 44 to 56 ps after the east ones. Timing of the
top's netlist with its SPEF and the slice's slow view, from each slice's
clock pin, gave the cause (late arrivals at SS, ps):

=========================  ========  ========
Stage                      west      east
=========================  ========  ========
spine tap output           100.4     100.4
half buffer output         188.7     154.2
tap buffer output          240.3 to  194.5 to
                           252.6     196.1
slice clock pin            244.3 to  198.4 to
                           256.7     200.2
=========================  ========  ========

In the routed DEF the spine net (``clock_spine``) runs 135.1 um on M4 from
the spine tap to the west half's buffer and 133.4 um on M6 to the east
half's, while the halves' own nets are alike (134.4 um on M4 each). The clock tree stage estimated
every clock net with M7's values, so it saw both halves equal (slice pins
193.1 to 193.4 ps). The H-tree's nets need their layers fixed before
routing, or the tree stage must estimate them on the layers that they
get. Not yet done.

What was not run
================

The ECO stage was not run on this top; the hold miss of 1.5 ps at the
scan input is for its Vt swaps, which need no new routing.
