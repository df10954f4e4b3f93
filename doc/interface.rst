.. ============================================================================
.. interface.rst : ports, messages, registers and ordering rules
.. ============================================================================

=======================
Sphalerite-SF interface
=======================

1 Overview
==========

Sphalerite-SF decides, for every local request of the memory controller
front end, whether the request may go to DRAM without a snoop to the other
socket (BYPASS) or must take the coherent path (SNOOP). It records 4 KB
regions of which the other socket holds no line. A region is recorded only
after a region probe to the other socket has returned no copy, and it is
recalled when the other socket asks for ownership of any line in it. The
block answers such a remote request with a grant once every bypassed read
to the region has completed.

All times in this document are in cycles of ``clk`` unless stated
otherwise. An edge is a rising edge of the clock named. A transfer on a
channel is a cycle in which its ``_valid`` is 1 at the edge.

2 Ports
=======

2.1 Port list
-------------

The ports of ``sf_top`` are listed below. Every input is sampled and every
output is driven by a register next to the pin, except the clocks, the
resets and the scan ports.

=====================  ======  =====  ==========  ==========================================
Port                   Dir     Width  Clock       Function
=====================  ======  =====  ==========  ==========================================
``clk``                in      1      --          core clock, 0.9 GHz
``rst_n``              in      1      async       core reset, active low
``s_lreq_valid``       in      1      clk         local request valid
``s_lreq_data``        in      96     clk         local request (3.1)
``s_lreq_credit``      out     1      clk         local request credit pulse
``s_bcmp_valid``       in      1      clk         bypass completion valid
``s_bcmp_data``        in      16     clk         bypass completion (3.2)
``s_bcmp_credit``      out     1      clk         completion credit pulse
``s_dec_valid``        out     1      clk         decision valid
``s_dec_data``         out     16     clk         decision (3.3)
``s_dec_credit``       in      1      clk         decision credit pulse
``n_rreq_valid``       in      1      clk         remote request valid
``n_rreq_data``        in      96     clk         remote request (3.4)
``n_rreq_credit``      out     1      clk         remote request credit pulse
``n_prsp_valid``       in      1      clk         probe response valid
``n_prsp_data``        in      96     clk         probe response (3.5)
``n_prsp_credit``      out     1      clk         probe response credit pulse
``n_snp_valid``        out     1      clk         region probe valid
``n_snp_data``         out     64     clk         region probe (3.6)
``n_snp_credit``       in      1      clk         region probe credit pulse
``n_gnt_valid``        out     1      clk         grant valid
``n_gnt_data``         out     16     clk         grant (3.7)
``n_gnt_credit``       in      1      clk         grant credit pulse (4.3)
``w_ring_clk``         in      1      --          register ring clock, 100 MHz
``w_ring_rst_n``       in      1      async       register ring reset, active low
``w_ring_in_valid``    in      1      w_ring_clk  ring flit in valid
``w_ring_in_data``     in      16     w_ring_clk  ring flit in (6.1)
``w_ring_in_credit``   out     1      w_ring_clk  ring flit in credit pulse
``w_ring_out_valid``   out     1      w_ring_clk  ring flit out valid
``w_ring_out_data``    out     16     w_ring_clk  ring flit out
``w_ring_out_credit``  in      1      w_ring_clk  ring flit out credit pulse
``scan_en``            in      1      --          scan shift enable
``test_mode``          in      1      --          test mode, 0 in functional use
``scan_in``            in      17     --          scan chain inputs
``scan_out``           out     17     --          scan chain outputs
=====================  ======  =====  ==========  ==========================================

2.2 Timing at the pins
----------------------

The budgets below are the specification's. Delays count from the mean
arrival of the clock at the port registers.

==============================  =================  =================
Ports                           Input delay        Output delay
==============================  =================  =================
``s_*`` (south edge)            444 ps             444 ps
``n_*`` (north edge)            611 ps             555 ps
``w_*`` (west edge, ring)       5 ns               5 ns
``scan_*``, ``test_mode``       40% of the shift   40% of the shift
                                period             period
