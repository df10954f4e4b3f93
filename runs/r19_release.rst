.. ============================================================================
.. r19_release.rst : release run of release 1.1, the slice fence ECO
.. ============================================================================

=====================================================================
Run r19: release run of 1.1, the 1.0 rebuild and the slice fence ECO
=====================================================================

What ran
========

A clean clone of the project with ``build`` a link to an empty folder ran
on the machine of r16 and r17 (AMD EPYC family 25 model 1, 15 cores,
47 GB), in invocations of the same command in the same clone and build
folder:

::

    SIGNOFF_FLAGS=--release make -j3 signoff THREADS=8

The first, at commit f9b4b46 (the locked limits of ``sf_top_eco1`` added
to 93b4de9; no file of a 1.0 stage's key differs), built 1.0 from the RTL
to GDS and signed off both levels, from 22:31:20 to 01:10:58 UTC (2 h
39 min, beside the ECO trials of r18 on the same machine). The second was
to build the ECO in the same build folder, with every 1.0 stage up to
date, and run all three sign-off runs and all own checks of 1.0 and 1.1.
It was started six times, at the commits below, each after the one
before had ended or been stopped; in the first four the ECO's routing
stage did not reach zero markers. A start at 4fb39a9 was stopped after
ten seconds to add the limit on the router's passes.

==========  ======  =================================================
Commit      Start   Stopped at, and why
==========  ======  =================================================
0ff123a     01:56   insertion: the frozen table then committed named a
                    repair buffer of r17's start (``hold6023``) that
                    r19's start calls ``hold6022``; the table is now
                    kept for each start
ff094a8     01:58   routing, round 1, failed: 5 router markers against
                    the held wire of ``_10938_`` beside a pin of
                    ``_00277_``
ae92b4f     02:24   routing, round 5: the rounds that route the whole
                    list again with the named held nets left 52, 22, 19
                    and 18 markers
f637992     02:58   routing failed after eight rounds, 7 markers left
2e60598     05:41   routing passed in round 2 with the corner patches
                    of r20; final, GDS, picture; sf_slice signed off
                    again; stopped at 06:22 during sf_top's sign-off
                    run, since the 1.1 scan shift check had failed with
                    "scan_chains.txt not found": no ECO stage wrote the
                    ECO'd top's chain files
e01f913     06:27   the chain files' stage added; every stage before
                    it up to date; sf_slice and sf_top signed off, all
                    own checks of 1.0 and 1.1 passed; sf_top_eco1's run
                    failed only because its pending row
                    ``sf_top_eco1:routing`` had nothing left to excuse,
                    and was stopped at 07:43 before DRC, the levels and
                    the goals had ended
==========  ======  =================================================

The pending row was then removed (commit 648d949, which changes no file
in the key of any stage), and the sign-off run of ``sf_top_eco1`` alone
was run again in the same clone and build folder, as ``make signoff``
runs it (``scripts/signoff_summary.sh level sf_top_eco1`` with
``SIGNOFF_FLAGS=--release``).

Between the two invocations, with the clone at commit 5380c0c, whose
``eco/starts.txt`` held r17's start alone, ``make eco_start`` stopped the
chain on r19's rebuilt start:

::

    == sf_top_eco1 start check
    sf_top   9b378a4d811346be732b3c7059e30ff682656c93bfe5d0684267d1b2daebaba7
    sf_slice c09e59d12a6f1e80be5fff78a1715ad4b78d9c8366b00e02cfeb903438b611a9
    check_start: FAIL, the rebuilt 1.0 start matches no signed-off start in eco/starts.txt
    make: *** [eco/layout.mk:40: build/sf_top_eco1/start.ea3096f48bff37c4.done] Error 1

The slice's DEF is the one of r16 and r17. Once the first invocation's
summary read SIGNOFF PASS at both levels and 13 of 13 own checks, the
pair was recorded as r19's start.

The 1.0 part
============

The 1.0 build repeated r17 up to the top's placement byte for byte (the
synthesized netlist and the floorplan, power-grid and placement databases
have the same SHA-256), and the slice to its final DEF. The top's clock
tree stage did not: its database differs from r17's, its log differs
from r17's in one line, the last mirroring step's

::

    r17   [INFO DPL-0022] HPWL after           235691.8 u
    r19   [INFO DPL-0022] HPWL after           235691.1 u

