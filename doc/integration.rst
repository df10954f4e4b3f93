.. ============================================================================
.. integration.rst : hand-off views, pins, clocks, power and test
.. ============================================================================

=================================
Sphalerite-SF integration views
=================================

1 Views
=======

Sphalerite-SF is delivered as the hardened top ``sf_top`` with its eight
copies of ``sf_slice`` placed inside, together with the slice's own views
for analysis below the top. ``make handoff`` writes every view into
``build/handoff/`` from the final databases of both levels
(``build/sf_*/6_final.odb``), after building whatever stage is missing, as
``make signoff`` does. Nothing in that folder is committed.

The folder holds the views below, one file per level unless stated.

============  ========================================  ===============================================
Folder        Files                                     Contents
============  ========================================  ===============================================
``gds/``      ``sf_top.gds``, ``sf_slice.gds``          layout, the top's with the slice's inside
``lef/``      ``sf_top.lef``, ``sf_slice.lef``          outline, pins, blockages and supply pins
``lib/``      ``sf_top_SS.lib`` to ``sf_slice_FF.lib``  timing models at SS, TT and FF, functional mode
``netlist/``  ``sf_block_pg.v``                         both levels' modules with supply pins
``netlist/``  ``sf_top.v``, ``sf_slice.v``              each level's own netlist, without supply pins
``spef/``     ``sf_top.spef``, ``sf_slice.spef``        extracted parasitics (section 10)
``sdc/``      ``sf_top_func.sdc`` and three more        constraints by level and mode
``signoff/``  ``sf_top.report.json`` and the slice's    the sign-off run's report of each level
============  ========================================  ===============================================

``manifest.json`` names the commit the views were written at and whether
the checkout had uncommitted changes, the sign-off verdict of each level
and whether that run judged the same database, the databases with their
SHA-256 checksums, and every view with its size, checksum and corner.
``scripts/check_handoff.py build/handoff/manifest.json`` confirms that
every view is present, not empty and unchanged, and that the commit and
the databases in ``build/`` are still those of the manifest. ``make
handoff`` runs it last, so the hand-off fails when the sign-off reports in
``build/signoff/`` judged other databases than the ones in ``build/``.
``make handoff_fault`` (``tests/handoff_fault.sh``) shows on a copy of the
folder that the check fails on an empty view, a changed checksum, a
database of another run, a GDS that the sign-off run did not judge, a
missing view and a manifest that can't be read.

Every figure below names its run. The hand-off is built from the release
run r17, which built both levels from commit 93b4de9 in a clean checkout
with an empty build folder, signed both off and then ran ``make
handoff`` (release 1.0 at commit 93b4de9). Figures that r17 did not
measure again keep the run that measured them.

1.1 Views of release 1.1 and 1.2
--------------------------------

Release 1.1 added the slice fence as an ECO on the routed 1.0 top. Its
views were written by ``make handoff`` at commit ebc9dec in release run
r22 (46 items passed), from the ECO'd top in ``build/sf_top_eco1/`` and
the 1.0 slice, and are rebuilt from that commit.

From release 1.2 on both levels are built with the fence in the RTL, and
``make handoff`` writes the views of the two levels as built. Each level's
views and report copy come from the sources below.

============  ==============================  ==========================  ================================
Level         Database                        Sign-off configuration      Report copy
============  ==============================  ==========================  ================================
``sf_slice``  ``build/sf_slice/6_final.odb``  ``signoff/sf_slice.toml``   ``signoff/sf_slice.report.json``
``sf_top``    ``build/sf_top/6_final.odb``    ``signoff/sf_top.toml``     ``signoff/sf_top.report.json``
============  ==============================  ==========================  ================================

The manifest names the release (``release``, ``1.2``) and each level's
sign-off configuration (``configuration`` under ``sources``), and its
``verdicts`` table gives the verdict, the release flag and the judged
database of the runs of ``sf_slice`` and ``sf_top``. The check requires
release 1.2, SIGNOFF PASS under the release bars in both runs, and a top
database whose checksum equals that of the database judged by the
``sf_top`` run. ``make handoff_fault`` plants a ``sf_top`` verdict other
than PASS and a ``sf_top`` run that judged another database, among its
other faults. Release 1.2 is not signed off, so its hand-off has not been
written.

2 Outline
=========

Both levels are rectangles with their origin at the lower-left corner,
which the LEF gives as ``FOREIGN ... 0 0``. The outlines are those of the
specification, section 5.3, and the bus plan, section 1.

============  ===================  ============  =============================  =====
Level         Outline              Signals       Supply rails and straps        Run
============  ===================  ============  =============================  =====
``sf_top``    537.84 x 254.34 um   M2 to M7      M1, M2, M7, M8, M9             r13, r17
``sf_slice``  122.418 x 97.200 um  M2 to M6      M1, M2, M5, M6                 r12, r17
============  ===================  ============  =============================  =====

