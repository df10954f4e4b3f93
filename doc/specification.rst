.. ============================================================================
.. specification.rst : function, pipeline, floorplan and clocking
.. ============================================================================

===========================
Sphalerite-SF specification
===========================

1 Function
==========

Sphalerite-SF is the region snoop filter and bypass controller of one memory
controller of a two-socket server die. The die has twelve controllers, each
with one instance of the block. For every local request the block answers
BYPASS or SNOOP. A BYPASS lets a local read go to DRAM without a snoop to the
other socket, because the block has recorded that the other socket holds no
line of the read's 4 KB region. Everything else snoops, so a region that is
not recorded costs only the snoop that would have been sent anyway, and
forgetting a region, as an eviction does, is always safe.

A region is recorded after a region probe, sent on a local read miss, has
returned "no remote copy". It is recalled when the other socket asks for
ownership of any of its lines. The block then stops new bypasses to the
region and grants the remote request only after every bypassed read to the
region that is still in flight has completed.

The port-level behaviour, message layouts, registers and ordering rules are
given in the interface specification. This document describes how the block
is built to meet them.

1.1 Address use
---------------

A physical address is 48 bits. Its region is ``address[47:12]`` (36 bits).
The region is split as follows.

==================  ===========  ==========================================
Field               Bits         Use
==================  ===========  ==========================================
slice               ``[2:0]``    one of eight slices
set                 ``[10:3]``   one of 256 sets of the slice's table
tag                 ``[35:11]``  25 bits stored in the way word
==================  ===========  ==========================================

Regions are interleaved across the slices, so traffic that is spread over
memory spreads over the slices.

1.2 Block structure
-------------------

The block has two levels. The slice ``sf_slice`` is hardened once and placed
eight times. The top ``sf_top`` holds the pin registers, the input queues,
request distribution, the merge of the slices' outputs, the credit counters,
the grant FIFO, the status registers and the register ring node.

The top contains the following units.

=================  ==========================================================
Unit               Contents
=================  ==========================================================
``sf_port_south``  south pin registers, input queues of 6 entries with bypass
``sf_port_north``  north pin registers, input queues of 6 entries with bypass
``sf_distribute``  per-slice valids, per-slice credit counters of the inbound
                   channels
``sf_merge``       per-slice merge queues, round-robin merge of decisions,
                   probes and grants, pin credit counters, grant FIFO
``sf_station``     register stage along a bus
``sf_regs``        control and fence registers, status counters, core side
                   of the ring crossing
``sf_ring_node``   ring input buffer, forwarding, ring side of the crossing
=================  ==========================================================

The slice contains the following units.

====================  =======================================================
Unit                  Contents
====================  =======================================================
``sf_slice_ingress``  four queues of 8 entries, credit returns, slot arbiter
``sf_lookup``         the lookup pipeline, set interlock, reset walk
``sf_table``          four 256x64 macros, two ways each, tag compare
``sf_lru_parity``     one 256x32 macro, pseudo-LRU tree and way parity
``sf_tracker``        in-flight bypass entries and their region compare
``sf_probe_table``    8 open region probes with cancel bits
``sf_recall_queue``   8 recall entries with match vectors and grant order
``sf_response``       decision, probe and grant queues toward the top
====================  =======================================================

2 Slice pipeline
================

2.1 Stages
----------

One lookup starts in each cycle. Local requests, remote requests, installs
from probe responses and the reset walk share the five single-port macros
through one arbiter. The stages are named after the clock edge that ends
them, counted from the pin register of the top (E1).

=======  ===========================================================
Edge     Work
=======  ===========================================================
E3       ingress queue write
E4       arbitration, set interlock, macro address captured
E5       macro data, parity, 8-way tag compare, tracker, recall and
         probe compares
E6       verdict, tracker allocation, recall entry, probe entry,
         output queue write
E6 + 1   write slot: the write decided at E6 reaches the macros
=======  ===========================================================

Completions free their tracker entry directly from their queue, one per
cycle, and take no lookup slot. Probe responses that record nothing free
their probe entry the same way.

2.2 Slot costs
--------------

The slot costs of each kind of work are given below.

====================================  =====
Work                                  Slots
====================================  =====
local request                         1
remote request, region not recorded   1
remote request, region recorded       2
install                               2
install skipped                       1
reset walk, per set                   1
====================================  =====

