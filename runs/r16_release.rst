.. ============================================================================
.. r16_release.rst : release run, make signoff and make handoff from a clean checkout
.. ============================================================================

=====================================================================
Run r16: release run, both levels built and signed off from nothing
=====================================================================

What ran
========

A clean clone of commit 70f827e, with ``build`` a link to an empty
folder, ran on 15 cores:

::

    SIGNOFF_FLAGS=--release make -j3 signoff THREADS=8
    make handoff THREADS=8

The first command built both levels from the RTL through GDS, ran each
level's full sign-off run in both modes under the sign-off command's
release bars (``signoff run signoff/<level>.toml -j 8 --release``), ran
the project's eleven own checks and printed one summary. The second built
the integration views from the same databases and sign-off reports and
ran its own check. No file in the clone was changed while they ran.

All times are from the logs and the stamps of the stage files, on one
machine of 15 cores and 47 GB:

==========================  ==================  ==========================================
Part                        Time                From the log
==========================  ==================  ==========================================
``sf_slice`` to GDS         39 min 45 s         synthesis 21 s, placement 75 s, clock tree
                                                147 s, routing 1,991 s, ECO 57 s, final 78 s
``sf_slice`` sign-off run   6 min 44 s          beside the top's floorplan and placement
``sf_top`` to GDS           51 min 19 s         after the slice: placement 190 s, clock tree
                                                276 s, routing 2,139 s (14 threads), clock
                                                balance 270 s, final 121 s
``sf_top`` sign-off run     30 min 17 s         beside the own checks
own checks                  16 min 4 s          eleven, one after the other
``make signoff``            2 h 1 min 21 s      14:04:42 to 16:06:03 UTC, exit status 0
``make handoff``            2 min 40 s          16:06:03 to 16:08:43 UTC, exit status 0
==========================  ==================  ==========================================

Routing took about three times as long on the machine of r12 to r15
(slice 5,952 s in r12, top 7,276 s in r14) at the same thread counts.

Commit 70f827e differs from d47abb3, on which CI had passed, only in
the order of ``make signoff``: the own checks now run once both levels
are built, beside the top's sign-off run, instead of after it. CI passed
on 70f827e in another clone while the run went on (``.ci/run`` with an
empty HOME, 8 passed, 0 failed, 570 s).

Two earlier release runs of commit d47abb3, in earlier sessions, were cut
off when their machines were replaced. The first had signed the slice
off (SIGNOFF PASS, 28 passed) and built the top through its clock tree
with the same figures as r15; the second was last seen in the slice's
routing. Nothing of them was kept, and this run started from an empty
folder.

make signoff
============

The summary that the run printed (also ``build/signoff/summary.txt``):

::

    Sign-off summary (build/signoff)
    check                  result         figure
    signoff sf_slice       SIGNOFF PASS   28 passed
    signoff sf_top         SIGNOFF PASS   29 passed
    check_floorplan        PASS           22 of 22 rules
    check_floorplan_top    PASS           3 of 3 rules
    scan_shift_slice       PASS           4 of 4 chains
    scan_shift_top         PASS           17 of 17 chains
    reset_x                PASS           no control output X in 3333 ns after both resets
    slvt_share             PASS           sf_slice 10.48%, sf_top 7.02%, whole 10.10%
    clock_flat             PASS           insertion 452.7 ps (limit 590.0), skew 94.2 ps (limit 100.0)
    flat_timing_func_SS    PASS           setup +64.9 ps, hold +28.8 ps
    flat_timing_func_FF    PASS           hold +8.8 ps
    flat_timing_shift_SS   PASS           setup +815.3 ps, hold +37.3 ps
    flat_timing_shift_FF   PASS           hold +13.5 ps
    verdict: PASS, 13 of 13 passed

The two runs' last lines:

::

    SIGNOFF PASS sf_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sf_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Both reports carry ``"release": true`` and list no check as not run. The