The top's abstract blocks M1 to M7 over the whole outline, and leaves M8
and M9 open apart from its supply straps, which are pins. The slice's
abstract blocks M1 to M6 whole, as the top's own build used it. The top
contains no routing above M7.

3 Pins
======

Every signal pin of the top is 0.024 um wide and reaches 0.084 um into the
outline from its edge. The pins are placed in three groups, as measured on
the top's abstract LEF of run r13 and again on that of r15, which gives
the same figures. Within a group the bits of different
ports are interleaved, and the LEF gives the place of every bit.

=======  =====  ==================================================  =====  ========================
Edge     Layer  Ports                                               Pins   Span
=======  =====  ==================================================  =====  ========================
south    M5     ``clk``, ``rst_n``, ``s_*``                         136    x = 244.956 to 272.508
north    M5     ``n_*``                                             280    x = 260.028 to 292.860
west     M4     ``w_*``, ``scan_en``, ``test_mode``, ``scan_*``     74     y = 122.748 to 147.132
=======  =====  ==================================================  =====  ========================

The single-bit control pins are listed below with their centres (runs r13
and r15).

================  =====  =====  ========================
Pin               Edge   Layer  Centre (um)
================  =====  =====  ========================
``clk``           south  M5     x = 268.908
``rst_n``         south  M5     x = 265.308
``w_ring_clk``    west   M4     y = 126.012
``w_ring_rst_n``  west   M4     y = 123.132
``scan_en``       west   M4     y = 147.132
``test_mode``     west   M4     y = 145.404
================  =====  =====  ========================

The ``clk`` pin is 0.6 um long and centred on the south edge, so 0.3 um of
it lies below the outline. The abstract keeps the pin as placed and clips
its blockages to the outline.

The slice has its 188 signal pins and ``clk`` on M5 along its top edge, at
x = 24.108 to 102.444 um, with ``clk`` at x = 61.212 um (run r12). Its
supply pins are its M6 straps.

4 Clocks
========

4.1 Pins and periods
--------------------

``clk`` runs at 1,111 ps in functional mode and ``w_ring_clk`` at 10 ns.
In scan shift both run at 10 ns. ``clk`` drives the top's H-tree from the
south centre to every slice clock pin and to the top registers, and
``w_ring_clk`` drives only the ring node.

4.2 Insertion delay at the port registers
-----------------------------------------

Every port budget counts from the mean clock arrival at the block's port
registers, so the controller front end (south) and the link agent (north)
must balance their own clocks to that arrival. The mean arrivals and the
distance of the port register farthest from them are given below, from the
clock check of the top's sign-off run of r17. The 216 port registers of
``clk`` and the 36 of ``w_ring_clk`` are all within these spreads.

=======  ===================  =============================  ============================
Corner   ``clk`` mean (ps)    ``clk`` farthest from mean     ``w_ring_clk`` mean, farthest
=======  ===================  =============================  ============================
SS       401.2                11.9 ps                        147.0 ps, 2.1 ps
TT       300.9                9.9 ps                         106.5 ps, 1.9 ps
FF       244.3                8.8 ps                         84.2 ps, 2.7 ps
=======  ===================  =============================  ============================

4.3 Insertion delay at every sink
---------------------------------

