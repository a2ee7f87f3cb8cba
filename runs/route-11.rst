.. ============================================================================
.. route-11.rst : release 1.1 run, rebuilt from synthesis; both levels signed off
.. ============================================================================

==========================================================================
Run route-11: release 1.1, rebuilt from synthesis
==========================================================================

1. Setup
========

``make signoff THREADS=8`` ran in a fresh clone of commit 16cb6c8 with an
empty build folder, so every stage was built from the sources: synthesis,
floorplan, placement, tree, routing, finish and the ECO stage of the frozen
block, its clock report and hand-off views, the kit-update ECO and its
views, then the sign-off command on both levels and the project's checks on
both databases. The target ran to its end with exit status 0, in 4 h 15 min 32 s of wall
time; its largest process took 22.5 GB (the route stage's detailed router).
For its first two hours a trial of kit-route on run route-10's build (eight
threads; record of run route-10, section 8), its kit sign-off and a CI run
ran beside it, and from its hand-off onwards the sign-off runs of section 5,
so its time is longer than alone. The frozen block's stages took from
13:46 to 16:33 (routing ended at 15:17, the ECO stage's routing at 16:18),
the kit-update ECO to 17:32, and its hand-off views, both levels'
sign-off and the project's checks to 18:02.

Commit 16cb6c8 differs from commit dbd8578 of run route-10 only in
kit-route, which now routes the kit block again from the global route's
guides, and in documents. The frozen block is therefore run route-10's. These files are the same
byte for byte (``cmp``): the synthesised netlist, the placement, tree,
route and finish databases, the ECO stage's database and netlist, and the
frozen hand-off abstract, netlist and Liberty views. The GDS files are
equal once the dates of their library and structure records are set aside,
the SPEF differs only in its date line, and the SDC views only in the order
of two derate lines. The frozen level's sign-off figures are route-10's.

2. Clock tree as built
======================

A probe of the finish stage's extraction at TT, before the ECO stage,
listed every register and clock-gate clock pin with its slew and its
distance from its leaf buffer (the same database as run route-10's):

.. code-block:: text

   Pin                                  Release 1.0 (route-8)   Release 1.1 (route-11)
   u_ring_reset.meta                    93.9 ps, 133.5 um       under 44.5 ps
   u_core.u_state_unit.s_row[1]         68.2 ps,  60.9 um       40.9 ps, 32.9 um
   u_core.u_state_unit.r_fb_kind[0]     63.4 ps,  83.5 um       under 44.5 ps
   worst register clock pin             93.9 ps                 44.9 ps (r_path[1], 14.8 um)
   worst clock pin                      93.9 ps                 54.3 ps (u_s_gate clock gate, 19.6 um)
   farthest register from its leaf      133.5 um                35.8 um (s_alloc)
   ECO stage's far-sink buffers         3                       0

The tree's changes are those of runs route-9 and route-10 (specification,
section 9.3): each reset synchroniser's first stage placed beside its
second stage after global placement, gated branches split with up to 90% of
their registers on one side (``-clustering_unbalance_ratio 0.9``), and a
leaf buffer whose farthest register lies too far moved to the point of least
farthest distance. The far-sink
step of the ECO stage stays as a guard ("Far clock sinks: 0 buffers added").

3. ECO stage's routing
======================

.. code-block:: text

   Before the ECO (finish stage)          setup +3.1 ps, hold +5.8 ps (SS, extraction)
   After the repair                       setup +12.8 ps, hold +15.0 ps (estimates for the changed nets)
   ECO                                    188 cells added, 0 resized, 30 swapped in threshold voltage, 368 nets changed
   routing, wires of 53,554 nets removed  15,792, 2,458, 1,757, 60, 8, 8, 0 violations (51 minutes, 19.8 GB)
   DRT-1231 retries                       none
   flow's final report                    setup +13.6 ps, hold +7.7 ps

================================  ==========================  ==========================
ECO stage's detailed route        Release 1.0 (route-8)       Release 1.1 (route-11)
================================  ==========================  ==========================
nets routed                       570 changed nets            every net (53,554)
stops on pins without access      1 (retry)                   0
violations at the end             354: 303 metal spacing,     0
                                  30 shorts, 7 EOL keep-out,
                                  7 cut spacing, 6 recheck,
                                  1 EOL spacing
================================  ==========================  ==========================

4. Kit-update ECO
=================

kit-start and kit-repair are those of run route-10 (the same frozen block
and scripts):

.. code-block:: text

   kit-start, updated kit                  setup -11.3 ps, hold +8.5 ps; 0 banned instances
   after the first pass, extracted again   setup -1.4 ps
   after the repair, with estimates        setup +7.0 ps, hold +15.0 ps
   Kit ECO                                 84 cells added (68 hold buffers), 19 resized,
                                           85 swapped in threshold voltage, 216 nets changed
   kit-route, wires of 53,790 nets removed 15,701, 2,494, 1,620, 51, 9, 9, 0 violations
                                           (48 minutes, 19.7 GB)
   DRT-1231 retries                        none
   kit-route's extraction                  setup -20.40 ps at SS (g_bank[1] wdata_in[38]),
                                           hold +5.02 ps at FF
   kit-swap round 1                        19 endpoints below 5 ps, 137 cells swapped
   kit-swap round 2                        setup +4.72 ps, 1 endpoint below 5 ps, 7 cells swapped
   kit-swap round 3                        setup +5.33 ps, nothing to swap

================================  ==========================  ==========================
kit-route                         Route-10 (changed nets)     Release 1.1 (route-11)
================================  ==========================  ==========================
nets routed                       216 changed nets            every net (53,790)
stops on pins without access      2 (retries)                 0
violations at the end             880                         0
kit-swap on the extraction        0 swaps, setup +7.9 ps      144 swaps, setup +5.3 ps
================================  ==========================  ==========================

Release 1.0's kit-route (run route-8) had routed the changed nets and ended
clean on its block. Routing every net again moves wires that the ECO did
not change, and under the updated kit's wire capacitance it took setup at
SS from +7.0 ps, estimated after kit-repair, to -20.40 ps on the extraction;
kit-swap's swaps, which keep each cell's layout and wires, recovered it.
The kit block's databases are the same, byte for byte, as those of the
trial of kit-route on run route-10's build (record of run route-10,
section 8), which ran the same scripts at the same thread count.