and from there the top's router took other passes (6,928, 1,182, 1,026,
60, 17, 16, 16, 3, 2, 2, 2, 1, 1, 1, 1, 1, 2, 2 and 0 violations, against
r17's 6,990, 1,206, 969, ...), and the clock balance other swaps (133.3
to 94.3 ps, 13 swaps). The stage was then run three times more on the
same machine from r19's placement database, with the same script and
environment in a scratch folder (the scan order files, which the stage
rewrites, copied from r19's build, so that only the reorder's "before"
count differed in the log): two runs gave r17's database exactly
(50904c8c...), one a third (ba2d061b..., 8,002 cells mirrored against
8,001, HPWL 235691.4 u). The mirroring step alone, on a database saved
just before it, gave the same orientations in five runs at 8 and at
1 thread. The variation therefore arises in timing repair or
legalization, whose printed figures agree to the last digit; it was not
traced further. It cannot be removed without changing
``flow/top/cts.tcl``, which is in the key of every 1.0 top stage after
placement, and with it the signed-off 1.0 layout.

The table compares the 1.0 parts of the release runs.

=============================  ===============  ===============
Figure                         r17              r19
=============================  ===============  ===============
router, first pass             6,990            6,928
top setup, sign-off (SS)       +69.5 ps         +71.2 ps
top hold, sign-off (SS, FF)    +28.8, +12.3 ps  +29.2, +12.6 ps
top wire                       260,483 um       260,484 um
flat skew, insertion           94.2, 452.7 ps   94.3, 453.0 ps
flat hold, func FF             +11.2 ps         +11.0 ps
ECO stage swaps, top           8                7
sign-off, own checks           PASS, 13 of 13   PASS, 13 of 13
=============================  ===============  ===============

The 1.1 part
============

Each attempt of the second invocation passed the start check on r19's
start and resynthesized the patched top to 14,967 cells with 4,073
flops. The insertion found the same cone as on r17's start (r18): 32
changed endpoints, 6 registers renamed, 32 cone nets taken from 1.0
gates, 138 gates, 8 registers and 8 repeaters added, 58 start gates
removed, 256 nets to route, and 1,055 fillers removed under the new
cells.

The routing stage of the last attempt (commit f637992) routes the 256
nets in a first round and then, from each round's database, only the
nets that the rule check's markers name. Its rounds went as the table
shows, nearly all markers being M2 and M3 corner spacing between a routed
wire and a held one. After the eighth round 7 markers were left, and the
stage failed as it must:

::

    spacing_markers 7
    route_eco: FAIL, markers on routed nets after eight rounds (see build/sf_top_eco1/route_work/markers_8.rpt)

The markers fell by about a quarter a round from the third on, too slowly
for eight rounds.

=======  ======  =======
Round    Nets    Markers
=======  ======  =======
1        256     56
2        78      31
3        48      30
4        36      20
5        29      19
6        31      11
7        19      8
8        15      7
=======  ======  =======

For about ten minutes of its first round the routing stage of the third
attempt, whose process had not stopped with its make, went on in the same
folder; it wrote its own round files, and the fourth attempt's first
database was written after that process's last write.

The fifth start, at 2e60598, added the corner patches of run r20 to the
routing stage, which then passed in its second round (runs/r20_corner_patch.rst):
56 markers after round 1, 47 corner markers patched, 9 left at two
sites; round 2 routed those three nets again (one of them the held
``_00277_``), 2 markers, both patched, none left; 257 nets routed, in
950 s. The final stage read func setup +69.8 ps and hold +30.5 ps at SS,
hold +12.1 ps at FF, shift hold +13.6 ps at FF.

The sixth start, at e01f913, ran the new stage for the ECO'd top's scan
chain files (chain 1 takes the 8 new registers) and every sign-off run
and own check:

==========================  =================  ==============================
Check                       Result             Figure
==========================  =================  ==============================
signoff sf_slice            SIGNOFF PASS       28 passed
signoff sf_top              SIGNOFF PASS       29 passed
own checks of 1.0           11 of 11 PASS      as in the first invocation
scan_shift_top_eco1         PASS               17 of 17 chains, chain 1 2,373
reset_x_eco1                PASS               no control output X in 3333 ns
slvt_share_eco1             PASS               sf_slice 10.48%, sf_top 7.02%,
                                               whole 10.10%
