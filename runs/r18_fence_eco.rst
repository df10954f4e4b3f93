.. ============================================================================
.. r18_fence_eco.rst : slice fence ECO trials on the r17 top
.. ============================================================================

=========================================================
Run r18: slice fence ECO on the signed-off top of r17
=========================================================

What ran
========

The ECO chain of release 1.1 (``eco/layout.mk``) was developed and run on
the final databases of the release run r17, whose top and slice DEFs are
the start recorded in ``eco/starts.txt``. Four trials decided its form.
Each ran ``make eco`` stage by stage at ``THREADS=8`` and 14 routing
threads, on the machine of r16 and r17, beside other runs. The sign-off
trials ran ``signoff run signoff/sf_top_eco1.toml --release`` into a
folder of their own.

Trial 1: shorts under held wires
================================

The first insertion took every changed cone whole from the patched
netlist: 187 gates, 8 registers and 8 repeaters added, 68 start gates
removed, 314 nets to route. The new cells were legalized by
``detailed_placement`` with every start cell locked, in fillers removed
from a window around each new cell. The router of the changed nets then
stopped improving:

::

    [INFO DRT-0199]   Number of violations = 765.
    [INFO DRT-0199]   Number of violations = 180.
    ...
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0195] Start 17th optimization iteration.
    [INFO DRT-0199]   Number of violations = 36.

It was stopped at the 18th pass. A held M2 wire over a new cell's pins is
fixed for the router, so a short against it cannot be cleared; the same
case was met on a test copy (``violation type: Short, srcs: net:_00202_
net:eco_net_0 ... on Layer M2``). The fix: fillers are removed only on
sites that no held wire on M1 or M2, nor a via onto them, crosses within
50 nm, and each new cell takes the nearest free run of such sites, so that
the placer cannot put it elsewhere. With that, the same 314 nets routed
with 0 markers in 465 s and no held net changed.

Trial 2: the copied reset mux
=============================

The final stage of trial 1's database read func setup +67.9 ps (SS) and
hold +12.2 ps (FF), but the sign-off trial failed its electrical check:

::

    fail slew/func/SS: 3 pins over; worst eco1_gate_6/A1 0.4651 ns (at most 0.32),
         _14022_/A1 0.3812 ns (at most 0.32)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

The fence registers are reset by the core reset, so their cones reached
back through the core reset's test-mode mux to the ``rst_n`` and
``test_mode`` ports. The copied mux loaded the synchronizer's output
beside the 1.0 mux (``_14022_``) with a long wire, and put a gate on the
``rst_n`` port without a buffer. The fix: a net of a changed cone whose
function a 1.0 gate already computes, by the same random simulation that
finds the changed endpoints, is taken from that gate's output, and the
cone stops there. Functions that are nearly constant over the 65,536
patterns are never matched, and the sign-off equivalence check proves the
result.

Trial 3: the ECO as it stands
=============================

The cone comparison found exactly the intended change: 32 changed
endpoints (the 16 enable registers beside the slices, ``response_data``
bits 7:0 and the 8 new fence registers), 6 registers renamed by synthesis
(``u_ring_node.request_data_low[7:2]``, now ``request_control[7:2]``), and
32 cone nets taken from 1.0 gates. The stages gave:

::

    eco: 138 gates and 8 registers added, 24 endpoints reconnected
    eco: 58 start cells removed, left without a load
    eco: 8 repeaters added
    eco: 1069 fillers removed under the new cells' windows
    eco: 154 cells added, 58 removed, 256 nets to route
    route_changed: scratch session took 299 s
    nets_rerouted 256
    held_nets_changed 0
    route_changed: PASS

Each new register hung on a leaf whose latest flat arrival was 423.6 to
425.8 ps, two on each of four leaves, against the block's latest sink at
452.7 ps, and all eight entered chain 1 ahead of ``u_regs.dec_sent_q``.
The flat clock check on the ECO's database read a skew of 94.2 ps, so the
clock-balance stage was not run again.