==============================  =================  =================

3 Messages
==========

Bits not named in a layout are reserved. Reserved input bits are ignored,
and reserved output bits are driven 0, except in ring packets that the node
forwards (6.1), which keep them. The region of an address is
``address[47:12]``. The slice that owns a region is ``region[2:0]``, that is
``address[14:12]``.

3.1 Local request
-----------------

The local request carries the following fields.

===========  ===========  =================================================
Bits         Field        Meaning
===========  ===========  =================================================
``[47:0]``   address      physical address
``[53:48]``  tag          front end's request tag, returned in the decision
``[55:54]``  opcode       ``00`` read; any other value is not a read
===========  ===========  =================================================

The front end must not have two requests with one tag awaiting a decision.

3.2 Bypass completion
---------------------

The front end sends one completion for every BYPASS decision once the
bypassed DRAM read has returned its data.

==========  ======  ======================================
Bits        Field   Meaning
==========  ======  ======================================
``[2:0]``   slice   slice field of the BYPASS decision
``[8:3]``   entry   entry field of the BYPASS decision
==========  ======  ======================================

3.3 Decision
------------

The decision answers one local request.

===========  =======  ==============================================
Bits         Field    Meaning
===========  =======  ==============================================
``[0]``      verdict  1 BYPASS, 0 SNOOP
``[3:1]``    slice    slice that decided, ``address[14:12]``
``[9:4]``    entry    tracker entry of a BYPASS; 0 for SNOOP
``[15:10]``  tag      tag of the local request
===========  =======  ==============================================

The entry field is 6 bits at every tracker depth. Entries run from 0 to
``TRACKER_DEPTH - 1`` (48 entries in this build).

SNOOP means that the front end sends the request on its ordinary coherent
path through the link agent, which snoops the other socket for the line.
Sphalerite-SF sends no line snoop of its own. Its ``n_snp`` channel carries
only region probes.

3.4 Remote request
------------------

A remote request is the other socket's first request for ownership of a
line, forwarded by the link agent before the agent grants it.

===========  ==========  ==============================================
Bits         Field       Meaning
===========  ==========  ==============================================
``[47:0]``   address     physical address of the line
``[59:48]``  remote tag  link agent's tag, returned in the grant
===========  ==========  ==============================================

3.5 Probe response
------------------

===========  ===========  ==============================================
Bits         Field        Meaning
===========  ===========  ==============================================
``[2:0]``    slice        ``region[2:0]`` of the probe
``[5:3]``    entry        probe entry of the probe
``[6]``      remote copy  1 if the other socket holds any line of the region
===========  ===========  ==============================================

3.6 Region probe
----------------

===========  ======  ==============================================
Bits         Field   Meaning
===========  ======  ==============================================
``[35:0]``   region  region number, ``address[47:12]``
``[38:36]``  entry   probe entry, returned in the response
===========  ======  ==============================================

3.7 Grant
---------

===========  ==========  ==================================================
Bits         Field       Meaning
===========  ==========  ==================================================
``[11:0]``   remote tag  remote tag of the remote request
``[12]``     recalled    1 if the region was recorded or had a BYPASS in flight
``[15:13]``  slice       slice that granted, ``address[14:12]``
===========  ==========  ==================================================

4 Flow control
==============

4.1 Credits
-----------

Every channel uses credits. A sender holds a counter of free entries in the
receiver, which starts at 0 after the sender's reset. A transfer takes one
credit. The receiver sends a one-cycle pulse on ``_credit`` for each entry
that it frees. A sender must never transfer without a credit, and a receiver
must never pulse more credits than its depth.

After its reset ends, a receiver first waits at least 16 cycles of its own
clock, then announces its depth by that many pulses. A sender may have any
non-zero number of initial credits on the output channels. The block's
counters hold up to 15.

The depths of the block's inputs are the following.

