.. ============================================================================
.. place-3.rst : placement after two rounds of RTL timing fixes
.. ============================================================================

===================================================
Run place-3: placement after the stage-P rework
===================================================

1. Setup
========

Commit a373529 holds two rounds of RTL changes made for the paths of
place-1 and place-2, and the delay mapping of place-2. The run used
``make flow-ci`` from a clean build folder at eight threads.

2. Changes
==========

Stage P forms the nine candidate sums with carry-save trees from eligibility
registered in S, and adds the merged path's change as a late correction. A fill
two ahead is picked by a count compare, since every weight is then the default.
P no longer waits for U's new weight (specification, section 3.6). U keeps
only the candidate select, the word select and one update. Counter events are
registered before the add. In stage A each queue entry keeps its set index, and
the scanner and credit counter decide a cycle ahead. The second round was
compared cycle by cycle with the first on random traffic and gave the same
outputs apart from the later start of a new PROBE_GAP, which the ports cannot
see.

3. Results
==========

The figures below come from this run's reports.

=================================  =============================
Figure                             Value
=================================  =============================
Synthesised area with macros       10,015.4 um2
Die / core                         182.736 x 114.210 / 178.416 x 109.890 um
Starting utilization after swap    54.10%
Placed cells                       59,790 (6,428 flops), 7,409.7 um2
Vt mix                             LVT 32.1%, RVT 50.4%, SLVT 17.5%
Scan chains                        0 to 7: 702 or 703, 8: 798
Setup WNS / TNS, SS, func          -0.209 ns / -17.9 ns
Setup WNS, ring_clk                +1.389 ns
Hold WNS before the clock tree     -0.010 ns
signoff run --early                SIGNOFF PARTIAL, 5 checks passed
=================================  =============================

The worst path still starts at ``p_eligible`` and ends in the stage-P
candidates. The groups that remain over budget are stage P (-0.21 ns), the
S-stage products (-0.16 ns), the U update (-0.05 ns) and the bank write data
(-0.02 ns), as the second round's own placement of nearly the same RTL
reported them.

4. Open
=======

The target of -0.056 ns at placement is not met. The next steps are a faster
adder map for the stage-P threshold sums, which the delay mapping builds as
long carry chains, and a register between the two rows of the S-stage
multiplier.
