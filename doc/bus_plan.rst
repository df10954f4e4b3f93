.. ============================================================================
.. bus_plan.rst : top-level buses, stations and slice port budgets
.. ============================================================================

==========================
Sphalerite-SF top bus plan
==========================

1 Geometry
==========

The top is 537.84 um wide and 254.34 um tall. The slices, 122.42 um by 97.20
um each, stand in two rows of four with 11.93 um channels between them and a
39.96 um spine between the rows. The outline was derived from the slice size
of the first placement and then grew with the slice. The table gives the
derivation and the size as built.

=================================  ============================  ========  =================
Item                               Derivation                    Planned   As built
=================================  ============================  ========  =================
slice, width x height              core + 2.16 um, + 4.32 um     120 x 92  122.42 x 97.20 um
width                              4 x slice + 3 x channel + 2   528 um    537.84 um
                                   x margin
height                             2 x margin + 2 x slice +      244 um    254.34 um
                                   spine
channel between slices             --                            12 um     11.93 um
centre channel, x                  between slices 1 and 2        246-258   262.82-274.75 um
spine, y                           between the rows              102-142   107.19-147.15 um
=================================  ============================  ========  =================

The south row stands as drawn and the north row is mirrored about the x
axis (MX), so every slice's pin edge faces the spine. The edge margins are
6.05 um at the west and east ends and 9.99 um at the south and north edges.

Every slice has its pins on the edge that faces the spine. The south and
north pin groups sit at the centres of the south and north edges, directly
below and above the centre channel of each row.

ASAP7 routes horizontally on M2, M4, M6 and M8 and vertically on M3, M5, M7
and M9. The top's vertical buses use M5 and M7, and its horizontal buses use
M4 and M6. The slice routes up to M6 and leaves M7 free, so top wires on M7
may pass over the slice edges beside a channel.

2 Stations
==========

Each bus has a register at each end of every long run. No bus passes
through a slice, so no slice carries a feedthrough.

=================  ==========================  =============================  ======
Bus                From                        To                             Stage
=================  ==========================  =============================  ======
local request      south pin register          spine station, spine centre    E1-E2
completion         south pin register          spine station, spine centre    E1-E2
remote request     north pin register          spine station, spine centre    E1-E2
probe response     north pin register          spine station, spine centre    E1-E2
to the slices      spine station               slice ingress queue            E2-E3
from the slices    slice output register       merge station, spine centre    E6-E7
decision           merge station               south pin register             E7-E8
probe, grant       merge station               north pin register             E7-E8
=================  ==========================  =============================  ======

The longest run is from the spine centre to the far pin group of an end
slice: about 200 um along the spine and 20 um into the slice's pin edge.
The runs between the pin registers and the spine centre are about 120 um
each, through the centre channel.

3 Wires and repeaters
=====================

A buffered wire on M4 to M7 is planned at 50 ps per 100 um at SS, with a
repeater every 60 to 80 um. The repeaters of the spine runs stand in the
spine. Those of the channel runs stand in the centre channel and the pin
strips, because the 12 um channel has room for one or two cell columns.

The widths that the top carries per slice and in all are listed below. The
slice port widths come from the slice message layouts.

==================  ===========  ===========  ======================
Bus                 Per slice    Shared       Layers
==================  ===========  ===========  ======================
local request       1 valid      40 data      M4, M6 (spine)
completion          1 valid      6 data       M4, M6 (spine)
remote request      1 valid      45 data      M4, M6 (spine)
probe response      1 valid      4 data       M4, M6 (spine)
decision            14           --           M4, M6 (spine)
probe               37           --           M4, M6 (spine)
grant               14           --           M4, M6 (spine)
credits, release    8            --           M4, M6 (spine)
control, status     5            --           M4, M6 (spine)
south channel       --           about 75     M5, M7 (centre channel)
north channel       --           about 110    M5, M7 (centre channel)
==================  ===========  ===========  ======================

Each half of the spine carries the shared buses once and the per-slice
wires of four slices, about 440 wires. The 40 um spine offers 830 tracks on
M4 and 620 on M6, so the spine is about 30% full. The 12 um channel offers
250 tracks on M5 and 187 on M7.

4 Slice port budgets
====================

The slice's port budgets follow from the runs above. They are the slice's
own constraints, counted from the mean clock arrival at the slice's
registers.

==================  ================  =============================================
Slice ports         Budget            Derivation
==================  ================  =============================================
inputs              400 ps            station clock-to-output 60 ps, 220 um of
                                      buffered wire 110 ps, margin 230 ps
outputs             450 ps            220 um of buffered wire 110 ps, merge
                                      arbitration and multiplexer 250 ps, setup
                                      and margin 90 ps
==================  ================  =============================================

At 1,111 ps, an input budget of 400 ps leaves the slice 711 ps from its pin
to its first register, and an output budget of 450 ps leaves 661 ps from its
output register to its pin. Every slice output is driven by a register, so
that run is only a clock-to-output and a buffer.

As built, the slice's constraints carry these budgets unchanged, and the
scan ports take 444 ps, 40% of the shift period. The routed slice meets
them with +30.7 ps of setup slack at SS (run r12). The top's side of each
budget is shown only by flat timing across both levels: on the routed top
over the routed slice (run r13) setup is met by +10.0 ps at SS, and hold
at FF misses by up to 4.6 ps on four paths from top registers into slices
1 and 5, whose clock arrives late from the west half of the top's tree.

The slice's ports as built are listed below by group, 188 signal pins in
all besides the clock and the supplies.

==================  ===================================================  ====
Group               Ports                                                Pins
==================  ===================================================  ====
local request       ``s_lreq_valid``, ``s_lreq_data``, credit            42
completion          ``s_bcmp_valid``, ``s_bcmp_data``, credit            8
decision            ``s_dec_valid``, ``s_dec_data``, credit              15
remote request      ``n_rreq_valid``, ``n_rreq_data``, credit            47
probe               ``n_snp_valid``, ``n_snp_data``, credit              38
probe response      ``n_prsp_valid``, ``n_prsp_data``, credit            6
grant               ``n_gnt_valid``, ``n_gnt_data``, credit, release     16
control, status     ``rst_n``, ``cfg_*``, ``stat_*``                     6
test                ``scan_en``, ``test_mode``, ``scan_in``,             10
                    ``scan_out``
==================  ===================================================  ====

5 Latency
=========

The unloaded local path has eight registers from pin to pin, against the
limit of 10 cycles. If placement needs a station on the spine for the end
slices, one more register on both the inbound and the outbound run brings
the path to 10 cycles, which the limit still allows.