====================  =====  =======================================
Channel               Depth  First credit
====================  =====  =======================================
``s_lreq``            6      after reset initialisation (4.2)
``s_bcmp``            6      after reset initialisation (4.2)
``n_rreq``            6      after reset initialisation (4.2)
``n_prsp``            6      after reset initialisation (4.2)
``w_ring_in``         4      within 22 ``w_ring_clk`` cycles after
                             ``w_ring_rst_n`` rises
====================  =====  =======================================

4.2 Reset initialisation
------------------------

``rst_n`` and ``w_ring_rst_n`` may be asserted and released at any time,
independently of each other and of the clocks. Each must stay low for at
least four rising edges of its own clock. Each is synchronized inside the
block. After ``rst_n`` rises, every slice clears its 256 sets, one per
cycle, and only then returns its own credits to the top. The pin credits of
the four core input channels are returned after every slice has returned its
own, at most 320 cycles after ``rst_n`` rises. No input channel accepts a
transfer while the logic behind it is in reset, because its sender then has
no credit.

4.3 Grant buffer
----------------

The link agent's grant buffer holds exactly 8 grants. After its reset the
agent returns 8 initial pulses on ``n_gnt_credit``, and it sends all 8
before any pulse for a freed grant. The block counts the first 8 pulses
after its own core reset as initial credit. Every later pulse means that
the agent has freed the oldest grant that it still held, and the block then
releases the recall that sent that grant (5.4).

Note that a link agent reset without a core reset of the block is not
allowed, because the block would take its initial pulses for freed grants.

5 Function
==========

5.1 Decisions
-------------

Every local request receives exactly one decision, with its tag, from the
slice that owns its region. A local request that is not a read always
receives SNOOP. A local read receives BYPASS when all the following hold at
its lookup, and SNOOP otherwise:

- its region is recorded in the slice's table,
- no recall is open for the region (5.4),
- no region probe is open for the region,
- the slice has a free tracker entry,
- the filter is enabled (``CONTROL.FILTER_ENABLE``),
- the slice is not fenced (5.8).

A BYPASS takes a tracker entry, which is named in the decision and is free
again when its completion arrives, and every request sampled 12 or more
cycles after the completion sees the entry free. A slice has
``TRACKER_DEPTH`` entries. While all are taken, local reads to recorded
regions receive SNOOP.

5.2 Region probes and recording
-------------------------------

A local read whose region is not recorded sends a region probe on
``n_snp`` when all the following hold at its lookup:

- installs are enabled (``CONTROL.INSTALL_ENABLE``) and the slice is not
  fenced (5.8),
- no region probe and no recall is open for the region in its slice,
- the slice has a free probe entry (8 per slice),
- the slice has a free place among its 4 in the top's probe queue,
  whatever the ``n_snp`` credits.

Otherwise it sends no probe. A read that sends a probe still receives
SNOOP. A probe response that names an open probe records the region if the
response reports no remote copy, installs are still enabled and the slice is
still not fenced, unless a remote request to the region has arrived since
the probe was sent, or the region is already recorded. Either way the probe
entry is then free.

The table holds 8 regions of each set (``region[10:3]``) in each slice.
Recording a ninth evicts one silently, chosen by pseudo-LRU (5.6). An
evicted region is simply no longer recorded, and its next read snoops.

5.3 Remote requests
-------------------

Each remote request opens a recall in the slice that owns its region. The
recall's match set holds every tracker entry of the slice whose BYPASS is
to the region and not yet completed. If the region is recorded, its record
is removed. Every open probe to the region is cancelled, so its response
records nothing. The grant is sent once the match set is empty. The grant's
``recalled`` bit is 1 if the region was recorded or the match set was not
empty at the remote request's lookup.

5.4 Recall release
------------------

A recall stays open after its grant has left, until the link agent frees
that grant (4.3). The block keeps the slice of each grant it has sent, in
sending order. Each ``n_gnt_credit`` pulse after the initial 8 closes the
oldest granted recall of the oldest slice in that order. Every request
sampled 12 or more cycles after the pulse sees the recall closed. While a
recall is open, its region is neither bypassed nor probed.

