.. ============================================================================
.. eco.rst : release 1.1 ECO on the routed 1.0 top
.. ============================================================================

=============================================
Sphalerite-SF release 1.1: slice fence as ECO
=============================================

1 Design
========

This document describes release 1.1 as built at commit ebc9dec, from
which it is rebuilt. Release 1.2 carries the fence in its RTL, and of the
scripts named here only the routing of the changed nets remains, in the
main flow's ECO stage (``flow/common/eco_route.sh``).

Release 1.1 adds the ``FENCE`` register (Interface, section 5) to the
signed-off top of release 1.0 without building the top again. The 1.0
RTL, bench, scripts and databases stay as they were signed off, and
``make`` still rebuilds them. The change is a patch in ``eco/`` that make
applies to a copy of the sources, and the layout change is a chain of
stages on 1.0's final top database, with its own sign-off configuration
``sf_top_eco1``. The slice is not touched, so the eight slices of 1.1 are
the routed 1.0 slice.

The chain has the stages in the table below, each keyed on the content of
its inputs like every 1.0 stage (``eco/function.mk``, ``eco/layout.mk``).

=========================  ===================================================
Stage                      Work
=========================  ===================================================
sources                    the patches ``eco/fence_rtl.patch`` and
                           ``eco/fence_bench.patch`` applied to a copy in
                           ``build/sf_top_eco1/src``
synthesis                  the 1.0 top's synthesis script on the patched RTL
start check                the rebuilt 1.0 start against the signed-off
                           starts (section 2)
insertion                  changed cones, dead gates, places, repeaters,
                           clock leaves and scan (sections 3 to 5)
scan chain files           the ECO'd top's chain report and order (section 5)
routing                    only the nets whose pins changed, corner patches
                           on their line ends, and held nets that the rule
                           check names beside them (section 6)
final                      the 1.0 top's fill, extraction and report scripts
GDS, picture               as for the 1.0 top
=========================  ===================================================

2 Start
=======

The ECO starts from the final top and slice of release 1.0 as make
rebuilds them. The top's detailed routing has not repeated across machines
(``runs/r19_release.rst``), and an ECO made on a layout that no release run
signed off would not be signed off by the frozen check either, which only
compares with that rebuild. ``eco/starts.txt`` therefore lists the SHA-256
of the final DEF of both levels for each start that a release run signed
off, and ``eco/check_start.sh`` stops the chain when the rebuilt pair is
not among them.

The top's clock-tree stage does not repeat itself from run to run (six
databases in nine runs on one machine, ``runs/r21_release.rst``), so a
build from an empty folder most often finds a start that
``eco/starts.txt`` does not hold. The start check then takes the start
only if this build folder's sign-off runs passed it: the reports of
``sf_slice`` and ``sf_top`` (``build/signoff/LEVEL/report.json``) must
give the verdict PASS under the release bars with no check left out, and
name as judged the final databases that lie beside the two DEFs, byte for
byte. Anything else, a missing or unread report among it, stops the
chain. Under ``make signoff`` the check waits for the top's sign-off run
(which waits for the slice's), so one invocation builds 1.0, signs it
off and goes on to 1.1 on the start that the rebuild found; outside
``make signoff`` it reads whatever runs the folder holds. The insertion
writes the start's frozen table (``build/sf_top_eco1/frozen_start.toml``,
by ``eco/frozen_table.py``); on a recorded start it must equal the
committed ``signoff/sf_top_eco1.frozen_RUN.toml``, and on a new start the
ECO's sign-off run reads it from the build. The check leaves the new
start's line in ``build/sf_top_eco1/start_entry.txt``; the release record
then commits it to ``eco/starts.txt`` under the run's name, with the
frozen table written again for that name, so that a later build on the
same start is compared with it.

