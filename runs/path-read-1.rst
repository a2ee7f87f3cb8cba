.. ============================================================================
.. path-read-1.rst : revision B's ECO tried on run route-11's kit block
.. ============================================================================

==========================================================================
Run path-read-1: revision B's ECO on the kit-update block, first trial
==========================================================================

1. Setup
========

Revision B's ECO (specification, section 11.4) ran stage by stage on a copy
of run route-11's build, whose kit-update block is release 1.1's. The copy
was taken with its stamps, and ``make kit-eco`` in a clone of commit
cd52615 reported every frozen and kit stage's inputs unchanged, so the
ECO's start is the block that a release run builds. The ECO ran with eight
threads, beside other runs for most of the time. Its scripts changed
during the trial, and each figure below names the version that gave it.

Revision B's function checks ran in CI on a fresh clone of commit df02bfb
(``.ci/run`` with an empty HOME, "2 passed, 0 failed" in 17 min 15 s):
lock, design, all 12 bench runs (among them test=path_read and
test=path_read_load, which accepted 100% of 18,760 operations offered),
coverage at 99.7% of lines and 98.1% of branches, and mutants at 29 of 30
and 19 of 20 in control logic. The two survivors are the pLRU reset bit and
the reset value of ``last_valid`` that run record bench-4 traces. The
stored-word bench of revision B passed all 12 runs and its fault case.

2. Patch
========

The patched RTL went through the frozen synthesis script in about 40 s.
With no patch applied, the netlist equalled run route-11's line for line
apart from the source attributes, which name the copy's path, so the
frozen script is reproduced.

``eco/path_read_cones.py`` compares the two netlists endpoint by endpoint.
Comparing structure alone failed: on a three-line trial change of the RTL,
ABC's restructuring made 2,573 registers look changed. Equal structure now
counts as unchanged, different simulation values (4,096 random vectors and
two biased blocks) as changed, and ABC proves the rest. An endpoint left
unproven counts as changed, so the search can only over-approximate.

The first version copied the whole fan-in cone of every changed endpoint
and gave the figures of the first column below. The large cones were the
tag compare and fill-hold logic, which revision B's synthesis rebuilt only
because the slot choice (``queue_choice`` gains ``~read_claim``,
``scan_choice`` gains ``~read_pending``) was merged into them. The second
version (commit 879e0f6) substitutes a revision B net for a revision A net
at that net's loads where ABC proves that this repairs the changed
endpoints behind it and breaks no other (71 substitutions repair 179
endpoints), and reuses a database net that equals the complement of a
needed net through one inverter.

=================================  ==================  ==================
Figure                             First version       Second version
=================================  ==================  ==================
Endpoints copied (register D,      164, 2, 24          10, 1, 0
clock-gate enable, macro input)
New registers                      195                 195
Cone cells                         1,683               779
Cells added in all                 1,900               996
Cells removed (left dead)          691                 286
Database nets taken                568                 393
Nets to route                      3,109               1,690
=================================  ==================  ==================

The 195 new registers are fewer than the plan's 215 because synthesis
keeps 82 of the 89 bits of the held result and of its ring copy (bits
63:57 of the word are always zero). They are scan flops, except the two
first synchroniser stages. The new clock cells are four clock gates and 18
leaf buffers (BUFx8_ASAP7_75t_L), each driving at most 12 registers, fed
from ungated branches. The scan chains went from 752 (seven chains), 753
and 798 to 765, 765, 764, 764, 764, 764, 764, 765 and 893, with 193 flops
linked in. No existing cell moved or was resized in the patch.

Outside the repository, the patched database's netlist was compared with
revision B's netlist by the same proof run in reverse. Every register,
clock-gate enable, macro input and port was proved equal except
scan_out[0] to scan_out[8], which scan changes. This is no sign-off
check; the level's equiv check is the judge.

3. Held-wire routing
====================

The method (specification, section 11.4, step 6) was first tried on the
kit-update block with a test change of 98 cells (36 flops) and 138 changed
nets, in three variants.

1. Every other net held. The router did not converge: 337, 76, 34, 28, 27,
   25, 25, 18 (six times), 41, 28, 28 violations after 19 iterations
   (17 min 53 s, 15.5 GB), all M2 and M3 shorts, end-of-line and spacing.
   SDFHx1 draws pins and obstructions on five of the seven M2 tracks of
   its row, and every one of the 36 flops lay under held M2 wires that the
   old route had laid across the filler space where it was legalised. Only
   the held net could move to mend such a short.
