.. ============================================================================
.. r20_corner_patch.rst : ECO routing trials on r19's start, corner patches
.. ============================================================================

==================================================================
Run r20: ECO routing trials on r19's start and the corner patches
==================================================================

What ran
========

Release run r19 left the ECO's routing stage failed: after eight rounds
the rule check (``eco/spacing_check.tcl``) still found 7 markers, all M2
and M3 corner spacing (runs/r19_release.rst). The trials below ran on
r19's databases in its build folder, on the same machine (AMD EPYC family
25 model 1, 15 cores, 47 GB), from scripts of the working copy, each into
a scratch folder of its own; none wrote into the build. "Round 8's
database" is r19's ``build/sf_top_eco1/5_2_route.odb`` and "round 1's"
its ``route_work/start_2.odb``.

The markers
===========

Each of round 8's 7 markers lies between two convex corners, one of each
net, at opposite corners of the marker's box: two line ends on
neighbouring tracks, 0.018 um apart across the tracks and staggered by
0 to 0.008 um along them, nearer than the 0.02 um of the corner rule.
Six of the seven name a routed net and a held one; the seventh names two
routed nets (``_04077_`` and ``net3385``, M3 at 299.250, 141.149).

=====  ========  ===============  ===================  ==================
Layer  Box (nm)  Place (um)       Routed net           Other net
=====  ========  ===============  ===================  ==================
M2     8 x 18    41.85, 125.95    ``_08961_``          ``_09735_``, held
M2     3 x 18    40.99, 132.43    ``net3462``          ``net3401``, held
M3     18 x 3    45.31, 125.76    ``_10940_``          ``net4251``, held
M3     18 x 3    46.13, 127.57    ``net3399``          ``_09004_``, held
M3     18 x 2    299.25, 141.15   ``_04077_``          ``net3385``, routed
M3     18 x 3    314.08, 141.00   ``net3385``          ``net5317``, held
M2     3 x 18    315.91, 139.72   ``net3385``          ``_05046_``, held
=====  ========  ===============  ===================  ==================

The box is the gap between the two corners, x by y.

Trials
======

A. More rounds that route the marked nets again
-----------------------------------------------

From round 8's database, four more rounds of the r19 stage at 7 threads
routed 12, 11, 10 and 13 nets (scratch sessions of 154, 142, 152 and
204 s) and left 6, 6, 12 and 9 markers. The markers no longer fell, and
the fifth was stopped.

B. The rule check's window
--------------------------

``drt::check_drc`` on round 8's whole database (no cell dropped), in
boxes around each marker: with boxes of +-1 um it found 6 of the 7, not
the one between two routed nets; at that site a box of +-2 um found
nothing, +-5 um found 12 markers, it among them, and +-20 um 37, among
them markers on one net alone (end-of-line keep-out, metal spacing) on
1.0 nets that no round had touched. The same 6 of 7 were found with
+-1 um boxes in a session read from the DEF, both with every net regular
and with the held nets made special, so the check sees corner spacing
against special wires. The router's own reports list no corner spacing
marker in any scratch session of r18, r19 or r20, nor in the 1.0 top's
routing. What the check reports thus depends on the window it is given;
the stage's check (a box over the whole die on the dropped design) is
kept, and the sign-off run's routing check judges the final database.

C. Held nets near the marked nets kept regular
----------------------------------------------

In a scratch session from round 8's DEF, the 12 nets of the markers and
the 1,841 held nets with a shape in a 2 um square that a marked net's
shapes touch stayed regular with their wires; the other 17,221 were
special. The global router skips a net that has a wire, so the kept
wires were saved, taken off for the global route and put back; all 1,853
came back exactly. The router then read 134 violations in passes 0 to 2
(end-of-line keep-out, end-of-line spacing and metal spacing, none of
corner spacing, though the 7 corner markers were in its area), 7 in
pass 3 and 0 from pass 4, and changed 63 of the 1,853 regular nets (7
marked, 56 kept). The result was not copied back.

D. Repair rounds with the nets near each marker kept regular
------------------------------------------------------------

From round 8's database, each round kept regular every net within 1 um
of a marker (276, then 310) with nothing to route, and copied back the
wires the router changed (39, then 49, every one a kept net); the router
ended each round at 4 markers of its own. The rule check then read 12,
then 16 markers: the moved kept nets now met held special wires further
out. Stopped after two rounds.

E. Every net kept regular
-------------------------

Round 1 from r19's insertion database with the 256 listed nets to route
and all 18,818 other routed nets kept regular (``ECO_KEEP_ALL=1``), at
14 threads: the scratch session took 23 min; the router read 2,311,
750, 711, 11, 2 (six passes) and 0 violations, and changed 716 nets:
the 256 listed and 460 held, 160 of them clock nets. The rule check
then read 25 markers, 24 of them on one net each (18 end-of-line
keep-out, 5 metal spacing, 1 end-of-line spacing) and 1 corner spacing.
Against the E1 finding (no clock wire of the 1.0 balance moved) and the
goal of 371 rerouted nets this was not taken further.

F. Every signal net kept regular, clock nets held
-------------------------------------------------

The same with the 959 clock nets held special (``ECO_KEEP_ALL=signal``):
1,994 violations after pass 0. Stopped when trial G cleared the markers.

G. Corner patches
-----------------

Every corner marker had the shape above, so the routed line end was
lengthened along its track by a patch on its own wire, the routed box's
width across and 0.002 um past the other end along
(``eco/corner_patch.tcl``). The two ends then run side by side at
0.018 um, the layer's spacing, and no held wire changes.

========================  =======  ===============  ========  ==========
Database                  Markers  Corner markers   Patches   Markers
                          before   among them                 after
========================  =======  ===============  ========  ==========
round 8 (r19)             7        7                7         0
round 1 (r19)             56       47               47        9
========================  =======  ===============  ========  ==========

The 9 left after round 1's patches are two sites that are not corner
spacing and that r19's rounds 2 and later already routed again: the held
wire of ``_10938_`` beside a pin of ``_00277_`` (M2 at 49.631, 124.578:
end-of-line keep-out, metal spacing and end-of-line spacing) and one net
alone, ``_10940_`` (M3 at 55.872, 127.139: end-of-line keep-out and metal
spacing). The routing stage (``eco/route_eco.sh``) now patches the corner
markers after each round's rule check, checks again, and routes the nets
of the markers left in the next round.

The routing stage in release run r19
====================================

With the patches in the stage (commit 2e60598), the fifth start of r19's
second invocation ran the routing stage on r19's start, in 950 s beside
the 1.0 own checks:

::

    route_eco: round 1, 256 nets
    spacing_markers 56
    corner_patches 47 on 33 nets
    spacing_markers 9
    route_eco: round 2, 3 nets
    nets_rerouted 3
    held_nets_changed 0
    spacing_markers 2
    corner_patches 2 on 2 nets
    spacing_markers 0
    route_eco: PASS in round 2, 257 nets routed, 1 of them held nets beside new wires

Round 2 routed ``_10938_`` and ``_10940_`` of the list again with the held
net ``_00277_``, whose wire blocked a pin. Of the 49 patches, 18 are on
M2 and 31 on M3; each lengthens a line end by 0.002 to 0.010 um. The
final stage of the 1.0 top then read:

::

    stage    corner check    slack_ps   violations
    func     slow   setup        69.8            0
    func     slow   hold         30.5            0
    func     fast   setup       292.8            0
    func     fast   hold         12.1            0
    shift    slow   hold         38.5            0
    shift    fast   hold         13.6            0