What this keeps of the guard: the ECO never starts from a layout that no
release-type sign-off run passed, but a start that only the same build
passed is taken as well, so the guard no longer stops a release run whose
1.0 top came out another way. ``tests/eco_start_fault.sh`` shows the
check refuse a changed start with no sign-off run behind it, and
``tests/eco_start_report_fault.sh`` (in CI) shows it refuse a failed, open,
non-release or partial report, a report of another database, and a
missing or unread report or database. Before this, release run r21
needed three invocations (the start check stopped the chain after 1.0
was built; the start was signed off and recorded at 5a954fe).

3 Changed cones
===============

``eco/cone_patch.py`` compares the 1.0 netlist with the resynthesized
patched one. Synthesis restructures cones that the change does not touch,
so cell types alone would call a quarter of the endpoints changed.
Instead every endpoint (register input, clock-gate enable, slice input
pin, output port) is given the values of its fan-in cone over 65,536
random patterns, with the same values at the leaves of both netlists
(registers, ports and slice outputs, matched by name). Registers that
synthesis renamed are matched by the function at their data input: the
widened ``request_control`` renames the six registers
``u_ring_node.request_data_low[7:2]``.

An endpoint whose values differ, and a register that only the patched
netlist has, is changed. Its cone is copied from the patched netlist down
to the leaves, or to a net whose function a 1.0 gate already computes; the
cone then takes that gate's output and the 1.0 logic behind it stays.
Functions that are nearly constant over the patterns are never matched in
this way. The sign-off equivalence check proves the result against the
patched netlist, so a false match would fail there.

4 Insertion and places
======================

``eco/insert.tcl`` adds the cone's gates under new names
(``eco1_gate_N``), the new registers under their synthesized names as the
scan flop that every top register is, and connects each changed endpoint
to its new cone. A start gate whose outputs lost their last load is then
removed, and its inputs are followed until no such gate is left.

Each new cell starts at the mean place of the cells it connects to, in
rounds, with the start cells fixed. A new net whose loads lie more than
150 um from its driver gets a chain of ``BUFx4`` repeaters towards each
group of far loads, one every 150 um; the fence bits run from the register
block to the eight slices' enable registers.

A new cell may only take sites that no held wire on M1 or M2, nor a via
onto them, crosses within 50 nm, because the router of section 6 holds
those wires fixed and cannot reach a pin under them. Fillers are removed
only on such sites within 6 um and two rows of a new cell, every new cell
takes the free run of sites nearest to its place, and the gaps left are
filled again under the prefix ``ECO1_FILLER_``. No start cell moves.
Fillers are not counted as cells by the frozen check.

5 Clock and scan
================

Each new register hangs on the nearest leaf of the core register tree
whose latest flat arrival at SS, as the 1.0 clock-balance stage measured
it, lies at least 20 ps under the latest sink of the whole block, and at
most two new registers go on a leaf. An added sink arrives the leaf's
other sinks later, and the flat skew closed with 5.8 ps to spare in 1.0.
The flat clock check runs on the ECO's database before sign-off
(``make clock_flat_eco1``); the 1.0 clock-balance stage is to run on it
again if the skew is above 95 ps.

A new register enters a core chain just ahead of the nearest chained
register of the top, taking its scan input and enable, so that the chain
grows by one for each register it takes. The choices are written to
``eco_sinks.txt``. From them and the 1.0 top's chain files,
``eco/scan_files.py`` writes the ECO'd top's ``scan_chains.txt`` and
``scan_order.txt`` (stage ``eco_scan``): the new registers enter their
chain in the order of the record, each with one flop and one inversion
more. The scan shift check of release 1.1 reads them and shifts the
routed netlist through every chain.

6 Routing of the changed nets
=============================

Only the nets whose pins changed are routed (``eco/route_changed.tcl``).
Every signal net's shapes are recorded, and the old wires and guides of
the listed nets are destroyed. The patched design is written as a DEF,
which a scratch session (``eco/route_scratch.tcl``) reads with the LEFs;
there every other signal net is made special, with its shapes as special
wires, so that both routers take it as fixed, and ``global_route`` and
``detailed_route`` run with the 1.0 top's layers and adjustment. The
scratch session reads the DEF because held nets made special in a session
read from the .odb crash it. It writes the routed wires of the listed nets
as text, and the first session rebuilds them in the patched database with
``dbWireEncoder``; the held nets of the patched database are never
touched.

