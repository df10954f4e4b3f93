.. ============================================================================
.. r22_release.rst : release run of release 1.1 in one invocation
.. ============================================================================

==================================================================
Run r22: release run of 1.1 in one invocation from an empty folder
==================================================================

What ran
========

Commit ebc9dec changed the ECO's start check (``eco/check_start.sh``,
``doc/eco.rst`` section 2, review row E4): besides a start in
``eco/starts.txt``, it takes a start whose databases the same build
folder's sign-off runs of ``sf_slice`` and ``sf_top`` passed under the
release bars, and ``make signoff`` runs it after the top's run. Before
the release run, the new path was tried in a scratch folder (below).

A clean clone of the project at commit ebc9dec, with ``build`` a link to
an empty folder, ran on the machine of r16 to r21 (AMD EPYC family 25
model 1, 15 cores, 47 GB, sign-off command version 1.6d), in one
invocation of each command:

::

    SIGNOFF_FLAGS=--release make -j3 signoff THREADS=8
    make handoff THREADS=8
    make handoff_fault THREADS=8

Beside it ran only a local CI run of 18854c6 (15:25 to about 15:40) and
the clock-tree trials named below (one thread each).

=====================================  ==========  =========================================
Step                                   UTC         Result
=====================================  ==========  =========================================
``make signoff``, 1.0 slice            15:10 to    final DEF ``c09e59d1...``, as in r16 to
                                       15:55       r21; ``sf_slice`` SIGNOFF PASS (28 passed)
                                                   at 16:05
1.0 top                                to 16:50    final DEF ``9b378a4d...``, GDS at 16:49
``sf_top`` sign-off run, own checks    to 17:19    SIGNOFF PASS (29 passed); own checks of
of 1.0                                             1.0 11 of 11
ECO start check                        17:19       ``check_start: PASS, the start of release
                                                   run r19``
1.1: insertion to GDS                  17:19 to    route in round 2, 257 nets; final stage
                                       17:34       setup +69.8 ps (SS), hold +12.1 ps (FF)
``sf_top_eco1`` sign-off run, own      17:34 to    SIGNOFF PASS (30 passed); own checks of
checks of 1.1, summary                 18:09       1.1 8 of 8; summary 22 of 22, verdict PASS
``make handoff``                       18:09 to    46 passed, 0 failed; manifest: release 1.1,
                                       18:12       commit ebc9dec, clean tree
``make handoff_fault``                 18:12       8 of 8 planted faults caught
=====================================  ==========  =========================================

The whole ``make signoff`` took 2 h 58 min and exited with status 0.

The start
=========

The top's clock-tree stage wrote the database ``ba2d061b...`` (8,002
instances mirrored in the last step, HPWL 235,691.4 um), the third of the
databases that r19's scratch runs of the stage gave. From it the top's
router took r19's passes exactly (6,928, 1,182, 1,026, 60, 17, 16, 16, 3,
2, 2, 2, 1, 1, 1, 1, 1, 2, 2 and 0 violations), the clock balance applied
r19's round 2 (13 swaps, flat skew 133.3 to 94.3 ps), and the final DEF
of the top is r19's recorded start (``9b378a4d...``). The start check
therefore found it in ``eco/starts.txt``:

::

    == sf_top_eco1 start check
    sf_top   9b378a4d811346be732b3c7059e30ff682656c93bfe5d0684267d1b2daebaba7
    sf_slice c09e59d12a6f1e80be5fff78a1715ad4b78d9c8366b00e02cfeb903438b611a9
    check_start: PASS, the start of release run r19

The check ran after the top's sign-off run, as ``make signoff`` now
orders it, which made the invocation about 30 minutes longer than with
the ECO beside that run. The same-build path was not needed in this
run; it ran in the scratch trial.

Scratch trial of the same-build path
------------------------------------

Before the release run, a scratch folder was given r21's built 1.0
folders (``sf_slice``, ``sf_top``) and r21's sign-off runs of both
levels, and a checkout of the change in which ``eco/starts.txt`` lacked
r21's line. There:

- ``make eco_start`` printed ``check_start: sf_slice: SIGNOFF PASS under
  the release bars of .../sf_slice/6_final.odb (3013aa74...)``, the same
  for ``sf_top`` (``76eb3b70...``), then ``check_start: PASS, a start
  that this build signed off, not yet in eco/starts.txt``, and wrote the
  start's line (``59794590...  c09e59d1...  RUN``);
- ``make eco_insert`` inserted the same cone as in r21 (154 cells added,
  58 removed, 256 nets to route) and wrote
  ``build/sf_top_eco1/frozen_start.toml``, equal to
  ``signoff/sf_top_eco1.frozen_r21.toml`` but for its header;
- with r21's ECO'd databases copied in, ``scripts/signoff_summary.sh
  level sf_top_eco1`` with ``SIGNOFF_FLAGS="--only frozen,equiv"`` passed
  that table to the sign-off command: frozen 7 of 7, equivalence passed,
  SIGNOFF PARTIAL as ``--only`` makes it. An empty table path gives
  SIGNOFF ERROR, which the summary judges a failure.

Routing, the final stage and the full sign-off run were not run on this
path; they are the same stages as on a recorded start.

The 1.0 part
============

==========================  =================  ==============================
Check                       Result             Figure
==========================  =================  ==============================
signoff sf_slice            SIGNOFF PASS       28 passed
signoff sf_top              SIGNOFF PASS       29 passed; setup +71.2 ps (SS),
                                               hold +12.6 ps (FF), wire
                                               260,484 um
check_floorplan             PASS               22 of 22 rules
check_floorplan_top         PASS               3 of 3 rules
scan_shift_slice            PASS               4 of 4 chains
scan_shift_top              PASS               17 of 17 chains
reset_x                     PASS               no control output X in 3333 ns
slvt_share                  PASS               sf_slice 10.48%, sf_top 7.02%,
                                               whole 10.10%
clock_flat                  PASS               insertion 453.0 ps, skew
                                               94.3 ps (margin 5.7 ps)
flat_timing_func_SS         PASS               setup +64.9 ps, hold +29.2 ps
flat_timing_func_FF         PASS               hold +11.0 ps
flat_timing_shift_SS        PASS               setup +815.6 ps, hold +37.3 ps
flat_timing_shift_FF        PASS               hold +13.5 ps
==========================  =================  ==============================

These are r19's figures for its 1.0 part, as the same start gives.

The 1.1 part
============

The insertion added 138 gates, 8 registers and 8 repeaters and removed
58 start gates (1,055 fillers removed under the new cells). The routing
stage took two rounds, as in r19: round 1 routed 256 nets with no held
net changed, 56 markers, 47 corner patches on 33 nets and 9 markers left;
round 2 routed 3 nets, 2 markers, 2 patches, 0 left; 257 nets routed in
all. The final stage read func setup +69.8 ps and hold +30.5 ps at SS,
hold +12.1 ps at FF, shift hold +13.6 ps at FF.

==========================  =================  ==============================
Check                       Result             Figure
==========================  =================  ==============================
signoff sf_top_eco1         SIGNOFF PASS       30 passed
scan_shift_top_eco1         PASS               17 of 17 chains, chain 1 2,373
reset_x_eco1                PASS               no control output X in 3333 ns
slvt_share_eco1             PASS               sf_slice 10.48%, sf_top 7.02%,
                                               whole 10.10%
clock_flat_eco1             PASS               insertion 453.0 ps, skew
                                               94.3 ps (margin 5.7 ps)
flat_timing_eco1_func_SS    PASS               setup +64.9 ps, hold +30.2 ps
flat_timing_eco1_func_FF    PASS               hold +11.1 ps
flat_timing_eco1_shift_SS   PASS               setup +815.6 ps, hold +37.3 ps
flat_timing_eco1_shift_FF   PASS               hold +13.5 ps
==========================  =================  ==============================

The sign-off run of ``sf_top_eco1`` under the release bars:

::

    PASS  equiv        6 of 6 items passed, 78 s
    PASS  frozen       7 of 7 items passed, 198 s
    PASS  routing      6 of 6 items passed, 873 s
    PASS  drc          3 of 3 items passed, 2072 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sf_top_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults

The frozen check read 0 changes in each of ports, pins, pin order,
outline, placement and clock tree beyond the listed exceptions, and no
exception name that matches no change; equivalence proved 121 of 121
outputs, 4,073 of 4,073 registers and 920 of 920 macro inputs equal to
the resynthesized patched netlist. The goals read cells_added 154 (at
most 170), cells_removed 58 (58), cells_moved 0 (0) and nets_rerouted 315
(371), r19's 257 routed nets and 58 removed ones. Setup slack +69.8 ps
(SS), hold +12.1 ps (FF), wire 267,018 um, power 168.5 mW, router and
DRC violations 0. These are r19's 1.1 figures, as the same start gives.

Checksums (SHA-256) of the release's layouts:

=================================  ================================================================
File                               SHA-256
=================================  ================================================================
``build/sf_slice/6_final.def``     c09e59d12a6f1e80be5fff78a1715ad4b78d9c8366b00e02cfeb903438b611a9
``build/sf_top/6_final.def``       9b378a4d811346be732b3c7059e30ff682656c93bfe5d0684267d1b2daebaba7
``build/sf_top_eco1/6_final.def``  5693d9e87f1fb2236a3386e85f53520cfdb761b5df68accc1d8708dae01fd57d
``build/sf_top_eco1/6_final.gds``  065d04eb44d9249d58fb1b0872e2e0b8a65e9b3b1ff5d7a59fe10d1f2e9848f2
``build/sf_top_eco1/6_final.odb``  0178a906b722692eeddd7ec9d27c512d88cd7e3069bba766c6819a111c58a911
=================================  ================================================================

``runs/sf_top_eco1_routed.png`` is now this run's
``build/sf_top_eco1/6_final.png``, scaled to 1,599 pixels wide in 256
colours (``convert -resize 1599x -colors 256``).

The table compares the release runs of 1.1.

=============================  ===============  ===============  ===============
Figure                         r19              r21              r22
=============================  ===============  ===============  ===============
invocations of make signoff    several          3                1
1.0 top start                  r19              r21              r19
1.0 top router, first pass     6,928            6,856            6,928
1.0 top setup, sign-off (SS)   +71.2 ps         +77.2 ps         +71.2 ps
ECO routing rounds, markers    2; 56, 3         1; 43, 0         2; 56, 2
ECO corner patches             47 + 2           43               47 + 2
nets routed, nets_rerouted     257, 315         256, 314         257, 315
1.1 setup, sign-off (SS)       +69.8 ps         +75.7 ps         +69.8 ps
1.1 hold, sign-off (FF)        +12.1 ps         +11.9 ps         +12.1 ps
flat skew, insertion           94.3, 453.0 ps   93.1, 447.3 ps   94.3, 453.0 ps
flat hold, func FF (1.1)       +11.1 ps         +11.9 ps         +11.1 ps
1.1 wire                       267,018 um       267,141 um       267,018 um
=============================  ===============  ===============  ===============

Clock-tree stage at one thread
==============================

r21 found that the top's clock-tree stage gives different databases at 8
threads, also without address-space randomization. The stage was now run
three times in scratch folders from r21's placement database, with the
same script, environment and scan order files as r21's trials but
``THREADS=1``: all three wrote the same database (``c061d384...``, last
mirroring step HPWL 235,691.6 um, 316 to 354 s each), where r21's three
trials at 8 threads wrote three. The variation therefore comes with the
stage's threads. Removing it means running ``flow/top/cts.tcl`` at one
thread, which is in the key of every 1.0 top stage after placement and
gives a database that no release run has signed off (its HPWL is none of
the four seen at 8 threads); it is left to a release that rebuilds the
top, and not done here.

Open
====

- The start check's same-build path has not yet met a new start in a
  release run; this run landed on a recorded one. Its parts ran in the
  scratch trial above, and ``tests/eco_start_report_fault.sh`` covers its
  refusals.
- The routing stage's rule check still depends on the window it is
  given (r20, trial B).
- A clock net with a non-default rule among the routed nets, with real
  wires, and timing repair after the ECO's routing are not built; none
  was needed here.