The pseudo-LRU tree is written only by installs, which write the set anyway.
A hit therefore costs one slot.

An install goes first in the arbiter but waits for the set interlock (2.3)
and the write slots. The installs of one slice go in the order of their
probe responses, and each install of one set ahead of it can take six
cycles when two remote requests to recorded regions of other sets use the
slots that its interlock leaves. This bounds the time from a probe response
to its recording that the interface specification gives in section 7.2.

2.3 Set interlock
-----------------

A lookup of set S is not issued while a remote request or an install to set
S is in E5, E6 or the write slot. Every lookup therefore reads a set after
every earlier write to it has reached the macros, and every write rebuilds
the whole 64-bit way word and the pseudo-LRU word from such a read. The
fakeram macros have no write mask, so this is what keeps the neighbouring way
of a written word correct. A stalled head does not hold the other queues.

The interlock also orders every lookup behind the recall entry and the probe
cancels of an earlier remote request to its set, and behind the probe-entry
release of an earlier install. A local read of a region therefore never
needs the recall entry written at the previous edge, and an install never
meets a cancel after its own lookup. Both are held by assertions in the
slice. The write slot itself needs no compare, because it always takes the
next edge.

A local request that is not a read needs neither the macros nor the
interlock, and passes the pipeline only to keep its decision in order.

2.4 Remote requests
-------------------

A remote request whose region is recorded invalidates its way at once, in its
own write slot. Its recall entry, which stays open until the link agent frees
the grant, blocks bypasses and probes for the region. No way is therefore
kept in a recalling state, and no later invalidation is needed.

The match vector of a new recall entry holds the tracker entries that match
the region at E5, the entry allocated at the previous edge if it matches, and
is masked with the tracker valid bits after the completions of the E6 cycle.

A probe opened at the previous edge is missed by the E5 compare in the same
way. A remote request therefore also cancels the probe entry opened at the
previous edge for its region, and a local read counts that entry in its
probe check, so that two reads one slot apart send one probe. The pipeline
model found both cases (model-checking document, counterexamples 6.1 and
6.2).

2.5 Reservation
---------------

A request leaves its ingress queue at E4 only when every resource that it can
take at E6 is reserved. A local request reserves a slot of the decision
queue. A remote request reserves a recall entry, which also serves as its grant
slot until the grant can be sent. Grants leave in the order in which their
match vectors empty, ties going to the lower entry. A probe is sent only
with a snoop credit in hand, so the probe path has no queue of its own. Installs and the write slot are ahead of new
remote requests in the arbiter, and completions, probe responses and grant
releases never wait for a lookup slot, so a full recall queue cannot stop the
work that empties it.

3 Top
=====

3.1 Paths
---------

The unloaded local path has eight registers from pin to pin.

=====  ==========================  =====
Edge   Register                    Level
=====  ==========================  =====
E1     south pin register          top
E2     spine station               top
E3     ingress queue               slice
E4     macro address               slice
E5     compare                     slice
E6     decision queue              slice
E7     merge station               top
E8     decision pin register       top
=====  ==========================  =====

The remote path to a grant has the same stages through the north pins. The
requirement of at most 10 cycles therefore leaves two registers for stations
that placement may call for.

3.2 Credits
-----------

Every inbound pin channel has an input queue of 6 entries behind its pin
register. A request passes straight from the pin register to the spine
station when the queue is empty and its slice has a credit. The pin credit
loop is three cycles, so 6 entries carry one request per cycle.

The top keeps a credit counter per slice and inbound channel, on the slice's
own registered reset. Each slice returns 8 credits per channel after its reset
walk. The top returns its pin credits only when every slice has returned its
own, and at least 16 cycles after its own reset ends.

The merge holds 4 entries per slice and outbound channel, and returns their
credits to the slice.

3.3 Grant FIFO
--------------

Every grant sent at the pins pushes its slice number into the grant FIFO.
The first 8 ``n_gnt_credit`` pulses after the core reset are the link agent's
initial credits and pop nothing. Each later pulse pops the FIFO and releases
the oldest granted recall entry of the slice popped.

4 Register ring and resets
==========================

4.1 Ring node
-------------

