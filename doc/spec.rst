.. ============================================================================
.. spec.rst : Hoolock-PSE path selector specification
.. ============================================================================

==========================================
Hoolock-PSE path selector: specification
==========================================

1. Design
=========

Hoolock-PSE is the congestion-aware SRv6 path selector of the 800G NIC. One
instance serves both 400G ports. For each transmit descriptor the block looks
up the destination in a 128-entry four-way set-associative table, reads the
state of the destination's eight paths, drops the paths whose in-flight count
has reached their window, and picks one of the rest by weight. The chosen
path's 128-bit uSID container leaves on the selected-path interface. Feedback
events (acknowledgements, echoed ECN, probe returns and loss) update the state
of one path by read-modify-write in the same pipeline. A timer scanner issues
probe requests in idle slots. Registers are reached over an 8-bit
daisy-chained ring on its own clock.

The block is the flat level ``hoolock_pse`` in ASAP7. It contains 13 macros:
four 32x46 tag macros, eight 128x64 two-port state banks (one per path, so
``PATHS`` = 8) and one 256x128 catalog. The table organisation and the tree
pseudo-LRU replacement follow *Design of a simple four-way set associative
cache controller in VHDL* (steps 1 and 2).

The block accepts one operation in every core cycle. An 800 Gb/s stream of
128-byte frames with 8 bytes of preamble and 12 bytes of gap is
800e9 / (148 x 8) = 675.7 Mpacket/s. One feedback event per four packets
makes 844.6 Mop/s, which is 0.938 operations per cycle at 900 MHz.

Revision B adds a path read, by which the ring reads the tag state of a row
and one path's whole word. It is taken as a functional ECO on the kit-update
block and signed off as the level ``hoolock_pse_path_read`` (section 11).
Sections 1 to 10 describe revision A, which revision B keeps unchanged.

2. Interfaces
=============

The ports, their handshakes, the parameter NODE_ID and the fields of the
descriptor, the feedback event, the selected path and the path word are given
in *Hoolock-PSE path selector: interface*, section 2.

3. Operation
============

The operations as the ports see them (table lookup and replacement, their
order, selection, feedback, the in-flight bypass, the catalog, the probe
scanner, the counters, latency and throughput) are given in *Hoolock-PSE path
selector: interface*, section 3. The pipeline that carries them out is given
in section 6.

4. Register ring
================

The ring's frames and status codes, the register map, the core-running flag
and the transfers between the clocks are given in *Hoolock-PSE path
selector: interface*, section 4.

5. Clocks and resets
====================

5.1 Clocks
----------

core_clk runs at 900 MHz (1.111 ns) and ring_clk at 250 MHz (4.0 ns). They are
unrelated. In scan shift both run at 100 MHz.

5.2 Resets
----------

Every register has a synchronous reset or none. The minimum low time of each
reset and what every port does during and after a reset are given in
*Hoolock-PSE path selector: interface*, section 5. The minimum of core_rst_n
covers two synchroniser stages, the eight-stage pipeline and the core side of
every handshake. The minimum of ring_rst_n covers two synchroniser stages, the
ring node's two-cycle forwarding path and the ring side of every handshake.

6. Pipeline
===========

One operation enters per cycle. The operations are selection, feedback, probe
visit, catalog write and table clear. The stages are given below.

=======  ======================================================================
Stage    Work
=======  ======================================================================
A        take the operation, present the set to the four tag macros
T        compare four tags, choose the victim on a miss and start the fill,
         touch pLRU for descriptors
R        present the row to the eight state banks
S        take the row, merge the write of the operation four ahead, form the
         sixteen pick terms
P        merge the in-flight and window of the operation three ahead,
         eligibility, the eight masked pick sums
Q        apply the eligibility change of the operation two ahead, nine
         candidate picks
U        same-row compare with the operation one ahead, select the candidate,
         update one word and write it (eight on a fill)
C        read or write the catalog
O        write the output queue
=======  ======================================================================

A fill writes the tag macros on the edge that ends T, in place of the read of
the operation then in A. That operation waits one cycle and reads the tags
again, so a fill costs one slot and the operation behind a fill is at least
two cycles behind it. The state banks' read-during-write data is never used.

The pick (interface, section 3.4) is computed as one sum per path. For path i,
D_i is the sum over the eligible paths j of c_ij, where
c_ij = (65536 - draw) x w_j for j <= i and c_ij = -draw x w_j for j > i.
Path i passes when D_i > 0, and the pick is the lowest path that passes. S
forms the sixteen terms (65536 - draw) x w_j and -draw x w_j from the merged
weights, so no later stage multiplies. P adds the eligible terms for each i in
carry-save form, together with a constant of minus one, so that the sign of
D_i - 1 gives the strict test and a draw with D_i exactly zero does not take
path i. A change of path k's eligibility adds or removes c_ik in every D_i and
nothing else. Q applies the change of the operation two ahead as one such term
and forms nine candidates: the pick on the resulting mask and, for each path k,
the pick with k's eligibility inverted. The low 16 bits of every c_ij are those
of -draw x w_j, so the low half of each sum is the same for every i and its
carry is formed once per candidate.

Only what is not known in advance is stored between S, P and Q. The positive
term is the negative one plus w_j x 65536, so S forms both products from
multiples that share their low 16 bits, and P and Q keep the negative term
(25 bits) and the positive term's high byte. The sign of -draw x w_j is set
exactly when neither factor is zero, because draw x w_j is below 2^24, and S
takes it from those two zero tests instead of the product's top carry. The
carry-save rows are stored once below bit 16 for all eight sums, without the
carry row's two low bits, which are zero, and the last sum, which adds only
positive terms and the minus one, keeps its constant top bits out of its
registers. No register of these stages then has a constant or duplicated next
state, which the register matching of the sign-off command's rtl check needs
(run route-7).

