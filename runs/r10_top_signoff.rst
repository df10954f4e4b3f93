.. ============================================================================
.. r10_top_signoff.rst : the top's first full sign-off run
.. ============================================================================

==========================================
Run r10: the top's first full sign-off run
==========================================

The sign-off command ran in full on the routed top of r09 with the views
of the routed slice of r08:
``signoff run signoff/sf_top.toml --out build/signoff/sf_top_full -j 8
--record``, both modes, 76 minutes. Its verdict was SIGNOFF FAIL: 22 checks
passed, six failed and one stayed open.

=============  =======  =====================================================
Check          Result   Finding
=============  =======  =====================================================
structure      FAIL     25 constant outputs and 196 unread inputs not listed
equiv, rtl     FAIL     32 slice scan inputs differ from the netlist and RTL
crossings      FAIL     320 crossings between ``clk`` and ``w_ring_clk``
                        with no entry
slack          FAIL     hold -7.4 ps (SS, 7 endpoints), -5.6 ps (TT, 5),
                        -3.9 ps (FF, 3), in both modes
electrical     FAIL     slew at two SE pins, 346.3 and 345.7 ps against
                        320 ps (SS, both modes)
levels         OPEN     the slice's own run (r08) is OPEN
drc            PASS     281 of 1,404 windows; 227,750 markers in 18 rules
                        that stock blocks break too, not judged
ir             PASS     ideal supplies on every M9 pin shape, see below
others         PASS     lock, size, design, bench, coverage, mutants,
                        gatesim, power, placement, grid, macros, parasitics,
                        corners, clocks, sdc, constrained, exceptions, lvs,
                        routing, goals
=============  =======  =====================================================

Figures recorded in ``runs/signoff.csv``: setup slack +49.8 ps, hold slack
-7.4 ps, power 168.0 mW (each slice counted with the 20.41 mW of its own
run), wire length 253,317 um, 18,504 timed endpoints.

Configuration
=============

Four of the failures were gaps in ``signoff/sf_top.toml``, which had been
written and run only for the early checks. Each entry added since was run
again on the same database with ``--only`` (out folder
``build/signoff/sf_top_cfg``), which is no sign-off:

- structure: the unread inputs are the address bits [11:0] below the 4 KB
  region in the local and remote requests and the reserved bits of the
  local request, remote request, probe response and bypass completion; the
  constant outputs are the reserved bits [63:39] of the region probe,
  driven 0 (Interface, section 3). Three ``[[allow]]`` entries list them
  bit by bit, since the check takes no range. Rerun: PASS, 7 of 7.
- crossings: five entries, from the drafts that the check wrote: the four
  toggles and ready levels through two-stage synchronizers (the ring side's
  cleared by ``ring_ready``), the two reset pins into their reset
  synchronizers, and the held request and response data, qualified by the
  synchronized toggles (Specification, 4.1 and 4.2). Rerun: PASS, 7 of 7.
- equiv and rtl: the scan chains reach the slices' scan inputs, which the
  RTL ties to 0. Listing them as inserted ports was refused (the entry
  takes top ports only); the ``[[inserted]]`` entry now holds
  ``sf_slice/scan_in`` at 0 beside ``scan_en``. The slice reads its scan
  inputs only in scan shift, which its own run proves (its netlist against
  RTL in which they reach no logic, with ``scan_en`` at 0). Rerun: PASS,
  6 of 6 each.
- ir: the configuration named no supply sources, so the run took every
  M9 pin shape as an ideal supply. The bump feed points that the power
  grid stage writes now join the configuration from
  ``signoff/sf_top.bumps.toml``, which the stage checks against what it
  writes. With one point a strap at each bump's centre line (78 points a
  net), ``--only ir`` read VDD within 2.0% and VSS at 2.32%, 16.2 mV, in
  slice 1 at (201.6, 58.6) um: FAIL. The bump contacts the strap along its
  whole 16 um, so the grid stage now writes five points a strap, 4 um
  apart (390 a net). ``--only ir`` with these (out folder
  ``build/signoff/sf_top_ir5``): PASS, worst drop 10.5 mV (1.50%) on VDD
  and 10.9 mV (1.56%) on VSS, from the analysis logs. The committed copy
  was checked to equal what ``flow/top/pdn.tcl`` writes on the r09
  floorplan.

Misses in the design
====================

- Hold: all misses are scan hops into SI pins in ``u_merge.u_snp``, for
  example ``g_slice[6].u_queue.read_pointer[0]`` to ``entry_data[4]``
  (-7.4 ps at SS). The timer checks hold at SI in functional mode as well.
- Slew: the scan-enable pins of the pin registers ``n_gnt_valid`` and
  ``n_snp_valid`` in the north strip.
- levels stays open until the slice's own run passes.

Both design misses are for the ECO stage that now follows routing at both
levels (``flow/common/eco.tcl``): slews repaired with a 10% margin and hold
with 5 ps on the extracted parasitics, only what changed routed again.

Own checks on the routed top
============================

The project's own checks ran on the final top database and netlist of r09
with the routed slice of r08 below, each script called directly:

=================================  ===========================================
Check                              Result
=================================  ===========================================
``scripts/scan_shift.sh``          PASS: 17 of 17 chains (16 of 2,365 or 2,366
                                   flops on ``clk``, 176 on ``w_ring_clk``),
                                   38,017 scan flops
``scripts/reset_x.sh``             PASS: no control output unknown in 3,333 ns
                                   after both resets; credits returned 6, 6,
                                   6, 6 and 4
``scripts/slvt_share.tcl``         PASS: top 5.61% of 20,138 cells, slice
                                   10.93% of 18,173, whole block 10.28% of
                                   165,522
=================================  ===========================================
