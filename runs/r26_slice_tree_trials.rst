.. ============================================================================
.. r26_slice_tree_trials.rst : lower-power slice clock tree, stage trials
.. ============================================================================

==================================================
r26: lower-power slice clock tree, stage trials
==================================================

The slice's clock network draws 1.17 mW of its 20.46 mW in the sign-off
power check (base build r23), most of it in the subtrees below the 161
clock gates. The tree builder splits every gated net into branches of at
most 15 sinks, whatever clustering it is given, so a gate of 33 flops
drives a ``BUFx12`` that drives three or four ``BUFx12`` leaves of about
seven flops each, and 306 dummy loads (419 fF) even out the leaves. The
gated subtrees hold 637 of the 740 tree buffers.

The trials ran the slice's clock-tree stage from the placed slice of r23
(before the SRAM clock gates of r25), with scratch copies of
``flow/slice/cts.tcl`` and ``flow/common/clock_tree.tcl``, at 3 or 4
threads. Figures are read on the stage's database with placement
parasitics: clock power is OpenSTA's clock row at TT with every gate taken
as open, spans at SS with derates at 1.0.

1 Change tried
==============

The best trial (t6) hangs each gated group of at most 40 flops within
30 um (width plus height) on one leaf buffer placed beside its gate, and
sizes the leaf for equal delay from its load: ``BUFx4`` up to 11.5 fF,
``BUFx8`` up to 23 fF and ``BUFx12`` up to 48 fF, where a ``BUFx12``
reaches 40 ps of slew at TT, two thirds of the 60 ps clock-pin limit.
Dummy loads are left out. It also mends ``balance_registers``, which read
arrivals between netlist edits without a new parasitic estimate and let
in a delay buffer that moved the latest register from 249 to 263 ps. That
is likely the rise of 14 ps that r11 recorded without a cause, and the fix
alone narrows the baseline's span from 28.4 to 23.4 ps. 148 of the 161
gates qualify for one leaf.

The 30 um extent rests on a measurement, not on a formula. At 45 um a
40-flop group reached 102 ps of slew at SS on global-route parasitics
(clock wires on M4 to M6 with a via stack to every pin), where the
placement estimate had kept it under 58 ps. At 30 um the worst was 57 ps.

2 Results
=========

The table compares the unchanged stage with t6 at the tree stage.

==========================================  ===============  ===============
Figure                                      Baseline         t6
==========================================  ===============  ===============
Tree, dummy and delay buffers               1,111            413
Clock-net capacitance, TT                   5,323 fF         4,162 fF
Clock power, TT                             1.61 mW          1.26 mW
Flop span, flops and SRAMs (SS, nominal)    28.4, 29.8 ps    26.3, 27.9 ps
Mean flop arrival (SS, nominal)             254.4 ps         238.9 ps
Worst clock-pin slew, TT                    20.7 ps          34.0 ps
Hold buffers                                1,817            1,673
Setup (SS), hold (FF)                       +27.7, +9.1 ps   +46.9, +9.4 ps
==========================================  ===============  ===============

On global-route parasitics t6's flops span 28.8 ps but its flops and
SRAMs 32.9 ps, over the 30 ps that the slice's own sinks are allowed,
because the SRAMs then hung about 10 ps ahead of the flop mean. Its worst
clock-pin slew there was 48.2 ps at TT (22.6 ps in the baseline).

3 Not run, and why it is not adopted
====================================

- No trial was routed to the end. A routing of t5 (t6 without the 30 um
  extent) had 10,543 markers after its first pass against the baseline's
  6,157 and was stopped after 33 minutes. The span on extraction with
  derates off, which decides a tree change, was therefore not measured.
- The trials ran on the netlist without the SRAM clock gates of r25, whose
  taps change the SRAM arrivals.
- ``balance_registers`` is shared with the top's clock-tree stage, whose
  tree would change too. The top and the flat skew were not measured.
- OpenSTA's switching power came out about a quarter of C·V²·f over the
  same nets, and the cause was not traced.

A tree change is accepted only with the flat skew measured on it, so the
change stays out of the flow. The next trial routes t6 on the gated
netlist and measures its span on extraction and the flat skew.
