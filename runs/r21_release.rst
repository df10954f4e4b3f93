.. ============================================================================
.. r21_release.rst : release run of release 1.1 from an empty build folder
.. ============================================================================

=====================================================================
Run r21: release run of 1.1 from one clone and an empty build folder
=====================================================================

What ran
========

A clean clone of the project at commit c48051e, with ``build`` a link to
an empty folder, ran on the machine of r16 to r19 (AMD EPYC family 25
model 1, 15 cores, 47 GB, sign-off command version 1.6d):

::

    SIGNOFF_FLAGS=--release make -j3 signoff THREADS=8

Nothing else ran on the machine beside it but the scratch trials named
below. The one build folder was used throughout; the command was
invoked three times in the same clone:

============  ==========  ==========  ===============================================
Invocation    Commit      UTC         Result
============  ==========  ==========  ===============================================
1             c48051e     09:34 to    1.0 built from the RTL to GDS at both levels;
                          11:09       ``sf_slice`` SIGNOFF PASS (28 passed); the ECO's
                                      start check stopped the chain, since the rebuilt
                                      top is a start that ``eco/starts.txt`` did not
                                      hold (below)
2             c48051e     11:40 to    ``make -j3 signoff_sf_top signoff_checks``, the
                          12:14       part of the same target that the first
                                      invocation's stop left out: ``sf_top`` SIGNOFF
                                      PASS (29 passed), own checks of 1.0 11 of 11
3             5a954fe     12:16 to    the start recorded as r21's (the commit changes
                          13:23       ``eco/starts.txt`` and adds the frozen table of
                                      that start); the whole ``make signoff`` again:
                                      SIGNOFF PASS at ``sf_slice``
                                      (28), ``sf_top`` (29) and ``sf_top_eco1`` (30),
                                      own checks 11 of 11 on 1.0 and 8 of 8 on 1.1,
                                      summary 22 of 22 (1 h 6 min); then ``make
                                      handoff``, 46 items passed (2 min 14 s)
============  ==========  ==========  ===============================================

This is the process that the ECO's start check sets (``doc/eco.rst``,
review row E4): a rebuild that is not a recorded start is signed off at
``sf_top`` under the release bars first, then recorded, and 1.1 is built
on it. It is not the single invocation from an empty folder that the
release process asks for; see "Open" below.

The 1.0 part
============

The first invocation took 1 h 35 min. The slice came out as in r16, r17
and r19 (final DEF SHA-256 ``c09e59d1...``). The top's clock-tree stage
wrote a fourth database (``51511b3f...``; r17 ``50904c8c...``, r19
``c723427d...``), and the top's router took other passes from it: 6,856,
1,131, 952, 68, 22, 20, 20, 3, 3, 3, 3, 1, 1, 1, 1 and 0 violations
(r17 6,990, r19 6,928 after the first). The clock balance applied round
2, 13 swaps, flat skew 134.1 to 93.1 ps; the top's ECO stage swapped 6
cells to a slower flavour for hold. The start check then stopped the
chain:

::

    == sf_top_eco1 start check
    sf_top   59794590fa3c61872f882ef5149aaa59a2df4608a331405937e3d44fa21ac5e0
    sf_slice c09e59d12a6f1e80be5fff78a1715ad4b78d9c8366b00e02cfeb903438b611a9
    check_start: FAIL, the rebuilt 1.0 start matches no signed-off start in eco/starts.txt
    make: *** [eco/layout.mk:41: build/sf_top_eco1/start.ac68435ca327afd1.done] Error 1

With make's stop, the sign-off run of ``sf_top`` and the own checks had
not started; the second invocation ran them:

==========================  =================  ==============================
Check                       Result             Figure
==========================  =================  ==============================
signoff sf_slice            SIGNOFF PASS       28 passed
signoff sf_top              SIGNOFF PASS       29 passed; setup +77.2 ps (SS),
                                               hold +12.1 ps (FF), wire
                                               260,485 um
check_floorplan             PASS               22 of 22 rules
check_floorplan_top         PASS               3 of 3 rules
scan_shift_slice            PASS               4 of 4 chains
scan_shift_top              PASS               17 of 17 chains
reset_x                     PASS               no control output X in 3333 ns
slvt_share                  PASS               sf_slice 10.48%, sf_top 7.04%,
                                               whole 10.10%
clock_flat                  PASS               insertion 447.3 ps, skew
                                               93.1 ps (margin 6.9 ps)
flat_timing_func_SS         PASS               setup +64.9 ps, hold +26.4 ps
flat_timing_func_FF         PASS               hold +12.1 ps
flat_timing_shift_SS        PASS               setup +814.1 ps, hold +36.3 ps
flat_timing_shift_FF        PASS               hold +13.5 ps
==========================  =================  ==============================