5. Sign-off
===========

.. image:: route-11_hoolock_pse_eco_routed.png
   :alt: Routed kit-update block of run route-11

``make signoff`` ran ``signoff run`` on both levels on its own build
(``signoff/hoolock_pse.toml`` into ``build/signoff/full``, and
``signoff/hoolock_pse_eco.toml`` by ``make kit-eco-signoff``), each compared
with ``runs/signoff.csv`` as committed at 16cb6c8 (the frozen rows of run
route-10, the kit rows of release 1.0):

.. code-block:: text

   SIGNOFF PASS hoolock_pse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hoolock_pse_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Beside it, from second checkouts on the same build: ``signoff run
signoff/hoolock_pse.toml --release -j 6`` and ``signoff run
signoff/hoolock_pse_eco.toml --release -j 3`` at commit 16cb6c8 gave
SIGNOFF PASS (29 and 30 passed, nothing open, the same figures), and
``signoff run signoff/hoolock_pse_eco.toml --record -j 4`` at commit 3d6dd51
renewed the kit rows of ``runs/signoff.csv`` (29 passed). The frozen rows
stay those of run route-10, which are this block's.

==============================  ==================================  ==================================
Figure                          ``hoolock_pse`` (frozen)            ``hoolock_pse_eco`` (kit update)
==============================  ==================================  ==================================
setup at SS                     +0.013616 ns                        +0.005329 ns
setup at TT, FF                 +0.191, +0.267 ns                   +0.183, +0.263 ns
hold at FF                      +0.007692 ns                        +0.005021 ns
hold at TT, SS                  +0.017, +0.023 ns                   +0.016, +0.029 ns
clock-pin slew at TT            40.9 ps, 0 of 6,825 over            54.6 ps, 0 of 6,825 over
port skew core_clk SS, TT, FF   0.036, 0.025, 0.019 ns              0.032, 0.023, 0.018 ns
port skew ring_clk SS           0.026 ns                            0.027 ns
data slew at SS                 274 ps                              273 ps
IR drop VDD, VSS                1.30%, 1.60%                        1.30%, 1.60%
power at TT (estimate)          81.26 mW                            81.34 mW
routing                         0 violations, 0 opens of 53,986     0 violations, 0 opens of 54,070
placed cells, cell area         53,502, 7,012.1 um2                 53,586, 7,020.1 um2
frozen outline, pins, grid      not applicable                      9 of 9 unchanged
bench, coverage                 14 of 14 items; 99.72%, 97.92%      the same
mutants                         29 of 30, 18 of 20                  the same
rtl                             7 of 7 (one compare point on        the same
                                20,000 random cycles)
exceptions                      19, over 8,855 of 37,359 endpoints  the same
==============================  ==================================  ==================================

The worst setup path of the kit block runs from ``last_eligible`` to
``u_candidate_path[21]`` and its worst hold path from ``q_cat[53]`` to
``u_cat[53]``. Its worst clock pin, ``last_fill``, reads 54.6 ps against
40.9 ps on the frozen block, because kit-route routes the clock nets again
under the raised wire capacitance; it is inside the 60 ps limit.

6. Project checks
=================

``make signoff`` ran the project's checks on both databases, and ``make
kit-eco-checks`` on the kit block:

.. code-block:: text

   frozen block (make checks)
     scan_shift: all passed (9 chains, 752 to 798 elements, each shifts and holds its bits)
     reset_x: all passed (both resets, outputs known and idle after release)
     vt_share: SLVT 20.90% of 53,502 cells, limit 32%
     check_floorplan: all passed (outline, macros, halos, taps, pin order, layers, 9 chains)
   kit block (make kit-eco-checks)
     banned_cells: no instance of a banned cell among 124,406
     macro_placement: 13 macros as frozen; power_grid: 112,012 supply wires and vias as frozen
     vt_share: SLVT 21.28% of 53,586 cells
   kit block (make checks CHECKS_ODB=...kit_eco/6_final.odb)
     scan_shift, reset_x, vt_share and check_floorplan: all passed

Both blocks' hand-off views passed their check (arcs, ranges, corners,
names, and clock-to-output and insertion falling from SS to TT to FF).

7. Open
=======

Nothing of the sign-off command is open on either level, and no item is
pending. What stays open, as in the runs before:

* One compare point of the rtl check
  (``u_core.u_state_unit.q_sum_high[143]``) rests on 20,000 random cycles
  and not on a proof.
* Power and IR drop are estimates, since the macro views are typical only.
* Routing every net again moves wires that an ECO did not change: in the
  ECO stage hold at FF fell from +15.0 ps (estimated after the repair) to
  +7.7 ps, and in the kit-update ECO setup at SS fell from +7.0 ps to
  -20.40 ps before kit-swap's 144 swaps brought it to +5.3 ps. Both ECOs
  end inside their limits, but their repairs' estimates do not foresee the
  full reroute; the swaps on the extraction are what close the kit level.
* The kit block keeps +5.0 ps of hold at FF and the frozen block +7.7 ps.
  A chip that times the block flat, with its own port drive and clock
  arrival, should check hold inside it again.
