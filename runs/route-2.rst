.. ============================================================================
.. route-2.rst : make signoff from a clean checkout, with the ECO stage
.. ============================================================================

==========================================================
Run route-2: make signoff from a clean checkout
==========================================================

1. Setup
========

The run is ``make signoff`` in a fresh clone of the repository with an empty
build folder. The first invocation, on commit b0713e0 at twelve threads, built
synthesis, floorplan, placement and the clock tree, and was stopped during
detailed routing once the scan-flop sizing below was found. The second
invocation, on commit da7c933 at fourteen threads, kept synthesis, floorplan
and placement, whose content stamps matched, and redid every stage from the
clock tree on. Commits b79108c and da7c933 change no input of the first three
stages, so the result equals one run of da7c933 from a clean checkout.

2. Changes from run route-1
===========================

Each miss of run route-1 was traced to its cause and fixed in the flow. The
RTL is unchanged (commit a373529).

==========================  ===============================  =================================
Miss in run route-1         Cause                            Fix
==========================  ===============================  =================================
scan_out 1, 2, 3, 5 and 6   the flow removes the port        the chain stitch puts a new
meet logic directly         buffers of the tied outputs      BUFx2 beside each such port
                            before placement, and the
                            stitch wired the last flop
                            straight to the port
hold from scan_en to SE     the functional constraints       scan_en gets a minimum input
in shift, -4.6 ps at FF     hold scan_en at 0, and the       delay of 0 at both clocks in
                            flow had freed it without an     the repairs, so hold repair
                            input delay, so those paths      covers it
                            were never timed
slew of 132 ps at 14        the tree builder left the leaf   a leaf buffer more than 15 um
clock pins                  buffer of a gated branch         from the box around its
                            (last_clk) 34.6 um from its 13   registers is moved into them
                            registers                        (9 leaves moved in this run)
IR drop 3.45% VDD,          the nearest VDD strap on M9      M7 to M9 straps in VDD and VSS
3.11% VSS at the west       was 18 um from the tag macros,   pairs every 10.8 um, VDD first
tag macros                  and the M8 straps carried the    at 5.4 um, over the tag macros
                            current sideways
==========================  ===============================  =================================

The new grid was first judged on the route-1 database by rebuilding its
straps and repeating the sign-off command's own drop analysis with the same
instance powers. The figures are below.

========================================  ==========  ==========
Upper straps                              VDD drop    VSS drop
========================================  ==========  ==========
pairs every 21.6 um (route-1)             3.45%       3.11%
every 10.8 um, VSS halfway                2.65%       1.30%
every 10.8 um, VDD first                  1.30%       2.68%
every 10.8 um, VDD and VSS side by side   1.30%       1.60%
========================================  ==========  ==========

The setup misses at SS start at SDFHx1 flops in stage P, which drive about
8 fF in 107 ps. The synthesis don't-use list must hold every scan flop back
so that synthesis maps plain flops for the swap, and it also kept the
repairs from sizing the swapped flops. With SDFH cells free for the repair
after the tree, the same placement of run route-1 gave the results below.

==========================================  ============  ============
Repair after the tree, route-1 placement    SDFH barred   SDFH free
==========================================  ============  ============
worst setup slack at SS                     -229 ps       -204 ps
violating endpoints                         282           244
their total                                 -20.8 ns      -13.2 ns
==========================================  ============  ============

The ECO stage now routes the block globally before its repair, because a
routed database keeps no global routes and the repair stopped with RSZ-0074
on the first net that it changed. Its database is the one that is signed off.

3. Stages
=========

The figures below come from the flow's logs and reports of the second
invocation.

=================  ====================================================  ===========
Stage              Figures                                               Time
=================  ====================================================  ===========
clock tree         9 leaf buffers moved to their registers; setup WNS    13 min 42 s
                   -0.309 ns before repair, -0.222 ns after; hold
                   -0.053 ns before, +0.015 ns after (7,232 hold
                   buffers)
global route       0 overflow; setup WNS -0.232 ns, TNS -15.8 ns, hold   18 min 31 s
                   +0.015 ns
detailed route     18,016 violations after the first pass, 2,937 after   95 min 54 s
                   the second, 1,995 after the third, then 8 and 0;
                   25.0 GB peak
finish and GDS     setup WNS -0.230 ns at the slow corner, hold          about 7 min
                   +0.008 ns at the fast corner
ECO                repair on global-route parasitics: 118 cells added,   not finished
                   1,726 resized, 4,286 nets to route again; its
                   detailed routing was still running when this record
                   was made
=================  ====================================================  ===========

The first invocation took 16 minutes from synthesis through placement. Its
detailed routing was run on the earlier clock tree and was stopped.

