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
reads of a new region in consecutive cycles. Each got a directed case in
the bench, written to cover its whole class (every tracker entry of every
slice, every way's parity, every macro address bit) rather than the one
instance drawn. The check was then run again on both levels.

.. code-block:: text

   sf_top    FAIL  mutants  2 of 3 items passed, 414 s
             fail pending/*: nothing fails under the pending row sf_top:mutants
   sf_slice  PASS  mutants  2 of 2 items passed, 212 s

=========  ==================  ==================
Level      Before (all)        After (all)
=========  ==================  ==================
sf_top     20 of 30            28 of 30
sf_slice   not run             passed
=========  ==================  ==================

The top's only failure after the change was the pending row itself, which
was then removed. Two survivors remain at the top: the reset of the grant
pin credit counter held inactive, and the test-mode reset bypass of the
ring reset synchronizer held on. The second changes nothing that a
functional run can see, because in functional use the bypass only releases
the ring reset two ring cycles earlier, and the node waits 16 cycles before
its first credit in either case.
