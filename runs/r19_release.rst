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
It did not sign off 1.1: the ECO's routing stage did not reach zero
markers, and the invocation was started four times, at the commits
below, each after the one before had ended. A start at 4fb39a9 was
stopped after ten seconds to add the limit on the router's passes.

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
==========  ======  =================================================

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

Not reached in r19: the ECO's final stage, GDS and picture, the
sign-off run of ``sf_top_eco1``, the own checks of 1.1 and the hand-off
of 1.1. Release 1.1 is therefore not signed off, and the 1.0 hand-off
of r17 stands.
