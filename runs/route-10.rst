.. ============================================================================
.. route-10.rst : release 1.1 candidate, rebuilt from synthesis; both levels signed off
.. ============================================================================

==========================================================================
Run route-10: rebuilt from synthesis, frozen level signed off
==========================================================================

1. Setup
========

This was to be the release run of release 1.1. ``make signoff THREADS=8``
ran in a fresh clone of commit dbd8578 with an empty build folder, so every
stage was built from the sources: synthesis, floorplan, placement, tree,
routing, finish and the ECO stage of the frozen block, its clock report and
hand-off views (3 h 7 min from the start), then the kit-update ECO, whose
kit-route took three attempts and ended with 880 violations of its own
rules (section 5). While the run went on, the frozen block was signed off
from the same build in a second checkout of the same commit (section 6),
and the project's checks ran on it from the main checkout. The run went on
through kit-final and the kit block's hand-off views, and was stopped when
its own sign-off of the frozen level began, 5 h 19 min from its start, so
that the kit level could be signed off within the session from the second
checkout (section 5). The target's own sign-off of both levels and its
project checks on the kit database did not run; ``make kit-eco-checks``
ran from the second checkout.

Commit dbd8578 adds two changes to the flow of run route-9: the scan stitch
gives each scan input port a buffer of its own, and the ECO stage's routing
session routes the whole block again from the global route's guides
(sections 3 and 4). The later commits change a fault case of the floorplan
check, which the stitch's new buffer had made inapplicable, and documents.
The router of the ECO stage ran beside a development probe of the same
script (section 4), and kit-route beside a probe for about an hour (section 5),
eight threads each, so their times are longer than alone.

2. Clock tree as built
======================

The tree is built as in run route-9 (synchroniser stages placed beside each
other, ``-clustering_unbalance_ratio 0.9``, the leaf move to the point of
least farthest distance). A probe of the finish stage's extraction at TT,
before the ECO stage, listed every register and clock-gate clock pin with
its slew and its distance from its leaf buffer:

.. code-block:: text

   Pin                                  Route-8 (release 1.0)   Route-10 (release 1.1)
   u_ring_reset.meta                    93.9 ps, 133.5 um       under 44.5 ps
   u_core.u_state_unit.s_row[1]         68.2 ps,  60.9 um       40.9 ps, 32.9 um
   u_core.u_state_unit.r_fb_kind[0]     63.4 ps,  83.5 um       under 44.5 ps
   worst register clock pin             93.9 ps                 44.9 ps (r_path[1], 14.8 um)
   worst clock pin                      93.9 ps                 54.3 ps (u_s_gate clock gate, 19.6 um)
   farthest register from its leaf      133.5 um                35.8 um (s_alloc)

No clock pin was over the ECO stage's 57 ps trigger, and its far-sink step
added no buffer ("Far clock sinks: 0 buffers added"), against three in
release 1.0. The worst pins are the three stage clock gates on the root
leaf of core_clk.

3. Scan input ports
===================

The flow buffers the ports at the start of global placement, before the
stitch, when the scan inputs have no load yet, so they stayed bare, and in
run route-9 ``scan_in[0]`` reached the scan input of ``q_sum_high[10]``
directly, which the sign-off command's port-buffer item failed. The stitch
now gives each scan input without a buffer one of its own beside the port
(``scan_in_buffer_0`` to ``_8``, BUFx2). In this run every port passed that
item (section 6).

4. ECO routing
==============

Runs route-6 to route-9 routed only the nets that the ECO had changed,
inside the routed block. The router stopped on pins without access points
(DRT-1231) on untouched flops, needed a retry that stripped those nets, and
ended with 482, 352, 354 and 1,159 violations of its own rules, mostly
spacing between the supply rails and clock nets that the ECO had not
changed (in run route-9, 97 of the tree's 113 nets with the non-default
rule were among the nets named). Two attempts did not avoid it: the new
cells' placement (run route-8: no new cell within 9.8 um of the stopping
pin) and a routing session of its own (run route-9).

