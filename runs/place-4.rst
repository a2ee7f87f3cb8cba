.. ============================================================================
.. place-4.rst : third round of stage-P timing work, not taken
.. ============================================================================

=====================================================
Run place-4: third round of timing work, not taken
=====================================================

1. Setup
========

Five placements at four or six threads started from the RTL of commit a373529
with one change each, in build folders of their own, with the flow settings
of that commit. Each change was compared cycle by cycle with the committed
RTL on random traffic (every port, every cycle, 100 runs of 40,000 cycles),
and the pick module alone against the pick rule on 400,000 random cases.
Slack is setup at SS in func with placement parasitics and ideal clocks.

2. Changes and results
======================

The table below gives the worst slack of each group in ps.

=========================================  =======  ======  =========  ========  ==========
Change                                     WNS      TNS     stage P    S product  bank write
                                                    (ns)                          data
=========================================  =======  ======  =========  ========  ==========
none (run place-3)                         -209     -17.9   -209       -130      -39
carry-save compare, S products split       -226     -10.5   -226       -78       -24
flipped path in the first compressor       -202     -29.1   -202       -90       -109
level, thermometer select, S target word
as above, one-hot pick in stage U          -221     -89.6   -162       -42       -221
as above, one-hot pick encoded in P        -221     -16.9   -221       -156      -95
sign of 65536 x prefix - sum - 1 from      -403     -60.9   -299       not read  not read
four carry-save rows
=========================================  =======  ======  =========  ========  ==========

Groups that no change touched moved by up to 60 ps from run to run, and in
the last run by up to 400 ps (the output-queue credits, from a tag macro
through the hit compare), with the global placer's routability loop taking
1,149 iterations against 525. No change gave a gain larger than that
variance. A delay target for the mapping (ABC map -D 700) was also tried at
synthesis and gave exactly the same netlist area (10,015.4 um2), because ABC
maps to the best reachable delay when the target is below it.

The worst path still runs from the registered eligibility through about 45
cells (the operand selects, the carry-save trees and the carry chains that
ABC builds for the compares) to the candidate registers.

3. Decision
===========

None of the changes was taken, so the RTL stays at commit a373529. The
target of -0.056 ns at placement is not met after three rounds of RTL work
and the mapping experiment. The best figure is -0.202 ns, and the limit is the
logic depth of stage P.
