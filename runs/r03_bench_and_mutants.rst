.. ============================================================================
.. r03_bench_and_mutants.rst : testbench and mutants on the full RTL
.. ============================================================================

==================================
Run r03: testbench and mutants
==================================

The top testbench ran through the sign-off command's design and bench
checks on ``signoff/sf_top.toml``, all twelve runs on the full RTL with
eight slices and 40 memory models.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 11 s
   PASS  bench        16 of 16 items passed, 71 s
   figures: bench_decision_latency_cycles=8 bench_local_requests_per_cycle=1
            bench_remote_requests_per_cycle=1

The mutant check then caught 20 of 30 mutants drawn over all modules, below
the bar of 26, and passed the control-logic draw.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 538 s
         fail all: 66.667 % (at least 85), 20 of 30 caught (1 others proved equivalent)

The survivors point at cases that no run reaches: a probe entry reused after
a cancel, more than four probe responses waiting in one slice, a high
tracker entry of one slice, grant credits held across a core reset, a
parity error in one particular way, one stuck macro address bit, and two
reads of a new region in consecutive cycles. Each gets a directed case in
the bench. The item stays in ``signoff/pending`` with its figure until the
check passes.
