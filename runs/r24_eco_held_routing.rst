.. ============================================================================
.. r24_eco_held_routing.rst : ECO stage with held-wire routing, slice trials
.. ============================================================================

====================================================
r24: ECO stage with held-wire routing, slice trials
====================================================

The ECO stage of both levels no longer routes the whole level again when
its repair adds a cell. ``flow/common/eco.tcl`` writes the repaired
database and the nets whose pins changed, and ``flow/common/eco_route.sh``
routes those nets in rounds with every other wire held, as release 1.1's
routing of the fence did: held nets become special wiring in a scratch
session from the DEF, the changed nets are routed and copied back, the
router's rule check runs around them, and a routed line end that faces a
held one corner to corner is lengthened along its track. Before it writes
``5_eco.odb`` the stage compares every held net with the repaired database.

The runs were made on the routed slice of base build r23 (``5_route.odb``,
SHA-256 ``8db47e73...``, router violations 0), with its SPEF from
``flow/common/extract.tcl``, at 4 threads, in a scratch folder.

1 No-change path
================

The stage as committed swapped 25 cells to a slower flavour and added
none, so it took the no-change path::

    eco: 0 cells added, 25 resized, 0 nets routed again
    eco: no net changed, the routed wires stand
    eco_route: no net changed, the routed wires stand

Its ``5_eco.odb`` (``bb526d23...``) is byte for byte the one that the
stage wrote before this change, and the one of build r23. Hold went from
+5.12 to +11.39 ps at FF, setup stayed at +30.69 ps at SS.

2 Trials with added buffers
===========================

A scratch copy of ``eco.tcl`` with only the hold margin of
``repair_timing`` raised added buffers. The table gives the margins tried.

===========  =================  ===========  ===========
Hold margin  Endpoints under    Cells added  Nets listed
===========  =================  ===========  ===========
20 ps        2,756              2,588        5,173
15 ps        179                188          366
14 ps        44                 46           90
13 ps        10                 10           20
===========  =================  ===========  ===========

Trial A (14 ps, 46 buffers) and trial B (13 ps, 10 buffers) were routed
by the stage. The table gives their rounds.

=====  ===============  =================  ==============  ================
Trial  Round            Nets routed        Check markers   Left after
                                                           patches
=====  ===============  =================  ==============  ================
A      1                90                 12              5
A      2 to 8           3, then 2          9               7
B      1                20                 3               1
B      2 to 8           2, then 1          5               3
=====  ===============  =================  ==============  ================

No held net changed in any round of either trial, and each trial failed
after eight rounds (A in 43.5 minutes, two thirds of it in the rule
check; B in 29 minutes)::

    eco_route: FAIL, markers on routed nets after 8 rounds

Every marker left names one net and lies on M2, inside the net's own
54 nm stub between a VIA12 and a VIA23 (``Metal Spacing`` and
``Lef58EolKeepOut``). The scratch router reports nothing there and routes
the net the same way in every round. The same rule check over the whole
routed start finds 211 markers, 200 of which name one net, of the same
kinds and box shape, where the routing stage's own report lists none and
the sign-off routing check passes. The markers that stop the trials are
therefore a kind that the bare rule check reports on accepted routing,
not wiring that the rounds made wrong.

Timing on the last round's extracted database was +30.57 ps setup and
+14.02 ps hold (A) and +30.67 ps and +13.05 ps (B), against +30.69 ps
and +5.12 ps on the start. No slew or capacitance violator was reported.

3 Planted fault
===============

One held net of trial B's last database was given an 18 by 18 nm M2
patch. The stage's final held-net check failed on it (``held_nets_changed
1``, exit 1) and passed on the database as it was.

4 Not run
=========

- The top's ECO stage with the new routing (its rule was only expanded
  with ``make -n``), and the stage through make with added cells.
- A passing change path, so the final stage, GDS and sign-off on a
  database from the new routing.
- A buffer added by ``repair_design``, since this slice has no slew
  violator.
- The per-round held-net check inside ``eco_route_nets.tcl`` with a planted
  fault.

5 Markers at the start
======================

A second trial ran the same rule check on the routed start over the same
window and left out every marker of a round that equalled a start marker
in rule, layer and box to the nanometre. The window of the start held
7,373 markers (trial B) and 5,953 (trial A), yet none of a round's
markers matched one, and the start had no M2 marker within 0.1 um of
them. Both trials failed again after eight rounds on the same markers,
with no held net changed. The markers at the new VIA12 to VIA23 stubs are
therefore made by the scratch router, and leaving out the start's markers
does not clear them, so that change was not kept. A routed level whose
ECO stage adds a cell stops at this stage until the scratch router keeps
off those stubs or the markers are shown false. The committed no-change
path was run once more and wrote the same ``5_eco.odb`` byte for byte.
