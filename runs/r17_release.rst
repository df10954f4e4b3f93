.. ============================================================================
.. r17_release.rst : release run with the ECO stage in both levels' chains
.. ============================================================================

===========================================================================
Run r17: release run, both levels built and signed off with both ECO stages
===========================================================================

What changed
============

Commit 93b4de9 puts the top's ECO stage into the top's chain. Up to r16
the top's final stage took the clock-balance stage's database
(routing, clock balance, final), and the ECO stage was run only on
request, on the routing stage's database. Now:

- ``flow/common/eco.tcl`` reads the routed database that ``ROUTED_IN``
  names (``5_route`` by default, which the slice's stage keeps, so the
  slice's ECO stage does what it did before);
- the top's ECO stage follows the clock-balance stage and reads its
  ``5_clock.odb``, and the final stage reads ``5_eco.odb``
  (``TOP_ROUTED=eco``, the default): routing, clock balance, ECO, final.

The ECO stage first swaps slew-limited drivers to SLVT and short-path
cells to a slower flavour while their setup slack keeps 20 ps, until hold
reaches 12 ps; only a path still short by more than 6 ps gets a buffer,
and only then are nets routed again. Before the commit the stage was run
by hand on r16's ``5_clock.odb`` in a scratch folder: 8 swaps, hold
+8.79 to +12.26 ps, setup +69.55 ps before and after, no buffer and no
net changed, in 1 min 7 s.

What ran
========

A clean clone of commit 93b4de9, with ``build`` a link to an empty
folder, ran on the machine of r16 (15 cores, 47 GB):

::

    SIGNOFF_FLAGS=--release make -j3 signoff THREADS=8
    make handoff THREADS=8

No file in the clone was changed while they ran. CI passed on 93b4de9 in
another clone while the run went on (``.ci/run`` with an empty HOME and
an empty environment, 8 passed, 0 failed).

Times from the log and the stage stamps:

==========================  ==================  ==========================================
Part                        Time                From the log
==========================  ==================  ==========================================
``sf_slice`` to GDS         42 min 7 s          synthesis 19 s, placement 85 s, clock tree
                                                157 s, routing 2,104 s, ECO 60 s, final 84 s
``sf_slice`` sign-off run   6 min 51 s          beside the top's floorplan and placement
``sf_top`` to GDS           52 min 47 s         after the slice: placement 184 s, clock tree
                                                292 s, routing 2,169 s (14 threads), clock
                                                balance 258 s, ECO 58 s, final 123 s
own checks                  13 min 42 s         eleven, beside the top's sign-off run
``make signoff``            2 h 3 min 55 s      16:48:16 to 18:52:11 UTC, exit status 0
``make handoff``            2 min 34 s          18:52:11 to 18:54:45 UTC, exit status 0
==========================  ==================  ==========================================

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
    flat_timing_func_FF    PASS           hold +11.2 ps
    flat_timing_shift_SS   PASS           setup +815.3 ps, hold +37.3 ps
    flat_timing_shift_FF   PASS           hold +13.5 ps
    verdict: PASS, 13 of 13 passed

The two runs' last lines:

::

    SIGNOFF PASS sf_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sf_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Both reports carry ``"release": true`` and list no check as not run. The
top's record check compared its figures with ``runs/signoff.csv``, which
then held r15's, and passed 19 of 19 items. The clone has no locked
limits beside it, so the lock check reads not applicable there; in the
working checkout ``signoff lock`` gives ``LOCK PASS``.

The ECO stages
==============

The slice's ECO stage read and did what it did in r14 to r16::

    eco: 0 drivers swapped to SLVT, 0 pins over the slew limit
    eco: 25 cells swapped to a slower flavour for hold
    eco: 0 cells added, 25 resized, 0 nets routed again
    eco: no net changed, the routed wires stand
    worst slack min 5.12  ->  11.39 ps; worst slack max 30.69 ps before and after

The top's ECO stage, new in the chain:

::

    eco: 0 drivers swapped to SLVT, 0 pins over the slew limit
    eco: 8 cells swapped to a slower flavour for hold
    eco: 0 cells added, 8 resized, 0 nets routed again
    eco: no net changed, the routed wires stand
    router violations: 0
    worst slack min 8.79  ->  12.26 ps; worst slack max 69.55 ps before and after

All 8 swaps are launching registers (``SDFHx1`` from LVT to RVT):
``n_gnt_data[11]``, two pointers of slice 4's and 5's queues in
``u_merge.u_dec``, two entries of ``u_merge.u_grant_fifo``, two pointers
of ``u_port_north.u_prsp_queue`` and ``u_port_south.u_lreq_queue``'s
``entry_data[190]``, the launch of r16's worst hold path. The swaps walk
each short path back to its launching register's clock pin, so the clock
buffers keep the flavours that the clock-balance stage gave them. The
flat clock check read the same insertion delay and skew as in r16
(452.7 ps, 94.2 ps), and the sign-off clock check the same port-register
arrivals.

No net changed, so the stage ran no router; its checks read the routing
stage's marker report again (0 markers) and ran the antenna check (0
nets). The buffer path of the stage, in which the router goes over the
whole top again, did not run in this build; in r14 it left 703 M1 and M2
spacing markers, on which the stage now fails.

