.. ============================================================================
.. r08_slice_routed.rst : routed slice and its first full sign-off run
.. ============================================================================

=============================================
Run r08: routed slice and full sign-off run
=============================================

The slice was taken from the placement of r06 through the clock tree,
routing on M2 to M6, fill, extraction and GDS (``make slice_gds``, 8
threads). The router finished with no violations, so the 2.16 um gap
between the stacked table SRAMs cleared the spacing fault of the first
route. The full sign-off run (``signoff run signoff/sf_slice.toml
--record``) then judged the routed database and GDS.

The first sign-off run failed two checks. Gate-level simulation stopped at
the first clock edge in every run, at an assertion of the top's
``sf_distribute_channel``. The bench simulates the top's RTL over the slice
netlist from random register state, and the top's registered slice resets
are random until the core reset has passed through them, so the assertion
saw a credit counter that no reset had cleared yet. The bench now holds the
design's assertions off until the core reset is released. The second check,
the electrical slew limit, is still open (see below).

============================================  ==============  ==============
Figure (sign-off run, SS with 5% OCV)         First run       Second run
============================================  ==============  ==============
setup slack, func, SS                         +87.9 ps        +87.9 ps
hold slack, func, FF                          +6.5 ps         +6.5 ps
setup slack, shift, SS                        +5,376.9 ps     +5,376.9 ps
clock latency, mean (SS)                      222.9 ps        222.9 ps
clock skew (sign-off's figure)                45.0 ps         45.0 ps
router and deck violations                    0 and 0         0 and 0
static IR drop, worst rail                    0.51%           0.51%
placed cells, utilization                     18,173, 56.8%   18,173, 56.8%
wire length                                   130,653 um      130,653 um
gate-level simulation                         fail            pass
electrical                                    fail            open
verdict                                       FAIL            OPEN
============================================  ==============  ==============

The open item is the slew at 16 scan-enable pins in the probe table (the
SE pins of two clock gates and fourteen flops), which reach 326 ps at SS and
329 ps at FF against the library's 320 ps. The routing stage repaired slews
on global-route parasitics, which read lower than extraction on this net. A
repair on the routed database with a 10% slew margin inserted three buffers,
but its detailed route rerouted the whole slice and stopped after 40 minutes
with DRT-1231 (a pin without an access point on a net it had not changed).
That repair is not part of the flow. The row stands in ``signoff/pending``,
and the next step is a reroute with the slew margin in the routing stage.

Hold at FF is +6.5 ps inside the slice. Flat timing with the top can read
a few ps worse, so this margin is thin.
