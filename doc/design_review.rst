.. ============================================================================
.. design_review.rst : plan review findings and their cover
.. ============================================================================

====================
Design review record
====================

1 Findings
==========

The plan was reviewed against the requirements before design work, by
working concrete cases through it. A second review of the plan added the
cases S1 to S5. Each finding below gives the failing case, its severity, the
fix or the reason for none, and the test or run that covers it. Bench runs
are named by their ``+test`` plusarg, and the protocol models are described
in the model-checking document. The rows M1 and M2 were found by the
pipeline model.

.. list-table::
   :header-rows: 1
   :widths: 6 38 7 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - A probe response decides to install region X and frees its probe
       entry; a remote request to X one slot later misses, matches no probe
       entry and is granted; the install then records X as remote-free.
     - high
     - The probe entry lives until the install decides at E6, a remote
       request cancels an open entry, and the set interlock keeps a remote
       request behind an install of its set, so it sees the written way and
       takes the hit path.
     - ``races`` run; pipeline model
   * - R2
     - A region probe overtakes a grant: a granted remote request leaves no
       record, and a later local miss probes and records the region before
       the grant reaches the other socket.
     - high
     - Every remote request takes a recall entry, released only when the top
       pops its grant FIFO on a freed-grant pulse; the link agent frees
       grants in order and answers probes after them.
     - ``grant_order`` run (grant credits withheld); message model
   * - R3
     - A local read allocates tracker entry k at E6 on edge t; a remote
       request one slot behind started its compare before edge t and misses
       k.
     - high
     - The remote request's vector adds the entry allocated at the previous
       edge.
     - ``races`` run; pipeline model
   * - R4
     - A completion in the remote request's E6 cycle leaves its bit set in
       the new vector, and the grant never leaves.
     - high
     - The new vector is masked with the tracker valid bits after this
       cycle's completions.
     - ``races`` run; pipeline model
   * - R5
     - A local read just behind an install misses in the macro, probes again
       and records the region in a second way.
     - medium
     - The set interlock holds the read until the install has written, an
       open probe entry blocks a second probe, an install skips a region
       that already hits, and the bench asserts one hit per set.
     - ``races`` run; one-hit assertion
   * - R6
     - A remote request that cannot get a recall entry, grant slot or
       decision slot at E6 stops the pipeline, and with it the writes that
       would free them.
     - high
     - Resources are reserved at E4; installs and writes go ahead of new
       remote requests; completions and grant releases take no slot.
     - ``exhaust`` run; pipeline model deadlock check
   * - R7
     - The top has no buffer between the pin credits and the per-slice
       credits, so one request per three cycles at best.
     - high
     - Input queues of 6 entries with bypass on each inbound channel.
     - ``workload`` run rates; ``core_reset`` run (first-cycle access)
   * - R8
     - A ring reset alone makes the core take the reset toggle as a write; a
       core reset alone returns undefined data to a pending ring read.
     - high
     - Each reset is synchronized into the other domain, the receiving side
       copies the toggle while either side is in reset, and a request that
       meets a core reset is answered busy.
     - ``core_reset`` and ``ring_reset`` runs
   * - R9
     - Initial credits returned while the sender is still in reset are lost.
     - high
     - A receiver waits 16 cycles after its own reset ends; the top's
       per-slice credit logic runs on that slice's reset.
     - input credit checks at the end of every run and after each reset
       in ``core_reset`` and ``ring_reset``; four-state reset simulation
       (``reset_x``: PASS in r17 and r19, and ``reset_x_eco1`` in r19)
   * - R10
     - The skew budget leaves nothing for 5% OCV.
     - high
     - Nominal skew budget of 45 ps; skew measured late against early over
       every sink of both levels; top registers below the spine-centre tap.
     - flat insertion and skew script (``clock_flat``: insertion 452.7 ps,
       skew 94.2 ps in r17; 453.0 ps and 94.3 ps in r19)
   * - R11
     - One lookup slot per slice cannot carry a local and a remote stream
       into one slice.
     - high
     - The rate of one local and one remote request per cycle holds for
       traffic spread over slices; slot costs and the same-slice rate are
       stated.
     - ``workload`` and ``same_slice`` runs
   * - R12
     - The decision layout depended on the tracker depth.
     - medium
     - A 6-bit entry field at every depth and a 6-bit tag.
     - field checks in every run
   * - R13
     - The cell ceilings do not protect the floorplan.
     - medium
     - No change to the ceilings; the tracker depth is set from the first
       synthesis, and the project's utilization check holds the floorplan.
     - cell counts in the run table; floorplan check in CI
   * - S1
     - An install or late invalidation rebuilt the 64-bit word from an old
       lookup and wrote a recalled neighbouring way back as remote-free.
     - high
     - Fixed. Every write is rebuilt from a read made behind the set
       interlock; a recorded region is invalidated at once by its remote
       request, so no late invalidation exists; an install costs two slots
       and a recorded remote request two.
     - ``races`` run (install beside a recalled way); pipeline model
   * - S2
     - Initial grant credits were taken as freed grants and released recall
       entries early.
     - high
     - Fixed. The grant buffer is 8 deep; the first 8 pulses after reset pop
       nothing, and the agent sends them before any freed-grant pulse.
     - ``grant_order`` run; message model
   * - S3
     - A probe answers "no copy" while a dirty write-back of the region is
       still on its way to DRAM.
     - high
     - Fixed in the interface: the link agent reports no copy only once every
       earlier write-back of the region is visible to DRAM reads.
     - message model with write-back and data check
   * - S4
     - The plan did not say who sends the line snoop for a SNOOP decision.
     - medium
     - Fixed in the interface: the front end sends it on its coherent path;
       the block's snoop channel carries region probes only.
     - interface section 3.3
   * - S5
     - A ring write during a core reset was accepted and lost.
     - medium
     - Fixed. A write is answered only after the core has performed it, and
       one that meets a core reset is answered busy.
     - ``core_reset`` run (ring read and write during the reset)
   * - M1
     - A local read opens a probe at E6 on edge t; a remote request to the
       region one slot behind compared the probe table before edge t, does
       not cancel the probe, and the no-copy answer then records a region
       whose grant has left.
     - high
     - Fixed. The remote request also cancels the probe entry opened at the
       previous edge for its region.
     - pipeline model (counterexample 6.1); ``races`` run (read and remote
       request to an unrecorded region)
   * - M2
     - Two local reads of one unrecorded region one slot apart both send a
       probe.
     - medium
     - Fixed. A local read counts the probe entry opened at the previous edge
       in its probe check.
     - pipeline model (counterexample 6.2); ``races`` run (reads in
       consecutive cycles)

