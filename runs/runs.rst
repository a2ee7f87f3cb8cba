.. ============================================================================
.. runs.rst : table of implementation runs
.. ============================================================================

=================================
Hoolock-PSE path selector: runs
=================================

1. Table of runs
================

Each placement run below was made from a clean build folder with ``make
flow-ci`` (run place-2 with the ORFS ``place`` target) at the thread count
given. For the placement runs, slack is setup at the slow corner in mode func
with placement parasitics and ideal clocks, and hold is at the same corner.
For runs route-1, route-2 and route-4 the figures are the sign-off command's,
on the extracted layout with propagated clocks, and TNS is the sum of its
setup misses. For runs route-3, skew-1, skew-2 and route-5 they are the
flow's own. The figures of run route-9 are the flow's own at the finish
stage. The figures of runs route-6, route-7, route-8, route-10 and route-11
are the sign-off command's. Run path-read-1 reached no routed block, so it
has none.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
     - Threads
     - Record
   * - place-1
     - 318dc0c
     - global placement, detailed placement
     - -0.970
     - -251.1
     - -0.008
     - not run
     - not run
     - 44,964
     - 6,081.8
     - 4
     - place-1.rst
   * - place-2
     - cef1b51 with ABC_AREA = 1
     - detailed placement
     - -0.444
     - not read
     - not read
     - not run
     - not run
     - 60,327
     - 7,539.1
     - 4
     - place-2.rst
   * - place-3
     - a373529
     - detailed placement
     - -0.209
     - -17.9
     - -0.010
     - not run
     - not run
     - 59,790
     - 7,409.7
     - 8
     - place-3.rst
   * - place-4
     - a373529 with five trial changes
     - detailed placement
     - -0.202 (best of five)
     - -29.1
     - not read
     - not run
     - not run
     - not read
     - 10,270 (synthesised)
     - 4 and 6
     - place-4.rst
   * - route-1
     - a373529, back end of 4d07eab
     - GDS and full sign-off
     - -0.247
     - -27.35
     - -0.0046 (shift, FF); func +0.00006 at FF
     - 0
     - 0
     - 70,008
     - 8,294.2
     - 8 and 14
     - route-1.rst
   * - route-2
     - a373529, back end of da7c933
     - GDS and full sign-off before the ECO stage (make signoff from a clean checkout, ECO unfinished)
     - -0.230
     - -13.36
     - +0.0077 (FF, both modes)
     - 0
     - 0
     - 69,511
     - 8,256.3
     - 12 and 14
     - route-2.rst
   * - route-3
     - a373529, back end of 9d6f509
     - global route (make signoff from a clean checkout on a new machine, stopped in detailed routing for the useful skew)
     - -0.233 (global route)
     - -15.97
     - +0.0147 (flow)
     - 0
     - not run
     - not read
     - not read
     - 12
     - skew-1.rst
   * - skew-1
     - a373529, back end of 9d6f509 with trial delays
     - clock tree, six trials on the placement of route-3
     - -0.093 (five buffers, after the tree)
     - -3.01
     - +0.0147 (flow)
     - not run
     - not run
     - not read
     - not read
     - 2 to 5
     - skew-1.rst
   * - route-4
     - a373529, back end of f172678
     - GDS, ECO and full sign-off (make signoff from a clean checkout)
     - -0.106
     - -3.05
     - +0.0056 (FF, both modes)
     - 0
     - 0
     - 72,635
     - 8,483.8
     - 12
     - route-4.rst
   * - skew-2
     - a373529, back end of 7d0109a and 0d76804 with trial delays
     - detailed routing (0d76804, ECO stopped); tree and global route trials
     - -0.130 (0d76804, routed, before the ECO)
     - -2.19
     - +0.004 (flow)
     - 0
     - 1 (router, left after 57 passes)
     - not read
     - not read
     - 12; trials 2
     - skew-2.rst
   * - route-5
     - a373529, back end of 0d76804, ECO of b6a13c4 and d44a6b4
     - finish; ECO stopped in detailed routing (DRT-1231)
     - -0.130 (routed, before the ECO, flow)
     - -2.19
     - +0.004 (flow)
     - 0
     - 1 (router, before the ECO)
     - not read
     - not read
     - 12
     - route-5.rst
   * - place-5
     - c8dc90a, then 4c4828a (pick over P and Q)
     - global placement, detailed placement
     - -0.0285 (4c4828a; -0.120 on c8dc90a)
     - -0.73
     - -0.0011
     - not run
     - not run
     - 47,349
     - 6,372.7
     - 7 and 8
     - place-5.rst
   * - route-6
     - 4c4828a RTL; back end of ab8a6a6 to finish, ECO of ad16a91
     - GDS, ECO, sign-off and project checks (make signoff from clean
       checkouts)
     - +0.0117
     - 0
     - +0.0009 (FF, both modes)
     - 0
     - 0 (sign-off deck); router 482 in the ECO
     - 52,368
     - 6,895.8
     - 8; ECO 7
     - route-6.rst
   * - route-7
     - 0be8cf7 RTL and back end to finish, ECO of 93ac57a
     - GDS, ECO, sign-off and project checks (clean checkouts)
     - +0.0120
     - 0
     - -0.0038 (FF, both modes, 3 endpoints)
     - 0
     - 0 (sign-off deck); router 352 in the ECO
     - 53,384
     - 6,988.1
     - 8; ECO 7
     - route-7.rst
   * - route-7, kit update
     - kit ECO of b5a9988 on route-7's frozen block
     - GDS, sign-off of hoolock_pse_eco and project checks
     - -0.0088
     - -0.028
     - +0.0070 (FF)
     - 0
     - 0 (sign-off deck and router)
     - 53,416
     - 6,992.3
     - 8
     - route-7.rst, section 5
   * - route-8
     - 0be8cf7 RTL and back end to finish (route-7's stages), ECO of 9a95188
     - GDS, ECO, sign-off, release run and project checks (clean checkouts)
     - +0.0088
     - 0
     - +0.0035 (FF, both modes)
     - 0
     - 0 (sign-off deck); router 354 in the ECO
     - 53,381
     - 6,987.8
     - 8
     - route-8.rst
   * - route-8, kit update
     - kit ECO of b354cc1 on route-8's frozen block
     - GDS, sign-off and release run of hoolock_pse_eco, project checks
     - +0.0052
     - 0
     - +0.0081 (FF)
     - 0
     - 0 (sign-off deck and router)
     - 53,404
     - 6,991.8
     - 8
     - route-8.rst, section 4
   * - route-9
     - ca386c2 placement to finish (route-8's synthesis and floorplan)
     - finish (flow's final report); ECO stage's routing not finished here
     - -0.0112
     - -0.0788
     - +0.0034 (flow report)
     - 0
     - router 0 at finish
     - 53,314 (finish stage)
     - 6,996.2
     - 8
     - route-9.rst
   * - route-10
     - dbd8578, rebuilt from synthesis in a clean checkout
     - GDS, ECO stage, sign-off of hoolock_pse and project checks; the kit-update ECO stopped in kit-route
     - +0.0136
     - 0
     - +0.0077 (FF, both modes)
     - 0
     - 0 (sign-off deck and router)
     - 53,502
     - 7,012.1
     - 8
     - route-10.rst
   * - route-10, kit update
     - kit-route, kit-swap and kit-final of 16cb6c8 on route-10's kit-repair database
     - GDS and sign-off of hoolock_pse_eco (not recorded), project kit checks
     - +0.0053
     - 0
     - +0.0050 (FF, both modes)
     - 0
     - 0 (sign-off deck and router)
     - 53,586
     - 7,020.1
     - 8
     - route-10.rst, section 8
   * - route-11 (release 1.1)
     - 16cb6c8, rebuilt from synthesis in a clean checkout
     - GDS, ECO stage, sign-off and release runs of hoolock_pse, project checks (the frozen block of route-10, byte for byte)
     - +0.0136
     - 0
     - +0.0077 (FF, both modes)
     - 0
     - 0 (sign-off deck and router)
     - 53,502
     - 7,012.1
     - 8
     - route-11.rst
   * - route-11, kit update (release 1.1)
     - kit ECO of 16cb6c8 in the same run
     - GDS, sign-off and release runs of hoolock_pse_eco, project checks
     - +0.0053
     - 0
     - +0.0050 (FF, both modes)
     - 0
     - 0 (sign-off deck and router)
     - 53,586
     - 7,020.1
     - 8
     - route-11.rst, sections 4 and 5
   * - path-read-1 (revision B, trial)
     - 879e0f6, on a copy of run route-11's build
     - revision B's patch (996 cells added, 286 removed, 0 moved) and held-wire route of 1,891 nets, second attempt stopped at 17 violations (56th iteration)
     - not run
     - not run
     - not run
     - not read
     - 17 (router, unfinished)
     - 54,296 before repair
     - not read
     - 8
     - path-read-1.rst
   * - path-read-2 (three levels)
     - e1f5474, revision B's stages at d7f9929
     - make signoff from an empty build: both released levels rebuilt and SIGNOFF PASS with release 1.1's figures; revision B's patch repeated, its route round stopped when the whole-block rule check was killed for memory
     - not run
     - not run
     - not run
     - not read
     - not run
     - not read
     - not read
     - 8
     - path-read-2.rst

2. Bench runs
=============

The sign-off bench run below is recorded separately.

========  =======  =====================  ================================
Run       Commit   Result                 Record
========  =======  =====================  ================================
bench-1   b429139  2 of 10 runs pass      bench-1.rst
bench-2   8060b57  10 of 10 runs pass,    bench-2.rst
                   mutants 26/30, 18/20
bench-3   f1fc681  10 of 10 runs pass,    bench-3.rst
                   mutants 26/30, 18/20
bench-4   14579da  10 of 10 runs pass,    bench-4.rst
                   mutants 29/30, 18/20
route-7   9ce94a6  10 of 10 runs pass,    route-7.rst, section 4
                   mutants 29/30, 18/20
route-8   b354cc1  10 of 10 runs pass,    route-8.rst, section 3
                   mutants 29/30, 18/20
route-10  dbd8578  10 of 10 runs pass,    route-10.rst, section 6
                   mutants 29/30, 18/20
route-11  16cb6c8  10 of 10 runs pass,    route-11.rst, section 5
                   mutants 29/30, 18/20
CI        df02bfb  revision B: 12 of 12   path-read-1.rst, section 1
                   runs pass, mutants
                   29/30, 19/20
========  =======  =====================  ================================