The third attempt routes the ECO's block again as the route stage does:
``flow/eco_route.tcl`` removes the wires of every signal and clock net,
runs global routing on the whole block and detailed routing from those
guides. Tried first on run route-9's ECO database (commit dbd8578, eight
threads, beside this run's route stage), it removed the wires of 53,490
nets and ended with no violation and no stop, in 75 minutes under the load
of the other router:

.. code-block:: text

   route-9 ECO database, routed again    15,569, 2,451, 1,598, 38, 7, 7, 0 violations

In this run:

.. code-block:: text

   Before the ECO (finish stage)          setup +3.1 ps, hold +5.8 ps (SS, extraction)
   Far clock sinks                        0 buffers added
   After the repair                       setup +12.8 ps, hold +15.0 ps (estimates for the changed nets)
   ECO                                    188 cells added, 0 resized, 30 swapped in threshold voltage, 368 nets changed
   routing, wires of 53,554 nets removed  15,792, 2,458, 1,757, 60, 8, 8, 0 violations (67 minutes, 19.5 GB)
   DRT-1231 retries                       none
   flow's final report                    setup +13.6 ps, hold +7.7 ps

================================  ==========================  ==========================
ECO stage's detailed route        Release 1.0 (route-8)       Release 1.1 (route-10)
================================  ==========================  ==========================
nets routed                       570 changed nets            every net (53,554)
stops on pins without access      1 (retry)                   0
violations at the end             354: 303 metal spacing,     0
                                  30 shorts, 7 EOL keep-out,
                                  7 cut spacing, 6 recheck,
                                  1 EOL spacing
================================  ==========================  ==========================

Routing every net again moves the routed wires of nets that the ECO did not
change, so the extraction after it differs from the one that the repair
read: hold at FF fell from +15.0 ps (estimated) to +7.7 ps (the flow's final
report) and setup rose from +12.8 to +13.6 ps. The retry stays in the script
as a guard and was not taken.

5. Kit-update ECO
=================

kit-start and kit-repair ran with the constraints read after the
extraction (commit f98c63a):

.. code-block:: text

   kit-start, updated kit                  setup -11.3 ps, hold +8.5 ps (release 1.0: -29.2, +3.7)
   after the first pass, extracted again   setup -1.4 ps
   swap round 1                            +6.99 ps on the extraction, 0 endpoints below 5 ps, 0 cells to swap
   after the repair, with estimates        setup +7.0 ps, hold +15.0 ps
   Kit ECO                                 84 cells added, 19 resized, 85 swapped in threshold voltage, 216 nets to route again

kit-route still routes only the changed nets inside the routed block, as
the ECO stage did before this run, and it met the same failure:

.. code-block:: text

   attempt 1    337, 569 violations, then DRT-1231 on u_core.u_state_unit.q_cat[19]/SE
   attempt 2    1,524, 873, then DRT-1231 on u_core.u_input_queue.g_entry[3].value[5]/D
   attempt 3    1,835, 1,184, 1,187, ... 880 at its 64th and last pass

Both pins belong to flops that the ECO did not touch. Release 1.0's
kit-route, on another block, had ended clean; in this run it behaves as the
ECO stage did in run route-9, whose fourth attempt stayed at 1,159
violations from its 6th to its 64th pass. The run went on with the 880
violations in the routed kit block. kit-swap read the routed kit block's
extraction at setup +7.9 ps at SS and hold +4.2 ps, with no endpoint below
its 5 ps trigger, and swapped nothing. kit-final's report read the same.

``signoff run signoff/hoolock_pse_eco.toml -j 14`` on the run's build (second
clone of dbd8578, not recorded):