Each operation records the word that it wrote, which path of its row changed
eligibility, and whether that write was a whole word (feedback, probe, fill)
or the in-flight count alone (selection, written with the banks' bit mask).
The record serves every stage in turn.

=========  ================  ==================================================
Stage      Record ahead      Use
=========  ================  ==================================================
S          four ahead        the written word replaces the word read, a fill
                             its whole row
P          three ahead       in-flight and window of its path, before
                             eligibility
Q          two ahead         its eligibility change as one term of each sum
U          one ahead         the candidate of its changed path, its word for
                             the update
=========  ================  ==================================================

The word that U updates (the addressed word of a feedback event or probe
visit, and the in-flight and window fields of a selection) takes the whole
written word of the operations three, two and one ahead in P, Q and U, so a
read-modify-write never loses the change of an operation ahead of it. Only the
pick uses the weights merged in S. The row is carried from S to U as the eight
in-flight, window and catalog-index fields and one addressed word, and a
selection writes the in-flight count of its path alone, with the banks' bit
mask.

An allocating operation uses the default row and ignores every merge and
bypass. An operation that finds a fill of its row in Q or U when it is in S
takes that fill's default row instead of the row read, and ignores the
records of operations ahead of the fill, since they belong to the evicted
destination. The fill's own pick then reaches it through P or Q as the single
change of its path. At most one path changes per operation, because a fill is
seen whole or as that single change.

7. Model checking
=================

Two Murphi models, run by ``make model``, were checked before the pipeline RTL
was written, and the pipeline model again when the pick was spread over stages
P and Q. Their findings are part of this specification.

The pipeline model holds the tag table, pLRU bits and state banks at two sets,
two ways, two paths and 2-bit counts, with stages A, T, R, S, P, Q and U cycle
by cycle and only the stalls and bypasses of section 6. Every operation leaves
the record of its write for one cycle, and S, P, Q and U read it as the record
of the operation four, three, two and one ahead. A selection's record holds
the in-flight count alone, a feedback event's the whole word and a fill's the
whole row. The model checks that every operation's outcome and the state
after it equal a sequential reference, that no in-flight count is lost, that a
selection never takes an ineligible path, that every tag read sees the last
fill, and that the pipeline is empty eight cycles after the last operation
enters.

The model starts from a warm table (set 0 holds two destinations and set 1 one,
all with default path words), so that the first miss evicts a destination. A
run takes four operations in any order and with any gaps. With four threads it
explores 4,224,063 states in 119 s. A run of five operations was stopped after
7.5 minutes at 29 million states, with the queue still growing. Weight, srtt
and ecn_frac are not modelled, so the pick uses eligibility and a one-bit draw,
and the weight rule (interface, section 3.6) is not checked there. The probe
flag stands for the fields that eligibility does not read, and a probe visit
reads and sets it, so a read-modify-write of every modelled field is checked.
The model prefers no invalid way as a victim, fills in set 0 only, decrements
by one only, and leaves out the scanner, arbitration, catalog writes, table
clears, output credits and stages C and O.

An operation two behind a fill reads in P the record of the operation just
ahead of the fill. That is the only record of the evicted destination that
reaches an operation after S, because Q and U read the fill or operations
behind it, so the model marks the operation in S and drops that one record in
P. Every broken variant below fails in ``make model-faults``. Each case is the
variant's shortest counterexample, from a run on one thread, given in cycles of
entry into A and with a window of 1 on every path, so that a pick fills its
path.

.. list-table:: Broken variants of the pipeline model
   :header-rows: 1
   :widths: 28 22 50

   * - Variant
     - Check that fails
     - Case
   * - S merges no record
     - pick
     - Two selections to one destination entering in cycles 1 and 5. The
       second reads the row as the first writes it and takes the same path.
   * - P merges no record
     - pick
     - Two selections to one destination entering in cycles 1 and 4.
   * - Q applies no eligibility change
     - ineligible path
     - Two selections to one destination entering in cycles 1 and 3.
   * - U ignores the operation one ahead
     - pick
     - Two selections to one destination entering in cycles 1 and 2.
   * - no default row behind a fill
     - ineligible path
     - Selections for D0 (row r) in cycle 1, for D1 in the other way of the
       set in cycle 3, for D2 in cycle 4, which misses and fills row r, and
       for D2 in cycle 5, which waits in A during the fill. The last one keeps
       D0's count on path 0 from the row it read, the fill's pick of path 0
       then turns path 0 eligible, and it takes path 0.
   * - no stale-record drop
     - ineligible path
     - Feedback lowering the window of path 0 of destination D1 (row r) in
       cycle 1, a selection for D2 that misses and fills row r in cycle 2,
       and a selection for D2 in cycle 3, which waits in A during the fill.
       The last one merges D1's window in P and takes path 0 after the fill
       took it.
   * - P and Q take only in-flight and window into the addressed word
     - state
     - A probe visit on path 0 of row r in cycle 1 and a feedback event on
       the same path in cycle 3. The feedback writes its word without the
       probe flag that the visit set.
   * - a fill merges the evicted row
     - pick
     - Selections for D0 (row r) in cycle 1, for D1 in the other way of the
       set in cycle 2, and for D2 in cycle 3, which misses and fills row r.
       The fill takes D0's count and picks path 1 instead of path 0.
   * - A does not wait for a tag fill
     - tag read
     - A selection that misses and fills in cycle 1, and a selection for the
       evicted destination in cycle 2, which hits in the old tag.

The handshake model holds the three transfers (interface, section 4.4) with
both resets at any time, abstract clocks with at least two core edges per ring
edge, and one-bit data. A message that a state does not expect is an error. It
checks that data is never taken while it may change, that the core's
configuration becomes the ring's, that an accepted catalog write is performed,
and that every handshake returns to idle. It found that each reset must last at
least four ring cycles, because with three a stale acknowledge from before a
core reset can be taken as the acknowledge of the next copy. It also found that
a catalog write taken just before a ring reset must not be acknowledged after
it, which the interface states in section 4.4. Ring frames and metastability
are abstracted.

8. Floorplan and power
======================

8.1 Outline
-----------

The die is a rectangle of 1.6:1 with its long edges north and south. The
outline was sized at the RTL freeze (section 10) so that the starting
utilization, the cell area of the netlist after the scan-flop swap plus the
macro area over the core area, was 54%, because each flop grows from
0.2916 um2 (DFFHQNx1) to 0.3645 um2 (SDFHx1) in the swap. The outline stays
fixed from then on, and the flow takes it as given figures. The table gives
the freeze figures and the starting utilization of the netlist with the pick
over stages P and Q (section 10) in the same outline.

=================================  ===============================
Figure                             Value
=================================  ===============================
Core                               178.416 x 109.890 um (19,606.1 um2)
Die                                182.736 x 114.210 um (20,870.3 um2)
Macros                             3,924.0 um2
Standard cells at the freeze       6,190.7 + 467.9 um2 after the swap
Starting utilization, freeze       54.10%
Standard cells, pick over P and Q  6,180.3 um2 after the swap (run place-5)
Starting utilization, P and Q      51.54% (run place-5)
Standard cells, stored pick bits   6,185.1 um2 after the swap (run route-7)
Starting utilization, stored bits  51.56% (run route-7)
=================================  ===============================

8.2 Macros
----------

The macros are placed from the data flow, as given below. Every macro pin lies
on the macro's west edge on M4, so the orientation sets the side the pins face.

==============  ===================================================  ===========
Macros          Place                                                Pins face
==============  ===================================================  ===========
8 state banks   flush with the south edge in four facing pairs,      the pair's
                with an 18 um logic channel inside each pair and     channel
                3.44 um between pairs
catalog         flush with the east edge, from the south             west
4 tag macros    stacked on the west edge from the north-west corner  east
==============  ===================================================  ===========

Each macro has a halo of 2.16 um, so a channel keeps rows 13.68 um wide, each
with its taps. The arbiter and input registers sit under the north pins, the
tag compare beside the tags, the merge, pick and update logic in a band north
of the banks, and the output queue under the selected-path pins.

8.3 Pins and layers
-------------------

The three wide interfaces lie on the north edge in the transport engine's
order (``doc/pin_order.rst``). Signals route on M1 to M7. North and south pins
are on M5, west and east pins on M4.

8.4 Power grid
--------------

The grid is given below. The block's VDD and VSS pins are the M9 straps, where
the chip grid feeds the block.

=======  ========================  ==========  ==========
Layer    Use                       Width (um)  Pitch (um)
=======  ========================  ==========  ==========
M1, M2   rails on every row        0.018       0.54
M5       straps, core and macros   0.12        2.16
M6       straps                    0.288       4.32
M7       straps                    0.544       10.8
M8, M9   straps, block pins        1.6         10.8
=======  ========================  ==========  ==========

On M7 to M9 each VDD strap has its VSS strap beside it (0.352 um apart on M7,
1.0 um on M8 and M9), and the pairs start with VDD at 5.4 um from the core's
west edge on M7 and M9, over the tag macros. The pitch of 21.6 um in the first
routed run left the west tag macros at 3.45% of drop. Vias between M6 and M7 use a cut pitch of 0.078 um and between M8 and M9 of
0.114 um to keep the via spacing rules. Macros connect from their M4 pins to M5.
Static IR drop must stay within 2% on each rail, with 2.5 mW per state bank,
1.8 mW for the catalog and 0.6 mW per tag macro.

The sign-off power report and the static IR analysis use the same power for
each instance. It is the instance's Liberty power at the activity of the
sustained workload, in mode func at the typical corner, and each macro has
the figure above added to it. The figures are added to the power of the
fakeram views, not put in its place. In run route-4 the block took 81.5 mW,
of which the macros took 76.7 mW. That is 52.5 mW from the fakeram views
(50.8 mW of it internal power) and 24.2 mW from the added figures
(8 x 2.5 + 1.8 + 4 x 0.6 mW). The IR analysis therefore took 7.47 mW at
each state bank, 4.37 mW at the catalog and 3.15 mW at each tag macro. Both
power and drop are estimates, because the fakeram views are typical only.

9. Clocking, constraints and scan
=================================

9.1 Constraints
---------------

The constraints are written for two modes. In func, scan_en is held at 0.
In shift, scan_en is free and both clocks run at 10 ns. The port budgets are
given below, counted from the mean clock arrival at the registers. Every port
is driven by BUFx2_ASAP7_75t_R and loaded with 5 fF.

==============================  ======  =======  =======  ==========
Ports                           Mode    Input    Output   Clock
==============================  ======  =======  =======  ==========
desc_valid, desc_data           func    500 ps            core_clk
desc_ready                      func             555 ps   core_clk
fb_valid, fb_data               func    445 ps            core_clk
fb_ready                        func             555 ps   core_clk
sel_ready                       func    500 ps            core_clk
sel_valid, sel_data             func             555 ps   core_clk
ring_in_valid, ring_in_data     func    1.8 ns            ring_clk
ring_out_valid, ring_out_data   func             1.8 ns   ring_clk
scan_in, scan_out 0 to 7        func    500 ps   555 ps   core_clk
scan_in, scan_out 8             func    500 ps   555 ps   ring_clk
every port                      shift   2.0 ns   2.0 ns   its clock
scan_en                         shift   2.0 ns            both
==============================  ======  =======  =======  ==========

The ready signals have no figure of their own, so each takes the tightest
budget of its direction, and all three are driven from registers. The scan
ports take the same budgets in func, because the shift budget does not fit in
a core period. Setup uncertainty is 33 ps on core_clk and 120 ps on ring_clk,
hold uncertainty 8 ps. Cells and nets carry 5% derates early and late, and the
macros 10%, because their views are typical only. Figures that rest on the
macro views are therefore estimates.

The exceptions are listed below. Each names the ports or registers that its
reason is about, so every other path between the two clocks stays timed. A
bound is a set_max_delay with -ignore_clock_latency, and each bound has a
set_false_path -hold on the same paths. "No hold" alone is such a
set_false_path -hold. The endpoints are counted by ``make exception-counts``
with OpenSTA on the frozen block, the ECO stage's database and its
extraction, of run route-8 (release 1.0, commit 64f454c) and of run route-10
(commit dbd8578), which give the same counts. Each exception is counted
on its own. A path exception covers the endpoints at which a path that it
matches ends, and the case analysis covers the endpoints that scan_en reaches.

=====  =======================  ========================  ==========  ==============================
Mode   Exception                Covers                    Endpoints   Reason
=====  =======================  ========================  ==========  ==============================
func   case analysis,           SE of every scan flop     6,863 pins  scan_en is low in operation,
       scan_en = 0              and clock gate                        and shift times these pins
func   bound 1.111 ns and       core_rst_n to the first   1 each      raw reset, unrelated to any
       no hold                  synchroniser stage                    clock, settles in one core
                                                                      period
func   bound 4.0 ns and         ring_rst_n to the first   1 each      raw reset, settles in one ring
       no hold                  synchroniser stage                    period
func   bound 1.111 ns and       ring to core: three       203 each    four-phase handshakes
       no hold                  requests to their first               (interface, section 4.4),
                                stages, held                          whose held data is stable for
                                configuration (64), held              two receiving cycles before it
                                catalog entry to the                  is taken
                                catalog macro (136)
func   bound 1.111 ns and       core to ring: running     293 each    the same handshakes
       no hold                  flag, copy request and
                                three acknowledges to
                                their first stages, held
                                counters (288)
shift  bound 10 ns and no hold  each raw reset to its     1 each      as in func, within one shift
                                first stage                           period
shift  bound 10 ns and no hold  ring to core, as in func  203 each    the tester gives the shift
                                                                      clocks no stated phase
shift  bound 10 ns and no hold  core to ring, as in func  293 each    the same
shift  no hold                  core_clk registers from   6,060       each SE is held against its
                                the ring_clk budget of                own clock's budget, and setup
                                scan_en                               stays timed at the shift period
shift  no hold                  ring_clk registers from   803         the same
                                the core_clk budget of
                                scan_en
=====  =======================  ========================  ==========  ==============================

The constraints hold 19 exceptions: the case analysis and 18 path exceptions.
The path exceptions cover 8,855 endpoints, counted once for each exception, of
the 37,359 endpoints that the two modes time, counted once in each mode (15,248
in func and 22,111 in shift). The sign-off command reports the same 19
exceptions and 8,855 of 37,359 endpoints in the release run of this block. It
counts the case analysis among the exceptions but adds none of its pins to the
covered endpoints, so the nineteenth exception is the case analysis of the
table's first row, which a count of path exceptions alone leaves out.

On the block of run skew-2 the 18 path exceptions covered 8,456 of 34,478
endpoints. The block of run route-8 has 399 more SE pins on core_clk, from the
RTL changes of section 10, and they are reached by the case analysis and by
the shift mode's hold exception from the ring_clk budget of scan_en. Every
other count is unchanged. On the block of run skew-2 the earlier bounds
between the whole clocks covered 14,920 endpoints, because in shift they also
reached every SE pin through the other clock's budget of scan_en.

No multicycle path is set. The hold exceptions on the raw resets are the
only exceptions within one clock, because each reset's input delay is given
against its own synchroniser's clock to make the bound a clocked path. Each
raw reset reaches only the first stage of its two-stage synchroniser, which
the sign-off crossing check confirms. A hold miss there can at most move the
synchronised reset by one cycle of its clock, which the minimum reset lengths
(interface, section 5.1) cover. The reset tests of the testbench (reset_core,
reset_ring and reset_both) carry the assertion for these exceptions. They
change each raw reset across its clock period, on the rising edge with and
without a hold miss, and require the synchronised reset to follow within two
to three edges and not to move otherwise.

9.2 Scan and clock gating
-------------------------

Every flop is a scan flop (SDFH) except the first stage of each synchroniser.
The flow swaps the flops after the floorplan and stitches nine chains by
location after global placement. Chains 0 to 7 hold the core registers in
lengths that differ by at most one, and chain 8 holds the ring registers, so no
chain crosses clocks and none ends on a synchroniser's first stage. Each
scan_out is driven by an output buffer beside its port, because the last flop
of a chain also drives functional logic, and each scan_in drives an input
buffer beside its port: the flow buffers the ports before the stitch, when
the scan inputs have no load yet, so the stitch adds those buffers itself.
Run route-9's block, stitched without them, had ``scan_in[0]`` reach a
flop's scan input directly. SDFH has only QN, so each stage
inverts, which a scan-shift simulation must allow for.
Synthesis maps plain flops only, and after the swap the repairs may size the
scan flops (SDFHx1 to SDFHx4) and change their threshold voltage. Clock gates
are ICGx1 cells behind a wrapper with their test enable on
scan_en, on the wide pipeline registers, the queue entries, the counters and
the configuration registers.

9.3 Clock trees
---------------

Both trees are built from LVT buffers (BUFx4, BUFx8, BUFx12f), and the
clock wires are estimated on M5, the layer they mostly take. The 21 SRAM clock
pins are taken off the tree before it is built. Each then gets a BUFx4 of its
own, tapped from the ungated core_clk tree where the arrival leads the
registers' mean by 55 ps at SS. The taps are discrete, so on the routed block
the SRAM clocks lie between 123 ps ahead of the registers' mean and 23 ps
after it at SS, and between 66 ps ahead and 25 ps after at FF (run route-7,
after the ECO stage; every one led in run route-6). The lead gives the SRAM
inputs, which need 50 ps of hold, their margin at FF, and the bank read data
the same time at SS. The hold repair covers the banks whose clock comes
late, and hold at every SRAM input passes at FF (worst 14.8 ps, run
route-7).

The tree builder groups registers under leaf buffers only in branches of
more than 200 registers. A smaller gated branch is split level by level,
and at most a set share of its registers may go to one half of each split.
At the builder's 60% the split sent groups of stage-R and ring registers to
leaves 80 to 110 um away (run route-8), so the flow allows 90%, and each
group follows the nearer half. A leaf buffer whose farthest register lies
more than 15 um beyond the least such distance that its group allows is
then moved to the point of least farthest Manhattan distance, with the tree
builder's dummy loads on its net, so that the long wire moves to the net
above, which drives one buffer input. Before, a leaf moved only when it
stood outside the box of its registers, and a stage-S leaf inside the box
of two groups 47 um apart reached the farther group over 60 um of M2 and M3
at 68 ps. Global placement also drew the ring reset synchroniser's first
stage to its port on the west edge, 119 um from its second stage, where
only a far leaf reached it (93.9 ps). Each reset synchroniser's first stage
is placed beside its second stage after global placement, which also keeps
the pair's metastability path short, and the raw reset's long wire is
buffered and bounded by its path exception (section 9.1). In run route-10
the farthest register from its leaf after the finish stage is 35.8 um. On
the finish stage's extraction at TT the worst register clock pin reads
44.9 ps and the worst clock pin 54.3 ps, at a stage clock gate on the root
leaf of core_clk, against the limit of 60 ps.

The tree carries no delay for useful skew, because the pick over stages P
and Q closes the U-stage loop at SS without it (run route-6).

The scan chains are stitched by location after global placement, one
serpentine through each vertical stripe. After the tree, each chain keeps
its flops but takes them leaf net by leaf net, the leaves in the order of
their flops' mean place in the stripe, because a scan link between two
leaves sees the skew and the on-chip variation of both branches. In run
place-5's tree hold repair buffered 78% of the links between leaves and 2%
of those within one leaf. With the leaf order, 5,689 of 6,822 links lie
within one leaf, and the tree's hold buffers fell from 8,621 to 2,898
(run route-6). The placed order is kept beside the new one.

Hold is repaired with a margin of 15 ps at both corners. During repair
scan_en is free, with a minimum input delay of 0 at both clocks, so the
shift mode's hold from scan_en to the SE pins is repaired with the rest.

9.4 Routing and ECO
-------------------

The repair after global routing fixes slew with a margin of 20%, because
global-route parasitics read the slew of long nets about a tenth low against
extraction. The ECO stage works on the routed database and is signed off in
place of it. It reads the finish stage's extraction, then the constraints,
which take the register nearest each clock's mean arrival as the port
budgets' reference and so must see the extracted clock, and runs no global
routing: the nets that it changes are estimated from the placement, and
every other net keeps its extracted parasitics. Global-route parasitics had
missed a data slew of 326 ps that extraction finds, and an incremental
global routing drops the wires of every net that a trial move touched
(run route-7, and the kit-update ECO trial on run route-6). The stage also
times the typical corner. As a guard it gives each register whose clock pin
sees more than 57 ps of slew at TT on the extraction (the limit is 60 ps) a
BUFx4 beside it, shared with such registers within 27.5 um, so that the long
leaf wire drives one buffer input and no clock pin, and then repairs with
that buffer in place, because it delays the registers' clock. It added three
such buffers in run route-8 and none in runs route-9 and route-10, whose
tree meets the limit as built (section 9.3). The repair fixes slew
with a margin of 20%, setup on the worst endpoint for at most 100 moves
with a margin of 12 ps, without buffer removal, whose first move crashed the
repair on one block, and without pin swaps, each of which reroutes a
critical net. The extraction is then read again, so that only new nets
stay estimated, a second setup pass follows, and hold is repaired with a
margin of 15 ps. Only new and resized cells may move in legalisation. A
swap between threshold voltages keeps the cell in place with its wires,
because the flavours share one layout, and only nets whose pins changed or
moved lose their wires. The repair's session writes the database, and a
session of its own routes the block again: every signal and clock net loses
its wires, global routing runs on the whole block, and the detailed router
routes it from those guides, as the route stage does. Mending only the
changed nets inside the routed block had failed in two ways. The router
stopped on pins without access points (DRT-1231), always on the scan input
or scan enable of a flop that the ECO had not touched (in run route-8 that
flop, its nets and every cell within 9.8 um were as before the ECO), when
its second pass took up routed nets around violations, and it ended with
482, 352, 354 and 1,159 violations of its own rules in runs route-6 to
route-9, mostly spacing between the supply rails and clock nets that the
ECO had not changed, 97 of the tree's 113 nets with the non-default rule
among them in run route-9. Neither more passes, rerouting the nets of its
report nor a session of its own (run route-9) removed them. Routed again
from the guides, run route-9's ECO block and run route-10's each ended with
no violation and no stop, the latter in 67 minutes with eight threads.
Routing every net again also moves wires that the repair read as extracted:
in run route-10 hold at FF went from +15.0 ps estimated after the repair to
+7.7 ps on the final extraction, and setup from +12.8 to +13.6 ps. The
retry on a pin without access points stays in the routing script as a
guard, and its log says when it is taken.

The changed nets are estimated from the placement, and a threshold-voltage
swap makes its cell's nets count as changed. Estimated everywhere, the
placement reads the data paths of the 2,000 worst endpoints 29.5 ps slower
on average than extraction (the kit-start block of run route-7); the
estimates give long nets about a tenth less capacitance and more resistance
than their routes on M4 to M6 have. In the mix that a repair leaves, a few
estimated nets among extracted ones, a pass read optimistic: the kit-update
ECO of run route-7 read +11.0 ps after its second pass and -1.0 ps on the
extraction. The setup margin of 12 ps covers the frozen block's ECO
(+12.8 ps read, +12.0 ps signed off in run route-7); the kit-update ECO
closes with swaps judged on the extraction (section 9.5).

The constraints set no slew limit on clock paths, so the Liberty limits and
the sign-off limit on clock pins apply.

9.5 Kit update
--------------

The kit update is taken by ECO on the frozen routed block. It bans every
SLVT cell below x1 drive and the AOI333 and OAI333 cells of every threshold
voltage, and raises wire capacitance per unit length by 10% on M1 to M4 and
6% on M5 to M7. The kit itself is never changed. ``make kit-update`` asks
ORFS which files the flow reads and writes updated copies of them into
``build/kit_eco/kit``, where both the ECO and its sign-off configuration
(``hoolock_pse_eco``) find them. The table gives the change to each file.

=========================  ===================================================
File                       Change in the copy
=========================  ===================================================
Liberty, SS, TT and FF,    cell groups removed: every SLVT cell whose drive
LVT, RVT and SLVT          in the name is below x1, and every cell whose
                           output function is of class AOI333 or OAI333
Macro Liberty              none, read as installed
Layer RC (the flow's       capacitance of set_layer_rc x 1.10 on M1 to M4 and
``set_rc.tcl`` with the    x 1.06 on M5 to M7, of set_wire_rc x 1.10;
platform's ``setRC.tcl``)  resistance unchanged
Extraction rules           coupling and fringe of every capacitance table of
                           M1 to M4 x 1.10 and of M5 to M7 x 1.06; RESOVER
                           tables and M8 to M10 unchanged
=========================  ===================================================

The threshold voltage is taken from the library name and must agree with
the cell's suffix. A class is found from the truth table of the output
function, not from the cell name. An AOI output is low exactly when every
input of one group is high, and the groups are disjoint and cover all
inputs, so AOI333 has three groups of three. An OAI gate is the same with
every input and the output inverted. set_wire_rc has no layer and takes the
10% of the lower layers, which carry most signal wire. The platform's layer
values give M1 a capacitance of 1e-10, which stands in for a negative fit,
so the raise changes nothing there. The extraction rules raise M1 as given.

Each corner loses 65 of its 606 cells: 61 SLVT cells below x1 (two of them
also AOI333 and OAI333) and the AOI333 and OAI333 cells of LVT and RVT. The
list is written to ``banned_cells.txt`` beside the copies. The kit has
AOI333 and OAI333 at xp33 only, and the flow's don't-use list keeps every
drive below x1 out of synthesis and repair, so a block of the flow holds
none of them. The routed block of the check below held none.

The ECO (``make kit-eco``, variant kit_eco) runs in five stages, each
redone when the content of its inputs changes. Each stage that times the
block reads the constraints after its extraction, as the ECO stage of
section 9.4 does.

1. kit-start reads the frozen block's final database with the updated
   Liberty at SS, TT and FF and the updated layer RC, extracts it with the
   updated rules and reports its timing. Extraction drops the router's
   patches from the database, so this stage writes none.
2. kit-repair reads the database with kit-start's extraction, sizes up a
   leaf clock buffer whose slowest register clock pin reads above 57 ps at
   TT, and repairs as the ECO stage of section 9.4 does, on the extracted
   parasitics with placement estimates for the changed nets. A banned
   instance becomes its own layout in LVT or RVT where the update allows
   it, and an AOI333 or OAI333 becomes the AO333 or OA333 cell of its
   threshold voltage and an inverter. Slew, setup and hold are repaired
   with the settings of section 9.4, by sizing, threshold-voltage swaps
   and buffers. The repair judges each move with placement estimates for
   the nets of the cells that it changes, and that mix read optimistic on
   this block (run route-7: +11.0 ps after the second pass, -1.0 ps on
   kit-start's extraction), so threshold-voltage swaps judged on the
   extraction follow: each round reads the extraction again, takes the
   worst path of every endpoint below 5 ps of setup slack, and moves its
   combinational cells to the fastest flavour that the update allows,
   except a cell with less than 15 ps of hold slack at its output. A swap
   keeps the cell's layout and its wires, so the extraction stays exact
   for it. Only new and resized cells are legalised, and nets whose pins
   changed or moved lose their wires.
3. kit-route routes the block again from the global route's guides, as
   the ECO stage does (section 9.4): every signal and clock net loses its
   wires, and the supply nets keep theirs. The detailed router reads the
   whole block and needs about 20 GB. Routing only the changed nets
   inside the routed block had ended clean on release 1.0's block, but on
   run route-10's it stopped twice on pins without access points
   (DRT-1231) on flops that the ECO had not touched, and its third
   attempt ended with 880 violations of its own rules. A rerouted net can
   also serve a sink worse than before (on the route-7 block the 39-sink
   net of place14042 came back 20 ps slower to the AND3 of the worst
   path), which is why kit-swap repairs on the routed block's extraction.
   A pin without access points still clears its net's wires and the
   routing runs again, at most HOOLOCK_ECO_ROUTE_RETRIES more times, and
   the log says when this guard is taken. On run route-10's kit-repair
   database (commit 16cb6c8, eight threads) the wires of 53,790 nets were
   removed and the router ended with no violation and no stop, in 61
   minutes and 19.6 GB (violations after each pass: 15,701, 2,494, 1,620,
   51, 9, 9, 0). Release 1.1's run route-11, rebuilt from synthesis,
   repeated it exactly.
4. kit-swap extracts the routed block with the updated rules, in a session
   of its own, and repeats the swaps of kit-repair on that extraction. They
   need no routing. On the routed kit block of run route-7, 124 swaps in
   two rounds took setup at SS from -8.76 to +5.14 ps, with hold unchanged;
   in run route-8, 85 swaps took it from -7.99 to +5.17 ps. Routed again
   from the guides, run route-10's kit block read -20.40 ps at SS on its
   extraction, and 144 swaps in two rounds took it to +5.33 ps, with hold
   at FF at +5.02 ps before and after; run route-11 repeated the same
   swaps.
5. kit-final runs the flow's final report, which extracts the result with
   the updated rules, and writes the GDS.

The ECO keeps the macros, the pins and the power grid of the frozen block.
The sign-off configuration holds the pins, their order, the outline and the
M8 and M9 straps with its frozen table. The straps on M1 to M7 share their
layers with signal wires, so ``make kit-eco-checks`` compares every supply
wire and via, and every macro's place and orientation, with the frozen
database. It also counts banned instances and the SLVT share.

The raise was checked on a routed block by extracting it with the installed
and the updated rules (``make kit-eco-capacitance``). For each layer the net
of at least 10 um with the largest share of its wire on that layer was
taken, and its capacitance rose by its layers' mix of the two factors, as
the table gives. No net of 10 um has wire on M1.

=====  ========  ===========  ========  ===========  ==========  ======
Layer  Net       Length (um)  On layer  Before (fF)  After (fF)  Ratio
=====  ========  ===========  ========  ===========  ==========  ======
M2     _00099_   11.9         80%       1.87         2.06        1.100
M3     _00039_   11.1         99%       2.07         2.27        1.100
M4     _00110_   37.5         97%       8.06         8.87        1.100
M5     _00473_   42.6         87%       6.01         6.41        1.067
M6     _00117_   60.0         84%       12.98        13.82       1.065
M7     _00111_   85.9         41%       15.19        16.33       1.075
=====  ========  ===========  ========  ===========  ==========  ======

The ratios of M5 to M7 lie within 0.4% of those expected from each net's
wire length by layer (1.066, 1.062 and 1.072). The whole block's wire
capacitance rose from 68.9 pF to 75.3 pF (x 1.093).

10. RTL freeze
==============

The RTL was frozen at commit a373529, the RTL of run place-3, which fixed the
outline of section 8.1. A later change of the RTL needs a reason from a
report, a review or a failing test, and is listed with that reason in the
record of its run.

One change was made after the freeze. Stage P held the whole weighted pick
(eligibility, eight masked sums and nine candidates) in one cycle. It met the
clock at synthesis but missed it by 0.20 ns after placement (runs place-3 and
place-4), because the sums and their fanout are spread along the bank row, and
the routed block missed setup at SS by 0.106 ns on paths from the stage-P
eligibility registers to the U-stage candidate registers (run route-4). The
pick now spans stages P and Q (section 6), which adds one cycle of latency
(interface, section 3.10) and widens the weight exception (interface,
section 3.6) from two operations to three.

A second change followed from the sign-off command's rtl check on run route-6,
which failed on 204 registers of the new stages. The stage registers were
unpacked arrays, which the flow's synthesis names as one flat word, and some
of them held bits that are constant or equal to other registers' bits, which
synthesis removes or merges and the check cannot match. The registers are now
packed arrays, and stages S to Q store only the bits described in section 6.
The bench, coverage and mutants pass on the changed RTL as before (run
route-7). About 450 registers of the RTL are gone, which synthesis had
removed or merged anyway, so the netlist's area is unchanged (51.56% starting
utilization, section 8.1).

11. Revision B: path read
=========================

11.1 Function
-------------

Revision A updates srtt and ecn_frac for every path and keeps a tag word for
every row, but no port shows them, and software cannot tell which
destination holds a row. Revision B adds a path read. A ring write to
PATH_HANDLE names a row and a path, and the block returns the row's tag valid
bit and stored tag bits 23:0 and the path's whole 64-bit word in three ring
registers. The behaviour at the ports and registers is given in
*Hoolock-PSE path selector: interface*, sections 4.2, 4.4, 4.5 and 6.

Revision B is taken as a functional ECO on the kit-update block, which is the
block that the chip takes, and signed off as a third level,
``hoolock_pse_path_read``, under the same limits. Revision A's RTL,
constraints, bench and scripts stay as they are, so make still rebuilds
``hoolock_pse`` and ``hoolock_pse_eco``. The change to the RTL, constraints,
models and bench lives in ``eco/`` as patches, which make applies to a copy
of the sources. No port, pin, macro or grid shape changes.

The read is a sixth kind of operation of the pipeline (section 6), and a
read flag travels with it from A to U. In A it presents the set of its row
(handle[9:5]) to the four tag macros, and in T it loads the valid bit and
tag bits 23:0 of way handle[4:3] into the tag part of the held result. A
fill of its set in T ahead of it makes it wait in A and read the tags again,
as any operation does, so it sees the filled tag. In R it presents its row
to the state banks. S, P, Q and U then form the addressed word as they do
for a feedback event: S merges the write of the operation four ahead, or
takes the default row behind a fill, and P, Q and U take the whole written
word of the operations three, two and one ahead, with the records of stale
operations dropped. U loads that word into the held result. The read writes
no bank, tag macro, pLRU bit, counter or output queue entry, and its record
is empty, so no operation behind it merges anything from it. It takes no
output credit and leaves the pipeline after U. The core raises the
acknowledge once U has loaded the word.

11.2 Slot choice
----------------

The core takes a path-read request only while it is running (interface,
section 4.3). The table clear after a core reset drives the tag macros'
address with the set being cleared, so a read taken during the clear would
return the tag of another set. A taken read is pending until it enters, and
it is taken once for each rising request level, as a catalog write is. Its
wait count runs while it is pending and stops at 64. The arbiter of stage A
then chooses among its sources in the order given below. Nothing enters
during a fill hold.

=====  =======================  ==============================================
Order  Source                   Enters when
=====  =======================  ==============================================
1      catalog write, forced    it has waited 64 cycles
2      path read, forced        it has waited 64 cycles and no catalog write
                                is pending
3      input queue              the core is running and the head can enter
                                (a descriptor needs an output credit)
4      catalog write            the slot is idle
5      path read                the slot is idle and no catalog write is
                                pending
6      scanner                  the slot is idle, a credit is free and no
                                catalog write or path read is pending
=====  =======================  ==============================================

A forced read stops the input queue for one cycle. One read takes one slot,
and the scanner does not lose its visit, which enters in the next idle slot.

11.3 Crossings and exceptions
-----------------------------

The path read is a fourth four-phase handshake of the snapshot's kind
(interface, section 4.4). It adds the crossings below, each listed under
``[[crossing]]`` in the level's sign-off configuration with its scheme.

=====================  =================  ========================  ============
Signal                 From               To                        Scheme
=====================  =================  ========================  ============
request                ring_clk register  first synchroniser stage  synchroniser
                                          in core_clk
acknowledge            core_clk register  first synchroniser stage  synchroniser
                                          in ring_clk
held handle, 10 bits   ring_clk           stage A's operation       qualified
                       registers          muxes and the tag
                                          macros' address
held result, 89 bits   core_clk           the ring copy in          qualified
                       registers          PATH_WORD0, PATH_WORD1
                                          and PATH_TAG
=====================  =================  ========================  ============

Revision B's constraints add these paths to the bounds of section 9.1, at
1.111 ns in mode func and 10 ns in mode shift, each with no hold check. The
request and the acknowledge join the bounds on the other requests and
acknowledges to their first stages. The handle and the result are held data
qualified by the handshake, bounded at one core period with no hold check,
as the held catalog entry and the held counters are. The handle is loaded
by the accepted PATH_HANDLE write while the handshake is idle, the request
rises after it and passes two core synchroniser stages before stage A reads
the handle, and the handle does not change until the acknowledge has fallen.
The result is loaded in T and U before the acknowledge rises, and the ring
copies it at least two ring edges later, through the acknowledge's
synchroniser. A bound of one core period keeps the skew of each bus well
inside those two cycles, and a hold check between unrelated clocks has no
meaning. Left timed, the handle path fails setup by about a nanosecond,
because edges of the two clocks come within 1 ps of each other. The
endpoints that each exception covers are counted as in section 9.1 and
recorded with the level's run.

11.4 ECO method
---------------

No tool computes a functional patch, so the ECO carries the resynthesised
logic into the kit-update block's final database by script, in the steps
below. New and resized cells obey the kit update's bans (section 9.5).

1. The patched RTL is synthesised with the frozen synthesis script. That
   netlist is the level's synthesised netlist (``files.synth``), so the
   sign-off equivalence check compares the patched layout with it, and the
   rtl check compares the layout with the patched RTL.
2. Each endpoint of the patched netlist (register inputs, clock-gate
   enables, macro input pins and ports) is compared with the frozen
   netlist's: equal structure counts as unchanged, different simulation
   values as changed, and ABC proves the rest; an endpoint left unproven
   counts as changed. The logic that a changed endpoint needs is copied
   into the kit-update block's final database, where register names match,
   and cut at any database net that ABC proves equal to a net of it, or to
   its complement (through one inverter). Where a revision B net can stand
   for a revision A net at that net's loads and ABC proves that this
   mends the changed endpoints behind it and breaks no other, only that
   net's logic is copied. The endpoints include macro input pins,
   clock-gate enables and ports, because stage A drives the tag macros'
   address and chip enable and the pipeline's clock-gate enable with no
   register between. Gates that the copy leaves without a load are
   removed.
3. The new cells are placed from the data flow: the held result beside
   stage U in the band north of the bank row, the ring copy and the held
   handle beside the ring registers, the read flag beside its stages and
   the slot choice beside the arbiter. They are legalised with every other
   cell locked, so no existing cell moves.
4. Each new register takes its clock from an ungated branch of its domain,
   through a new leaf buffer, a new clock gate enabled by the register's own
   load, or a few added pins on an ungated leaf with slew to spare. Most
   registers beside stage U and in the ring sit on gated branches whose
   enables a read does not raise (the leaf of ``last_fill`` behind
   ``last_clk`` pulses only on a bank write), so a new register there would
   not load. The new sinks are spread over several leaves, because 89
   SDFHx1 clock pins add about 44 fF, which a single BUFx4 leaf drives at
   about 85 ps at TT against the limit of 60 ps, and the kit-update block
   already reads 54.6 ps. A new clock gate is listed under the level's
   ``[frozen]`` except, with its reason. A new register that the RTL puts
   behind an existing clock gate takes that gate's leaves: eight bits of
   U's word, which revision A's synthesis dropped and the read needs, sit
   behind U's row gate, which a read raises as every live operation does.
5. Each new flop except a synchroniser's first stage is a scan flop on a
   chain of its own clock. The new core flops are dealt equally over chains
   0 to 7, so that those chains still differ in length by at most one, and
   the new ring flops join chain 8. Each is linked in at its chain's
   nearest point.
6. Only the changed nets are routed: new nets, nets whose pins changed, the
   leaf clock nets that gain sinks, the scan links that new flops break and
   the new branches of scan_en. The database is written as DEF, every other
   net's wiring in a copy of it is marked FIXED, and the copy is read into a
   scratch session. The router neither removes nor moves a FIXED wire and
   checks every rule against it. The changed nets are routed there and
   their wiring is spliced into the patched database. Routing the whole
   block again, as kit-route does, moves timing that the ECO did not touch
   (setup at SS went from +7.0 ps after kit-repair to -20.4 ps in run
   route-11). Changed-net routing inside the routed block stopped twice on
   pins without access points (DRT-1231) and left 880 violations on run
   route-10's kit block, and the router moves neighbours and clock trunks
   there even when their wires are marked as fixed. Held nets made special
   nets, the method of run path-read-1, are not checked for LEF58 corner
   spacing by the router.

   A new cell legalised into filler space lies under the held M1 and M2
   wires that the old route laid across that space, and SDFHx1 draws pins
   and obstructions on five of the seven M2 tracks of its row, so only the
   held net could mend such a short. Before the route, each new cell is
   therefore moved, within 10 um, to the free place that meets the fewest
   held wires over its pins and obstructions and leaves each M1 pin one M2
   landing, and a held net that still meets one is released and routed with
   the changed nets. The first attempt routes every changed net and stops
   after ten iterations. Each later attempt, up to six in all, starts from
   the wiring of the one before and routes again only the nets that its
   violations name or come within 0.5 um of; a held net that a violation
   names is released and routed with them. A route that the router ends
   clean is checked again over the whole block with the router's own rule
   check, since the router counts no violation between two fixed objects,
   such as a held wire and a new cell; a violation that the start block has
   too is left out, and any other starts the next attempt. The splice takes
   each net from the last attempt that routed it. Every released net is
   listed with the ECO's results.
7. The routed block is extracted with the updated rules and repaired with
   the settings of section 9.4, on that extraction, with placement
   estimates for the nets that the repair changes. Only cells that the
   patch added may be sized or buffered, and only on nets that it changed;
   every other cell and net is marked do-not-touch. The nets that the
   repair changes are routed by step 6 again, and the block is finished
   with the flow's final report, which extracts it once more.

The new paths are short. The read flag joins the slot choice in A, and the
held result loads from the word that U already forms, off the
read-modify-write loop.

The level ``hoolock_pse_path_read`` includes the same limits, times both
modes on the updated kit's corners and lists the crossings of section 11.3.
Its ``[frozen]`` table starts from the kit-update block's final database and
keeps the ports, pins, pin order, outline, the placement of every cell that
the patch does not remove, the clock tree apart from the new clock cells and
sinks, and the V7, M8, V8 and M9 shapes. Its own goals are set on the frozen
check's figures: ``cells_moved`` is 0, and ``nets_rerouted`` is no more than
the number of nets that the patch changes.

11.5 Budgets
------------

The estimates for the patch are given below. The measured figures are given
in the run record of the level.

===============================================  ===========================
Item                                             Estimate
===============================================  ===========================
Flops, core_clk (held result, read flag from A   about 105
to U, wait count, request synchroniser,
acknowledge)
Flops, ring_clk (ring copy, handle, request,     about 110
acknowledge synchroniser)
Flops in all                                     about 215
Gates (slot choice, row and word select, ring    about 300
read decode)
Cell area                                        about 110 um2
Share of the standard-cell rows                  0.8%
===============================================  ===========================

The flops take about 78 um2 as SDFHx1 (0.3645 um2 each) and the gates about
32 um2. The macros and their halos leave 14,005 um2 of rows in the core (on
the kit-update block's database), of which 110 um2 is 0.8%. Against the whole
core of 19,606.1 um2 the patch adds 0.56 points to the utilization of
section 8.1.

11.6 Throughput
---------------

A read takes one slot, and reads back to back take at most one slot in 36, or
2.8%, because each needs at least one ring frame and its idle cycle
(interface, section 4.5). At the line rate's load of 0.938 operations per
cycle (section 1), 6.2% of the slots are idle. Reads back to back and the
scanner at the default PROBE_GAP of 256 cycles (0.4%) leave 3.0% of the slots
for misses, so with a warm table all the descriptors and feedback events
offered are accepted.

The workload figure of 1,000 operations per 1,000 cycles has both inputs
valid in every cycle, so no slot is idle. A read there waits 64 cycles,
forces a slot and takes the place of one descriptor or feedback event, and
the input queue, which stays full, does not make it up. Reads back to back
come about once per 100 cycles at that load, which brings the figure to
about 990, and one read in the window brings it to 999. The figure is
therefore measured with no read in progress (bench run test=workload,
unchanged), and a second run, test=path_read_load, offers 0.938 operations
per cycle with reads back to back and must accept every operation offered.

11.7 Verification and sign-off
------------------------------

The bench adds the run test=path_read. It reads every path of every row on
a quiet pipeline, and reads in mid-traffic with feedback of each kind on the
same path one, two, three and four operations ahead and with a fill of the
row ahead. It writes PATH_HANDLE while a read is busy and while the core is
not running, resets each domain in mid-read, and starts a read in the first
cycle after each reset ends. Each result must equal the model's tag and word
after the operations that entered before the read. A second run,
test=path_read_load, offers 0.938 operations per cycle for 20,000 cycles
with PATH_HANDLE written back to back, and must accept every operation
offered (``FIGURE path_read_load_accepted_pct``).

Revision B's models run from the patched copy with ``make path-read-model``
(section 7). The handshake model takes the fourth transfer with both resets.
It checks what the held handle and the held result contain (this request's
read, an earlier request's read, or none) rather than their values, and its
progress properties are checked once the resets have stopped, so that a ring
reset that only returns the handshake to idle cannot hide a read that never
completes. The four transfers together did not finish within five minutes,
so the model runs twice, once with the path read beside the configuration
copy and the catalog write and once with the snapshot in its place. The
model found one bound that the RTL must keep: a read must load its word in U
within 10 core cycles of entering the pipeline (it takes 6). With 11, a
read withdrawn by a ring reset could acknowledge the next request with the
old result.

The pipeline model takes the read as a sixth operation, entering as the
fourth operation of a run on set 0, where the fills happen, and checks its
tag as it leaves A and its word in U against the sequential reference, which
is the last word written to its path. Reads on set 1, operations behind a
read, reads back to back and the read's slot choice are left out, since the
run with reads on every row took 221 s with too little margin under the five
minutes. With four threads the pipeline model explores 5,273,163 states in
158 s, and the two handshake runs 3,985,462 and 5,097,870 states in 80 s
each. Each property was seen to fail once on a model broken for it (``make
path-read-model-faults``), among them a read that ignores the record of the
operation one, two or three ahead, a read that does not wait for a fill, and
a core that takes a request before it runs.

``make signoff`` builds all three levels from a clean checkout, and revision
B is released when all three give SIGNOFF PASS in one such run and the
project's checks pass on the revision B layout, among them the clock-pin
slew report, the floorplan check and the scan-shift simulation.