The bounds in ``signoff/sf_top_eco1.toml`` come from this cone: 138 cone
gates, 8 registers and at most 3 repeaters on each of the 8 fence bits
give 170 cells added; the 58 listed gates are the cells removed; the nets
are the 154 new ones (cone, register outputs and repeaters), the 84 nets
at the cone's leaves, the 24 nets that the changed endpoints left, 8 clock
leaves and 8 scan inputs, 278 in all. The held nets that the routing
stage's rule check names (trial 4) are not bounded by the cone; the goal
allows a third more, 371.

Trial 4: corner spacing to held wires
======================================

The sign-off trial of trial 3's database passed equivalence, the frozen
table, the goals' inputs, slack, electrical, grid, power, IR drop and
crossings, but failed its routing check:

::

    fail rules/Corner_Spacing/M2: 11 ... _00277_ and _10938_ at 49.633 124.605 um ...
    fail rules/Corner_Spacing/M3: 28 ... _00230_ and _10696_ at 45.315 119.550 um ...

Every one of the 39 markers lies between a routed net and a held net. The
scratch router keeps the normal spacing to a special wire but not the
corner spacing of M2 and M3 (0.02 um from a convex corner). The routing
stage now runs the router's own rule check, ``drt::check_drc``, around
the routed nets. On the whole top it took 18.7 GB and was stopped by the
kernel; with the cells, wires and special wires outside 5 um squares
around the routed nets dropped from the session it takes 9.7 GB and
1.5 minutes, and it found the same 39 markers among the ones that name a
routed net. Four ways to clear them were tried, and a fifth started:

- a blockage, 60 nm wider than each marker, in the next scratch session:
  the router then left 33 markers, shorts between the blockages and the
  held wires and pins they overlapped, and was stopped;
- a pad of held metal on each marker's box: the router left one short
  that it could not clear (``_00729_`` and ``net3401`` on M2) and was
  stopped;
- the held net that a marker names routed too, in a further round from
  the unrouted database: 39 markers after the first round and 26 after
  the second (in r19, on its own start, 52, 22, 19 and 18, so it did not
  converge);
- each further round started from the last round's database, routing
  again only the nets that the markers name: 38 markers after the first
  round (the whole list, with the SDC read) and 22 after the second (65
  nets), when this trial was stopped to leave the machine to r19. This is
  the stage as it stands, with at most eight rounds; it routes some held
  nets beside the new wires again, and ``eco_routed_nets.txt`` lists
  them.

A fifth way, the scratch router kept to M4 to M7 for signal nets so that
new wires would stay off M2 and M3, stopped at once: the router found no
path to the cells' pins (``[ERROR DRT-0255] Maze Route cannot find path of
net eco1_net_106``).

Before and after
================

The table compares the 1.0 top of r17 with the three trials.

=============================  =============  ============  =============  =============
Figure                         r17 top        Trial 1       Trial 2        Trial 3
=============================  =============  ============  =============  =============
cells added                    --             203           203            154
start cells removed            --             68            68             58
start cells resized, moved     --             0, 0          0, 0           0, 0
nets routed again              --             314           314            256
router markers                 0              13, stopped   0              0
held nets changed              --             --            0              0
func setup, SS (final stage)   +69.5 ps       --            +67.9 ps       +68.1 ps
func hold, SS and FF           +28.8, +12.3   --            +28.5, +12.2   +30.4, +12.1
shift hold, FF                 +13.6 ps       --            +13.4 ps       +13.4 ps
flat skew, insertion (ps)      94.2, 452.7    --            94.2, 452.7    94.2, 452.8
sign-off electrical            PASS           --            FAIL           PASS
sign-off routing               PASS           --            --             FAIL, 39
routing time                   --             stopped       465 s          323 s
=============================  =============  ============  =============  =============

What was not checked
====================

Timing was read from the final stage and the sign-off trials; no repair
ran, since nothing was short. The sign-off trials ran on the working
checkout's build, not from a clean checkout, and were stopped once a
failure was known; the release run r19 ran the stage as it stands.