.. code-block:: text

   SIGNOFF PASS hoolock_pse_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   setup at SS +0.007897 ns (TT +0.179, FF +0.257), hold at FF +0.004206 ns (TT +0.014, SS +0.025)
   clock-pin slew at TT 42.1 ps; port skew core_clk 0.037, 0.026, 0.019 ns; data slew at SS 254 ps
   IR drop 1.30% VDD, 1.60% VSS; power 81.3 mW; 53,586 placed cells, 7,020.1 um2
   frozen 9 of 9; routing: 0 violations, 0 shorts, 0 opens of 54,070 nets; drc and lvs pass
   record: 32 of 32 figures within 2% of release 1.0's kit rows

   make kit-eco-checks: no banned cell among 124,406 instances, 13 macros and
   112,012 supply wires and vias as frozen, SLVT 21.01% of 53,586 cells

So the kit-update ECO with the constraints read after its extraction
closes timing on a block rebuilt from synthesis, which run route-9 had left
open. The sign-off routing check and deck do not find the 880 violations
that kit-route's router reports. The fix is the one that closed the ECO stage: route the
kit block again from the global route's guides. A probe of that change on this
run's kit-repair database (53,790 nets' wires removed) reached 15,701 and
2,494 violations in its first two passes and was stopped after 63 minutes,
beside the release run's kit-route, to leave that router the machine; it is
not committed, and it has not been tried to the end.

6. Sign-off of the frozen block
===============================

.. image:: route-10_hoolock_pse_routed.png
   :alt: Routed frozen block of run route-10 after its ECO stage

``signoff run signoff/hoolock_pse.toml --record -j 6`` ran on the run's
build in a second clone of commit dbd8578, after the frozen block's
hand-off views were written, and renewed the frozen block's rows of
``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS hoolock_pse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   setup at SS +0.013616 ns (TT +0.191, FF +0.267), q_sum_low_row0[5] to u_candidate_valid[1]
   hold at FF +0.007692 ns (TT +0.017, SS +0.023), g_entry[0].value[56] to last_word[36]/SI
   clock-pin slew at TT 40.9 ps, 0 of 6,825 pins over
   port skew, core_clk: 0.036, 0.025, 0.019 ns at SS, TT, FF; ring_clk 0.026 ns at SS
   data slew at SS 274 ps, port_buffers: 0 ports meet logic with no buffer or pad
   IR drop 1.30% VDD, 1.60% VSS; power 81.3 mW at TT (macros 76.7 mW, estimate)
   routing: 0 violations, 0 shorts, 0 opens of 53,986 signal nets; drc and lvs pass
   53,502 placed cells, 7,012.1 um2; 19 exceptions, 8,855 of 37,359 endpoints
   bench 14 of 14, coverage 99.72% / 97.92%, mutants 29 of 30 and 18 of 20, gatesim 20 of 20
   rtl 7 of 7 (one compare point on 20,000 random cycles)

``make exception-counts`` on the same block gave the specification's
table exactly (19 exceptions, 8,855 of 37,359 endpoints). The project's
checks on the frozen database (``make checks``, from the main checkout):

.. code-block:: text

   scan_shift: all passed (9 chains, 752 to 798 elements, each shifts and holds its bits)
   reset_x: all passed (both resets, outputs known and idle after release)
   vt_share: SLVT 20.90% of 53,502 cells, limit 32%
   check_floorplan: all passed (outline, macros, halos, taps, pin order, layers, 9 chains)
   checks: all passed

The flow's clock report on the final layout (``make flow-clocks-final``)
gave setup +13.6 ps and hold +7.7 ps, the sign-off command's figures, every
SRAM clock within 59 ps ahead of and 2 ps behind the mean register arrival,
and hold at FF on every timed SRAM input, at worst 15.6 ps. The hand-off
views passed their check; the integration notes take their figures.

7. Open
=======

Release 1.1 is not declared. Both levels of this run give SIGNOFF PASS,
but the kit-update block, the one that the chip takes, carries 880
violations of the detailed router's own rules, where release 1.0's had
none, and ``make signoff`` itself did not run to its end.