2 Implementation findings
=========================

The runs of the implementation found the cases below. Each row gives the
failing case, the fix and the run that covers it, in the same form as the
plan's findings.

.. list-table::
   :header-rows: 1
   :widths: 6 38 7 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - C1
     - The flat core clock skew over every sink of both levels was 157.4 ps
       against 100 ps (r13). The router put the top H-tree's west branch on
       M4 and its east branch on M6, while the tree stage estimated every
       clock net on M7, so the west slices were clocked 44 to 56 ps after
       the east ones.
     - high
     - The tree's inner nets route on M6 and M7 alone and are estimated on
       those layers (r14: halves within about 10 ps, skew 134.1 ps, the
       top registers 25 ps early on extraction). A clock-balance stage
       after routing then measures the flat skew on the routed top over
       the routed slice and swaps the top's clock buffers between Vt
       flavours, which moves no wire: 13 swaps, skew 93.0 ps, insertion
       447.4 ps. The skew budget of the specification's section 6 is now
       split by groups of sinks, since one slice's sinks span about 89 ps
       under the derate. In the release run r16, built from an empty
       folder, the stage measured 133.3 ps before its swaps and 94.2 ps
       after, insertion 452.7 ps, and so did the release run r17, whose
       ECO stage follows the clock balance and keeps its swaps.
     - r15, r16, r17; ``make clock_flat``
   * - C2
     - Hold at FF missed by 1.5 ps at the top (``scan_in[1]`` into
       ``g_slice[0]``, r13) and by up to 4.6 ps in flat timing into the
       late west slices.
     - high
     - The H-tree fix of C1. The top holds by 3.3 ps at FF in sign-off and
       flat timing by 8.0 ps (r14), without the top's ECO stage. After the
       clock-balance stage of C1 the top holds by 9.2 ps at FF in
       sign-off (r15) and by 8.8 ps in r16, flat timing by 8.8 ps. With
       the top's ECO stage in its chain (C4) the release run r17 holds by
       12.3 ps at FF in sign-off and by 11.2 ps in flat timing.
     - r14, r15, r16, r17; ``make flat_timing``; the sign-off run's slack
       check
   * - C3
     - The top's tree stage inserted 5,124 hold buffers with 20 ps of hold
       kept (r13), 4,447 of them on scan hops: the chains were stitched
       before the tree, so most hops crossed between clock leaves.
     - medium
     - The chains' runs of top flops are ordered again by clock leaf after
       the tree (hops between leaves 2,831 to 757), and the tree stage
       keeps the 15 ps of global route. 1,283 hold buffers remain, 676 of
       them on scan hops.
     - r14 clock tree stage
   * - C4
     - The ECO stage was in neither level's chain, routed the whole level
       again from its guides, and timed the balance buffers' clock nets
       without parasitics because they share their names with instances.
     - medium
     - The stage runs in both chains: at the slice after routing, at the
       top after the clock-balance stage, whose database it reads. Hold is
       repaired by threshold-voltage swaps first, which move no wire, and
       buffers only below 6 ps. Such nets are renamed before extraction and
       in the ECO session. In r17 the slice's stage swapped 25 cells (hold
       +5.1 to +11.4 ps) and the top's 8 registers (hold +8.8 to +12.3 ps);
       neither added a buffer or changed a net. Open: the buffer path at
       the top did not run in r17; in r14 the one buffer then needed left
       the router, which goes over the whole top again, with 703 M1 and M2
       spacing markers, on which the stage fails.
     - r14 ECO stages; r17 (``make signoff``, both chains)
   * - C5
     - The four data synchronizers' second stages were scanned, because
       synthesis names them after the nets they drive and the floorplan
       stage matched synchronizer stages by name.
     - medium
     - Second stages are found as the flops that a wrapper's first stage
       drives through combinational cells. The floorplan check's rule
       ``synchronizers_unscanned`` fails when one is in a chain.
     - r14 placement; ``make check_floorplan_top``;
       ``tests/sync_chain_fault.sh``