Figures
=======

``sf_slice``, from its sign-off report: setup +30.7 ps at SS, hold
+11.4 ps at FF, both modes; worst slew 290.5 ps (SS); IR drop VDD 0.43%,
VSS 0.51%; power 20.462 mW; port skew 14.8 ps at SS against 55.6 ps. All
16 of its figures in ``runs/signoff.csv`` are those recorded there.

``sf_top``, from its sign-off report: func setup +69.5 ps at SS
(``g_slice[0].u_slice/n_snp_valid`` into ``snp_station_data[32]``), hold
+28.8 ps at SS (``response_data[18]`` into ``u_regs.snoop_count[18]``'s
scan input) and +12.3 ps at FF (``prsp_station_data[3]`` into
``u_port_north.u_prsp_queue.entry_data[12]``'s scan input), the same in
shift; shift setup +458.7 ps; worst slew 296.5 ps (SS); IR drop VDD
1.51%, VSS 1.56%; power 168.5 mW; port skew of ``clk`` 11.9 ps at SS
(mean 401.2 ps); the deck clean on the 281 of 1,404 windows that it ran
on. The final stage read func setup +69.5 ps (SS), hold +12.3 ps (FF),
shift hold +13.6 ps (FF).

The top's flat hold at FF, over the routed slices, is +11.2 ps
(``scan_in[8]`` into slice 4's ``u_ingress.u_local_queue.entry[144]``
scan input), against +8.8 ps in r16.

Against r16
===========

Both runs were on the same machine. Every stage up to the clock-balance
stage repeated r16: the slice's router passes (6,157, 959, 617, 19, 9,
9, 0), the top's tree stage reports (byte for byte), the top's router
passes (6,990, 1,206, 969, 48, 19, 18, 18, 3, 3, 2, 2, 0, as in r16)
and the clock-balance report (byte for byte, round 2 applied, 94.2 ps).
The routed pictures of both levels are byte for byte those of r16, so
the committed pictures stand. The top's detailed routing is thus known
to repeat on one machine; r16 against r14 showed that it does not repeat
across machines.

======================================  ============================  ============================
Figure                                  r16                           r17
======================================  ============================  ============================
top chain after routing                 clock balance, final          clock balance, ECO, final
slice setup, hold (sign-off)            +30.7 ps SS, +11.4 ps FF      +30.7 ps SS, +11.4 ps FF
top setup, sign-off, SS                 +69.5 ps                      +69.5 ps
top hold, sign-off, SS and FF           +28.8 ps, +8.8 ps             +28.8 ps, +12.3 ps
top shift setup, sign-off, SS           +458.7 ps                     +458.7 ps
flat skew and insertion delay           94.2 ps, 452.7 ps             94.2 ps, 452.7 ps
flat hold, func FF                      +8.8 ps                       +11.2 ps
flat hold, shift FF                     +13.5 ps                      +13.5 ps
SLVT share, slice, top, whole block     10.48%, 7.02%, 10.10%         10.48%, 7.02%, 10.10%
======================================  ============================  ============================

Record
======

After the run, ``signoff run signoff/sf_top.toml -j 8 --record`` (full,
with its own ``--out``, 1,912 s) in the clone ended SIGNOFF PASS (28
passed; the record check is not applicable while recording) and wrote
the top's figures of this build to ``runs/signoff.csv``. Four of them
changed from r15's: hold slack 0.009184 to 0.012262 ns, setup slack
0.080486 to 0.069546 ns, power 168.498 to 168.496 mW and wire length
260,491 to 260,483 um. The slice's rows were already this build's.

Hand-off
========

``make handoff THREADS=8`` wrote the views from these databases and
sign-off reports. Its manifest names commit 93b4de94f0bb, not dirty,
and SIGNOFF PASS for both levels, each judged on the database used; its
own check passed 38 items, 0 failed. The top's Liberty model at SS gives
its ``clk`` pin a minimum clock tree path of 165.3 ps and a maximum of
417.1 ps (rising edge), as in r16.

Release 1.0
===========

The annotated tag ``v1.0`` is on commit 93b4de9, the commit that this
run built and whose hash the manifest carries. It stood on 70f827e
(r16) before, whose top chain had no ECO stage. The commits after
93b4de9 change only run records, the record file and documents.