The ring node runs on ``w_ring_clk`` at 100 MHz. It forwards requests that
are not its own with their hop count less one, forwards responses unchanged,
and takes requests whose hop count is 0. An access crosses to the core clock
as held data with a request toggle, and its result crosses back as held data
with an acknowledge toggle. Each toggle passes a two-stage synchronizer.

4.2 Resets
----------

``rst_n`` and ``w_ring_rst_n`` are asynchronous at the pins and synchronized
in the top. Core logic uses synchronous resets, because no ASAP7 scan flop has
an asynchronous clear. The top registers the core reset once more for each
slice, next to it.

Each reset is also synchronized into the other clock domain. While either
side is in reset, and for the synchronizer depth after, the receiving side
of each toggle copies the synchronized toggle into its last-seen register and
takes no transfer. A request that meets a core reset is answered busy. A ring
reset leaves the core and its registers as they were.

The core side holds off after either reset for the count that the
interface specification gives in section 6.2, instead of the synchronizer
depth alone. A core reset shorter than one ring period could otherwise pass
unseen by the ring node, and a request toggle already in flight could then
be performed after the ring side had answered it busy.

4.3 Slice fence
---------------

Release 1.1 added the ``FENCE`` register (interface specification, sections
5.8 and 6.3) as a change to the routed 1.0 top. From release 1.2 on it is
part of the RTL, and both levels are built with it. It is made in the top
alone, and the slice has no part in it.

The changes are listed below.

=================  ==========================================================
Unit               Change
=================  ==========================================================
``sf_ring_node``   ``request_control`` widened from 2 to 8 bits, the low byte
                   of the held write data, under the same request toggle
``sf_regs``        8-bit register ``fence``, written by a write to ``0x01``
                   and read back as ``control`` is, cleared by the core
                   reset; output ``cfg_slice_fence``
``sf_top``         each slice's ``filter_enable_q`` and ``install_enable_q``
                   take the ``CONTROL`` bit ANDed with the inverted fence bit
=================  ==========================================================

A slice therefore sees its fence as both enables at 0, and needs no change.
``fence`` loads at the edge at which the core performs the write and the
enable registers one cycle later, as after a ``control`` write, so lookups
use the new value from the second cycle on. The ring node answers the write
only after the acknowledge toggle has crossed back, which takes at least
three ring cycles, so the new value is in use well before the response
leaves the block.

The fence is verified by two runs of the top-level testbench (section 6 of
that document). The run ``fence`` fences each slice alone, fences slice 4 in
mid-traffic while BYPASS reads of its own are in flight, answers a probe
after its slice was fenced, sends remote requests to regions recorded in a
fenced slice, unfences, fences all eight slices, and runs the sustained
workload with one slice fenced. The run ``fence_reset`` covers the register
itself, a write during the core reset, the value after a ring reset alone
and after a core reset, and an access in the first cycle after each reset.

5 Floorplan
===========

5.1 Slice
---------

The slice is a rectangle near 1.3:1, sized so that its synthesized cells and
3,160 um\ :sup:`2` of macros fill 53% of the core. The two pairs of 256x64
macros stand in columns at the left and right edges with their pin edges
facing the centre. The 256x32 macro sits at the middle of the edge away from
the pins. All slice pins are on the spine-side edge between the macro
columns, with the clock pin at its centre. The slice routes signals on M2 to
M6, and its supply straps end on M6.

5.2 Top
-------

The top places the slices in two rows of four about a horizontal spine.
North-row copies are mirrored so that every slice's pin edge faces the
spine. The channels between slices are 12 um wide. The south pins are at the
centre of the south edge and the north pins at the centre of the north edge,
so each vertical bus runs through the centre channel of its row. The ring and
test pins are at the west end of the spine, where the ring node sits. The
top routes signals on M2 to M7 and carries its supply straps on M8 and M9.

5.3 Sizes as built
------------------

The sizes below replace the planning estimates. The slice figures are from
its routed database (runs r12 and r14), the top figures from its placement
with scan chains and its routed database (run r14).

=================================  ===================  =====================
Item                               Planned              As built
=================================  ===================  =====================
slice core                         about 120 x 92 um    120.26 x 92.88 um
slice die                          --                   122.42 x 97.20 um
slice cells, synthesized           about 21,000         14,837
slice cells, routed                --                   18,919
slice utilization, routed          53% at placement     57.3%
top die                            528 x 244 um         537.84 x 254.34 um
top cells, placed with scan        about 11,000         15,942
top cells, routed                  --                   18,458
block cells                        about 179,000        169,810
=================================  ===================  =====================

