.. ============================================================================
.. route_changed.rst : routing only the changed nets of the routed top
.. ============================================================================

==========================================
Sphalerite-SF top: routing of changed nets
==========================================

1 Design
========

The release 1.0 top (``build/sf_top/6_final.odb``) holds about 28,000 logic
cells, 1,090,000 filler and tap cells, 19,189 signal nets and eight
``sf_slice`` macros, routed on M2 to M7 under a grid up to M9. An ECO on it
adds and removes cells and changes connections, and only the nets that it
changes are routed again. Every other net keeps its shapes and vias
exactly.

The plain ``detailed_route`` on a routed database goes over the whole top
again, moves neighbours and clock wires, and in one run left 703 M1 and M2
markers. ``eco/route_changed.tcl`` therefore routes the changed nets in a
scratch session in which every other signal net is a special net with its
shapes as special wires, which both routers take as fixed.

2 Operation
===========

The script reads the patched database and the list of changed nets, and
runs as follows:

1. Every signal net's shapes are recorded (section 3), and the old wires and
   guides of the listed nets are destroyed.
2. The patched design is written as a DEF. A second OpenROAD session
   (``eco/route_scratch.tcl``) reads it with the LEFs, makes every other
   signal net special, and runs ``global_route`` and ``detailed_route``.
   That session reads the DEF because held nets made special in a session
   read from the .odb crash it.
3. The scratch session writes the routed wires of the listed nets as text
   (by layer, via and rule name), and the first session rebuilds them in the
   patched database with ``dbWireEncoder``. The held nets of the patched
   database are never touched.
4. The checks of section 3 run, the routed .odb and DEF are written, and a
   third session reads the written .odb back to compare every net's shapes
   with the record of step 1.

The script is driven by the variables in the table below.

