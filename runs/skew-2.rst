.. ============================================================================
.. skew-2.rst : more clock delay in stage U
.. ============================================================================

==========================================================
Run skew-2: more useful skew in stage U
==========================================================

1. Setup
========

The trials below followed run route-4, whose setup at SS missed by 0.106 ns
and whose port skew failed at six scan chain ends in the delayed U-stage row
branch. Every trial used the scan stitch that keeps each chain's head and
tail outside that branch (specification, section 9.3). Three were full
``make signoff`` runs at twelve threads in fresh clones (commits 7d0109a,
0d76804 and 06c1081), and the others redid the clock tree stage, and in two
cases global routing, on the placement of a full run (``do-cts`` and
``do-5_1_grt`` with the settings on the command line, two threads).
Figures are the flow's own at SS in func: after the tree's repair with
placement parasitics, and after the repair at global routing with
global-route parasitics.

2. Trials
=========

The table below gives the worst setup and hold slack of each trial. "Delay"
is the number of BUFx4 behind the U-stage row gate, "sinks" the further
buffers on the clock pins of the candidate-valid (cv) and update (upd)
registers, and "move" the last-row gate moved to the tap of the stage-P gate.
The trials "move" and "move and sinks" used the placement of the run at
7d0109a, the two "sinks" trials that of the run at 0d76804.

=======================  ======  ===========  =====  ============  ============  =================
Trial                    Delay   Sinks        Move   Tree setup    Tree hold     Global route
=======================  ======  ===========  =====  ============  ============  =================
route-4 (for reference)  5       none         no     -92.7 ps      +14.7 ps      -114 ps
9, ends outside          9       none         no     -60.9 ps      -21.9 ps      -214.7 ps, stopped
move                     9       none         yes    -56.7 ps      -22.0 ps      not run
move and sinks           9       cv 2, upd 2  yes    -30.4 ps      -26.8 ps      not run
full run at 0d76804      9       cv 2, upd 2  yes    -39.3 ps      -9.9 ps       -94.4 ps
sinks cv only            9       cv 2         yes    -35.6 ps      +0.1 ps       -318.9 ps
sinks cv 2, upd 1        9       cv 2, upd 1  yes    -47.4 ps      -1.2 ps       not read
full run at 06c1081      5       none         no     -100.7 ps     +14.6 ps      -125.4 ps
=======================  ======  ===========  =====  ============  ============  =================

The first full run (commit 7d0109a, nine buffers, chain ends outside the
branch) reached global routing with -214.7 ps at ``u_update[49]``. Hold
repair had padded the scan link from ``p_word[4][34]`` into the delayed
branch with 14 buffers on the register's output net, in front of its
functional load as well, and the U-stage update path behind that load
carried them. Each scan input that enters a later clock now gets a BUFx2 of
its own at the stitch, so that the pads stay on the link (commit 0d76804).

3. Global routing
=================

On the placement, with ideal wires, the extra delay helps: the tree-stage
setup went from -60.9 ps to -30.4 ps. After global routing much of it is
lost. In the full run at commit 0d76804 setup was -58.8 ps after the repair
at global routing and -94.4 ps after the hold repair and legalisation that
follow it, and -130.2 ps once routed and extracted (TNS -2.19 ns against
-3.9 ns for run route-4 at the same point). The five worst endpoints were
update bits 44 to 49, each behind a stage-P word register whose output
carried a chain of about ten hold buffers. The same register bit reaches the
delayed U-stage word register through a mux (a short path that needs about
190 ps of delay at FF) and the update bits through an adder (a long path at
SS), and hold repair pads the shared output net. Global-route parasitics
read such padded nets much slower than the placement estimate (+84 ps with
placement parasitics against -318.9 ps after global routing on one path of
the trial "sinks cv only").

The ECO stage recovers most of it. Its setup repair on the routed block of
commit 0d76804 took setup with global-route parasitics from -94.4 ps to
-47.9 ps in 100 moves (TNS -1.81 ns to -0.91 ns), mostly by resizing along
the update paths. Run route-5 carries that block through the ECO and
sign-off.

4. Five buffers with the new stitch
===================================

For comparison, the same placement flow with five delay buffers, no further
delays and no gate move (commit 06c1081, the settings of run route-4 with
the new stitch) was run at twelve threads from placement: -100.7 ps after
the tree, -125.4 ps after global routing, -126.8 ps routed and -130.0 ps
after the ECO's setup repair with global-route parasitics. It is no better
than run route-4, so the placement of the new stitch does not explain the
gain of run route-5. Its ECO was paused in detailed routing to give the
memory to the ECO of run route-5, and the kernel's out-of-memory killer then
ended it, so this run reached no sign-off.

5. ECO failures
===============

Two tool failures stopped the ECO stage of commit 0d76804 and were fixed in
its script:

=============================  ====================================  =================================
Failure                        Where                                 Fix
=============================  ====================================  =================================
segmentation fault             ``repair_timing -setup``, first move  ``-skip_buffer_removal``; a
                               (a buffer removal), reproduced in a   session with it ran the 100
                               session of its own                    moves (commit b6a13c4)
DRT-1231 (pin without access)  ``detailed_route``, after about 15    the named pins' nets lose their
                               minutes, on ``op_cookie[8]/SI`` of    wires and the routing runs again
                               an untouched flop                     (commit d44a6b4)
=============================  ====================================  =================================

6. Decision
===========

Nine delay buffers, two more at the candidate-valid and update registers and
the move of the last-row gate are taken (commit 0d76804), with the stitch
that keeps chain ends outside the delayed branch and buffers each entry into
a later clock.