The cause of the varying top, traced further
--------------------------------------------

r19 found that the top's clock-tree stage gives different databases from
the same inputs. The databases were now compared as DEF, written from
each by OpenROAD's ``write_def``:

- r21's and r19's hold the same cells at the same places and
  orientations, as a multiset of (cell type, place, orientation); they
  differ in which of 23 hold buffers (``BUFx2_ASAP7_75t_R``) carries which
  name, as if the two runs created them in a different order (``hold4874`` in one is ``hold4875`` in the other), and
  so in which names the nets' pins list. The last mirroring step printed
  the same HPWL in both (235691.1 um).
- r21's and r17's differ in the same way, and in the orientation of two
  cells (a ``BUFx2_ASAP7_75t_L`` and a scan flop, S against FS).

The detailed router orders its work by the database's objects, so a
renaming alone routes the top another way. Whether the order depends on
address-space layout randomization was tried: the stage was run three
times from r21's placement database in scratch folders, with the same
script, environment and scan order files (r21's, as its stage had left
them, so that the trials compare with each other) and 8 threads, under
``setarch -R`` (no randomization). The three runs gave three different
databases (``0c643323...``, ``51511b3f...`` which is r21's, and
``9fab1fa4...``; the last mirroring step printed 235691.8, 235691.1 and
235691.4 um). The order is therefore not tied to the addresses, and
varies between runs at 8 threads; the hold repair's creation order was
not traced into OpenROAD. As before, it is not removed, since any change
to ``flow/top/cts.tcl`` or its thread count is in the key of every 1.0
top stage and would change the signed-off 1.0 layout.

The start was recorded after the second invocation's SIGNOFF PASS
(commit 5a954fe): its DEF pair in ``eco/starts.txt`` as run r21, and its
frozen table ``signoff/sf_top_eco1.frozen_r21.toml``, written by
``eco/frozen_table.py``. Before that, the insertion and the routing stage
had been run once on this start in a scratch folder (the stage's own
commands and settings, 14 router threads): the insertion removed the
same 58 gates as on r19's start, so the frozen table is r19's with the
run's name changed, and routing passed in its first round (43 corner
markers patched on 30 nets, 0 left).

The 1.1 part
============

The third invocation's start check found r21's start, and the chain
resynthesized the patched top (14,967 cells, 4,073 flops) and inserted
the same cone as on r17's and r19's starts: 138 gates, 8 registers and
8 repeaters added, 58 start gates removed, 256 nets to route, 1,063
fillers removed under the new cells. The routing stage passed in its
first round, as in the scratch trial: 256 nets routed, no held net
changed, 43 corner markers patched on 30 nets, 0 markers left, 367 s.
The final stage read func setup +75.7 ps and hold +29.8 ps at SS, hold
+11.9 ps at FF, shift hold +13.0 ps at FF.

==========================  =================  ==============================
Check                       Result             Figure
==========================  =================  ==============================
signoff sf_slice            SIGNOFF PASS       28 passed
signoff sf_top              SIGNOFF PASS       29 passed
signoff sf_top_eco1         SIGNOFF PASS       30 passed
own checks of 1.0           11 of 11 PASS      as in the second invocation
scan_shift_top_eco1         PASS               17 of 17 chains, chain 1 2,373
reset_x_eco1                PASS               no control output X in 3333 ns
slvt_share_eco1             PASS               sf_slice 10.48%, sf_top 7.04%,
                                               whole 10.10%
clock_flat_eco1             PASS               insertion 447.3 ps, skew
                                               93.1 ps (margin 6.9 ps)
flat_timing_eco1_func_SS    PASS               setup +64.9 ps, hold +25.4 ps
flat_timing_eco1_func_FF    PASS               hold +11.9 ps
flat_timing_eco1_shift_SS   PASS               setup +814.0 ps, hold +36.5 ps
flat_timing_eco1_shift_FF   PASS               hold +13.5 ps
==========================  =================  ==============================

The sign-off run of ``sf_top_eco1`` under the release bars:

::

    PASS  frozen       7 of 7 items passed, 157 s
    PASS  equiv        6 of 6 items passed, 63 s
    PASS  routing      6 of 6 items passed, 770 s
    PASS  drc          3 of 3 items passed, 1795 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sf_top_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults

