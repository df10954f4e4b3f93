.. ============================================================================
.. r25_sram_clock_gates.rst : slice with its SRAM clocks gated
.. ============================================================================

=======================================
r25: slice with its SRAM clocks gated
=======================================

The power breakdown of base build r23 (``make power_breakdown`` on the
slice's sign-off run) put 18.27 mW of the slice's 20.46 mW in its five
SRAMs: 5.5 mW of fixed estimate and 12.77 mW from the macros' Liberty
views. Each macro drew 2.42 mW of internal power, nearly all of it from
the 1.345 pJ that its view charges on each edge at ``clk``, which saw
every clock cycle. Its ``ce_in`` was high in about a quarter of the
workload's cycles, and a macro keeps its read data while ``ce_in`` is
low.

The fix, at commit a385c96, gates each SRAM's clock with its own enable
through ``sf_clock_gate`` in the SRAM wrapper, with the test enable on
``scan_en``. The slice's clock-tree stage cuts the five gates from the
root before the tree is built, places each beside its SRAM's tap buffer,
and feeds the five from the branch buffer that fed the taps before::

    SRAM clock branch from delaynet_5_clk, +10.2 ps from the register mean of 253.8 ps

The slice was built from the RTL to GDS at ``THREADS=6`` in its own
build folder and judged by a whole sign-off run.

1 Results
=========

The table compares the slice of r23 with this one. Sign-off figures are
the sign-off command's own.

==================================  ==============  ==============
Figure                              r23             r25
==================================  ==============  ==============
power_mw                            20.462          11.206
SRAMs, Liberty part                 12.771 mW       3.641 mW
SRAMs, fixed estimate               5.500 mW        5.500 mW
Clock network                       1.174 mW        1.045 mW
Sequential, combinational           0.527, 0.491    0.526, 0.494
cell_area_um2                       3,196.3         3,178.3
Synthesized cells                   14,837          14,723
Setup (SS), hold (FF)               +30.7, +11.4    +72.9, +12.2
Clock latency, skew (sign-off)      237, 31 ps      232, 39 ps
die_area_um2                        11,899          11,876
==================================  ==============  ==============

Each SRAM now draws 0.71 to 0.75 mW from its view. The bench, coverage
and mutant checks passed on the new RTL with the locked testbench (bench
15 of 15, mutants 2 of 2), as did equivalence, the RTL check, gate-level
simulation, DRC, LVS and IR drop. The run failed one check, ``record``,
because power and setup moved by more than 2% from the figures that
``runs/signoff.csv`` holds from release 1.1.

Setup rose by 42 ps because the SRAM pins are now clocked 10 ps after the
register mean instead of 3.5 ps before it, and the paths into the SRAMs
gained that time.

2 Faults found
==============

- The slice's floorplan sized the core from the synthesized cell area,
  so the smaller netlist gave a smaller outline (die 122.526 x 96.930 um,
  11,876 um2) than the one fixed at RTL freeze (122.418 x 97.200 um). The
  goal on ``die_area_um2`` still passed, but the outline must not change.
  The floorplan stage now uses the frozen core of 2,227 sites by 344 rows.
- A ``make top`` in the same folder at the default ``THREADS=8`` began to
  build the slice again from its floorplan, because the thread count is
  part of each stage's key. It was stopped before it reached the final
  stage, whose files the sign-off run had read.

3 Not run
=========

The top was not built on this slice, so the block's power and the flat
clock and timing with the SRAM gates were not measured. At the top each
slice counts with its own run's power, so the block is expected near
r23's top cells plus 8 x 11.21 mW, an estimate until the top is built.
The scan shift and reset checks were not run on this slice.
