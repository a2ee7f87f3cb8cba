.. ============================================================================
.. bench-2.rst : bench and mutants after the bench rework
.. ============================================================================

=================================================
Run bench-2: every bench run passes, mutants met
=================================================

1. Setup
========

``signoff run signoff/hoolock_pse.toml --only design,bench,mutants`` at four
threads on the RTL of commit a373529 with the testbench of commit 8060b57.

2. Cause and fix
================

The eight misses of run bench-1 were all in the testbench. Six picks differed
by one path because the bench model did not yet allow the weight lag of
specification section 3.6. The model now forms the pick with both weight
changes used, the later one skipped and both skipped, stops at a fill, and
follows the output only when it is one of these. The ID read of test=reset_ring
started as the node left reset, which section 4.1 lets pass untouched. Each
byte of such a frame is now judged as replaced, passed or dropped, and a
strict ID read follows it. The bench model also reset the ring node before its
two synchroniser stages had acted, and did not hold the head of the input
queue for one edge behind a fill.

The build took 1,924 s because Verilator inlined the test programs into one
coroutine. Test programs, ring frames and the long procedures now run in
processes of their own, and the build takes about 20 s.

3. Results
==========

.. code-block:: text

   PASS  design       14 of 14 items passed, 7 s
   PASS  bench        14 of 14 items passed, 39 s
   PASS  mutants      2 of 2 items passed, 235 s
   figures: bench_ops_per_kcycle=1000 bench_latency_checks=12
            bench_peak_inflight=184 bench_cycles=10454

The mutant draw caught 26 of 30 over all modules (the bar is 26) and 18 of 20
in control logic (the bar is 14). The survivors are listed below with what
was found about each. None has a better test yet.

=====================================  ==========================================
Survivor                               Finding
=====================================  ==========================================
reset value of the core's copy of      not visible at the ports, because the core
DEF_WINDOW (config_cdc)                uses no configuration before the first copy
fill candidates with one path          no operation can enter the slot behind a
inverted (state unit, two mutants)     fill, so U never selects these candidates;
                                       the logic is not reached
constant bit of the pLRU clear         not traced
reset value of ``last_valid``          not traced
request term of the snapshot sink's    shifts the capture of the counters by one
``pending``                            core cycle, which the synchroniser's own
                                       uncertainty hides at the ports
=====================================  ==========================================

A second invocation on the same commit with ``--only design,bench,coverage``
gave the coverage below. The uncovered lines and branches are in the ring
registers (two lines, four branches) and the arbiter (one branch).

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 56 s
   lines     99.699 % (at least 90), 663 of 665 covered
   branches  97.778 % (at least 90), 264 of 270 covered

4. Open
=======

Gatesim and the rest of sign-off were not run. The fill candidates
that no input reaches are logic that serves no function and are to be removed
from the RTL.