The link agent must keep these rules, which the block relies on:

- it frees grants in the order in which they arrived;
- it answers a region probe only after every grant that it has freed, and
  reports no remote copy only once every earlier write-back of a line of the
  region is visible to DRAM reads.

5.5 Protocol errors
-------------------

A completion that names a tracker entry that is not taken, and a probe
response that names a probe entry that is not open, are protocol errors.
Each is counted in ``PROTOCOL_COUNT`` and otherwise dropped.

5.6 Pseudo-LRU
--------------

Each set has a 7-bit tree. Bit 0 chooses between ways 0 to 3 and 4 to 7.
Bit 1 chooses within ways 0 to 3 and bit 2 within ways 4 to 7, and bits 3 to
6 within ways 0-1, 2-3, 4-5 and 6-7. Every bit is 0 for the lower-numbered
side. A recording takes the lowest-numbered way that is not valid, and
otherwise the way that the tree points to. The tree is updated only when a
region is recorded: each bit on the path to the chosen way is set to point
away from it. The tree of every set is 0 after reset.

5.7 Parity
----------

Every way word carries a parity bit. A way whose parity fails at a lookup is
treated as not valid, and each such lookup counts once in ``PARITY_COUNT``.

5.8 Slice fence
---------------

Bit *i* of ``FENCE`` (6.3) fences slice *i*. A fenced slice behaves as if
``FILTER_ENABLE`` and ``INSTALL_ENABLE`` were both 0 for it alone. Its local
reads receive SNOOP, it sends no region probe, and a probe response to one
of its open probes records nothing and frees the entry without a protocol
error. Completions, remote requests, recalls, grants and grant releases are
handled as usual. Bypasses decided before the fence therefore complete and
are matched by recalls, and remote requests still remove records. The slice
keeps the records that it holds, and once its bit is cleared it filters
again with the records that it then holds. A region recalled while the slice
was fenced is no longer recorded and must be probed again. The other slices
see no change.

``FENCE`` and ``CONTROL`` act together. A slice bypasses only while
``FILTER_ENABLE`` is 1 and its fence bit is 0, and it probes and records only
while ``INSTALL_ENABLE`` is 1 and its fence bit is 0.

A write to ``FENCE`` takes effect in the same way as a write to
``CONTROL``. Every local request and every probe response sampled at the
pins after the first flit of the write's response has left the block is
looked up with the new value. One sampled earlier may be looked up with
either value, because it can wait in the block's queues across the write.
The write itself is performed by the core at least three ring cycles before
that flit, and the slices use the new value from the second ``clk`` cycle
after it.

The core reset clears ``FENCE`` to 0, so every slice filters again after
it. The ring reset alone leaves ``FENCE`` unchanged. A write answered busy,
during the core reset or the hold after either reset (6.2), has no effect.

6 Register ring
===============

6.1 Packets
-----------

The ring carries packets of three 16-bit flits: a header, then the low and
the high half of a 32-bit data word.

===========  =========  ==================================================
Bits         Field      Meaning
===========  =========  ==================================================
``[7:0]``    register   register number (6.3)
``[11:10]``  kind       ``00`` read, ``01`` write, ``10`` response,
                        ``11`` busy response
``[15:12]``  hops       requests: nodes still to pass; responses: 15
===========  =========  ==================================================

A node forwards a request whose hop count is not 0 with the count less one,
and takes a request whose count is 0. It forwards every response unchanged.
The node answers each request that it takes with one response in which the
register number is the request's and the data is the register's value after
the access. The flits of one packet leave back to back as credits allow, and
packets never interleave.

6.2 Resets and busy
-------------------

The core reset alone leaves the ring running. A request is taken when the
node starts it, after it has sent the response to the previous request. A
request taken while the core is in reset, or whose access the core has not
performed when the core reset begins, is answered with the busy response and
data 0, and has no effect. A ring write is answered only after the core has
performed it. The ring reset alone leaves the core, its registers and its
traffic unchanged, and drops any packet inside the node. A write in a packet
that the ring reset drops may have been performed.