3 Release 1.1 findings
======================

The plan for release 1.1 (the slice fence, made as an ECO on the signed-off
top) was reviewed in the same way before its work began. Each row below
gives the failing case, the fix and the test or run that covers it. The
ECO itself is described in the release 1.1 ECO document. The scripts and
tests named in rows E1 to E5 are those of commit ebc9dec, from which
release 1.1 is rebuilt. Release 1.2 carries the fence in its RTL, and the
held-wire routing of row E1 now serves the main flow's ECO stage (row F2).

.. list-table::
   :header-rows: 1
   :widths: 6 38 7 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - E1
     - The only ECO routing of 1.0 destroys the changed nets' wires and
       runs the detailed router, which then goes over the whole top from
       its guides; in r14 one hold buffer did this and left 703 M1 and M2
       markers. About a hundred nets change for the fence, and a whole
       re-route would also move the clock wires on which the 1.0
       clock-balance swaps were chosen, against 5.8 ps of skew margin.
     - high
     - Only the nets whose pins changed are routed, in a scratch session in
       which every other net is a special net with its own shapes, and
       their wires are copied back (``eco/route_changed.tcl``). The stage
       fails on a router marker, on an open or unrouted listed net and on
       any held net whose shapes changed. The ECO has its own scripts, and
       the 1.0 scripts in the keys of 1.0's stages are not edited.
       ``nets_rerouted`` is a goal of ``sf_top_eco1``, bounded by the nets
       that the cone can change. A first trial left 13 shorts against held
       M2 wires over new cells; new cells now take only sites that no held
       M1 or M2 wire or via crosses. The scratch router keeps no corner
       spacing to a held wire, so a rule check runs around the routed
       nets; a routed line end that faces a held one corner to corner is
       lengthened along its track, never the held one
       (``eco/corner_patch.tcl``), and the check runs again. The router
       cannot move a held wire that blocks a pin, so a further round
       routes the nets that a marker left names, the held one too; the
       goal allows a third more nets than the cone gives for them.
     - r18 (256 nets routed, no held net changed, flat skew 94.2 ps before
       and after, then 39 corner-spacing markers at sign-off); r19 (rounds
       without patches at 56, 31, 30, 20, 19, 11, 8 and 7 markers, then
       failed); r20 (patches cleared all 47 corner markers of r19's round 1
       and all 7 of its round 8; held nets kept regular instead moved 39
       to 460 held nets and left new markers); r19 with the patches
       (routing passed in round 2: 257 nets routed, one of them held;
       sign-off routing check 0 violations, 0 opens, 0 shorts; frozen 7
       of 7; ``nets_rerouted`` 315 of at most 371; flat skew 94.3 ps)
   * - E2
     - Replacing the cone of ``response_data`` bits leaves 1.0 gates
       without a load; sweeping them fails "no start cell removed", and
       keeping them leaves cells that serve no function. The new flops are
       not start cells, so exceptions naming them under placement match
       nothing and fail as listed but unused.
     - medium
     - The frozen table keeps ports, pins, pin order, outline, placement
       and clock tree. Its exceptions are the 8 new registers (new sinks of
       the clock tree) and the 58 removed 1.0 gates (placement), with their
       reason, written by ``eco/frozen_table.py`` from the ECO's own lists.
       One repair buffer among them is named differently on each
       signed-off start, so there is one table for each start
       (``signoff/sf_top_eco1.frozen_r17.toml``, ``..._r19.toml``), make
       passes the start that its start check found, and the insertion
       stage fails when its lists differ from that table.
       ``cells_removed`` is bounded by the list and ``cells_moved`` is 0.
     - frozen check of ``sf_top_eco1`` (r18 and r19: 7 of 7 items); the
       goals of ``sf_top_eco1`` (r19: 154 cells added, 58 removed, none
       moved)
   * - E3
     - Fence bits in ``CONTROL`` would break the 1.0 ring case, which
       writes all ones to ``CONTROL`` and expects 0x3, and would fence
       every slice for 1.0 software that writes ones into reserved bits.
     - medium
     - The fence is its own register, ``FENCE`` at 0x01, which 1.0 left
       unlisted and which reads 0 after reset; ``CONTROL`` keeps its 1.0
       meaning.
     - the 1.0 ``ring`` run passing unchanged on the patched bench; the
       ``fence`` and ``fence_reset`` runs
   * - E4
     - make may not rebuild the 1.0 start: the top's detailed routing
       differed between r14 and r16, giving other clock-balance swaps and
       figures, and an ECO on such a rebuild starts from a layout that no
       release run signed off, which the frozen check cannot see because
       it compares only with that rebuild.
     - medium
     - ``eco/starts.txt`` records the SHA-256 of the final DEF of both
       levels for each start that a release run signed off, and the ECO's
       start check stops the chain on any other pair unless the same
       build folder's sign-off runs of both levels passed that pair's
       databases under the release bars; ``make signoff`` runs the check
       after the top's run, so one invocation can reach 1.1 on a new
       start (``doc/eco.rst``, section 2). The difference was
       traced to the top's clock-tree stage, which did not repeat itself
       on one machine (three different databases from the same inputs in
       five runs, r19; six in nine runs with r21's, alike in cells and
       places but for the names of 23 hold buffers and the orientation of
       up to two cells, and not tied to address-space randomization); it
       is not removed, because that would change the 1.0 scripts and
       their signed-off layout.
     - ``tests/eco_start_fault.sh`` (``make own_faults``);
       ``tests/eco_start_report_fault.sh`` (CI, 13 cases: faulty,
       partial, non-release, missing and unread reports refused); r19 and
       r21, where the check, then without the same-build path, stopped the
       chain on the rebuilt start before it was signed off and recorded;
       r22, one ``make signoff`` from empty, in which the check ran after
       the top's run and found r19's recorded start; a scratch trial of
       the same-build path on r21's start with its line left out
       (``runs/r22_release.rst``)
   * - E5
     - Eight new flops and about 25 um of branch on one 10-sink leaf add
       about 8 fF, and the smallest tree buffer then arrives about 11 ps
       later at SS; on the latest top leaf (447.9 ps) that gives 100.8 ps
       of skew.
     - medium
     - At most two new registers go on a leaf, and only on leaves whose
       latest arrival is at least 20 ps under the block's latest sink. The
       flat clock check runs on the ECO's database before sign-off
       (``make clock_flat_eco1``), and the clock-balance stage is to run
       again if the skew is above 95 ps.
     - ``clock_flat_eco1`` in ``make signoff`` (r18: 94.2 ps, insertion
       452.8 ps, the 8 new flops included; r19: 94.3 ps, insertion
       453.0 ps at 37,853 flops, 8 more than 1.0, margin 5.7 ps, the same
       latest sink as 1.0; r21: 93.1 ps, insertion 447.3 ps, margin
       6.9 ps; r22, on r19's start: 94.3 ps, 453.0 ps, margin 5.7 ps);
       ``scan_shift_top_eco1`` (r19, r21 and r22: 17 of 17 chains,
       chain 1 2,373 long with the 8 new flops)

3 Release 1.2 findings
======================

The plan for release 1.2 (power and area recovery on a rebuild of both
levels, with the fence in the RTL) was reviewed against the requirements
and the built project before its work began. The table below gives each
finding with its cover. A cover marked open has not been run yet.

.. list-table::
   :header-rows: 1
   :widths: 6 38 7 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - F1
     - The released slice tree spans 33.6 ps with derates off (r11) and
       about 89.5 ps under 5% OCV (r16). A slice span of 50 ps nominal
       would then give about 106 ps of flat skew against the limit of
       100 ps, and smaller tree buffers raise the insertion and the derate
       spread with it (about 1.4 ps for every 10 ps).
     - high
     - A slice's own sinks stay within 30 ps nominal on extraction with
       derates off, the flat skew may not rise above release 1.1's
       94.3 ps, and a tree change is accepted only with the flat skew
       measured on it.
     - the slice's span on extraction (``make clock_report``) and the flat
       clock check (``make clock_flat``) before and after each tree
       change, in the runs' records; r23 before any change (flat skew
       92.9 ps, insertion 459.5 ps); r26's tree trial measured at the tree
       stage only and not adopted (open: span on extraction not measured)
   * - F2
     - Hold left short on the routed top has no repair that the flow can
       make: with a scan-hop margin of 2.2 ps about 1 hop in 20 comes back
       up to 20 ps short after extraction (r14: losses up to 22 ps on scan
       hops and 38 ps into D pins), and the only routed-top repair adds
       buffers and routes the whole top again (r14: 703 markers). Half of
       1,350 hold buffers cannot be reached, since 641 of them are not on
       scan hops.
     - high
     - Tree-stage hold margins per path class at the worst measured loss
       plus the hold floor. The held-wire routing of the 1.1 ECO moves
       into the main flow's ECO stage, which routes any cell that it adds
       with every other wire held. The goal for hold buffers and lockup
       latches comes from a tree-stage trial and is not above 1,350.
     - r24, the ECO stage on a routed slice with 10 and 46 buffers added:
       no held net changed, but both trials stopped on one-net markers at
       new via stubs (open); r23, where the top's ECO stage, then routing
       the whole top, did not converge; r27, the tree-stage trial (1,173
       to 627 hold buffers, not routed, not adopted)
   * - F3
     - Apart from ``BUFx5`` and ``BUFx4f`` every smaller size in the flow's
       cell set is narrower, so a downsize on the routed top moves pins and
       calls for routing again, and a swap that keeps the footprint saves
       no area.
     - medium
     - Downsizing and RVT swaps in placement and timing repair, before
       routing. On the routed database only flavour swaps. Cell area is
       bounded at release 1.1's, so latches and new clock gates must be
       paid for by removed buffers and smaller cells.
     - ``cell_area_um2`` goals of both levels in the sign-off runs (r23:
       slice 3,196.3 failed by 0.3 um2, top 2,899.7 passed; r25: slice
       3,178.3 passed); the table of cells by type (open)
   * - F4
     - The storage entries are already gated one by one (123 clock gates
       a slice at tracker depth 48, r01), 5.5 mW of a slice's 20.46 mW is
       the fixed macro estimate, and the top's own 4.82 mW had 0.42 mW to
       give, less than the clock power of about 700 lockup latches.
     - high
     - The power goals are 10% of the power that is not the fixed macro
       estimate (slice 19.0 mW, block 156.0 mW). Crossing scan hops are
       ordered from a later to an earlier leaf, so they need neither
       buffer nor latch, and a latch is used only where the order cannot
       turn a hop. Further clock gates go only where the breakdown shows
       a register group that holds its value while clocked.
     - the power breakdown of each level before and after
       (``make power_breakdown``; r23 before, r25 after the SRAM clock
       gates) and the ``power_mw`` goals in the sign-off runs (r23: slice
       20.46 and block 168.36 mW failed; r25: slice 11.21 mW passed; the
       block with r25's slice not built, open)
   * - F5
     - The flow's stream step writes the GDS with KLayout's default
       options, which stamp the current time into it, so two builds with
       equal DEFs give GDS files with different SHA-256.
     - medium
     - The project's own stream step (``flow/common/stream.py``) writes
       the GDS with ``gds2_write_timestamps`` false, and the DEFs and GDS
       are compared by SHA-256.
     - two streams of one DEF in r23 gave one SHA-256, and the step failed
       on a missing cell layout; the release run's checksums against an
       earlier build of the same commit (open)

