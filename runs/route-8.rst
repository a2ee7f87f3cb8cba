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

4. Kit-update ECO: swaps judged on the extraction
=================================================

Two causes lay behind the route-7 miss of 8.8 ps, both measured on that
block.

* The repair judges each move with placement estimates for every net of the
  cells that it changes. Estimated everywhere, the placement reads the data
  paths of the 2,000 worst endpoints 29.5 ps slower than the kit-start
  extraction on average, but on long nets it gives about a tenth less
  capacitance than the extraction (``net14004``: 14.1 against 17.2 fF), and
  the mix that a repair leaves read optimistic: the second pass ended at
  +11.0 ps estimated and -1.0 ps on the extraction.
* kit-route routes each changed net again as a whole. The 39-sink net of
  ``place14042`` came back 20 ps slower to the AND3 on the worst path
  (AND3 delay 69.8 ps on kit-start's extraction, 89.7 ps routed), which took
  the block from -1.0 to -8.8 ps.

A threshold-voltage swap keeps a cell's layout and its wires, so an
extraction stays exact for it. ``eco/kit_vt_swap.tcl`` reads an extraction,
takes the worst path of each endpoint below 5 ps of setup slack, and moves
the combinational cells between its startpoint and endpoint to the fastest
flavour that the update allows, except a cell with less than 15 ps of hold
slack at its output; it repeats until no endpoint is below 5 ps or nothing
is left to swap (commit ad22592). It runs after the repair's passes on
kit-start's extraction, and in the new stage kit-swap on the routed block's
own extraction. On the routed kit block of run route-7, kit-swap's 124 swaps
in two rounds took setup at SS from -8.76 to +5.14 ps with hold unchanged,
and the sign-off command then found nothing failing but the pending row.

``make kit-eco KIT_ECO_THREADS=8`` ran on the route-8 frozen block at commit
b354cc1 in 51 minutes (kit-route 34 minutes, 19.0 GB peak).

.. code-block:: text

   kit-start, updated kit                         setup -29.2 ps, hold +3.7 ps, TNS -0.453 ns
   Clock leaf clknet_3_6__leaf_u_core.u_state_unit.r_clk: 62.1 ps at TT, BUFx8 to BUFx10
   repair_design: 10 buffers in 6 nets
   first setup pass: 607 cells resized (573 in threshold voltage)
   After the first pass, extracted again          setup -8.9 ps
   second setup pass: 194 cells resized (191 in threshold voltage), 3 buffers
   Swap round 1: -1.48 ps on the extraction, 17 endpoints below 5 ps, 47 cells to swap
   Swap round 2: +0.55 ps on the extraction, 3 endpoints below 5 ps, 0 cells to swap
   hold: 6 buffers
   Kit ECO: 23 cells added, 34 resized, 802 swapped in threshold voltage, 125 nets to route again
   kit-route: 1,010, 171, 162, 6, 0 router violations
   kit-swap, routed block extracted               setup -7.99 ps
   Swap round 1: -7.99 ps, 10 endpoints below 5 ps, 63 cells to swap
   Swap round 2: +1.90 ps, 3 endpoints below 5 ps, 22 cells to swap
   Swap round 3: +5.17 ps, 0 endpoints below 5 ps
   flow's final report                            setup +5.2 ps, hold +8.1 ps

Routing the changed nets cost 8.5 ps again, which kit-swap recovered with
85 swaps and no routing.

5. Kit-update block: sign-off
=============================

The sign-off run (``signoff run signoff/hoolock_pse_eco.toml --record -j 8``
at commit 7239a9f) passed every check. Its only failure was the pending
setup row of run route-7, under which nothing failed any more, and which was
then removed; ``signoff/pending`` went with it at commit 64f454c.

.. code-block:: text

   PASS  slack        setup/func/SS: 0.005173 ns, last_valid/QN to p_neg[171]/D
                      hold/func/FF: 0.008079 ns, r_row[2]/QN to g_bank[4] raddr_in[2]
   PASS  frozen       9 of 9 items passed
   PASS  rtl          7 of 7 items passed
   fail pending/setup/func/SS: nothing fails under the pending row hoolock_pse_eco:slack:setup/func/SS: remove the row

``make kit-eco-checks`` passed (no banned cell among 124,289 instances, 13
macros and 112,012 supply wires and vias as frozen, SLVT 22.21% of 53,404
cells), and so did ``make checks`` on the kit-update database. The hand-off
views of both blocks were written and checked (``make handoff``), and the
kit-update block's abstract equals the frozen block's.

=====================================  ==================  ==================
Figure                                 Frozen block        Kit-update block
=====================================  ==================  ==================
setup WNS at SS, func                  +0.0088 ns          +0.0052 ns
setup WNS at TT and FF                 +0.191, +0.283 ns   +0.198, +0.275 ns
hold WNS at FF, both modes             +0.0035 ns          +0.0081 ns
hold WNS at SS and TT                  +0.031, +0.016 ns   +0.025, +0.021 ns
port skew, core_clk, SS TT FF          0.031, 0.022,       0.031, 0.022,
                                       0.018 ns            0.018 ns
clock-pin slew at TT                   57.7 ps             52.3 ps
data slew at SS                        252 ps              255 ps
IR drop VDD, VSS                       1.30%, 1.60%        1.30%, 1.60%
placed cells, cell area                53,381, 6,987.8     53,404, 6,991.8 um2
SLVT share                             20.57%              22.21%
power, workload at TT                  81.2 mW             81.3 mW
=====================================  ==================  ==================

6. Release runs
===============

``signoff run --release`` ran on both levels after the records, in the
clean checkout of the run. The frozen level ran at commit 7239a9f, once its
pending rows were gone, and again at commit 64f454c, and the kit-update
level at commit 64f454c, once ``signoff/pending`` was gone. Commit 64f454c
is release 1.0; the commits after it change documents and the flow's
clock report only.

.. code-block:: text

   SIGNOFF PASS hoolock_pse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hoolock_pse_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each run compared the lock (``PASS lock``) and its figures with
``runs/signoff.csv`` (``PASS record``).

``make signoff THREADS=8`` then ran in a fresh clone of commit e422aa2
(documents only after 64f454c), with the run's stamped stages copied in: it
found every stage of both levels current by content, wrote the clock report
and the hand-off views of both blocks, and ran the sign-off command on both
levels and the project's checks on both databases, in 35 minutes.

.. code-block:: text

   Stage synth ... eco: inputs unchanged; Stage kit-start ... kit-final: inputs unchanged
   SIGNOFF PASS hoolock_pse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   checks: all passed
   SIGNOFF PASS hoolock_pse_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   kit-eco-checks: all passed
   checks: all passed

7. Open
=======

No check of the sign-off command fails on either level. The notes of the
runs stand: one compare point of the rtl check rests on 20,000 random
cycles; power and IR drop are estimates on typical-only macro views; the
frozen ECO stage's detailed router ends with 354 violations of its own rules
after its DRT-1231 retry, which the sign-off routing check and deck do not
find. Neither level was rebuilt from synthesis in this run: the stages up
to finish are run route-7's, reused by their content stamps, and
``make signoff`` rebuilt nothing because every stage's inputs were
unchanged.

The flow's own clock report (``make flow-clocks-final``) timed the path from
``sel_ready`` to the enable of ``u_core.u_output_queue.g_entry[13]``'s clock
gate at -10.4 ps at SS, as in run route-7, where the sign-off command reads
+21.4 ps. The constraints name the register nearest each clock's mean
arrival as the reference of the port budgets, and the report read them
before the extraction, so it took another register. Read after the
extraction (``flow/report_clocks.tcl``, commit 63f067a), the report
gives setup +8.8 ps and hold +3.5 ps, the sign-off command's figures, and
the same SRAM clock offsets and SRAM input hold as before. The ECO stage and
the kit-update ECO scripts also read the constraints before their
extraction, so their repairs judge port paths against a reference that can
differ from the sign-off command's; both levels pass sign-off, and the
scripts are left as they are, since a change would redo both ECOs.
