.. ============================================================================
.. verification.rst : top testbench, reference model and runs
.. ============================================================================

==================================
Sphalerite-SF top-level testbench
==================================

1 Testbench
===========

The testbench ``sf_tb`` places ``sf_top`` once, as ``dut``, between models
of its three neighbours and checks it only at its pins. It was written from
the interface specification, without the RTL. A reference model predicts
what the pins must show, and a monitor feeds it every transfer on every
core channel. No check looks inside the design, and no parameter is
overridden.

The bench is built from the files below, one package or module each.

==========================  ==================================================
File                        Contents
==========================  ==================================================
``tb/sf_tb.sv``             clocks, resets, the design, the runs
``tb/sf_tb_pkg.sv``         agent settings, stimulus queues, results, pools
``tb/sf_ref_model.sv``      reference model and scoreboard (package)
``tb/sf_monitor.sv``        core pin monitor, credit counts, model calls
``tb/sf_front_end.sv``      memory controller front end, south edge
``tb/sf_link_agent.sv``     coherent link agent, north edge
``tb/sf_ring_master.sv``    register ring neighbours, west edge
``tb/sf_tb_fault_pkg.sv``   parity error injection settings
``tb/models/*.v``           macro models and the clock gate cell
==========================  ==================================================

2 Running
=========

The bench is built by Verilator 5 as a binary with timing, from the RTL
files, the bench files with their packages first, and the models:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --top-module sf_tb \
     rtl/common/sf_pkg.sv rtl/common/sf_sync.sv rtl/common/sf_reset_sync.sv \
     rtl/common/sf_clock_gate.sv rtl/common/sf_sram_256x32.sv \
     rtl/common/sf_sram_256x64.sv rtl/slice/*.sv rtl/top/*.sv \
     tb/sf_tb_fault_pkg.sv tb/sf_tb_pkg.sv tb/sf_ref_model.sv \
     tb/sf_front_end.sv tb/sf_link_agent.sv tb/sf_ring_master.sv \
     tb/sf_monitor.sv tb/sf_tb.sv tb/models/*.v

A run is chosen with ``+test=NAME`` and takes ``+period_ns=VALUE`` for
``clk`` (default 1.111). ``w_ring_clk`` runs at 10 ns and starts 3.217 ns
into the run, so the two clocks drift against each other. Every run ends
with ``BENCH PASS`` as its last line, or prints ``BENCH FAIL`` with the
cycle and the case, raises ``$error`` and stops. A watchdog on the core
cycle count fails every run that hangs. With ``+then=NAME`` a second test
follows the first in the same run, from a new reset of both domains and
with every agent setting back at its declared value.

Line and branch coverage over all twelve runs is measured by the sign-off
command's coverage check at both levels, which ``make ci`` runs with the
bench and mutant checks. It requires 90% of lines and of branches, and no
part of the RTL is excluded from it. On the bench of this revision the slice
RTL reached 100% of 350 lines and 133 branches, and the top RTL 98.8% of
688 lines and 98.6% of 288 branches. The top's misses are the carries into
the upper two bytes of the 32-bit event counters, which need 65,536 events,
the test-mode reset bypass, and a ring request that meets a core reset
while it waits for the core side.

The sign-off command's lock, design, bench, coverage and mutant checks were
run on the release 1.1 copy with its twelve sign-off runs, at the bars of
1.0. The top's figures of both releases, from the same version of the
command, are compared below.

========================  ===================  ===================
Check                     Release 1.0          Release 1.1
========================  ===================  ===================
sign-off runs passed      12 of 12             12 of 12
lines covered             684 of 692, 98.8%    690 of 698, 98.9%
branches covered          286 of 290, 98.6%    290 of 294, 98.6%
mutants caught, all       28 of 30             28 of 30
mutants caught, control   20 of 20             20 of 20
========================  ===================  ===================

The four branches missed are those of 1.0, and the mutant draw is the same,
with the same two survivors (section 8). No drawn mutant lies in the fence
logic. All fourteen runs of ``make eco_bench`` pass. Gate-level runs of
release 1.1 were not made, because its netlist comes from the change to the
routed 1.0 top.

3 Checks in every run
=====================

The monitor judges no output until the core reset has been low for six
ring cycles, so a netlist that starts from random state is not judged
before its reset has acted. The assertions in the RTL are switched off at
the start of a run and on again when the core reset is released, because the
top's registered slice resets are random until the reset has passed through
them. From then on the checks below apply at every edge.

=====================================  ===================================================
Check                                  Rule
=====================================  ===================================================
One decision per local request         right tag, right slice, none for a tag that awaits
                                       none, and every request answered before the run ends
One grant per remote request           right remote tag and slice, recalled bit as far as
                                       the model can tell it
Ownership, BYPASS side                 no BYPASS for a region while a grant for it has
                                       left and is not freed, and none decided after such
                                       a grant from a read that arrived before it
Ownership, grant side                  no grant while a BYPASS to its region has left and
                                       its completion has not arrived
Tracker entries                        a BYPASS names an entry below ``TRACKER_DEPTH``
                                       that is not taken
Region probes                          explained by a read that could send it, at most one
                                       open per region, entry free, sent where the model
                                       requires one
Output credits                         no decision, probe, grant or ring flit without a
                                       credit returned before that edge
Input credits                          no credit pulse within 16 cycles of a reset, never
                                       more than the depth outstanding, all returned when
                                       idle
Reserved output bits                   SNOOP entry field, probe bits [63:39] and ring
                                       header bits [9:8] are 0
Reset                                  no output transfer and no credit pulse while the
                                       reset of its domain is held
Counters                               each register read over the ring matches the model
                                       at the end of a run
=====================================  ===================================================

Reserved input bits are filled with random values on every transfer, so
that a design that reads them fails.

4 Reference model
=================

The model keeps, for every slice, the table of recorded regions with the
pseudo-LRU tree of each set, the tracker, the probe entries and the open
recalls, and for the block the grant order, the control register and the
counters. It follows the interface specification, sections 5 and 7, and
takes every event at the edge at which it crosses the pins.

The pins do not show when a slice looks a request up, so the model allows
an event to reach every lookup of its slice within a settle window of 32
cycles (200 in the same-slice run). A verdict is predicted, and checked,
only when nothing that bears on its region changed within the settle window
before the request arrived or while it was in flight. Otherwise either
verdict is accepted, and a BYPASS still needs a region that may have been
recorded in that time, a free entry and no unfreed grant. A probe is
required of a read that certainly missed with no probe or recall open,
installs enabled and probe entries and snoop credits certainly free.

Recordings are committed one settle window after their response, in
arrival order. A response that meets a remote request to its region is
resolved by the grant's ``recalled`` bit, which tells whether the region
was recorded first, where nothing else could have set it. A case that the
pins cannot order (a probe whose allocation may fall on either side of a
recall release, or a recording into a set while one of its ways still
recalls) marks the set as uncertain. Its regions are then checked only for
the ownership rules, and ``INSTALL_COUNT`` is checked against a range.

The workload run reports how many verdicts and probes the model predicted,
which shows how much of the traffic was checked exactly.

The model keeps ``FENCE`` beside ``CONTROL`` and takes a slice as filtering
only while ``FILTER_ENABLE`` is 1 and its fence bit is 0, and as recording
only while ``INSTALL_ENABLE`` is 1 and its bit is 0. For each slice it notes
when the write that last changed the slice's bit was answered. A request to
that slice that arrives after the answer is predicted with the new value,
with no settle window, because the interface specification (section 5.8)
requires the new value for it. A request that arrived earlier is free. The other slices' predictions do not change. A probe
response that arrives while the write is in flight, and a recording still
waiting for its window when the write starts, may fall on either side of the
change, so they mark their set as uncertain. A fenced slice that sends a
BYPASS or a region probe for a request that arrived after the answer fails
the run.

In an uncertain set the slice may have evicted a region that the model still
holds, and then record it again. Such a recording widens the range of
``INSTALL_COUNT`` by one.

5 Agent rules
=============

The three neighbours keep every rule that the interface puts on them, so a
failure points at the design. Their settings are changed by the runs.

==============  ==========================================================
Agent           Rules kept
==============  ==========================================================
Front end       sends only with a credit; at most one request per tag
                awaits a decision; returns 8 decision credits 16 cycles
                after its reset, then one per decision; sends one
                completion per BYPASS after a random delay
Link agent      sends only with a credit; returns 4 snoop credits, then
                one per probe; returns exactly 8 initial grant credits
                after its reset and before any freed grant; frees grants
                in arrival order after a random delay; never answers a
                probe before a grant that it freed earlier
Ring master     sends only with a credit; returns 4 ring credits 16 ring
                cycles after the ring reset, then one per flit; resets
                with the ring
==============  ==========================================================

The front end and the link agent share the core reset, as the interface
requires for the grant buffer. Workload traffic uses a pool of six sets of
four regions and one set of ten regions per slice, so that reads hit, miss,
install and evict, while most remote requests go to regions that local
traffic never touches. Remote requests into the pool go only to regions
that are recorded or quiet, to keep races that the pins cannot order out of
the workload. Those races are covered by the directed runs.

6 Runs
======

The runs and what each of them checks are listed below. Release 1.1 adds
the last two, which come with the fence patch. ``make eco_source`` applies
the patch to a copy of the sources and ``make eco_bench`` runs the copy's
fourteen runs one by one. The sign-off command takes at most twelve runs, so
the design description's list runs ``fence`` after ``latency`` and
``fence_reset`` after ``ring_reset`` (``+test=latency +then=fence`` and
``+test=ring_reset +then=fence_reset``), each in one simulation. The twelve
sign-off runs took 8.6 seconds together in the sign-off bench check.

=====================  =========================================================
Plusargs               Checks
=====================  =========================================================
``+test=latency``      decision latency of a SNOOP and a BYPASS and grant
                       latency at every slice, unloaded, against 8 cycles
                       (section 7.1) and the 10-cycle limit; prints
                       ``FIGURE decision_latency_cycles`` and one line per
                       slice
``+test=workload``     one local and one remote request offered every cycle
                       across all slices, with reads and other opcodes, hits,
                       misses, installs, evictions, recalls and completions;
                       prints ``FIGURE local_requests_per_cycle`` and
                       ``FIGURE remote_requests_per_cycle`` over 2,500 cycles
                       after 800 cycles of warm-up; gives the activity for
                       power
``+test=same_slice``   both streams into slice 3; prints the measured rates
                       and ``FIGURE same_slice_local_requests_per_cycle``
``+test=races``        a probe response and a remote request to one region at
                       offsets from 2 cycles before to 4 after, with the region
                       never recorded afterwards; a read and a remote request to
                       a recorded region at offsets of -2 to 2, with the grant
                       held until the read completes when it got BYPASS; a
                       completion 0 to 9 cycles after a remote request, which
                       covers the cycle of its lookup, with the grant never
                       stuck; 40 reads of a new region through its install, with
                       one probe, SNOOP for reads 12 or more cycles ahead of the
                       response and BYPASS for reads 12 or more cycles after it,
                       and no second copy after a recall; an install beside a
                       way that was recalled while its probe was out, after
                       which the recalled region must still snoop; in every
                       slice a read of a new region and a remote request to it
                       at offsets of -1 to 2 cycles, the offset of 1 (remote
                       request looked up in the next slot) repeated with 0 to 7
                       probe entries held so that the read's probe takes each
                       entry, with the region never recorded; three reads of a
                       new region in consecutive cycles in every slice, with one
                       probe
``+test=grant_order``  a grant waiting while the 8 initial grant credits arrive
                       one every 6 cycles, which leaves after the first and is
                       released by none of them; no probe for a region while its
                       grant is held; grants of several slices released strictly
                       in sending order; 8 grants of one slice filling the grant
                       buffer and then freed, each region probing again
                       afterwards, repeated 7 times in every slice with a round
                       of two grants in between, so that the slice's grant order
                       queue is full at each of its positions
``+test=exhaust``      tracker full in every slice, each entry with a region of
                       its own (exactly ``TRACKER_DEPTH`` BYPASS, then SNOOP),
                       then a remote request to the region of every entry, whose
                       grant must wait for that entry's completion, once with
                       the regions and once with their complements, so that
                       every stored region bit is compared at 0 and at 1; a
                       remote request in the slot behind a BYPASS to its region,
                       for every entry of every slice, with the same rule; probe
                       entries full (8 probes, then none); every probe entry of
                       every slice cancelled by a remote request and then opened
                       for a new region, whose answers reach each slice back to
                       back and install into one set, so that more than four
                       wait in its queue; snoop credits withheld (decisions
                       flow, no slice over its probe entries); decision credits
                       withheld (inputs stop, nothing is lost, grants still
                       leave); grant credits withheld (8 grants, reads still
                       answered); a full recall queue with ``n_gnt_credit``
                       withheld (installs and BYPASS still work) and with
                       ``s_dec_credit`` withheld (grants follow completions)
``+test=core_reset``   core reset alone in mid-traffic with a ring read in
                       flight; ring read and write during the reset answered
                       busy; requests in the first cycle after the first
                       credits; table, counters and ``CONTROL`` back to reset
                       values; every input credit counter at its depth; decision
                       and grant credits that the block held at the reset are
                       lost (exactly 8 decisions and 8 grants with the credits
                       withheld afterwards)
``+test=ring_reset``   ring reset alone in mid-traffic with a read inside the
                       node; core traffic and ``CONTROL`` unchanged; a local
                       request in the first cycle after the reset ends and a
                       ring read at the first ring credit; 4 ring credits
``+test=ring``         reads of every register, unlisted numbers read 0,
                       writes to counters ignored, reserved ``CONTROL`` bits
                       read 0, forwarding of requests with a hop count and of
                       responses, packets back to back, the effect of
                       ``FILTER_ENABLE`` and ``INSTALL_ENABLE``, and a
                       response that arrives after installs were disabled
``+test=errors``       completions to free entries and beyond the tracker,
                       responses to free probe entries, each counted once in
                       ``PROTOCOL_COUNT``, also when a bad completion and a
                       stale response reach one slice up to two cycles apart;
                       parity errors injected into the table macros and into the
                       parity macro, each lookup counted once in
                       ``PARITY_COUNT``, the way treated as not valid, and the
                       record intact afterwards; the same for every way of every
                       slice, through both macro kinds
``+test=lru``          a set filled with 16 regions and then a recalled way
                       taken before the tree's choice; 20 random recordings into
                       a second set, every region read back against the model's
                       pseudo-LRU; set 0 and the eight sets one address bit away
                       from it filled in every slice, set 0 first, and every
                       region read back
``+test=stress``       workload traffic for 6,000 cycles with decision, snoop
                       and grant credits withheld at random and ``CONTROL``
                       changed under traffic
``+test=fence``        each slice fenced alone, with SNOOP and no probe in that
                       slice and BYPASS in the other seven; slice 4 fenced under
                       workload traffic while four BYPASS reads of its own are
                       held, which then complete without a protocol error,
                       with SNOOP for the first read after the write's response,
                       no BYPASS from slice 4 for 600 cycles and BYPASS from
                       every other slice, and BYPASS for the first read after
                       the unfence; probes of slices 6 and 5 answered after
                       slice 6 alone was fenced, slice 6 recording nothing and
                       probing the region again after the unfence, slice 5
                       recording its region; remote requests to a recorded, an
                       unrecorded and a bypassed region of fenced slice 2, with
                       the recalled bit as in 1.0 and the last grant held until
                       the completion, and after the unfence BYPASS only for
                       the region that was not recalled; all eight slices
                       fenced, with ``FENCE`` reading ``0xff``, SNOOP, no probe
                       and grants as usual, then ``FILTER_ENABLE`` at 0 with no
                       fence; the sustained workload from reset with slice 3
                       fenced, with no BYPASS from it and BYPASS from every
                       other slice
``+test=fence_reset``  ``FENCE`` at 0 after reset, read back after writes,
                       bits [31:8] read 0 after a write of all ones, ``FENCE``
                       and ``CONTROL`` independent; a ring reset alone in
                       mid-traffic with slice 2 fenced, after which a local
                       request in the first cycle still gets SNOOP from slice 2
                       and BYPASS from slice 3, and a ring read at the first
                       ring credit returns the fence; a write and a read during
                       the core reset answered busy; a read in the first cycle
                       after the core reset that probes and records its region
                       in the formerly fenced slice; ``FENCE`` at 0 after the
                       core reset and written again afterwards
=====================  =========================================================

Every run also reads all counters over the ring at its end and checks every
input credit counter at its depth.

7 Parity injection
==================

The macro models read ``sf_tb_fault_pkg``. While a flip is enabled, a read
of the named address returns the stored word inverted under the mask, and
the stored word is left as it is. Every instance of the macro sees the same
fault, so the run keeps every other lookup of that set away while it is on.
The table flip inverts bit 28 and bit 60, which are reserved in both way
words of a macro word, so only the parity check can see the fault. The
parity macro flip inverts the whole word. Either flip therefore fails the
parity of all eight ways of the set at once, and set 231 is filled in every
slice so that each way of each slice is read under both faults.

8 Limits
========

The following points are known.

* Icarus cannot read the bench, because it uses unpacked structures,
  queues of them and associative arrays.
* The netlist runs use the macro models only where the sign-off
  configuration names ``tb/models`` for the macros. With the kit's models
  the ``errors`` run fails, because no parity error is injected.
* The interface specification states no rate for two streams into one
  slice, so the same-slice run reports its rates and fails only if a stream
  stops.
* Races that the pins cannot order are not predicted but are still held to
  the ownership rules, as described in section 4.
* Some mutants that the sign-off mutant check can draw change nothing that
  a run can see. A lost reset on the pin register of ``n_gnt_credit``
  changes only a pulse sampled in the last cycle of the synchronized core
  reset, and a link agent that shares the core reset and waits 16 cycles
  before its first pulse never sends one there. The test-mode bypass of the
  ring reset synchronizer, held on, makes the ring node enter reset one ring
  edge earlier and leave it two edges earlier. The interface bounds the
  first ring credit only from below, and no ring request can reach the core
  side during its hold, so both timings are correct at the pins. A lost
  reset on a slice's protocol error pulse changes it only in the first cycle
  of the slice reset, while the counter at the top is already held in reset.
* The slot arbiter's preference between a local and a remote request that
  reach a slice together is not checked, because the interface allows
  either order and states no rate for two streams into one slice.
* The fence runs check the new value from the first request sent after the
  whole response has reached the ring master, two to three ring cycles
  after the first flit that the interface names. The earliest lookup that
  sees the new value is not measured.
* A probe response that arrives while a fence write is in flight leaves its
  set uncertain for the rest of the run, so the mid-traffic case checks
  fewer verdicts of the fenced slice's workload sets after the write.
