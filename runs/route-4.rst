.. ============================================================================
.. route-4.rst : make signoff with useful skew and a working ECO stage
.. ============================================================================

==========================================================
Run route-4: make signoff with useful skew and the ECO
==========================================================

1. Setup
========

The run is ``make signoff THREADS=12`` in a fresh clone with an empty build
folder, on a new machine. Synthesis, floorplan and placement come from the
first invocation (run route-3, commit 9d6f509), whose content stamps every
later commit kept. The clock tree, routing and finish were built at commit
0164e78, which adds the delay of the U-stage row clock (run skew-1). The ECO
stage stopped four times on tool errors, each fixed in the script and the
stage run again by its content stamp (section 3). The last invocation, at
commit f172678, ran the ECO stage, the clock report, the hand-off views, the
sign-off command and the project's own checks. No input of synthesis,
floorplan or placement changed between 9d6f509 and f172678, so the result
equals one run of f172678 from a clean checkout.

2. Stages
=========

The figures below come from the flow's logs and reports.

=================  ====================================================  ===========
Stage              Figures                                               Time
=================  ====================================================  ===========
synthesis to       51,531 cells synthesised                              6 min
placement
clock tree         9 leaf buffers moved, five delay buffers behind the   8 min 10 s
                   U-stage row gate; setup WNS -0.230 ns before repair,
                   -0.093 ns after; hold -0.166 ns before, +0.015 ns
                   after (4,842 hold buffers)
global route       0 overflow; 12 slew misses repaired with the 20%      8 min 52 s
                   margin; setup WNS -0.114 ns, TNS -3.91 ns, hold
                   +0.014 ns
detailed route     18,852 violations after the first pass, then 3,007,   41 min 3 s
                   2,133, 52, 15, 15, 1, 1 and 0; 23.5 GB peak
finish and GDS     setup WNS -0.108 ns at the slow corner, hold          about 4 min
                   +0.007 ns at the fast corner
ECO                see below                                             about 35 min
=================  ====================================================  ===========

3. ECO stage
============

The ECO stage failed four times before it ran through. Each failure and its
fix is below.

==========================  =====================================  ==================================
Failure                     Cause                                  Fix
==========================  =====================================  ==================================
RSZ-0074 in slew repair     the far-sink buffers were inserted     global route first, every netlist
                            before the block was routed            change after it
                            globally, and the router then routed
                            only their two nets
SIGFPE in insert_buffer     with global-route parasitics the       the far-sink buffers are made by
                            command checks the new buffer's        database edits (dbInst_create,
                            place with the detailed placer         connect)
                            (legalCellPos), which crashed there
EST-0104 in slew repair     the estimator stops on the new nets    the far-sink buffers are added
                            until they are routed                  after the repair
1,035 threshold-voltage     each swap changed the master name in   swaps between ASAP7 threshold
swaps routed again          the net signature, so about 4,000      voltages keep the cell locked and
                            nets were to be routed again           its wires; 329 nets were routed
==========================  =====================================  ==================================

The first complete ECO (commit 554043e, reach 80 um) added 104 cells (91
hold buffers, 11 setup buffers, 2 far-sink clock buffers), resized 12 cells,
swapped 1,033 in threshold voltage and routed 329 nets again, in 27 minutes
of detailed routing (0 violations, 25.3 GB peak). Its sign-off passed the
data slew, which the 20% margin of the repair after global routing had
fixed, and the two ring_clk pins of run route-2. It found three clock pins
at 57 to 60 um from their leaf buffers over the 60 ps limit (65.2 ps at
``s_fill_window[5]``), so the reach was lowered to 55 um (commit f172678),
which buffers those three as well.

4. Sign-off
===========

``make signoff`` ran the sign-off command on the ECO database with twelve
threads (8 minutes), with the pending list brought up to date first (commit
c51ab92). Every check passes or is open on the pending list, except
``record``, whose cell area and setup figures had moved from run route-1.