top's record check compared its figures with ``runs/signoff.csv``, which
holds r15's, and passed 19 of 19 items (setup slack +69.5 ps against the
recorded +80.5 ps, within 2% of the period); the record was not renewed.

The clone has no locked limits beside it, so each run's lock check reads
not applicable there (one check fewer than in r15). In the working
checkout, where the locked limits are, ``signoff lock`` gave
``LOCK PASS`` (0 of 2 locked files missing or changed) on this session's
commit.

Figures
=======

From the two runs' reports (``build/signoff/<level>/report.json``) and the
stages' logs:

``sf_slice``: setup +30.7 ps at SS (``cfg_filter_enable`` into
``u_tracker.g_entry[9].u_gate.u_icg/ENA``), hold +11.4 ps at FF
(``s_bcmp_valid`` into ``u_ingress.u_completion_queue.write_index[0]``),
both modes; worst slew 290.5 ps (SS); IR drop VDD 0.43%, VSS 0.51%; power
20.462 mW; 18,096 timed endpoints; port skew 14.8 ps at SS against
55.6 ps; the deck clean on the 36 of 130 windows that it ran on; 258
rules.

``sf_top``: func setup +69.5 ps at SS (``g_slice[0].u_slice/n_snp_valid``
into ``snp_station_data[32]``), hold +28.8 ps at SS
(``response_data[18]`` into ``u_regs.snoop_count[18]``'s scan input) and
+8.8 ps at FF (``u_port_south.u_lreq_queue.entry_data[190]`` into
``u_port_south.lreq_pin_data[4]``'s scan input); shift setup +458.7 ps,
hold the same as func; worst slew 296.5 ps (SS); IR drop VDD 1.51%, VSS
1.56%; power 168.5 mW; port skew of ``clk`` 11.9 ps at SS against
55.6 ps (mean 401.2 ps); the deck clean on the 281 of 1,404 windows that
it ran on. The final stage read func setup +69.5 ps (SS), hold +8.8 ps
(FF), shift hold +13.6 ps (FF).

Both runs also ran the bench on the RTL (decision latency 8 cycles,
local and remote requests 1.0 a cycle), coverage (slice 100% of lines and
branches, top 98.8% and 98.6%) and mutants (slice 29 of 30 and 19 of 20
control mutants caught, top 28 of 30 and 20 of 20), as in r08 and CI.

The clock-balance stage on the routed top:

::

    round  swaps  earliest_early latest_late  skew
    0      0      339.525        472.806      133.3
    1      12     352.717        452.998      100.3
    2      13     358.567        452.727      94.2
    3      13     358.567        452.727      94.2
    round 2 applied, flat skew 94.2 ps

Its list of 13 swaps ends with two buffers in LVT, as they were routed
(``clkbuf_1_0_0_clk_regs`` and ``clock_west``, each swapped in round 1 and
back in round 2), so 11 buffers changed flavour: the trunk root, the spine
tap, both west leaves to SLVT; the east half, the register branch, the
register tree's root, one of its first-level buffers, one third-level
buffer, one delay buffer and ``clkbuf_0_clk`` to RVT. By group, from the
applied round's arrivals (SS, 5% derate):

==============  ==============  ============  ======
Group           Earliest early  Latest late   Span
==============  ==============  ============  ======
slices 3, 7     358.6, 358.9    448.1, 448.5  89.6
slices 2, 6     360.2           450.0, 449.9  89.7
slices 0, 1, 5  360.8 to 360.9  449.9, 450.0  89.2
slice 4         363.2           452.7         89.5
top registers   360.5           447.9         87.5
==============  ==============  ============  ======

Against r15
===========

The slice came out as in r12 to r15 (r15 used r14's slice) in every
figure of its stages that their records give: the tree stage (setup
+27.7 ps, hold +9.1 ps at FF), global route (setup +16.6 ps, hold
+14.3 ps), the detailed router's passes (6,157, 959, 617, 19, 9, 9 and 0
violations, as in r12), the ECO stage's reading (worst setup +30.69 ps,
hold +5.12 ps, as in r14), the final stage, and all 16 of its figures in
``runs/signoff.csv`` to the digits recorded there.

The top matches r14 through global route: the tree stage's arrivals
(slice pins 202.0 to 202.4 ps, top registers 404.6 to 444.7 ps), its
1,283 hold buffers, and global route's 110 slew and 67 hold buffers,
setup +15.4 ps and hold +15.0 ps. Detailed routing differed: its passes
ended with 6,990, 1,206, 969, 48, 19, 18, 18, 3, 3, 2, 2 and 0
violations, against 6,986, 1,152, 1,008, 63, 17, 16, 16, 2, 2, 2, 2 and 0
in r14, and the routed wire is 260,483 um against 260,491 um. No file of
the repository that the routing stage's key or the stages before it read
changed between r14's record (commit 8d264ec) and this commit (``git
log`` of those files), and both routed at 14 threads, but on different
machines; the key also reads the sign-off command's ``sdc.tcl``, which
each machine installs anew. Why the router's passes differ was not
traced, since r14's build was lost with its machine; the top's detailed
routing is therefore not known to repeat across machines. From there the
clock-balance stage started at a flat skew of 133.3 ps instead of r14's
134.1 ps and chose other swaps. Of the top's figures in
``runs/signoff.csv``, four differ: setup (+69.5 ps against +80.5 ps),
hold (+8.8 ps against +9.2 ps), power (168.497 mW against 168.498 mW) and
wire length.

