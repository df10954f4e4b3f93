.. ============================================================================
.. r23_base_build.rst : release 1.2 base build and power breakdown
.. ============================================================================

=================================================
r23: release 1.2 base build and power breakdown
=================================================

Base build r23 is commit 38f76e0: release 1.1's design with the fence in
the RTL, built from an empty folder by the 1.2 flow (slice views written
without the SDC's output load, the top's clock-tree stage at one thread,
the GDS streamed by the project's own step) before any recovery. It ran
``make -j3 signoff THREADS=8`` in a clean checkout of that commit, with
other runs beside it on the 15 cores. Its figures are the ones that the
recovery is judged against.

1 Build
=======

The slice's netlist did not change with the fence, and its final DEF is
the one of r16 to r22 (``c09e59d1...``). The slice's sign-off run passed
27 checks and failed ``goals``::

    fail power_mw: 20.462 (at most 19)
    fail cell_area_um2: 3196.3 (at most 3196)

The top's tree stage added 1,173 hold buffers and global route 78. Its
detailed routing took 5,157 s, 28 iterations of which were spent on the
last 21 markers before it reached 0. The clock-balance stage brought the
flat skew from 114.1 to 92.9 ps with 10 flavour swaps. The ECO stage, at
that commit still routing the whole top again, found 42 pins over the
slew limit (worst 347 ps against 320 ps) on a few high-fanout nets,
added 7 buffers on 6 nets, and then went over the whole top::

    eco: 7 cells added, 5 resized, 13 nets routed again
    [INFO DRT-0199]   Number of violations = 786.
    [INFO DRT-0199]   Number of violations = 672.
    [INFO DRT-0199]   Number of violations = 666.

It was stopped, as in r14, and the top's final stage was built from the
clock-balance stage (``make TOP_ROUTED=clock``) with those slews left.

2 Sign-off and own checks
=========================

The top's sign-off run passed 25 checks and failed four: ``electrical``
(39 pins over the slew limit at SS, worst 335.4 ps), ``levels`` (the
slice's run failed its goals), ``goals`` (``power_mw: 168.36 (at most
156)``) and ``record`` (1,250 excepted endpoints against 1,202). Every own
check passed. The table gives the figures.

===========================  =====================================
Check                        r23
===========================  =====================================
Top setup (SS), hold (FF)    +74.3 ps, +8.6 ps; shift hold +3.3 ps
Top cell area                2,899.7 um2
Floorplan, both levels       22 of 22 and 3 of 3 rules
Scan shift                   4 of 4 and 17 of 17 chains
Reset simulation             no control output unknown
SLVT share                   slice 10.48%, top 7.07%, block 10.11%
Flat clock                   insertion 459.5 ps, skew 92.9 ps
Flat timing, func            setup +64.9 ps, hold +28.5 (SS),
                             +8.6 ps (FF)
Flat timing, shift           setup +809.0 ps, hold +3.3 ps (FF)
===========================  =====================================

Shift hold at FF is +3.3 ps at the top and flat, under the +5 ps that
release 1.2 aims at.

3 Power breakdown
=================

``make power_breakdown`` splits each level's sign-off power by cell kind,
from the power check's ``instances.tsv`` and its own activity. The table
gives the figures in mW, at TT on the workload run.

==================================  ===========  =============
Part                                Slice        Top's cells
==================================  ===========  =============
Total                               20.462       4.666
SRAMs, Liberty views                12.771       --
SRAMs, fixed estimate               5.500        --
Clock buffers and inverters         1.116        1.854
Clock gates                         0.057        0.048
Flip-flops                          0.527        1.775
Logic cells                         0.491        0.989
Leakage of standard cells           0.044        0.036
==================================  ===========  =============

The block is 168.36 mW, the top's cells and eight slices of 20.46 mW.
Each SRAM drew 2.42 mW from its view, nearly all of it the 1.345 pJ that
the view charges on each edge at ``clk``, which saw every cycle while
``ce_in`` was high in about a quarter of them. That is 97 mW of the
block. The register groups clocked in most cycles while holding their
value draw 0.24 mW in a slice (largest ``u_tracker.valid``, 48 flops,
54 uW) and 1.42 mW at the top (pin and station data registers, and the
seven 32-bit status counters of ``u_regs`` at 35 uW each).

The levers of the plan rank as follows by what they can recover:

=====================================  ======================================
Lever                                  Power within reach
=====================================  ======================================
SRAM clocks gated by their enables     up to 12.1 mW a slice, 97 mW a block
Clock tree of a slice                  part of 1.17 mW a slice
Clock tree of the top                  part of 1.90 mW
Clock gates on held register groups    under 0.24 mW a slice, 1.42 mW top
Hold buffers and scan order            within the clock and logic rows
Size and flavour                       leakage 0.04 mW a level, and logic
=====================================  ======================================

The SRAM gates came first (r25).

4 Views and reproducibility
===========================

The slice views written without the SDC's output load have output arcs
up to 15.3 ps faster at SS and 7.5 ps at FF than views written the old
way from the same slice, which matches the error that release 1.1 found.
The top's worst setup from the slice views (+74.3 ps) and flat (+64.9
ps) differ by the paths inside the slices. The top's FF hold and the flat
FF hold are both +8.6 ps. A path-by-path comparison of the paths out of
the slices was not made.

The top's placement (8 threads) and tree stage (1 thread) were run a
second time from r23's power-grid database in a scratch folder, and wrote
the same ``4_place.odb`` (``f42c1007...``) and ``4_cts.odb``
(``86fcc9f5...``) byte for byte. The slice's GDS streamed twice from one
DEF gave the same SHA-256 (``bcaf9449...``), and the stream step failed
with 53 errors when one flavour's cell layouts were left out. Two whole
builds from empty were not compared. The final files of r23 are below.

==========================  ====================
File                        SHA-256, first bytes
==========================  ====================
``sf_slice/6_final.def``    ``c09e59d12a6f1e80``
``sf_slice/6_final.gds``    ``bcaf944930e465ad``
``sf_top/6_final.def``      ``a5e57ed64466f8b9``
``sf_top/6_final.gds``      ``977a8289644b048b``
==========================  ====================

The top's clock-tree stage wrote its own scan order over the placement's
files, so a second run of the stage alone would have read its own output.
The placement stage now writes ``scan_*_placed.txt``, which the tree
stage only reads (5dd4fa9).