==================  ====================================================
Variable            Meaning
==================  ====================================================
``ECO_DB``          patched database, new cells placed and connected
``ECO_NETS``        net names, one a line (``#`` starts a comment)
``ECO_ODB_OUT``     routed database
``ECO_DEF_OUT``     routed DEF
``THREADS``         thread count of each session
``SLICE_LEF``       slice abstract (the top's ``TOP_VIEWS``)
``SDC``             top SDC; with ``SLICE_LIB_SS`` and ``SLICE_LIB_FF``
``ECO_WORK``        scratch folder (default ``ECO_ODB_OUT`` less ``.odb``,
                    with ``_work``)
``SIGNAL_LAYERS``   default M2-M7, as in ``flow/top/backend.mk``
``CLOCK_LAYERS``    default M6-M7
==================  ====================================================

The global router takes a net as a clock only from the timer, so the SDC
and the liberty views are read in the scratch session. Without ``SDC`` a
listed inner clock net is routed on the signal layers. Layer adjustment
(0.25) and layers follow ``flow/common/route.tcl``.

A listed net keeps the non-default rule that the patched database gives
it, because the DEF carries it to the router. Held clock nets keep theirs
as well, since nothing of theirs is rewritten.

3 Checks
========

The script exits with 1 on any failure below, after printing all of them,
and prints ``nets_rerouted``, ``router_markers``, ``nets_changed`` and
``held_nets_changed``.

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
antennas                        ``check_antennas`` finds a net
held nets                       a net not listed differs, read back from the
                                written .odb
count                           ``nets_changed`` differs from ``nets_rerouted``
==============================  ===============================================

A net's record is its rule name, shape count and a CRC of its sorted
shapes, each shape a layer and box or a via name and origin. The ASAP7
technology LEF has no antenna rules and the library no diode, so the
antenna check must find nothing and nothing can be repaired.
``eco/def_nets_diff.py`` compares the text of every net of two DEFs as a
second, independent check.

4 Demonstration
===============

``eco/make_test_db.tcl`` puts six ``BUFx2`` buffers into a copy of the 1.0
top, each in front of one load of a spread-out net, so that 12 nets change
(6 split nets and 6 new ones). The commands were run from the repository's
root:

.. code-block:: sh

   D=build/eco_route_dev
   THREADS=4 ECO_START_DB=build/sf_top/6_final.odb ECO_TEST_DB=$D/test_patched.odb \
     ECO_TEST_NETS=$D/test_nets.txt ECO_TEST_REMOVED=$D/test_removed.txt \
     openroad -no_init -exit eco/make_test_db.tcl
   THREADS=4 ECO_DB=$D/test_patched.odb ECO_NETS=$D/test_nets.txt \
     ECO_ODB_OUT=$D/test_routed.odb ECO_DEF_OUT=$D/test_routed.def \
     SDC=constraints/sf_top_func.sdc SLICE_LEF=build/sf_top/abstract/sf_slice.lef \
     SLICE_LIB_SS=build/sf_top/abstract/sf_slice_slow.lib \
     SLICE_LIB_FF=build/sf_top/abstract/sf_slice_fast.lib \
     openroad -no_init -exit eco/route_changed.tcl
   python3 eco/def_nets_diff.py build/sf_top/6_final.def $D/test_routed.def $D/test_nets.txt

The routing run ended as follows, on 4 threads beside another routing job:

.. code-block:: text

   route_scratch: 19183 nets held as special wires, 382010 shapes
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   route_changed: scratch session took 129 s
   nets_rerouted 12
   router_markers 0
   nets_changed 12
   held_nets_changed 0
   route_changed: 153 s in all
   route_changed: PASS

The routed copy was then compared with the start database, by shapes in
the databases (``eco/wire_signatures.tcl`` with ``ECO_PLACEMENT`` on each)
and by text in the DEFs. The table gives the results.

===========================================  ==========  ==========
Item                                         Start       Routed
===========================================  ==========  ==========
signal nets                                  19,189      19,195
start nets with other shapes                 --          6 (listed)
start nets with other DEF text               --          6 (listed)
instances                                    1,118,500   1,118,494
start cells moved or with a new status       --          0
start cells removed (fillers under buffers)  --          18
cells added (6 buffers, 6 fillers)           --          12
router markers                               --          0
make_test_db.tcl run time                    --          35 s
route_changed.tcl run time                   --          153 s
===========================================  ==========  ==========

5 Fillers
=========

Fillers are taken out only where a new cell goes. The test builder picks
each buffer's site among the fillers near its load, removes the fillers
that it overlaps, places the buffer there, and fills what is left of those
fillers with new ``FILLER`` and ``FILLERxp5`` cells of the same flavour.
Every other start cell keeps its name, master, location, orientation and
status (``PLACED``, or ``FIXED`` for taps). Start cells are set ``LOCKED``
around ``detailed_placement``, which then only checks the new cells, and
``PLACED`` again after it.

The start fillers are named ``FILLER_row_index``. New fillers are named
``ECO_FILLER_n``, so that no start name is reused for another cell, and
the removed fillers are written to ``ECO_TEST_REMOVED`` for the list of
removed cells that the placement check needs (18 in the demonstration).
``filler_placement`` was not used for the gaps: on this database it
placed new fillers over fillers created after ``detailed_placement``
(DPL-0033), and a whole new fill would rename about 1,090,000 start
cells.

6 Limits and traps
==================

A new cell must not sit under a held wire or via on M1, V1 or M2. In the
first demonstration run the detailed placer put a buffer under a held M2
wire, and the router could not clear the short, because that wire is fixed
for it. It went on with stubborn-tile passes for minutes:

.. code-block:: text

   violation type: Short
           srcs: net:_00202_ net:eco_net_0
           bbox = (28.9390, 117.9360) - (29.0030, 117.9540) on Layer M2

The test builder now chooses sites that keep 50 nm clear of held shapes on
those layers. An ECO placement needs the same care, or the net of the
wire above must be listed too.

The router leaves the default spacing, not a rule's doubled spacing,
between a new wire and a held wire of a net with a non-default rule,
because the held wire is a plain special wire to it. The layer rules are
still met.

A second run listed the inner clock net ``clknet_0_clk_regs``
(``CTS_NDR_1``, M6 and M7) with the same 12 nets. The router found it as
a clock (``GRT-0019 Found 959 clock nets``) and finished with no marker,
but the copy back stopped, so the non-default rule path of the copy is
unproven:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Error: route_changed.tcl, 145 list element in braces followed by "]" instead of space

The written wire file parses as Tcl lists line by line, and the same copy
loop run alone on it gave no error, so the cause is still open.

Other limits and traps:

- A via that the router makes (rather than a technology via) stops the copy
  with a message. None was made in these runs.
- The open check compares boxes on one layer. It does not follow a path
  through a slice.
- The decoder's ``getRect`` cannot be called from Tcl, and the path
  iterator leaves out ``RECT`` patches, so patches are read from the raw
  wire opcodes.
- From Tcl, ``dbWireEncoder addPoint`` with three integers takes the
  overload with an extension, and the four-argument form fails.
- In the scratch session the held nets are special, so nothing that the
  router did there is copied back except the listed nets' wires.
- The DEF from this script is written by OpenROAD from the routed .odb.
  Streaming it to GDS from another folder loses the signal vias unless the
  ``klayout.lyt`` finds its LEFs relative to that DEF.
- Timing, parasitics and the fill of the routed database are not checked
  here.