The core side holds off for 63 ``clk`` cycles after either reset ends, and
the ring node for up to five ``w_ring_clk`` cycles more, until it has seen
the end of the hold. A request that arrives in that time is answered busy.
At the rated clocks, a request whose last flit enters within 63 ``clk``
cycles after ``rst_n`` rises is answered busy, and one whose last flit enters
12 or more ``w_ring_clk`` cycles after that rise is performed. After the ring
reset the hold ends, at the rated clocks, before the node returns its first
ring credit.

6.3 Registers
-------------

Every register is 32 bits. Counters count events over all slices, wrap, and
are cleared by the core reset. Writes to counters are ignored. Unlisted
numbers read 0. Bits that the table does not name read 0 and ignore writes.
Release 1.1 adds ``FENCE`` at ``0x01``, which read 0 in release 1.0.

The registers are listed below.

==========  =====================  =======  =================================
Number      Name                   Reset    Contents
==========  =====================  =======  =================================
``0x00``    ``CONTROL``            ``0x3``  bit 0 ``FILTER_ENABLE``, bit 1
                                            ``INSTALL_ENABLE``
``0x01``    ``FENCE``              0        bits [7:0] ``SLICE_FENCE``, bit
                                            *i* fences slice *i* (5.8);
                                            added in release 1.1
``0x02``    ``BYPASS_COUNT``       0        BYPASS decisions sent
``0x03``    ``SNOOP_COUNT``        0        SNOOP decisions sent
``0x04``    ``PROBE_COUNT``        0        region probes sent
``0x05``    ``INSTALL_COUNT``      0        regions recorded
``0x06``    ``RECALL_COUNT``       0        grants sent with ``recalled``
``0x07``    ``PROTOCOL_COUNT``     0        protocol errors (5.5)
``0x08``    ``PARITY_COUNT``       0        lookups with a parity error
==========  =====================  =======  =================================

7 Ordering
==========

7.1 Latency
-----------

A local request sampled at edge *t* with no other traffic receives its
decision at the pins sampled at edge *t* + 8, at every slice. The same holds
for a remote request and its grant when nothing is to be recalled.

7.2 Requests that meet
----------------------

The outcome of every case in which two events meet on one region or one
resource is given below. "Lookup order" is the order in which a slice looks
requests up. Requests of one channel to one slice are looked up in arrival
order. A local and a remote request to one slice are looked up in arrival
order when they meet no other traffic, and otherwise in either order, and so
are requests to different slices.

==========================================  ========================================================
Case                                        Outcome
==========================================  ========================================================
Local read and remote request to one        The read that is looked up first is in the recall's
region                                      match set if it gets BYPASS; a read looked up after
                                            the remote request gets SNOOP.
Remote request and an earlier BYPASS        The grant waits until that completion arrives.
still in flight
Completion in the cycle of a remote         The entry is not in the match set; the grant does not
request's lookup                            wait for it.
Probe response and remote request to        If the remote request is looked up first, nothing is
one region                                  recorded; otherwise the region is recorded and then
                                            recalled by the remote request.
Local read and a recording of its region    The read gets BYPASS only if looked up after the
                                            recording; the order is free for a read sampled less
                                            than 31 cycles after the probe response.
Two local reads of one unrecorded region    At most one probe is sent; the region is recorded
                                            once.
Local read while a grant to its region is   SNOOP, and no probe, until the agent frees the grant.
not yet freed
Tracker full                                SNOOP; no tracker entry is taken.
Probe entries or the slice's 4 probe queue  SNOOP and no probe.
places exhausted
Decision, snoop or grant credits exhausted  The slice's queues fill, then its input credits stop;
                                            nothing is dropped.
Decisions, probes and grants of different   May leave in any order; the front end matches
requests                                    decisions by tag.
Grants of one slice                         Leave in the order in which their match sets empty.
==========================================  ========================================================
