.. ============================================================================
.. r12_slice_signoff.rst : third slice routing and its sign-off run
.. ============================================================================

================================================
Run r12: slice routed a third time, SIGNOFF PASS
================================================

What ran
========

The slice was built from a clean build folder with ``make THREADS=8
slice_gds slice_routed_picture``: synthesis, floorplan, grid, placement,
the balanced clock tree of r11, routing on M2 to M6, fill, extraction and
GDS. The routing stage held slews 20% under their limit at global route,
set no fanout limit and kept 15 ps of hold (``flow/common/route.tcl``).
The full sign-off run followed (``signoff run signoff/sf_slice.toml --out
build/signoff/sf_slice -j 6 --record``).

Stages
======

=================  ==========  ==========================================
Stage              Time        Result
=================  ==========  ==========================================
synthesis          65 s        14,837 cells, 4,245 flops
placement          218 s       setup +140.3 ps (ideal clocks)
clock tree         322 s       setup +27.7 ps (SS), hold +9.1 ps (FF)
routing            5,952 s     see below
final              176 s       func setup +30.7 ps (SS), hold +5.1 ps
                               (FF); shift hold +13.5 ps (FF)
=================  ==========  ==========================================

At global route, repair found 4 nets over the slew margin and inserted 7
buffers (one cell resized), then 857 hold endpoints under 15 ps and
inserted 672 hold buffers. Global-route timing after repair was setup
+16.6 ps at SS and hold +14.3 ps at FF. The detailed router's passes ended
with 6,157, 959, 617, 19, 9, 9 and 0 violations; the routing stage took
99 minutes at 8 threads.

Sign-off
========

A first sign-off run on this layout failed its electrical check only
because nothing failed any more under the pending slew row of r08; it was
stopped, the row was taken out of ``signoff/pending``, and the run was
started again. The second run ended::

    SIGNOFF PASS sf_slice: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

====================================================  =====================
Figure (sign-off run)                                 r12 (r08)
====================================================  =====================
setup slack, func, SS                                 +30.7 ps (+87.9)
hold slack, func, FF                                  +5.1 ps (+6.5)
hold slack, func, SS                                  +30.2 ps
setup slack, shift, SS                                +5,319.7 ps
worst slew, SS (limit 320 ps)                         290.5 ps (326)
clock latency, mean, SS                               236.8 ps (222.9)
clock skew (sign-off's figure)                        30.7 ps (45.0)
port register skew, SS (limit 55.6 ps)                14.8 ps
static IR drop, VDD and VSS (limit 1.0%)              0.43%, 0.51% (0.51%)
placed cells, utilization                             18,919, 57.3%
wire length                                           130,738 um
deck violations                                       0 on 36 of 130 windows
power, SS                                             20.46 mW
====================================================  =====================

The worst setup path runs from the input ``cfg_filter_enable`` to the
enable of a tracker entry's clock gate: the balanced tree of r11 brings
the gate's clock earlier than the registers' mean, from which the port
budgets count. The worst hold path at FF is a lookup register into an
SRAM's write data pin. The worst slew is the SE pin of a tracker entry's
clock gate. The deck checked 36 windows of the die's 130 (the sign-off
command's sample); 13,433 markers in 14 rules that stock blocks also break
are not judged by it.

This removes the slice's only pending row. The top's check of levels
reads this run.

Own checks
==========

On the same routed slice, ``make scan_shift_slice`` flushed its four
chains (1,062, 1,061, 1,061 and 1,061 flops; PASS), and
``scripts/slvt_share.tcl`` counted 1,985 SLVT cells of 18,919 (10.49%,
PASS against 28%).