The frozen check found no change to ports, pins, pin order, outline,
placement or clock tree beyond the listed exceptions; equivalence proved
121 of 121 outputs and 4,073 of 4,073 registers equal to the
resynthesized patched netlist; the goals read cells_added 154 (at most
170), cells_removed 58 (58), cells_moved 0 (0) and nets_rerouted 314
(371), the 256 routed nets and the 58 removed ones (next section). Setup
slack +75.7 ps (SS), hold +11.9 ps (FF), wire 267,141 um, power
168.5 mW; the DRC deck ran on 281 of the die's 1,404 windows. The lock
check is not applicable in the clone, as in r17 and r19. The mutant run
left the same two survivors as before (``rst_n`` of ``u_merge.u_dec``
held at 1 in ``sf_port_north``, ``test_mode`` held at 1 in
``sf_reset_sync``), 28 of 30 caught.

``make handoff`` then wrote the 1.1 views in 2 min 14 s, and its check
passed 46 items; the manifest names release 1.1, commit 5a954fe with a
clean tree, and PASS under the release bars for ``sf_slice`` and for
``sf_top_eco1`` as the top. ``make handoff_fault`` caught all 8 planted
faults on a copy.

Checksums (SHA-256) of the release's layouts:

=================================  ================================================================
File                               SHA-256
=================================  ================================================================
``build/sf_slice/6_final.def``     c09e59d12a6f1e80be5fff78a1715ad4b78d9c8366b00e02cfeb903438b611a9
``build/sf_top/6_final.def``       59794590fa3c61872f882ef5149aaa59a2df4608a331405937e3d44fa21ac5e0
``build/sf_top_eco1/6_final.def``  5e87e26d595a5656158ad0d2c08112d28bc388cde6b3e2bbb514206de91b04ba
``build/sf_top_eco1/6_final.gds``  088b969c5cc2b06b8f9d695a7b2af6e5108e88055659af83f10bb54aced2be1f
``build/sf_top_eco1/6_final.odb``  bdf6df935d50cfd1d2d082d63050d237993907d8ac2db40320fd7365df12deeb
=================================  ================================================================

``runs/sf_top_eco1_routed.png`` is now this run's
``build/sf_top_eco1/6_final.png``, scaled to 1,599 pixels wide in 256
colours (``convert -resize 1599x -colors 256``).

The table compares the release runs of 1.1.

=============================  ===============  ===============
Figure                         r19              r21
=============================  ===============  ===============
1.0 top router, first pass     6,928            6,856
1.0 top setup, sign-off (SS)   +71.2 ps         +77.2 ps
ECO routing rounds, markers    2; 56, 3         1; 43, 0
ECO corner patches             47 + 2           43
nets routed, nets_rerouted     257, 315         256, 314
1.1 setup, sign-off (SS)       +69.8 ps         +75.7 ps
1.1 hold, sign-off (FF)        +12.1 ps         +11.9 ps
flat skew, insertion           94.3, 453.0 ps   93.1, 447.3 ps
flat hold, func FF (1.1)       +11.1 ps         +11.9 ps
1.1 wire                       267,018 um       267,141 um
=============================  ===============  ===============

nets_rerouted, net by net
=========================

r19 left open why the sign-off command counts 315 nets rerouted where the
routing stage routed 257. r19's two final DEFs (the 1.0 start and the
ECO'd top) were compared net by net with a short script run once, not
kept: 19,189 nets in the start and 19,285 in the ECO'd top; 154 nets are
new, 103 are in both with other wiring, and 58 of the start's nets are
gone. The 154 and 103 are exactly the 257 nets of the stage's list
(``eco_routed_nets.txt``). Of the 58 gone nets, 46 joined only removed
gates, and 12 ran from a removed gate to the D pin of a kept register,
whose input now has a new net from the inserted cone. 154 + 103 + 58 =
315: the count takes in the removed nets.

Open
====

- The release process's single ``make signoff`` from an empty folder did
  not pass in one invocation. The 1.0 top's clock-tree stage has now
  given six different databases in nine runs on this machine (r17 and
  two scratch runs of r19 alike; r19; a third in r19's scratch runs; r21
  and one of r21's scratch runs alike; two more in r21's scratch runs), so a rebuild from empty will most
  often reach a start that ``eco/starts.txt`` does not hold, and the
  ECO stops by design until that start is signed off and recorded. A
  chain that signs off the rebuilt top first and then lets the ECO start
  from it, with its frozen table written rather than compared, would make
  one invocation possible; it is not built, since it changes what the
  start check guards (review row E4).
- The routing stage's rule check still depends on the window it is
  given (r20, trial B); the sign-off routing check of the whole ECO'd top
  found 0 violations here too.
- A clock net with a non-default rule among the routed nets, with real
  wires, and timing repair after the ECO's routing are not built; none
  was needed here.