2. New cells moved clear of held wires. With a reach of 30 um the moves
   reached 41 um before one flop had no clear place at all ("none of 2736
   free places within 30 um ... is clear of held wires").
3. Moves within 10 um, and held nets that still meet a new cell's pins or
   every M2 landing of an M1 pin released and routed with the changed
   nets; a held net that the router names in a violation it cannot mend
   is released too, and the route runs again. This converged: 490, 65,
   27, 12, 12, 3 violations, 3 held nets released, then 478, 63, 19, 7, 7,
   0. 28 held nets were released in all. The 54,002 other nets kept their
   wires, compared net by net in DEF text with the start.

Variant 3 is the ECO's ``eco/path_read_clear.tcl``, ``path_read_route.tcl``
and ``path_read_splice.tcl``. On the ECO's first version (3,109 changed
nets) the clear step moved 336 of 1,900 cells and released 156 held nets.
The router went 15,745, 5,900, 4,871, 2,903, 2,312, 2,124, 2,037, 1,932,
1,828 in nine iterations (about four minutes each, 19.0 GB) and was stopped,
which led to the second version. On the second version (1,690 changed
nets) the clear step moved 261 of 996 cells and released 162 held nets.
The first attempt, stopped at ten iterations, went 11,160, 2,814, 2,230,
1,216, 843, 605, 547, 474, 457, 343, 283 and released 39 more held nets
that its report named (201 released in all, against 52,889 held). The
second attempt, routing 1,891 nets with the router's full 64 iterations,
went 10,669, 2,772, 2,212, 870, 558, 394, 316, 234, 210, 182, 147, 127, 90,
30, 22 and then stayed between 8 and 27 for the next forty iterations
(17 at its 55th), about 17 GB at eight threads. Iterations took about four
minutes while violations were in the thousands and under one minute below
a hundred, but the 56th had run for more than ten minutes when the session
ended, and the attempt was stopped there. The policy of the make stage was then set to ten iterations for
the first attempt and thirty for the later ones.

4. Logic checks on the patched database
=======================================

The sign-off command's logic checks need no routing, so they ran on the
second version's patched database before the route (``signoff run
signoff/hoolock_pse_path_read.toml --only equiv,rtl,crossings,structure,size
-D layout=...``, with the database in place of the final one). All passed:

.. code-block:: text

   PASS  size         2 of 2 items passed, 14 s
   PASS  structure    7 of 7 items passed, 14 s
   PASS  equiv        6 of 6 items passed, 22 s
           note: compared only with scan_en = 0
   PASS  crossings    12 of 12 items passed, 33 s
   PASS  rtl          7 of 7 items passed, 151 s
           note: not a full proof: 1 of 22834 compare points rest on 20000 random cycles (u_core.u_state_unit.q_sum_high[143])

The equivalence check compares the patched layout's netlist with revision
B's resynthesised netlist, and the rtl check with the patched RTL, so the
copied logic, the substitutions and the removed gates are proved. The one
compare point on random cycles is revision A's. The frozen check on the
same database, with the generated exceptions of
``signoff/hoolock_pse_path_read.frozen.toml``, passed with 286 removed
cells and 217 new clock cells and registers allowed, and no cell moved.

5. State at the end of the session
==================================

The trial did not reach a routed revision B block in this session. The
second attempt of the held-wire route was stopped at its 56th iteration
with 17 violations, before it wrote its report, so the held nets that a
third attempt would release are not known, and no third attempt was run. There is therefore no
extraction, timing, repair, clock-pin slew, sign-off, hand-off view,
layout picture or exception count of revision B yet, and release 1.2 has
not been run.

6. Open points
==============

- The held-wire route converges slowly at this size: two attempts of about
  40 and 70 minutes at eight threads, against about 48 minutes for
  kit-route's whole block. A revision B stage of two or three route
  attempts, then the repair's own route, would take most of the five
  hours that ``make signoff`` may take. Routing only the region around the
  new cells, or a placement that looks for free M2 tracks before
  legalising, may shorten it; neither has been tried.
- Released held nets are untouched nets whose wires move: 162 by the clear
  step and 39 by the first attempt's report so far. The level's goal on
  ``nets_rerouted`` counts only the nets whose pins the patch or its repair
  changed (1,690 here), so the released nets will show against it. If they
  cannot be avoided, that goal stays pending with the attempts of section 3
  and this record as its cause.
- The held nets' wires were compared only in the small trial of section 3
  (54,002 nets, DEF text equal). check_drc there found 31 corner-spacing
  and end-of-line markers next to rerouted nets that the router's own check
  did not report; the sign-off deck has not judged a held-wire result.
- New flops are moved up to 10 um off their legalised places by the clear
  step, which their clock leaves and paths must accept; timing of the
  result is not known.