The block count is the routed top's cells and eight times the routed
slice's. The slice is smaller than planned because its logic at the
accepted tracker depth of 48 needs fewer cells than estimated, and the top
is larger because of its repair buffers and its 1,350 hold buffers, 709 of
them on scan hops.

6 Clocking
==========

The core clock enters at the south centre. The top tree runs north through
the centre channel to the spine centre and then as a balanced trunk east and
west along the spine, with one tap per slice clock pin. All top registers,
the pin registers included, hang below the spine-centre tap. The trunk,
the H-tree and the register tree above its leaves route on M6 and M7
alone, so that matching branches of the H-tree run on the same layers.
After routing, the clock-balance stage swaps the top's clock buffers
between their LVT, RVT and SLVT flavours, which keeps every wire, to
narrow the flat skew measured on the routed top over the routed slice.

The insertion delay budget is 280 ps from ``clk`` to the slice pins and 250
ps inside the slice, 530 ps in all against the limit of 590 ps. Skew is taken
as the latest late arrival less the earliest early arrival over every sink of
both levels at SS with 5% OCV, against 100 ps.

The skew budget is split by groups of sinks: the sinks of one slice, and
the top's registers. The derate widens each group by about 5% of its early
and of its late arrival, about 40 ps at an insertion of 450 ps. Each group
may span 92 ps under the derate, about 50 ps nominal, and the top's tree
aligns the groups so that the block stays within 95 ps, 5 ps under the
limit. In run r15 the slices' sinks span 88.4 to 89.1 ps, the top
registers 91.8 ps, and the block 93.0 ps. The first split, 20 ps nominal
inside a slice and 25 ps between the top registers and the slice pins,
was not met: the slice's gated recall-queue flops come about 45 ps
(nominal) after its earliest flops. The slice was not built again for it;
the split was changed instead, and the top's registers and slice pins are
placed around the slice's span.

Clock gates are ASAP7 ICG cells behind ``sf_clock_gate``, with their test
enable on ``scan_en``.

Each SRAM's clock passes a clock gate of its own in its wrapper
(``sf_sram_256x64``, ``sf_sram_256x32``), enabled by the macro's own
``ce_in``. The macro keeps its read data while ``ce_in`` is low, so the
gate changes no cycle's behaviour. The slice's clock-tree stage cuts the
five gates from the root before the tree is built, places each beside a
tap buffer at its SRAM's clock pin, and feeds the five from one branch
buffer on the register tree, at the level whose arrival brings the SRAM
pins nearest the registers' mean at SS.

7 Power
=======

The slice's straps on M5 and M6 are joined by the top's straps on M7 to M9.
The static IR drop limit of 3% per rail is shared as 1.0% inside a slice and
2.0% at the top. SRAM power is estimated at 1.2 mW for each 256x64 and 0.7 mW
for each 256x32.

Power is the sign-off power check's figure on the workload run of the
testbench, at 0.9 GHz. Beside the fixed estimate above, each SRAM's
Liberty view charges 1.345 pJ on each clock edge at its ``clk`` pin, with
or without an access, which is 2.42 mW at 0.9 GHz if the pin sees every
edge. Without a gate the five SRAMs of a slice take 12.1 mW of a slice's
20.46 mW this way (base build r23), more than every standard cell of the
slice together, so the SRAM clocks are gated by their enables (section 6).

8 Modes and scan
================

The block has two modes. In ``func`` the core clock runs at 1.111 ns and the
ring clock at 10 ns. In ``shift`` both run at 10 ns, with ``scan_en`` and
``test_mode`` at 1. Every flop is scanned except the synchronizer flops. Each
slice has four chains, and the top joins them with its own flops into sixteen
core chains and one chain on the ring clock.

9 Sign-off corners
==================

Setup and hold are checked at SS, 0.63 V, 100 C with 5% OCV and an
uncertainty of 33 ps for setup and 8 ps for hold, and hold also at FF. The
fakeram macros have only a typical view, so they carry a 10% derate. SLVT
cells are held to 28% of the cells at each level.
