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
that its report named.
