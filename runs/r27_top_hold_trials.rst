.. ============================================================================
.. r27_top_hold_trials.rst : top hold buffers, scan order and class margins
.. ============================================================================

======================================================
r27: top hold buffers, scan order and class margins
======================================================

The top's clock-tree stage of base build r23 added 1,173 hold buffers
(615 on scan hops, 557 into D pins and other endpoints, 1 into a slice
input) at its single margin of 15 ps, and global route 78 more. The trials
below ran that stage at one thread from r23's placed top, in a scratch
folder. An unchanged run from the same inputs reproduced r23's tree stage
exactly.

1 Scan order
============

Hops within one clock leaf hold by +14.4 ps or more before repair in
every order tried, so the buffers on scan hops sit on hops between
leaves. r23's order gave 378 such hops from a later to an earlier leaf
and 372 the other way. Ordering every crossing from a later leaf to an
earlier one (trial A) still left 328 hops short of 15 ps: a hop between
leaves on different branches of the tree loses the derate on the part of
the two clock paths that they do not share, so the later launch does not
cover it. Walking each chain down the clock tree instead, branches from
the latest arrival to the earliest and nearest neighbour within a leaf
(trial D), left 290 scan buffers at 15 ps, with 13.9 mm of hop wire
against r23's 13.0 mm, and 560 crossings from later to earlier against
190.

No hop into or out of a slice chain or port fell short, so no lockup
latch is needed on this build. A trial with 58 ``DLLx1`` latches passed
the scan shift check but failed timing (setup -511.6 ps), because the
latches behind a slice or a port were given the wrong clock phase.

2 Margins by path class
=======================

The loss from the tree stage's hold slack to the extracted slack at FF was
read on r23's routed top for the same endpoints. The worst loss of each
class lies at endpoints with 100 to 300 ps of slack, so the margin was
taken from the worst loss among endpoints that the tree stage left below
20 ps (below 30 ps for slice inputs, which had too few), plus the hold
floor of 5 ps. The table gives the figures.

=====================  =============  ==========================
Class                  Loss used      Margin
=====================  =============  ==========================
Scan hops              4.7 ps         10.0 ps
D pins and other       7.1 ps         12.5 ps
Slice inputs           11.9 ps        17.0 ps
=====================  =============  ==========================

The scan margin sits on a cliff: 97 scan endpoints are short at 10 ps,
286 at 15 ps and 1,847 at 17 ps.

3 Result
========

Trial C (order of trial D, the three margins, one hold repair a class)
gives the figures below against r23, at the tree stage.

==================================  ============  ============
Figure                              r23           Trial C
==================================  ============  ============
Hold buffers                        1,173         627
on scan hops, D pins, slice inputs  615, 557, 1   99, 526, 2
Lockup latches                      0             0
Hold WNS at FF                      +14.3 ps      +9.8 ps
Setup WNS at SS                     +44.0 ps      +46.4 ps
==================================  ============  ============

Global route repairs every endpoint to 15 ps and adds 264 buffers back,
891 in all (r23: 1,251), or 104 with the class margins there too (731).
The scan shift check passed 17 of 17 chains on r23's and trial C's tree
databases, after the nets of a copy were renamed as the final stage does.

4 Not adopted
=============

``repair_timing`` takes one hold margin, so trial C repairs each class
while the hold checks of the other classes are set false for that call
and removed after it. Those exceptions never reach a database or a
report, but a false path inside one clock needs a proof, and this way of
repairing was not settled. Trial C was not routed or extracted, so its
hold after extraction is not known, and the 10 ps scan margin was not
confirmed on a routed top. The change stays out of the flow. The aimed
count of hold buffers and latches at the top is set from trial C at 900
(tree stage and global route) until a routed trial confirms it.