The scratch router keeps the normal spacing to a special wire but not the
corner spacing of M2 and M3 (0.02 um), so the routed database is checked
again by the router's own rule check (``drt::check_drc``) around the
routed nets (``eco/spacing_check.tcl``). The check session first drops
every cell, wire and special wire more than one 5 um square away from a
routed net's shapes, because on the whole top it needs about 16 GB, and
it counts only markers that name a routed net; markers between held nets
alone come from the dropped surroundings.

Nearly every marker that the check finds is corner spacing between two
line ends on neighbouring tracks: 0.018 um apart across the tracks and
staggered by 0 to 0.008 um along them, where a new net reaches a
new cell's pin at a point off the held wires' grid. Each such routed end
is lengthened along its track by a patch on its own wire, to 0.002 um
past the held end (``eco/corner_patch.tcl``), so that the two ends run
side by side at the layer's 0.018 um spacing and no longer face corner
to corner; the patch has the routed box's width, so the end stays a
rectangle. Only nets that a round routed get a patch, never a net that
no round routed, and the rule check runs again on the patched database.

The router cannot move a held wire that blocks a routed net's pin either,
and leaves markers there. Within a round its markers therefore do not fail
the routing; the rule check reads them like any other. Every further round
starts from the last round's database and routes again only the nets that
a marker left after the patches names, the held one among them, so that
both wires of a marker are routed together, for at most eight rounds
(``eco/route_eco.sh``). The router's passes stop at 24, since more passes
cannot clear a marker against a held wire. The stage passes only when the
rule check finds no marker on a routed net, so a held net beside a new
wire may be routed again, and ``eco_routed_nets.txt`` lists every net
that any round routed. The scratch session reads the SDC, so that the
global router puts clock nets on the clock layers.

The ways that did not clear the markers are in the records of runs r18,
r19 and r20: blockages or pads of held metal at the markers, rounds that
route the marked nets again (the markers fell to 7 in eight rounds, then
went 6, 6, 12 and 9), a router kept to M4 to M7, and held nets near the
markers or all held nets kept as regular nets with their wires
(``ECO_KEEP`` and ``ECO_KEEP_ALL`` of ``eco/route_changed.tcl``, which
the stage does not set): the router then moved 39 to 460 held nets and
left new markers.

Each routing fails on any of the conditions in the table below, after
printing all of them.

==============================  ===============================================
Check                           Fails when
==============================  ===============================================
net list                        a name is not in the design or is special
copy                            a rebuilt net's shapes differ from the scratch
                                session's
unrouted                        a listed net with two or more pins has no wire
open                            a pin of a listed net is not joined to the
                                others (boxes on one layer that touch join)
router markers                  the router's report lists any violation
                                (outside a round of ``eco/route_eco.sh``)
antennas                        ``check_antennas`` finds a net
held nets                       a net not listed differs, read back from the
                                written .odb
count                           more nets changed than were routed
==============================  ===============================================

A net's record is its rule name, shape count and a CRC of its sorted
shapes, each shape a layer and box or a via name and origin. The ASAP7
technology LEF has no antenna rules and the library no diode, so the
antenna check must find nothing and nothing can be repaired.

7 Limits
========

The router keeps the default spacing, not a rule's doubled spacing,
between a new wire and a held wire of a net with a non-default rule,
because the held wire is a plain special wire to it. A clock net with a
non-default rule on the list routed clean in a trial, but copying its
wires back stopped with a Tcl error whose cause was not found; the fence
ECO lists leaf nets of the core tree, which carry no rule. A via that the
router generates, rather than one of the technology LEF, stops the copy
with a message; none was generated. Timing is repaired neither in the
routing session nor after it: the final stage reports the timing, and
the sign-off run judges it.
