.. ============================================================================
.. r11_slice_balance.rst : slice tree balance, slew margins and the ECO stage
.. ============================================================================

=========================================================
Run r11: slice clock tree balance, slew margins and ECO
=========================================================

Why
===

The flat clock of r09 missed its skew limit (122.9 ps against 100 ps). A
dump of every sink's arrival from ``scripts/clock_report.tcl`` on r09's
flat netlists and parasitics, once with the SDC's derates and once with
them set to 1.0, split the figure:

- With 5% OCV, the late arrival of a sink is 1.13 to 1.16 times its early
  one, so on about 440 ps of insertion the derates alone part a sink's
  late and early arrivals by some 60 ps, before any spread between sinks.
- Inside one slice copy the registers' nominal arrivals spread over 46 ps
  (393.3 to 439.4 ps in ``g_slice[0]``), against the plan's 20 ps. The
  registers of the fourth probe-table entry were the earliest and those of
  the seventh recall-queue entry the latest.
- The top's own registers spread over 54.5 ps (374.1 to 428.6 ps), where
  the placement estimate of the clock tree stage had 42.3 ps.

Within each slice copy alone, earliest early to latest late was already 103.7 to
104.4 ps, so the limit cannot be met from the top. The slice's tree and the
top's tree both had to be tighter.

Clock tree balance
==================

The level-by-level balance that the top's tree stage had used moved to
``flow/common/clock_tree.tcl`` and now also works below clock gates. The
slice runs it after the tree builder with a tolerance of 6 ps. Register
arrivals at nominal SS on placement estimates, read from each trial's
clock tree database:

==============================================  ==============  ======  ======
Slice tree                                      Range (ps)      Spread  p1-p99
==============================================  ==============  ======  ======
tree builder alone (r08)                        211.4 to 257.3  46.0    33.9
balanced, delay chains removed, gates not       234.7 to 276.9  42.2    35.3
entered (trial)
balanced, chains kept, gates entered (r11)      243.2 to 271.7  28.5    26.0
==============================================  ==============  ======  ======

Taking out six of the tree builder's delay chains, as the top does, left
some subtrees 130 ps early, so the slice keeps them. Of 528 delay buffers
tried, 59 stayed; the rest pushed their subtree more than 3 ps past the
latest register and were taken out. The latest register moved 14 ps later;
the cause was not found.

For the top, the same balance with gates entered gave 432.0 to 459.8 ps
(27.8 ps) on r09's placement in a trial, against 411.7 to 454.0 ps. The
trial's tree also showed that the placement estimate is the weak point:
estimated on r09's own tree with M5's wire values, the top registers came
13 to 42 ps later than extraction (standard deviation 8.9 ps), with M6's
3 to 23 ps (4.7 ps) and with M7's from 3 ps earlier to 19 ps later
(3.7 ps). The top's tree stage now estimates clock nets with M7's values.

Slews
=====

The first routing of this run held slews 10% under the limit at global
route. Extraction still read 22 scan-enable pins over the limit, up to
338 ps against 320 ps, all on one 77-pin net driven by a BUFx10 (the r08
row had 16 pins at 326 ps). The routing stage now holds slews 20% under the
limit and limits fanout to 40, and the slice was routed again.

ECO stage
=========

The new ECO stage (``flow/common/eco.tcl``) extracts the routed database
in a session of its own, repairs slews and hold on those parasitics, and
routes only what changed. On this slice's first routing it swapped the
scan-enable driver to SLVT (22 pins over became 17), inserted one buffer,
and found no hold miss (worst hold +8.7 ps, worst setup +40.5 ps). With
one buffer and two nets changed, the router still assigned tracks to every
net and routed the whole slice again from its guides: 927 markers after its
first pass and 890 after its second, nearly all M1 and M2 spacing, against
6,144 and 817 in the routing stage. It was stopped. The stage is therefore
not in either level's chain (``make SLICE_ROUTED=eco slice_final`` or
``TOP_ROUTED=eco`` take it in). Where a repair needs new cells, the fixes
go into the routing stage instead.

A trial of the stage on r09's routed top first rerouted 21,055 nets: the
top's hook overwrote the stage's net snapshot, a global variable of the
same name. With that mended it added 191 cells (the register tree balance
on extracted arrivals took the top registers from 392.3 to 448.5 ps to
428.2 to 453.7 ps, late; hold went from -12.9 to +5.1 ps with 87 buffers)
and marked 300 nets. Its routing was stopped after one pass for the cores.

Second routing: fanout limit
============================

With slews held 20% under the limit and a fanout limit of 40 at global
route, the slice routed in 71 minutes with no router violation. The
repair had split 83 nets for fanout, with BUFx2 drivers, and extraction
read 417 pins over the slew limit, up to 440 ps (the NOR2 inputs on one
such 41-pin net). Timing on extracted parasitics (``flow/slice/report.tcl``):
setup +20.8 ps at SS (from the port ``cfg_filter_enable`` to a tracker
entry's clock gate), hold +3.9 ps at FF (into an SRAM's data pins); shift
hold +13.0 ps at FF. The fanout limit was dropped again, hold now keeps
15 ps at global route, and the slice is being routed a third time (r12).

Flat clock with the balanced slice
==================================

The same dump on r09's top netlist and parasitics with this slice's final
netlist and parasitics read for each copy (the top's tree was balanced to
the r08 slice, so the block figure is not the next build's):

=============================================  ============  ==============
Figure (ps, SS)                                r09 slice     r11 slice
=============================================  ============  ==============
slice register spread, nominal, one copy       46.1          33.6
earliest early to latest late, one copy, OCV   103.7-104.4   94.6-95.3
latest late arrival in the block, OCV          466.6         478.5
flat skew of the block, OCV                    122.9         139.9
=============================================  ============  ==============

Each copy alone now stays within the limit. The block misses it because
the top's registers, whose earliest early arrival is 343.7 ps, were placed
for the earlier slice; the top's registers must come within the slices'
band of about 384 to 479 ps. The estimate of the slice's own tree matched
extraction closely (offset 176 ps from the top's tree, standard deviation
1.8 to 1.9 ps with M4's, M5's or M6's wire values), so the slice's tree
keeps M5's. A trial of the top's tree stage with M7's values and 20 ps of
hold on r09's placement gave top registers at 395.5 to 420.8 ps on its
estimate (25.3 ps).

Third routing (r12)
===================

The third routing, with slews held 20% under the limit, no fanout limit
and 15 ps of hold at global route, routed with no violation and passed
the slice's sign-off run; it is recorded in ``r12_slice_signoff.rst``.
