.. ============================================================================
.. place-1.rst : first placement of the full design
.. ============================================================================

==============================================
Run place-1: first placement of the full design
==============================================

1. Setup
========

The full RTL (13 macros, ``PATHS`` = 8) was synthesised with Yosys through the
slang front end (-noabc, LVT, RVT and SLVT), floorplanned from the netlist
after the scan-flop swap, and placed with timing-driven global placement at
four threads. The RTL and flow are those of commit 318dc0c.

2. Results
==========

The figures below come from the flow's own reports of this run.

==================================  ==============================
Figure                              Value
==================================  ==============================
Synthesised cells                   39,756 (6,303 flops, 46 ICGs)
Die                                 173.664 x 108.540 um (1.6:1)
Core                                169.344 x 104.220 um
Starting utilization after swap     54.16%
Placed cells                        44,964 (6,081.8 um2)
Vt mix (cells)                      LVT 33.3%, RVT 55.9%, SLVT 10.8%
Scan chains                         0 to 7: 686 or 687, 8: 798
Setup WNS / TNS, SS, func           -0.970 ns / -251.1 ns
Setup WNS, ring_clk                 +1.420 ns
Hold WNS before the clock tree      -0.008 ns (scan_in[3] to SI)
==================================  ==============================

The flow's gates (no unconstrained endpoint, every SDC query matched, legal
macros, every supply pin connected) passed in both modes, and the floorplan
check passed every rule. ``signoff run --early`` on the placed database ended
in SIGNOFF PARTIAL.

3. Diagnosis
============

The worst path runs from the word written one cycle before
(``last_word[19]``) through the merge in stage P, the eligibility compare and
the nine candidate picks to ``u_candidate_path``. It has 2.02 ns of logic at
SS against 1.05 ns allowed:

.. code-block:: text

   Startpoint: u_core.u_state_unit.last_word[19]$_DFF_P_
   Endpoint: u_core.u_state_unit.u_candidate_path[5][0]$_SDFF_PN0_
   ...                         2020.2   data arrival time
                               1049.9   data required time
                               -970.4   slack (VIOLATED)

The failing endpoints fall into these groups (worst slack, failing bits):
stage P candidates (-0.970, 36), the product of the word merged in P, which
waits for U's new weight (-0.858, 24), counters fed from U (-0.628, 32), the
bank write data of stage U (-0.613, 456), the U loop's own registers
(-0.583, 191), and stage A's tag addresses, scanner and credits (-0.25 to
-0.03).

4. Fix
======

Stage P is rebuilt with parallel masked carry-save sums for each candidate,
the row compares of P and U move one stage earlier, and a pick no longer waits
for the new weight of the operations one and two ahead (specification,
section 3.6). Counter increments are registered before the add.
