.. ============================================================================
.. skew-1.rst : useful skew on the U-stage row clock branch
.. ============================================================================

=====================================================
Run skew-1: useful skew on the U-stage row clock
=====================================================

1. Setup
========

Run route-3 was ``make signoff`` at twelve threads in a fresh clone of commit
9d6f509 with an empty build folder, on a new machine. It built synthesis
(51,531 cells), floorplan, placement and the clock tree, routed globally with
no overflow and was stopped in detailed routing once the skew below was
found. Its tree stage gave the same figures as that of run route-2: worst
setup slack -222.0 ps after repair, hold +14.5 ps, 7,232 hold buffers.

Each trial of this run took the placement of run route-3 and redid the clock
tree stage alone (``do-cts`` with ``HOOLOCK_CLOCK_DELAYS`` set on the command
line, two to five threads). Figures are the stage's own, at SS in func with
placement parasitics after the tree's repair.

2. Cause
========

The worst endpoints after the tree were the candidate registers of the U
stage. Their clock comes through the U-stage row clock gate, whose branch the
tree builder left about 94 ps earlier than the launching registers of stage P
on the ungated tree. A slack table by leaf net showed every failing U-stage
row leaf with room as a launcher:

=========================================  ==========  ========  ========
Leaf net of the U-stage row clock          Failing     Worst as  Worst as
                                           endpoints   capture   launch
=========================================  ==========  ========  ========
clknet_leaf_20                             9           -222 ps   +84 ps
clknet_leaf_21                             9           -218 ps   +150 ps
clknet_leaf_19                             9           -217 ps   +82 ps
clknet_leaf_22                             8           -208 ps   +81 ps
=========================================  ==========  ========  ========

The launches from these registers end at the bank write pins
(``wdata_in``), for example 81.3 ps of slack from ``u_candidate_path[1][1]``
to bank 4. The stage-P row registers, by contrast, fail both as captures and
as launches, so their branch was left alone.

3. Trials
=========

The branch was delayed by a chain of BUFx4 buffers behind the gate, about
21 ps each at SS. The trials marked "links" also gave each scan link that
enters the branch from outside it a BUFx2 of its own before the repair.

=============  ===========  ===========  ============  ==========================
Delay buffers  Setup WNS    Hold WNS     Hold buffers  Note
=============  ===========  ===========  ============  ==========================
0              -222.0 ps    +14.5 ps     7,232         run route-3
3              -137.4 ps    +14.4 ps     8,827
5              -92.7 ps     +14.7 ps     4,842         taken
7              -71.8 ps     -125.3 ps    752           hold repair stops (RSZ-0064)
9              -87.5 ps     -170.7 ps    587           hold repair stops (RSZ-0064)
7, links       -71.4 ps     -37.1 ps     747           hold repair stops (RSZ-0064)
9, links       -79.6 ps     -65.1 ps     612           hold repair stops (RSZ-0064)
=============  ===========  ===========  ============  ==========================

Above five buffers every remaining hold miss is at a scan input of the
delayed branch whose chain neighbour lies outside it, the worst being the
chain 3 head ``u_word[4][30]`` behind ``scan_in[3]`` (-168 ps before repair
at nine buffers). The chains are stitched by location, so 180 links cross
into the branch's 575 registers. Hold repair stops on these with RSZ-0064
after a few hundred buffers, and a buffer of their own on the links did not
let it finish. Five buffers were taken (commit 0164e78). The link buffers
were not committed.

4. Chains by clock branch
=========================

Two further trials changed the scan stitch so that the flops of the delayed
branch form one run at the end of each chain, which cuts the links into the
branch from 180 to 7, with nine delay buffers. Neither change was committed.

===============================================  ===========  ==========  ============
Trial (nine delay buffers, chains by branch)     Setup WNS    Hold WNS    Hold buffers
===============================================  ===========  ==========  ============
links into the branch buffered before repair     -47.3 ps     -11.0 ps    25
inputs behind setup-critical registers buffered  -72.8 ps     -40.2 ps    115
after repair (13 links), tree stage
the same, after global routing and its repair    -60.4 ps     +10.7 ps
===============================================  ===========  ==========  ============

The second trial ran as ``make signoff`` in a clone of its own and was
stopped in detailed routing, because it and the ECO stage of run route-4
together used all 47 GB of the machine. Hold repair after the tree again
stopped with RSZ-0064, now on the remaining scan inputs at the entry of the
delayed run (``u_word[6][34]`` at -40.2 ps), and the repair after global
routing cleared them.

Run route-4 then showed that a register at either end of a chain is a port
register for the sign-off command's port-skew check in func, and five chain
ends that the stitch by location had put in the delayed branch missed the
56 ps bound by up to 39 ps. A chain that ends in the delayed run would miss
it by more.

A third trial, on the placement redone at ten threads, split each chain's
ordinary flops in two halves around the delayed run, so that no chain starts
or ends in the delayed branch, with nine delay buffers and the scan inputs
behind setup-critical registers buffered (9 links). After the tree's repair
setup was -60.9 ps and hold -21.9 ps (RSZ-0064 at ``u_word[0][30]``, 161
hold buffers). Every core_clk chain end was clocked at 393 to 419 ps at SS,
against a register mean of 404.8 ps, well inside the 56 ps port-skew bound.
This trial was not routed or committed.

5. Open
=======

The stitch with both chain ends outside the delayed branch and nine delay
buffers is the next full run. Its tree stage leaves a hold miss of 21.9 ps
on the scan inputs at the entry of the delayed run, which the repair after
global routing cleared in the second trial above. The setup-only figure at
nine buffers (-57.2 ps before hold repair) puts the next limit in the
stage-P products (``p_product[1][47]``).
