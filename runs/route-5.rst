.. ============================================================================
.. route-5.rst : make signoff with the stage-U skew of run skew-2
.. ============================================================================

==========================================================
Run route-5: make signoff with more useful skew in stage U
==========================================================

1. Setup
========

The run is ``make signoff THREADS=12`` in a fresh clone whose build folder
held synthesis and floorplan of run route-4, whose inputs no later commit
changed. Placement, the clock tree, routing and finish were built at commit
0d76804 (nine delay buffers, two more at the candidate-valid and update
registers, the last-row gate moved, the new stitch). The ECO stage was run
three times, each time with the fix for the failure before it applied to
0d76804 (commits b6a13c4 and d44a6b4, whose flow files with 0d76804 equal
those of commit 4ae76ee). None of the three reached sign-off.

2. Stages
=========

The figures below come from the flow's logs and reports.

=================  ====================================================  ===========
Stage              Figures                                               Time
=================  ====================================================  ===========
placement          10 scan links into a later clock buffered; chains     4 min
                   of 702 or 703 flops and 798 on ring_clk
clock tree         setup WNS -0.268 ns before repair, -0.039 ns after;   9 min
                   hold -0.207 ns before, -0.010 ns after
global route       0 overflow; setup WNS -0.059 ns after the setup       8 min 38 s
                   repair, -0.094 ns after hold repair and legalisation
                   (TNS -1.81 ns), hold +0.010 ns
detailed route     1 violation left after 57 passes; 25.1 GB peak        45 min 27 s
finish and GDS     setup WNS -0.130 ns at the slow corner (TNS           about 3 min
                   -2.19 ns), hold +0.004 ns at the fast corner
ECO                stopped three times, see below                        about 6, 28
                                                                         and 52 min
=================  ====================================================  ===========

3. ECO stage
============

The table below gives each attempt.

========  ==========================  ==================================================
Attempt   Commit applied              Result
========  ==========================  ==================================================
1         0d76804                     segmentation fault in ``repair_timing -setup`` at
                                      its first move, a buffer removal
2         b6a13c4                     setup repair ran its 100 moves: -94.4 ps to -47.9 ps
                                      with global-route parasitics (TNS -1.81 ns to
                                      -0.91 ns, 68 to 33 endpoints); hold repair to
                                      +15.0 ps; 4 far-sink clock buffers; 146 cells
                                      added, 15 resized, 1,135 swapped in threshold
                                      voltage, 403 nets to route again; detailed routing
                                      stopped in its third pass with DRT-1231 at
                                      ``u_core.u_tag_unit.op_cookie[8]/SI``
3         d44a6b4                     the same repair; the retry removed the wires of
                                      that pin's net (``_02174_``) and routed again, and
                                      the second routing stopped in its third pass with
                                      DRT-1231 at ``u_core.u_counters.g_counter[4]``
                                      ``.value[10]/SI``
========  ==========================  ==================================================

Both pins are scan inputs of flops that the ECO did not touch. Commit
03a0ecd lets the stage clear and route again up to three times; no run has
yet carried it through.

4. Open
=======

The run gave no sign-off figures. The setup with global-route parasitics
after the ECO's repair (-47.9 ps) is the flow's own figure and is not
signed off. The port skew of the new stitch, which keeps every chain's head
and tail outside the delayed branch, has not been measured by the sign-off
command either. The sign-off figures of the README stay those of run
route-4 until the ECO of this database runs through.