.. code-block:: text

   OPEN  slack        fail setup/func/SS: -0.10634 ns (at least 0), u_core.u_state_unit.p_eligible[5]$_DFF_P_/QN
                      to u_core.u_state_unit.u_candidate_valid[2]$_DFF_P_/D; 38 of 13826 endpoints miss, by 3.054 ns in all
   OPEN  clocks       fail port_skew/func/SS/core_clk: 0.09542 ns (at most 0.05555), u_core.u_state_unit.u_word[4][30]$_DFF_P_/CLK
                      at 0.4695, mean 0.3741; 9 of 592 port registers over
                      fail port_skew/func/TT/core_clk: 0.070761 ns (at most 0.05555), ...; 5 of 592 port registers over
   FAIL  record       fail cell_area_um2: 8483.8, recorded as 8294.2 (within 166)
                      fail setup_slack_ns: -0.10634, recorded as -0.24652 (within 0.0222)
   SIGNOFF FAIL hoolock_pse (not signed off): 26 passed; failed: record; open: slack, clocks

The figures were then recorded again with ``signoff run
signoff/hoolock_pse.toml --record -j 8`` on the same layout, a full run of
its own:

.. code-block:: text

   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN hoolock_pse (not signed off): 26 passed; open: slack, clocks; not applicable: frozen,
                antenna, rebuilt, levels, faults, record

With the pending list and figures of commit 7cee77d, ``--only
lock,design,bench,slack,clocks,electrical,record`` on the same layout gives
electrical and record PASS and slack and clocks OPEN. The project's
own checks passed on the ECO database: scan shift through all nine chains,
the four-state reset simulation, SLVT 22.57% of 72,635 cells and the
floorplan check.

=====================================  ==================  ==================
Figure                                 Run route-2 (base)  Run route-4 (ECO)
=====================================  ==================  ==================
setup WNS at SS, func                  -0.230 ns           -0.106 ns
failing endpoints, their total         238, -13.36 ns      38, -3.05 ns
setup WNS at TT and FF                 +0.096, +0.256 ns   +0.160, +0.244 ns
hold WNS at FF, both modes             +0.0077 ns          +0.0056 ns
clock-pin slew at TT                   127.7 ps (2 over)   59.6 ps (0 over)
data slew                              361 ps (34 over)    318 ps at FF (0 over)
port skew, core_clk, SS                within the bound    0.095 ns (9 over)
IR drop VDD, VSS                       1.30%, 1.60%        1.30%, 1.60%
placed cells, cell area                69,511, 8,256.3     72,635, 8,483.8 um2
utilisation                            62.6%               63.8%
wire length                            382,053 um          388,416 um
power, workload at TT                  81.3 mW             81.5 mW
=====================================  ==================  ==================

The clock report of ``make signoff`` on the ECO database (extracted
parasitics) gives the SRAM clock pins and hold at every SRAM input:

.. code-block:: text

   Offset at slow: -71.4 to -9.1 ps, mean -32.8 ps
   Offset at fast: -43.2 to -0.8 ps, mean -17.0 ps
   Hold at fast on SRAM inputs: 806 of 934 pins timed, 0 failing, worst 9.3 ps at u_core.u_state_unit.g_bank[1].u_bank.u_macro/raddr_in[5]
   SRAM inputs that end a crossing, without a hold check: 128
   SRAM inputs with no hold check and no crossing: 0

5. Open
=======

Setup at SS misses by 0.106 ns at 38 endpoints: 36 U-stage candidate
registers, one bank write pin and one U-stage update register, launched from
the stage-P eligibility registers (36), a stage-P path register and a
last-row register. The useful skew that brought it
from -0.230 ns also put six scan chain ends in the delayed branch, which
miss the port-skew bound in func. Both wait for the stitch that keeps chain
ends out of that branch, which also lets the branch take more delay (run
skew-1). The clock-pin slew passes by 0.4 ps (``s_row[3]``, 53 um from its
leaf buffer), and the data slew by 2 ps at FF. The ECO stage still routes in
27 minutes, most of it the router's first pass over the whole block.