======================================  ============================  ============================
Figure                                  r15                           r16
======================================  ============================  ============================
slice setup, hold (sign-off)            +30.7 ps SS, +11.4 ps FF      +30.7 ps SS, +11.4 ps FF
top setup, sign-off, SS                 +80.5 ps                      +69.5 ps
top hold, sign-off, SS and FF           +29.8 ps, +9.2 ps             +28.8 ps, +8.8 ps
top shift setup, sign-off, SS           +456.2 ps                     +458.7 ps
top worst slew, SS                      293.9 ps                      296.5 ps
top IR drop, VDD and VSS                1.51%, 1.56%                  1.51%, 1.56%
flat skew and insertion delay           93.0 ps, 447.4 ps             94.2 ps, 452.7 ps
flat timing, func SS setup and hold     +64.9 ps, +28.8 ps            +64.9 ps, +28.8 ps
flat hold, func FF                      +9.2 ps                       +8.8 ps
flat timing, shift SS setup and hold    +815.4 ps, +37.3 ps           +815.3 ps, +37.3 ps
flat hold, shift FF                     +13.5 ps                      +13.5 ps
SLVT share, slice, top, whole block     10.48%, 7.04%, 10.10%         10.48%, 7.02%, 10.10%
sign-off checks passed, slice and top   29 and 30, with the lock      28 and 29, lock not applicable
======================================  ============================  ============================

The flat skew closes with 5.8 ps to spare in this run, against 7.0 ps in
r15.

Hand-off
========

``make handoff THREADS=8`` wrote the views from these databases and
sign-off reports: Liberty models of both levels at SS, TT and FF, each in
a session of its own (20 to 28 s each), the abstracts, GDS, netlists,
parasitics and constraints. Its manifest holds 21 views at commit
70f827e79d22 and SIGNOFF PASS for both levels, each judged on the
database used, and its own check passed 38 items, 0 failed. The top's
Liberty model at SS gives its ``clk`` pin a minimum clock tree path of
165.3 ps and a maximum of 417.1 ps (rising edge).

Release 1.0
===========

The annotated tag ``v1.0`` is on commit 70f827e, the commit that this
run built and whose hash the manifest carries. The commits after it
change only this record, the run table, the layout pictures and the
documents.
