.. ============================================================================
.. bench-1.rst : first sign-off bench run on the full RTL
.. ============================================================================

==============================================
Run bench-1: first bench run on the full RTL
==============================================

1. Setup
========

``signoff run signoff/hoolock_pse.toml --only lock,design,bench`` at four
threads on commit b429139, the RTL of a373529 with the testbench added.

2. Results
==========

The lock and design checks passed. The bench check passed 6 of its 14 items.
Building the bench took 1,924 s, almost all of it in one C++ file, because
Verilator inlines the bench's tasks into one coroutine of about 200,000 lines.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 18 s
   FAIL  bench        6 of 14 items passed, 1924 s
   figures: bench_workload_start_ns=8855.4 bench_workload_end_ns=9967.4
            bench_ops_per_kcycle=1000 bench_cycles=9483

The runs test=workload and test=reset_both passed. The sustained workload
accepted 1,000 operations in 1,000 cycles with both inputs valid and the output
ready. The other eight runs missed, seven of them on a pick and one on a
register read after a ring reset. Each is listed in ``signoff/pending`` with
its first failure.

3. Diagnosis
============

The one pick miss traced so far (run test=random, seed 1, before the second
round of timing fixes) was a selection that skipped the weight change of the
operation two ahead on its row, which section 3.6 of the specification allows
and the bench model does not yet. The other misses have not been traced. Two
more steps are needed: the bench model must accept every pick that section
3.6 allows, and the bench's test programs must be split so that its build
takes minutes, not half an hour.