clock_flat_eco1             PASS               insertion 453.0 ps, skew
                                               94.3 ps, 37,853 flops
flat_timing_eco1_func_SS    PASS               setup +64.9 ps, hold +30.2 ps
flat_timing_eco1_func_FF    PASS               hold +11.1 ps
flat_timing_eco1_shift_SS   PASS               setup +815.6 ps, hold +37.3 ps
flat_timing_eco1_shift_FF   PASS               hold +13.5 ps
==========================  =================  ==============================

The sign-off run of ``sf_top_eco1`` in that start failed one item, the
pending row that had nothing left to excuse:

::

    FAIL  routing      6 of 7 items passed, 1056 s
            fail pending/*: nothing fails under the pending row sf_top_eco1:routing: remove the row

Its run again at 648d949, with the row removed, passed 29 checks and
failed the record check alone, because ``runs/signoff.csv`` had no row
for ``sf_top_eco1`` yet:

::

    PASS  routing      6 of 6 items passed, 878 s
    PASS  drc          3 of 3 items passed, 1954 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for sf_top_eco1: run once with --record, and commit it
    SIGNOFF FAIL sf_top_eco1 (not signed off): 29 passed; failed: record; not applicable: lock, antenna, rebuilt, faults

The sign-off command writes a configuration's rows of the record only in
a run without the release bars (``--record``). A run of its own with the
checks that give the 17 recorded figures (``--only bench,size,placement,
routing,power,slack,sdc,structure,design,parasitics,electrical,clocks,
constrained,exceptions,corners``, into a folder outside the build) wrote
them, with the same values as the run above, and they were committed
(bee9825). The sign-off run of ``sf_top_eco1`` at bee9825, under the
release bars and at 14 jobs, then gave:

::

    PASS  routing      6 of 6 items passed, 765 s
    PASS  drc          3 of 3 items passed, 1258 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sf_top_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults

Its frozen check passed 7 of 7 items (no change to ports, pins, pin
order, outline, placement or clock tree beyond the 58 and 8 listed
exceptions), equivalence against the resynthesized patched RTL passed,
and the goals read cells_added 154 (at most 170), cells_removed 58 (58),
cells_moved 0 (0) and nets_rerouted 315 (371); the sign-off command
counts 315 nets rerouted where the routing stage routed 257; the
difference equals the 58 removed gates, whose output nets the ECO
deleted, but this was not checked net by net. Setup slack
+69.8 ps (SS), hold +12.1 ps (FF), wire 267,018 um (1.0: 260,484 um),
DRC deck 0 violations on its 281 windows.

``runs/sf_top_eco1_routed.png`` is this run's
``build/sf_top_eco1/6_final.png``, written by the ECO's picture stage with
the 1.0 picture script, and scaled for the repository to 1,599 pixels
wide in 256 colours (``convert -resize 1599x -colors 256``).

The summary of ``make signoff``'s own script, printed from the reports
of the sixth start and of that run:

::

    signoff sf_slice       SIGNOFF PASS   28 passed
    signoff sf_top         SIGNOFF PASS   29 passed
    signoff sf_top_eco1    SIGNOFF PASS   30 passed
    ...
    verdict: PASS, 22 of 22 passed

``make handoff`` at bee9825 stopped in its manifest step, which took
one final database from each sign-off report, where the ECO's report
also names its frozen start (``build/sf_top/6_final.odb``):

::

    manifest: build/signoff/sf_top_eco1/report.json names 2 final databases, not one

The manifest now takes the one in the folder named as the run (commit
9622456, which changes no stage's key). ``make handoff`` at 9622456 then
wrote the 1.1 views (the slice and the ECO'd top) in 2 min 17 s, and its
check passed 46 items; the manifest names release 1.1, commit 9622456
with a clean tree, and the three runs' verdicts PASS under the release
bars. ``make handoff_fault`` caught all 8 planted faults on a copy.

Release 1.1 is therefore signed off and handed off at commit 9622456.
The sign-off runs of ``sf_slice`` and ``sf_top`` ran at e01f913 and that
of ``sf_top_eco1`` at bee9825; the commits after e01f913 change only
``signoff/pending``, ``runs/signoff.csv``, the manifest script and
documents.