* kit-route of the kit-update ECO stops on pins without access points
  (DRT-1231) on untouched flops and ended with 880 violations of its own
  rules (section 5). It should route the kit block again from the
  guides, as the ECO stage now does; that change needs a run to its end,
  then kit-swap on the routed block's extraction and the kit level's
  sign-off.
* Routing every net again in the ECO stage moved hold at FF from +15.0 ps
  (estimated after the repair) to +7.7 ps (final extraction), still inside
  its limit. The repair's 15 ps hold margin is what covers it.
* Release 1.1 then needs one ``make signoff`` from a clean checkout rebuilt
  from synthesis with both levels at SIGNOFF PASS; the frozen level of this
  run shows what that rebuild gives for ``hoolock_pse``.
* As before, one compare point of the rtl check rests on 20,000 random
  cycles, and power and IR drop are estimates on typical-only macro views.

8. kit-route from the guides
============================

Commit 16cb6c8 changes kit-route as the ECO stage was changed: it removes
the wires of every signal and clock net and routes the kit block again
from the global route's guides. It was tried on this run's build: a clean
checkout of 16cb6c8 took copies of this run's stage databases and stamps,
and ``make kit-eco KIT_ECO_THREADS=8`` found the stages up to kit-repair
unchanged and ran kit-route, kit-swap and kit-final (the router beside a
release run's router, eight threads each):

.. code-block:: text

   kit-route, wires of 53,790 nets removed  15,701, 2,494, 1,620, 51, 9, 9, 0 violations
                                            (61 min 26 s, peak 19.6 GB)
   DRT-1231 retries                         none
   kit-route's extraction at SS             setup -20.40 ps (g_bank[1] wdata_in[38]), hold at FF +5.02 ps
   kit-swap round 1                         19 endpoints below 5 ps, 137 cells swapped
   kit-swap round 2                         setup +4.72 ps, 1 endpoint below 5 ps, 7 cells swapped
   kit-swap round 3                         setup +5.33 ps, nothing to swap

================================  ==========================  ==========================
kit-route                         Changed nets (section 5)    Every net from the guides
================================  ==========================  ==========================
nets routed                       216 changed nets            every net (53,790)
stops on pins without access      2 (retries)                 0
violations at the end             880                         0
kit-swap                          0 swaps, setup +7.9 ps      144 swaps, setup +5.3 ps
================================  ==========================  ==========================

Routing every net again moved setup at SS from +7.0 ps, estimated after
kit-repair, to -20.40 ps on the extraction, which kit-swap's swaps
recovered. ``make kit-eco-signoff KIT_ECO_THREADS=6`` on that build (not
recorded) and ``make kit-eco-checks``:

.. code-block:: text

   SIGNOFF PASS hoolock_pse_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   setup at SS +0.005329 ns (TT +0.183, FF +0.263), last_eligible to u_candidate_path[21]
   hold at FF +0.005021 ns (TT +0.016, SS +0.029), q_cat[53] to u_cat[53]
   clock-pin slew at TT 54.6 ps (last_fill), 0 of 6,825 pins over
   port skew core_clk 0.032, 0.023, 0.018 ns at SS, TT, FF; ring_clk 0.027 ns at SS
   data slew at SS 273 ps; IR drop 1.30% VDD, 1.60% VSS; power 81.3 mW
   routing: 0 violations, 0 shorts, 0 opens of 54,070 signal nets; drc and lvs pass
   frozen 9 of 9; record 32 of 32 within 2%; cell area 7,020.1 um2

   make kit-eco-checks: no banned cell among 124,406 instances, 13 macros
   and 112,012 supply wires and vias as frozen, SLVT 21.28% of 53,586 cells

The clock pins' worst slew rose from 42.1 ps (section 5) to 54.6 ps, since
the clock nets are routed again under the raised wire capacitance; it
stays inside its limit. The release run rebuilds both levels with this
change from synthesis.
