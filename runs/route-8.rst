.. ============================================================================
.. route-8.rst : far-sink clock buffers by slew, and kit-update swaps judged on extraction
.. ============================================================================

==========================================================================
Run route-8: far-sink clock buffers by slew, swaps judged on extraction
==========================================================================

1. Setup
========

Run route-7 left one miss on each level: hold at FF on the frozen block
(-3.8 ps at the ring's symbol registers) and setup at SS on the kit-update
block (-8.8 ps at stage-S products). This run fixes both at their causes
and changes nothing before the ECO stage: the stages up to finish are those
of run route-7 (commit 0be8cf7, eight threads), whose stamps matched by
content in a fresh clone.

The frozen block's ECO stage ran at commit 9a95188 with eight threads in a
fresh clone (68 minutes, 23.1 GB peak in the router). The kit-update ECO ran
at commit b354cc1 with eight threads on that database. The sign-off runs
are named in sections 3 and 5.

2. Frozen block: far-sink clock buffers by slew
===============================================

The ECO stage gave every register farther than 55 um from its leaf clock
buffer a buffer of its own. The ring's symbol registers stood 110 um from
theirs, but the leaf's long wire ran on M6 and their clock pins saw 47.6 ps
of slew at TT, well inside the 60 ps limit. The buffer's new input wire was
routed on M4, and their clock arrived 50 ps later at FF (64 ps through the
buffer and its input wire), which broke input hold from ``ring_in_data[2]``
and ``[3]`` by 3.8 ps. A probe of the finish stage's extraction at TT listed
every register clock pin by slew and distance:

.. code-block:: text

   slew 93.9 ps  dist 133.5 um  u_ring_reset.meta
   slew 68.2 ps  dist  60.9 um  u_core.u_state_unit.s_row[1]   (s_row[0..6], s_ahead alike)
   slew 64.6 ps  dist  53.2 um  u_core.u_state_unit.s_fill_u   (under 55 um, not buffered before)
   slew 63.7 ps  dist  51.7 um  u_core.u_state_unit.s_fill_q   (under 55 um, not buffered before)
   slew 63.4 ps  dist  83.5 um  u_core.u_state_unit.r_fb_kind[0]
   slew 52.5 ps  dist  58.9 um  u_core.u_state_unit.r_row[1]   (r_row[0,1,4,5,6] alike, buffered before)
   slew 47.6 ps  dist 110.8 um  u_ring.u_node.symbol[3]        (and symbol[2], buffered before)
   slew 36.2 ps  dist  58.1 um  u_core.u_state_unit.p_path[1]  (buffered before)

Distance was the wrong measure. The stage now times the typical corner as
well and buffers the registers whose clock pin reads above 57 ps at TT
(commit 9a95188): three buffers (the stage-S group, the ring reset
synchroniser and ``r_fb_kind[0]``) in place of six.

.. code-block:: text

   Before the ECO                                 setup +4.8 ps, hold -1.0 ps
   Far clock sinks: 3 buffers added
   repair_design: 7 buffers in 5 nets (5 slew violations)
   After the first pass, extracted again          setup +9.2 ps
   hold: 273 buffers (327 endpoints)
   After the repair, with estimates               setup +12.8 ps, hold +15.0 ps
   ECO: 284 cells added, 2 resized, 36 swapped in threshold voltage, 570 nets to route again
   detailed route: 1,444, 366, then DRT-1231 on q_sum_high[96]/SI; retry 1,798, 720, 707, 357, 354 ... 354

As in run route-7 the router stopped once on the same scan input without
access points (DRT-1231), and the retry ended with 354 violations of its own
rules, which the sign-off routing check and deck do not find. The flow's
final report read setup +8.8 ps at SS and hold +3.5 ps.

3. Frozen block: sign-off
=========================

The sign-off run (``signoff run signoff/hoolock_pse.toml --record -j 6`` at
commit b354cc1, which changes the kit-update scripts and documents only)
passed every check. Its only failures were the two pending rows of the
route-7 hold miss, under which nothing failed any more, and which were then
removed.

.. code-block:: text

   PASS  slack        setup/func/SS: 0.008796 ns, s_fill_q/QN to p_neg[196]/D
                      hold/func/FF and hold/shift/FF: 0.003498 ns, u_update[28]/QN to r_fb_kind[0]/SI
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 1 of 22232 compare points rest on 20000 random cycles (u_core.u_state_unit.q_sum_high[143])
   fail pending/hold/func/FF: nothing fails under the pending row hoolock_pse:slack:hold/func/FF: remove the row
   fail pending/hold/shift/FF: nothing fails under the pending row hoolock_pse:slack:hold/shift/FF: remove the row

=====================================  ==================  ==================
Figure                                 Run route-7 (ECO)   Run route-8 (ECO)
=====================================  ==================  ==================
setup WNS at SS, func                  +0.0120 ns          +0.0088 ns
setup WNS at TT and FF                 +0.190, +0.283 ns   +0.191, +0.283 ns
hold WNS at FF, both modes             -0.0038 ns          +0.0035 ns
hold WNS at SS and TT                  +0.031, +0.012 ns   +0.031, +0.016 ns
port skew, core_clk, SS TT FF          0.031, 0.022,       0.031, 0.022,
                                       0.017 ns            0.018 ns
clock-pin slew at TT                   57.7 ps             57.7 ps
data slew                              252 ps at SS        252 ps at SS
IR drop VDD, VSS                       1.30%, 1.60%        1.30%, 1.60%
cell area                              6,988.1 um2         6,987.8 um2
wire length                            345,745 um          345,730 um
power, workload at TT                  81.2 mW             81.2 mW
rtl check                              passes              passes
=====================================  ==================  ==================

The worst hold path now ends at the scan input of ``r_fb_kind[0]``, one of
the registers behind a far-sink buffer, at +3.5 ps. The bench, coverage,
mutants and gate-level simulation passed in the same run.
