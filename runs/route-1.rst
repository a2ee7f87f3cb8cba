.. ============================================================================
.. route-1.rst : first routed block and first full sign-off run
.. ============================================================================

=========================================================
Run route-1: clock trees, routing, GDS and full sign-off
=========================================================

1. Setup
========

The run continued from the placed database of run place-3 (RTL of commit
a373529, built by ``make flow-ci`` from a clean folder) with the clock-tree,
routing and finish settings and hooks of commit 4d07eab. Clock tree and
global route ran at eight threads, detailed routing, finish and GDS at
fourteen. ``signoff run signoff/hoolock_pse.toml -j 14 --record`` then read
the finished block, and ``make checks`` ran the project's own checks on it.
``make signoff`` itself, which rebuilds from a clean checkout, was not run.
The clock-tree and global-route hooks were edited after those two stages had
run (their last edits were made at 06:06 and 06:55, the stages ran from 05:26
to 06:06), so the committed versions of ``clock_detach.tcl``,
``clock_macros.tcl``, ``cts_repair.tcl`` and ``route_layers.tcl`` are not
exactly the ones that built this database and have not run yet.

2. Stages
=========

The table below gives each stage's figures from the flow's logs and reports.

=================  ====================================================  ========
Stage              Figures                                               Time
=================  ====================================================  ========
clock tree         setup WNS -0.302 ns before repair, -0.227 ns after;   712 s
                   hold -0.064 ns before, +0.012 ns after, with 7,430
                   hold buffers, mostly on scan inputs
global route       0 overflow after four extra iterations; setup WNS     1,111 s
                   -0.256 ns, TNS -33.1 ns, hold -0.009 ns at FF
detailed route     18,213 violations after the first pass, 2,955,        4,970 s
                   2,083, 43, 3, then 0; 24.0 GB peak
finish and GDS     70,008 cells, 8,294.2 um2                             340 s
=================  ====================================================  ========

The SRAM clock taps lead the registers' mean arrival by 21 to 59 ps at SS and
by 11 to 37 ps at FF (flow report ``macro_clock_offset.rpt``). With the
extracted parasitics, 806 of the 934 SRAM inputs have a hold check at FF, none
fails, and the worst is +0.1 ps at ``g_bank[7].u_bank.u_macro/wdata_in[0]``
(``make flow-clocks-final``, report ``6_clocks.rpt``). The 128 pins without a
check are the catalog's write data, which the held entry of the catalog
crossing drives, and whose hold the constraints leave out. The report script
first counted them as missing and failed. It now takes a pin without a hold
check as a crossing end only when its setup path starts in the other clock,
and fails on any other such pin or on a hold miss. On this database it counts
128 crossing ends and passes. Its failure on a bad input has not been shown
since that change.
Of the 70,008 cells, 19,260 are repair buffers, most of them for hold on the
scan inputs, so the block is 40% above the estimate of 50,000 cells.

3. Sign-off
===========

The sign-off command passed 24 checks and failed 4, in 14 minutes.

.. code-block:: text

   PASS  placement, grid, size, structure, design, bench, macros, coverage,
         equiv, crossings, parasitics, corners, lvs, gatesim, power,
         exceptions, constrained, sdc, rtl, drc, mutants, routing, goals, lock
   FAIL  electrical   fail port_buffers: 5 ports meet logic with no buffer or
                      pad between: scan_out[1], scan_out[2], scan_out[3],
                      scan_out[5], scan_out[6]
   FAIL  slack        fail setup/func/SS: -0.24652 ns (at least 0) ...
                      458 of 13826 endpoints miss, by 27.35 ns in all
                      fail hold/shift/TT: -0.000545 ns, scan_en to ...SE
                      fail hold/shift/FF: -0.004581 ns, scan_en to ...SE
   FAIL  clocks       fail slew/func/TT: 132.36 ps (at most 60),
                      u_core.u_state_unit.last_word[33]$_DFF_P_/CLK;
                      14 of 6428 pins over (shift alike)
   FAIL  ir           fail drop/VDD: 3.4504 % (at most 2), 24.2 mV at
                      u_core.u_tag_unit.g_way[1].u_tag.u_macro (5.2, 95.04)
                      fail drop/VSS: 3.1051 % (at most 2), 21.7 mV
   N/A   frozen, antenna, rebuilt, levels, faults, record

The main figures are given below. Power and the macro figures rest on the
SRAMs' typical-only views and the specification's macro powers, so they are
estimates.

=================================  ==========================================
Figure                             Value
=================================  ==========================================
Setup slack, func                  -0.247 ns at SS, +0.115 ns at TT,
                                   +0.244 ns at FF
Hold slack, func                   +0.028 ns at SS, +0.019 ns at TT,
                                   +0.00006 ns at FF
Hold slack, shift                  +0.003 ns at SS, -0.0005 ns at TT,
                                   -0.0046 ns at FF
Clock latency, skew, port skew     0.360 ns, 0.076 ns, 0.044 ns (core_clk, SS)
Clock-pin slew, worst at TT        132 ps
Power with the workload            81.3 mW (macros 76.7 mW)
Static IR drop                     3.45% VDD, 3.11% VSS
Wire length, vias                  383,707 um, 654,464
Router violations, DRC markers     0, 0 (34,844 stock markers not judged)
Placed cells, cell area            70,008, 8,294.2 um2
Utilization, macros and cells      62.8% of the core
=================================  ==========================================

The project's own checks all passed on the final database: nine chains pass
the scan-shift pattern at their recorded lengths and polarities, no control
output is unknown after the resets, SLVT is 22.39% of 70,008 cells, and the
floorplan check passes every rule.

4. Open
=======

Each miss is listed in ``signoff/pending`` with its figure. The setup miss
at SS is the stage-P depth of runs place-3 and place-4. The shift hold misses
come from repairing hold with scan_en free in func timing only, and the ECO
stage, which was written but not run here, is to repair them. The scan_out
ports lack a buffer because the chains are stitched after the flow buffers
its ports. The clock-pin slews over 60 ps are not yet traced to their branch,
and the IR drop peaks at the tag macros on the west edge, away from the
block's M9 pins. The hand-off views and the ECO stage were not run.
