.. ============================================================================
.. r09_top_scan_cts.rst : top scan chains and clock tree on the routed slice
.. ============================================================================

==============================================
Run r09: top scan chains and clock tree
==============================================

The top was placed again on the views of the routed slice of r08, now with
its scan chains stitched after global placement (``flow/top/scan_stitch.tcl``),
and its clock tree was built (``make top_cts``, 8 threads).

Sixteen core chains each join two chains of one slice with 242 or 243 top
flops, and one chain holds the 176 flops on ``w_ring_clk``. Each flop's
clock is found by tracing its clock pin back through buffers and clock
gates. The eight flops of the reset synchronizers and the first stages of
the four data synchronizers stay plain flops and are listed in
``scan_excluded.txt``.

==========  =================  ===========  ==============  ======
Chains      Top flops each     Slice parts  Length (flops)  Parity
==========  =================  ===========  ==============  ======
0           243                2            2,366           even
1 to 15     242 or 243         2            2,365           odd
16          176                0            176             even
==========  =================  ===========  ==============  ======

The views of the routed slice cost the functional slack of the placed top
about 110 ps against those of the placed slice, which had ideal clocks. The
stitching itself moved no arrival time, and removed about 3,970 tie cells
that had held the scan inputs low.

The placements compare as follows (slack at SS in ps).

=============  ========  ===================  ==================  =========
Slice views    Stitched  WNS, scan_en free    WNS, functional     Top cells
=============  ========  ===================  ==================  =========
placed (r07)   no        +9.6                 +179.1              19,886
routed         no        +13.5                +68.9               19,885
routed         yes       +13.5                +64.6               15,916
=============  ========  ===================  ==================  =========

The clock tree follows the plan: a trunk from ``clk`` at the south centre
through the centre channel to the spine centre, taps along the spine to the
eight slice clock pins, and the top registers below the spine-centre tap,
delayed so that they meet the slice registers. The report of the stage, with
nominal delays on placement parasitics at SS, reads:

===============================  ==========================
Sink                             Arrival at SS (ps)
===============================  ==========================
slice clock pins (8)             240.2 to 240.5
top registers (3,885)            411.7 to 454.0, mean 437.0
slice registers (from Liberty)   408.5 to 464.7
===============================  ==========================

After the tree, timing repair inserted 3,033 hold buffers, and the top's
cells rose to 19,984. Of those buffers, 2,330 lie on nets into a scan input
(SI), that is on the short scan hops between neighbouring flops, and 336
on nets into a flop's D pin (counted on the database of the stage). Setup slack was then +121.8 ps at SS and hold slack +10.7 ps at SS
and +9.7 ps at FF.

The clock tree script was still being revised while routing ran on this
tree, so the committed ``flow/top/cts.tcl`` is a later revision than the one
that built it.

Routing on M2 to M7 (``make top_route``) took 2 hours 37 minutes of
detailed routing at 8 threads while other runs shared the machine. The
router's passes ended as follows.

=========  ==========
Pass       Violations
=========  ==========
0          7,203
1          1,254
2          1,074
3          73
4, 5       17
6, 7       3
8 to 10    2
11         0
=========  ==========

Most of the first pass's violations were end-of-line keep-outs, shorts and
spacing faults on M2 and M3. Where they lay was not examined. The stage's
global-route timing, after its repair, was as follows (ps).

======  =======  ======
Corner  Setup    Hold
======  =======  ======
SS      +76.1    +10.6
FF      +431.5   +9.9
======  =======  ======

The final stage then filled the rows, extracted the parasitics and timed
each mode on them, with the slices by their Liberty views, and the GDS was
streamed with the slice's GDS merged in (``make top_gds``, picture
``runs/sf_top_routed.png``). Extracted timing of the top (ps) is below. The
stage's summary file showed +552.4 ps for functional setup at SS, because
``flow/common/summary.tcl`` takes the first path found rather than the
worst; the +49.9 ps here is the worst path of the stage's full report.

======  ======  ======  ======  ======
Mode    Setup   Hold    Setup   Hold
        SS      SS      FF      FF
======  ======  ======  ======  ======
func    +49.9   -7.4    +773.0  -3.9
shift   +793.2  +30.9   +947.4  +9.5
======  ======  ======  ======  ======

The functional-mode hold misses are 7 endpoints at SS and 3 at FF. The
worst ends at a scan input, where a flop's QN feeds the next flop's SI
directly, and the timer checks hold at SI in functional mode too; the
others were not examined. Hold after repair was +10.6 ps at SS and +9.9 ps
at FF on global-route parasitics, so extraction reads these paths shorter
than the estimate did. 
Flat timing across both levels (``make flat_timing``: both final netlists,
the top's SPEF and the slice's SPEF read for each copy, every net
annotated) gave the figures below.

==============  =========================================================
Mode, corner    Result
==============  =========================================================
func, SS        setup +52.5 ps (worst from a slice's ``n_gnt_valid`` to
                the grant station), hold -7.4 ps at 7 endpoints
func, FF        hold -3.9 ps at 3 endpoints
shift, SS       setup +793.2 ps, hold +30.9 ps
shift, FF       hold +9.5 ps
==============  =========================================================

The hold misses are the top's own, on scan hops into SI pins. Paths across
the slice boundary hold by +50.5 ps at SS and +23.1 ps at FF or more, and
no path inside a slice is among the misses. The flat clock measurement
(``make clock_flat``, SS with 5% OCV, every flop and SRAM clock pin of both
levels) gave an insertion delay of 466.6 ps against 590 ps and a skew of
122.9 ps against 100 ps, so the skew limit is missed. The earliest early
arrival is at a top register of the south port (343.7 ps). The top's
sign-off run was not made. Both misses stand in ``signoff/pending``.
