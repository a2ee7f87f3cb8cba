.. ============================================================================
.. path-read-2.rst : three-level make signoff, revision B stopped at its route
.. ============================================================================

==========================================================================
Run path-read-2: make signoff on all three levels, revision B not routed
==========================================================================

1. Setup
========

``make signoff THREADS=8`` ran in a fresh clone of commit e1f5474 with an
empty build folder on a new machine, from 07:05. At 07:37, while the frozen
block was in its route stage, the clone was fast-forwarded to commit
d7f9929, which changes only revision B's route scripts
(``eco/path_read_route.tcl``, ``path_read_splice.tcl``,
``path_read_hold.py``, ``path_read_start_check.tcl``,
``path_read_layout.mk``) and documents; revision B's stages began after
that. It is therefore not a release run of one commit, and revision B did
not finish, so release 1.2 is not declared.

2. Frozen and kit-update levels
===============================

Both levels were rebuilt from synthesis and signed off by ``signoff`` 1.6d
(logs ``build/signoff/logs/hoolock_pse.log`` and ``hoolock_pse_eco.log``):

.. code-block:: text

   SIGNOFF PASS hoolock_pse: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
     setup_slack_ns=0.013616 hold_slack_ns=0.007692 cell_area_um2=7012.1 power_mw=81.264
   SIGNOFF PASS hoolock_pse_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
     setup_slack_ns=0.005329 hold_slack_ns=0.005021 cell_area_um2=7020.1 power_mw=81.342

These are release 1.1's figures (run route-11), so the frozen flow and the
kit update repeat on this machine at eight threads. The project's checks
passed on both databases (``checks: all passed``, ``kit-eco-checks: all
passed``). lock is N/A because the clone has no specification lock beside
it; it passes in CI. The frozen block finished at about 08:55, the
kit-update ECO at about 10:05.

3. Revision B
=============

The patch stage repeated run path-read-1's patch: 996 cells added, 286
removed, 0 resized, 0 moved, 1,690 nets to route. The clear step again
moved 261 of the 996 new cells (299 had been under held wires) and released
162 held nets.

The next step, the router's rule check over the whole start block
(``eco/path_read_start_check.tcl``), was killed by the kernel (exit 137),
since the kit-update level's sign-off ran beside it; the route round then
stopped, and so did the level's sign-off and checks, which found no final
database. Run again alone afterwards, ``drt::check_drc`` over the whole
kit-update block took 2 min 5 s at eight threads and 46.5 GB, nearly all of
the machine's memory, and listed 645 violations (422 end-of-line keep-out,
106 metal spacing, 52 end-of-line spacing, 45 corner spacing, 20 minimum
width) in a block whose route ended with 0 router violations and which
passes the sign-off DRC. Checking in six tiles took 13.4 GB but found 625,
and on the test block below 0 where the whole check found 5, so a tiled
check misses violations and was not adopted.

4. Route method trial on a test block
=====================================

The route scripts of commit d7f9929 were tried on the flow's example block
gcd (asap7, routed by the stock flow at four threads): 222 of its 444 nets
were unrouted and 57 cells on them moved 1.08 um into other cells' wires.

* Held nets as special nets (run path-read-1's method): the route ended
  clean by the router's count, but the router's check of the spliced
  block found 14 corner-spacing violations between rerouted and held nets,
  which the router does not check against special wires.
* Held nets as FIXED regular wires: attempt 1 (one iteration) ended with 4
  violations and released one held net; attempt 2 routed the 18 nets named
  in or near them and ended clean by the router's count, and the
  whole-block check then found 161 violations (the moved cells against
  held wires, which the router does not count between fixed objects), 52
  held nets released; attempt 3 routed 95 nets and ended clean in both
  counts. The spliced block had 0 violations in the router's check, and no
  held wire was changed by the router in any attempt.

5. Open
=======

* Revision B has no routed block, so there is no extraction, repair,
  timing, sign-off, hand-off view, layout picture or exception count for
  it. The whole-block check needs 46.5 GB and must not run beside another
  large job; ``make signoff`` runs the kit-update level's sign-off beside
  revision B's ECO, so in its present form it cannot finish.
* The released held nets (162 here before any route) will show against the
  level's goal ``nets_rerouted`` (at most the 1,690 nets that the patch
  changes).