Across both levels the clock arrives at every sink between the figures
below, at SS with the 5% derate, from the flat analysis of run r17
(``make clock_flat`` and the clock-balance stage's last measurement). The
block's insertion delay is 452.7 ps against 590 ps and its skew 94.2 ps
against 100 ps.

========================  ===================  ================
Sinks                     Earliest early (ps)  Latest late (ps)
========================  ===================  ================
top registers             360.5                447.9
slices 3, 7               358.6                448.5
slices 2, 6               360.2                450.0
slices 0, 1, 5            360.8                450.0
slice 4                   363.2                452.7
========================  ===================  ================

Inside one slice the mean arrival is 236.8 ps at SS, 171.4 ps at TT and
134.7 ps at FF from the slice's ``clk`` pin, with a skew of 30.7 ps (the
slice's sign-off runs of r12, r15 and r17). The ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of the top's Liberty model must not be used
for balancing. At SS they give 165.3 ps and 417.1 ps for a rising edge
(hand-off of run r17; in r13 the maximum lay below the minimum), while the
registers' arrivals are those of sections 4.2 and 4.3.

5 Port budgets
==============

The budgets of the top are those of the interface specification, section
2.2, and are the top's SDC in each mode. They count from the mean arrival
of section 4.2.

==========================================  ===========  ============  ===========
Ports                                       Input, func  Output, func  Both, shift
==========================================  ===========  ============  ===========
``s_*`` (south)                             444 ps       444 ps        4,000 ps
``n_*`` (north)                             611 ps       555 ps        4,000 ps
``w_ring_*`` (west)                         5,000 ps     5,000 ps      5,000 ps
``scan_en``, ``test_mode``, chains 0 to 15  444 ps       444 ps        4,000 ps
chain 16                                    4,000 ps     4,000 ps      4,000 ps
==========================================  ===========  ============  ===========

The resets are bounded to one core period (1,111 ps) in functional mode and
to 4,000 ps in shift, measured from the pin without clock latency and
without a hold check. Every minimum delay is 0. In the sign-off run of r17
the top meets setup at SS by +69.5 ps and hold at FF by +12.3 ps in both
modes.

The slice's SDC carries the per-slice budgets of the bus plan, section 4,
which are 400 ps on every input and 450 ps on every output, and 444 ps on
its scan ports. They count from the mean arrival at the slice's registers.

6 Resets
========

``rst_n`` and ``w_ring_rst_n`` are active low and asynchronous at the pins,
and may be asserted and released at any time and in any order, each low for
at least the time that the interface specification gives in section 4.2.
Each is synchronized inside the block. With ``test_mode`` at 1 the
synchronizers are bypassed and both resets reach their flops straight from
the pins.

What each reset does alone is given below.

================  ============================================  ================================================
Reset             Effect                                        Transfers accepted again
================  ============================================  ================================================
``rst_n``         core and all slices reset, every slice        ``s_lreq``, ``s_bcmp``, ``n_rreq`` and
                  clears its 256 sets, counters cleared, ring   ``n_prsp`` at their first credit pulse
                  requests answered busy                        (interface specification, section 4.2)
``w_ring_rst_n``  ring node reset, packets inside it dropped,   ``w_ring_in`` at its first credit pulse
                  core and registers unchanged                  (interface specification, section 4.1)
================  ============================================  ================================================

On ``s_dec``, ``n_snp`` and ``n_gnt`` the block starts with no credit
after ``rst_n`` and sends only once the front end and the link agent have
returned credits, and its counters hold at most 15 per channel (interface
specification, section 4.1). After either reset the block answers ring
requests busy for the hold that the interface specification gives in
section 6.2. The block counts the first 8 ``n_gnt_credit`` pulses after
``rst_n`` as the link agent's initial credits. The front end and the link
agent are reset with ``rst_n``, and the ring neighbours with
``w_ring_rst_n``.

7 Power
=======

7.1 Grid
--------

The block has one supply, VDD and VSS, and no power domains. The top's
straps are listed below (``flow/top/pdn.tcl``, runs r13 to r17).

=====  ==========  ==========  ==========  ================================
Layer  Direction   Width (um)  Pitch (um)  Use
=====  ==========  ==========  ==========  ================================
M7     vertical    0.544       10.8        joins the slices' M6 straps
M8     horizontal  1.6         10.0        VDD and VSS alternating
M9     vertical    1.6         10.0        VDD and VSS alternating, pins
=====  ==========  ==========  ==========  ================================

In the abstract both supplies are pins with their M9 straps and their M8
straps. The M7 straps meet each slice's M6 straps through V6 vias, and the
slice's own straps run on M5 and M6.

7.2 Feed points
---------------

The grid is fed from an array of 16 um bumps at a 40 um pitch, 13 columns
by 6 rows, with VDD and VSS alternating in both directions. Each bump
centre lies midway between a VDD and a VSS strap on M9, so a bump covers
two straps of its own net. The static drop analysis feeds the grid at five
points a quarter of a bump apart along each such strap, 390 points per net,
listed in ``signoff/sf_top.bumps.toml``. The drop figures of section 7.3
hold only for bumps at these places.

7.3 IR drop
-----------

The static IR drop limit of 3% per rail is shared between the levels as
the specification gives in section 7. The results are the sign-off runs'.

===============  ==========  ===============  ===============  =====
Level            Share       VDD              VSS              Run
===============  ==========  ===============  ===============  =====
``sf_slice``     1.0%        0.43% (3.0 mV)   0.51% (3.6 mV)   r12, r17
``sf_top``       2.0%        1.51% (10.5 mV)  1.56% (10.9 mV)  r17
===============  ==========  ===============  ===============  =====

The top's figure is measured from the feed points of section 7.2. The
timing models carry no power data. Power at TT on the ``workload`` run is
20.46 mW for ``sf_slice`` (r12, r17) and 168.5 mW for ``sf_top`` (r17).

8 Scan
======

The block has 17 scan chains. Chains 0 to 15 shift on ``clk`` and pass
through the slices' chains, and chain 16 holds the ring-side flops and
shifts on ``w_ring_clk``. In shift, ``scan_en`` and ``test_mode`` are 1 and
both clocks run at the shift period of section 4.1. With ``scan_en`` at 1
the clock gates are open.
Only shift is constrained, and no capture mode has an SDC.

The chains of run r17 are given below. A chain with an odd count of
inverting stages delivers the complement of the data shifted in.

=======  =================================  ==============  =====  ==========
Chain    Ports                              Clock           Flops  Inversions
=======  =================================  ==============  =====  ==========
0 to 14  ``scan_in[n]``, ``scan_out[n]``    ``clk``         2,365  odd
15       ``scan_in[15]``, ``scan_out[15]``  ``clk``         2,364  even
16       ``scan_in[16]``, ``scan_out[16]``  ``w_ring_clk``  174    even
=======  =================================  ==============  =====  ==========

Each slice has four chains of 1,062, 1,061, 1,061 and 1,061 flops (run
r12). The slice has no synchronizer. The top's 12 synchronizer flops are
not scanned (``make check_floorplan_top``, r17). ``make
scan_shift`` flushed every chain of both levels in run r17, 38,013 scan
flops in all.

9 Register ring
===============

The register ring enters and leaves at the west edge on ``w_ring_clk``, at
100 MHz. It carries packets of three 16-bit flits with credits, and the
block's input takes 4 flits. The ring node forwards requests that are not
its own and every response. Packets, the busy response and the register
map are given in the interface specification, section 6.

9.1 Slice fence
---------------

Release 1.1 adds the ``FENCE`` register at ring register number ``0x01``.
Bit *i* fences slice *i*, which then answers SNOOP to every local read,
sends no region probe and records nothing, while BYPASS reads already
decided complete and remote requests are recalled and granted as before. One slice
is thus taken out of filtering while the others go on. Clearing the bit
resumes filtering with the records that the slice still holds (interface
specification, section 5.8).

A fence applies to every local request sent after the write's response has
arrived, so software needs no wait beyond the response. ``FENCE`` is cleared
by ``rst_n`` and kept through ``w_ring_rst_n`` alone, so software that
resets the core must write it again. In release 1.0 the number read 0 and
ignored writes, so software that writes 0 there behaves the same on both
releases.

10 Corners and derates of the views
===================================

The views were made at the corners below. The Liberty corners are those of
the ASAP7 cell libraries.

=======  ==================  =================================================
Corner   Conditions          Views
=======  ==================  =================================================
SS       0.63 V, 100 C       Liberty of both levels (estimate, see section 11)
TT       0.70 V, 25 C        Liberty of both levels
FF       0.77 V, 0 C         Liberty of both levels (estimate, see section 11)
=======  ==================  =================================================

Each model is written in a session of its own, because with several corners
loaded every view takes the slow corner's delays. It is timed in functional
mode with propagated clocks on the level's extracted parasitics, and without
the SDC's 5% derate, clock uncertainty, input driving cells or output
loads, so that the level above applies its own. The 10% derate of the
SRAM macros stays in the models at every corner. The top's model times its
slices with the slice models that the top was built and signed off with
(``build/sf_top/abstract/``).

The kit has one set of extraction rules (``rcx_patterns.rules``) with one
process corner, so each level has one SPEF, which serves SS, TT and FF
alike. The SDC files carry the sign-off margins of the specification,
section 9: 5% OCV, 33 ps of setup and 8 ps of hold uncertainty, and a 10%
derate on the SRAM macros.

11 Omissions and estimates
==========================

The views leave out or estimate the following.

- The fakeram SRAM macros have no layout in the kit. Both GDS files hold
  them as empty cells of the macros' names, which a layout of the macros
  must fill. The top's GDS holds the slice's layout.
- The SRAM Liberty views exist at TT (0.70 V, 25 C) only and are used at
  every corner, so the SS and FF models of both levels are estimates, and
  say so in their ``comment`` attribute.
- The top's model takes its slices from the slice models of the top's
  build, whose clock-to-output arcs count the slice SDC's 5 fF output load
  once more. Against the hand-off's own slice models their arcs are up to
  15.3 ps slower at SS, 10.1 ps at TT and 7.5 ps at FF (run r13), so the
  top's model is pessimistic on paths from the slices.
- The models are written in functional mode only. Reserved input bits,
  which the block ignores, are pins without arcs.
- The SDC files source the sign-off command's ``sdc.tcl`` for
  ``at_mean_arrival``, which picks the register nearest the mean clock
  arrival as the reference of every port delay. A tool without that file
  must refer the delays to the arrivals of section 4.2.
- The netlist with supply pins contains the fillers and tap cells, as the
  level's own netlist does without supply pins.
- Both levels are signed off in the release run r17 (SIGNOFF PASS at
  each, under the release bars); see the
  manifest for each level's verdict and report.
