.. ============================================================================
.. bench-3.rst : mutant survivors traced, with new directed steps
.. ============================================================================

=====================================================
Run bench-3: the mutant survivors traced to a cause
=====================================================

1. Setup
========

The runs were made at three threads on commit f1fc681, whose RTL is that of
commit a373529, with the testbench of this record and the mutant seed of the
configuration. The commands are given below.

.. code-block:: text

   signoff run signoff/hoolock_pse.toml --only lock,design,bench -j 3 --out build/signoff/bench
   signoff run signoff/hoolock_pse.toml --only lock,design,bench,mutants -j 3 --out build/signoff/mutants
   signoff run signoff/hoolock_pse.toml --only lock,design,bench,coverage -j 3 --out build/signoff/coverage

The mutant command was also run once on f1fc681 before the testbench changes,
and left the six survivors of run bench-2.

2. Cause
========

Each survivor was traced in the RTL and held against the specification. Five
of them change nothing that a legal input sequence can show at the ports. The
sixth moves a value by one core cycle where the specification leaves that
cycle free. None of them is an RTL fault.

Mutant 11 sets bit 7 of the reset value of the core's copy of DEF_WINDOW, so
the copy resets to 136 in place of 8. The arbiter issues no operation from the
input queue or the scanner before the core is running, running follows
cfg_loaded, and the take that sets cfg_loaded loads all six fields on the same
edge. Catalog writes can enter during the table clear, but they use no default.
Section 4.4 of the specification states that these reset values are not used
before the first copy, so the value is never seen.

Mutants 24 and 28 change the fill candidates with path 4 and path 2 inverted
(``g_fill_pick``). U takes such a candidate only when P held the fill record of
its row two ahead and U holds a record of the same row that changed
eligibility one ahead. That operation would have to sit in the slot right
behind the fill. Every issue of the arbiter (queue, catalog write and scanner)
is qualified by ``fill_hold``, so that slot is always empty and its record has
``last_valid`` low. Section 6 gives the same rule: the operation behind a fill
is at least two cycles behind it. Only the base fill candidate can be chosen,
and the eight inverted ones serve no function.

Mutant 25 sets bit 2 of the pLRU reset value. The tree gives the victim only
when all four ways of a set are valid. After a core reset the table clear
leaves every way invalid, and a miss fills the lowest invalid way, so a set
reaches four valid ways only through fills of ways 0, 1, 2 and 3 in that order.
These fills write every tree bit (bit 1 at way 1, bit 2 at ways 2 and 3, bit 0
at way 3) before the tree is read. The reset value of the pLRU bits, and so the
clear of section 3.2, cannot be seen at the ports.

Mutant 94 resets ``last_valid`` to 1. The record is then valid only in the first
cycle after the synchronised reset ends, because the next edge loads
``write_any``, which is low while ``u_valid`` is. No operation can be in S, P
or U in that cycle, since nothing is issued during the reset.

Mutant 100 inverts the request term of the snapshot sink's ``pending``. The
held counters are then loaded in every idle cycle and stop on the edge where
the synchronised request rises, one core cycle earlier than in the RTL.
Section 4.4 gives no cycle for the capture, and it cannot give an exact one,
because the request comes from an unrelated clock through a two-stage
synchroniser whose resolution moves the capture by one core cycle in silicon.
A test would need the capture stated as a window of two core edges after the
ring edge that raises the request, and the cycle in which each counter counts
an operation. A steady stream of selections would then fix the captured value.

3. New tests
============

Two directed steps were added to existing runs, so the bench keeps its ten
runs. They are listed below.

===========================  ================  =================================
Step                         Runs              Checks
===========================  ================  =================================
first accesses after an      test=reset_core   a selection and a feedback
idle core reset                                accepted on the first ready edge;
                                               with DEF_WINDOW 2 in the ring,
                                               16 of 18 selections of the new
                                               row find a path; misses in one
                                               set fill ways 0 to 3, then the
                                               victims are ways 0, 2, 1 and 3
operations behind a fill     test=random,      48 fresh rows at DEF_WINDOW 1
                             seeds 1 to 3      and 2, each followed by
                                               feedback (acknowledge, ECN or
                                               loss) and a selection in the
                                               first free slots, in both
                                               orders, against the bench model
===========================  ================  =================================

The explicit checks of the first step were seen to fail once, with a wrong
victim order and a wrong path count given as the expected values.

.. code-block:: text

   BENCH FAIL at 22598.619 ns, core cycle 20322, ring cycle 5649: miss 5 after the reset filled way 2, expected way 1
   BENCH FAIL at 22598.619 ns, core cycle 20322, ring cycle 5649: miss 6 after the reset filled way 1, expected way 2
   BENCH FAIL: 3 errors

Both steps passed in test=random and test=reset_core with seeds 11 to 30
as well.

4. Results
==========

Every run passes with no mutant on. The bench and mutant checks gave the
lines below.

.. code-block:: text

   PASS  design       14 of 14 items passed, 12 s
   PASS  bench        14 of 14 items passed, 55 s
   PASS  mutants      2 of 2 items passed, 340 s
   all      86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
   control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)
   PASS  coverage     3 of 3 items passed, 76 s
   figures: bench_ops_per_kcycle=1000 bench_latency_checks=12
            bench_peak_inflight=196 bench_cycles=10454

The ten runs take 3.4 s of simulation together (3.1 s before), against
40 s. Line and branch coverage are unchanged at 99.699% and 97.778%. The
survivors before and after are compared below.

==========  ============================  =====================================
Mutant      Run bench-2                   This run
==========  ============================  =====================================
11          survived, not visible         survived, never used before the
                                          first copy (section 4.4)
24, 28      survived, not reached         survived, the slot behind a fill is
                                          always empty
25          survived, not traced          survived, every tree bit is written
                                          before the tree is read
94          survived, not traced          survived, valid only in a cycle
                                          with the pipeline empty
100         survived, hidden by the       survived, capture cycle left free
            synchroniser                  by section 4.4
==========  ============================  =====================================

The caught counts are unchanged at 26 of 30 and 18 of 20, because no survivor
can be caught by a port check that the specification supports.

5. Open
=======

The eight inverted fill candidates are logic that no input reaches and are to
be removed at the next change of the RTL. Mutant 100 stays until the
specification fixes the capture cycle of a snapshot. Gatesim and the rest of
sign-off were not run.