4. Sign-off
===========

The sign-off command was run on the finished block before the ECO stage,
with ``signoff run signoff/hoolock_pse.toml -D layout=base -j 3``, because
the ECO stage had not finished. It passed 24 checks and failed 4, in 53
minutes at three threads beside the ECO stage.

.. code-block:: text

   FAIL  electrical   fail slew/func/SS: 34 pins over; worst place22207/A 0.3533 ns (at most 0.32)
                      fail pending/port_buffers: nothing fails under the pending row
   FAIL  slack        fail setup/func/SS: -0.23035 ns (at least 0), u_core.u_state_unit.last_valid$_SDFF_PP0_/QN
                      to u_core.u_state_unit.u_candidate_valid[0]$_DFF_P_/D; 238 of 13826 endpoints miss, by 13.36 ns
                      fail pending/hold/shift/TT, pending/hold/shift/FF: nothing fails under the pending row
   OPEN  clocks       fail slew/func/TT: 127.72 ps (at most 60), u_ring_reset.meta$_DFF_P_/CLK; 2 of 6428 pins over
   FAIL  ir           fail pending/drop/VDD, pending/drop/VSS: nothing fails under the pending row
   FAIL  record       fail bench_peak_inflight: 196, recorded as 184
   SIGNOFF FAIL hoolock_pse (not signed off): 24 passed; failed: ir, slack, electrical, record; open: clocks

Four of the failures are rows of the pending list under which nothing fails
any more, so the route-1 misses of shift hold, port buffers and IR drop are
gone. The pending list was brought up to date, and the bench figures were
recorded again (``--only lock,design,bench --record``), because the new
directed steps raise the peak in-flight count from 184 to 196. The changed
checks were then run again on the same layout with ``--only
lock,ir,slack,electrical,clocks,record -j 6``, and every remaining failure
stands on the pending list.

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 372 s
   OPEN  slack        35 of 36 items passed, 373 s
   PASS  ir           2 of 2 items passed, 630 s
   OPEN  clocks       14 of 16 items passed, 791 s
   PASS  record       4 of 4 items passed, 0 s

The main figures are given below. Power and the macro figures rest on the
SRAMs' typical-only views and the specification's macro powers, so they are
estimates.

=================================  ==========================================
Figure                             Value
=================================  ==========================================
Setup slack, func                  -0.230 ns at SS, +0.096 ns at TT,
                                   +0.256 ns at FF
Hold slack, func and shift         +0.031 ns at SS, +0.018 ns at TT,
                                   +0.0077 ns at FF
Clock latency, skew, port skew     0.356 ns, 0.093 ns, 0.058 ns (core_clk, SS)
Clock-pin slew, worst at TT        127.7 ps
Power with the workload            81.3 mW (macros 76.7 mW)
Static IR drop                     1.30% VDD, 1.60% VSS
Wire length, vias                  382,053 um, 651,108
Router violations, DRC markers     0, 0 (44,236 stock markers not judged;
                                   the deck ran on 46 of 228 windows)
Placed cells, cell area            69,511, 8,256.3 um2
Utilization, macros and cells      62.6% of the core
=================================  ==========================================

The project's own checks (``make checks`` with the finished block before the
ECO) all passed: the nine chains pass the scan-shift pattern and hold their
bits at every recorded position, no control output is unknown after the
resets, SLVT is 22.15% of 69,511 cells, and the floorplan check passes every
rule.

5. Open
=======

``make signoff`` has not finished in this run: its ECO stage was still
routing, and the clock report, hand-off views, sign-off run and project
checks that follow it in the target have not run on the ECO database. The
ECO stage as scripted changes more than the last violations call for (1,726
resized cells for a setup miss it cannot close), so its detailed routing
takes most of an hour. It is to be held to hold repair, the slew repair
below and a small setup budget.

The setup miss at SS remains in stage P. At synthesis, with no wires and
ideal clocks, the worst candidate path meets the period with 93 ps to spare.
Placement adds buffering of the high-fanout eligibility and last-row selects
and wire along the row of state banks, and the tree adds 56 ps of skew
between the gated branch that launches the worst path (p_clk, 24 ps after
the mean) and the one that captures it (u_clk, 32 ps before).

The data slew misses lie on one net in the output queue where an INVx8 drives
50 loads over 40 um. The repair after global route judged it on global-route
parasitics, and the ECO stage repairs timing only, so repair_design is to be
added there. The two clock pins over 60 ps are the ring reset synchroniser at
the west edge, which the tree builder put on a ring_clk leaf whose other
registers stand 135 um away. The leaf move takes only buffers that stand
outside their registers' box, so such a far sink is to be split off onto a
buffer of its own.
