.. ============================================================================
.. design_review.rst : findings against the architecture plan
.. ============================================================================

=========================================
Hoolock-PSE path selector: design review
=========================================

1. Findings
===========

The plan was reviewed before design work by reviewers who had no part in it,
working from the requirements and the plan alone. A second set of cases came
from a later reading of the plan and the requirements, in which nothing was
run. Each finding that held is listed below with its failing case, its
severity, the fix taken into the specification and what covers it.

.. list-table:: Findings and their fixes
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - All paths of a row at inflight = window. Feedback on path 3 enters one
       cycle ahead of a selection to the same destination. U could choose only
       between "none removed" and "one removed", so the selection left as no
       path although path 3 had been freed.
     - serious
     - Nine candidate picks in P (the base pick and one per path with its
       eligibility inverted). The operation ahead records which path changed
       eligibility, and U selects that candidate on a row match.
     - bench runs test=cases (bypass case) and test=random; make model
   * - DR-2
     - The weighted pick with a multiplier in P needs about 1.42 ns at SS with
       OCV against 1.111 ns.
     - serious
     - The eight products draw x weight are formed in S. P compares prefix
       sums of weights, scaled by 65536, with the masked sum of products.
     - placed timing of each run in runs/runs.rst
   * - DR-3
     - A probe request carried no destination bits, so its return failed the
       tag compare, stayed outstanding and the path was never probed again.
     - serious
     - The probe's cookie carries stored tag bits 19:0, a return is compared
       on those 20 bits, and a probe still outstanding after a full walk is
       cleared as lost.
     - bench run test=probe
   * - DR-4
     - Stale feedback after a refill into the same way decremented inflight
       from 0 to 255, so the path read as full.
     - serious
     - Every in-flight decrement saturates at zero and the excess is counted.
       key_check is 24 bits wide.
     - bench runs test=cases (feedback case) and test=random
   * - DR-5
     - Toggle handshakes lost or repeated a transfer when only one side was
       reset.
     - serious
     - Four-phase level handshakes, held data without reset loaded only while
       idle, a reset receiver acts again on a request still high, a reset
       sender waits for acknowledge to fall.
     - make model; bench runs test=reset_core, test=reset_ring, test=reset_both
   * - DR-6
     - An allocating descriptor picked from the evicted destination's row and
       its pending writes, and left as no path.
     - moderate
     - An allocating operation uses the default row and ignores every merge
       and the U bypass.
     - make model; bench run test=cases (evict case)
   * - DR-7
     - Scanner probes touched pLRU and made idle entries look recent.
     - moderate
     - Only descriptors touch pLRU.
     - bench run test=probe
   * - DR-8
     - Synchronous resets behind closed clock gates never acted.
     - moderate
     - Each domain's reset is ORed into the enable of every gate whose
       registers have a reset.
     - bench runs test=reset_core and test=reset_ring
   * - DR-9
     - A node leaving reset in mid-frame took byte 3 as a node number and
       could execute a false write.
     - moderate
     - A frame is exactly nine valid bytes. A node starts a frame only where
       valid rises, waits for valid low after reset, and executes a write only
       after seeing valid low after the ninth byte.
     - bench runs test=ring and test=reset_ring
   * - DR-10
     - An early macro clock that met hold at SS failed the macros' 50 ps hold
       at FF.
     - moderate
     - Macro clock pins are sinks with their own buffers and a stated offset
       set for hold at FF.
     - not run yet (clock tree)
   * - DR-11
     - The scan-flop swap pushed starting utilization from 54% to 55.4%.
     - moderate
     - Utilization is measured after the swap and the outline is sized from
       it.
     - floorplan check of make flow-ci
   * - DR-12
     - A probe request carries 20 bits of tag in its cookie, but feedback
       compared 24 bits of key_check, so 15 of 16 probe returns were dropped.
     - serious
     - A probe return compares key_check[19:0] with tag bits 19:0.
     - bench run test=probe
   * - DR-13
     - The effect of each feedback kind on the path word was undefined, so
       count could mean delivered or marked packets.
     - serious
     - A table of each kind's update of every field, with rounding and
       saturation (Hoolock-PSE path selector: interface, section 3.5).
     - bench runs test=cases (feedback case) and test=random
   * - DR-14
     - An eligible path of weight zero made the pick find no path while the
       no-path rule did not apply.
     - serious
     - Weight and window are at least 1 in every update and default, and a
       written 0 is stored as 1.
     - bench runs test=cases (feedback case) and test=random
   * - DR-15
     - A miss with no_alloc had no defined output.
     - moderate
     - It leaves with kind no entry, a zero container and handle, and writes
       no state.
     - bench run test=cases (evict case)
   * - DR-16
     - A catalog write refused while the core was in reset returned its frame
       unchanged, so software could not see the refusal.
     - moderate
     - Writes replace the status byte too, with DONE, NOT_READY or BAD_ADDR.
       A NOT_READY write has no effect and must be repeated.
     - bench runs test=ring and test=reset_core

2. Changes after the review
===========================

One change to the plan came from the placement runs rather than from the
review. It is listed below in the same form.

.. list-table:: Changes found by runs
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-17
     - The plan lets a selection see the new weight of the operation two ahead,
       so P had to form that word's product draw x weight and add it into the
       nine candidate sums. Placed at SS, stage P missed the clock by 0.97 ns
       (run place-1) and 0.44 ns with the delay mapping (run place-2).
     - serious
     - A pick uses the weights that the row had before the changes of the one
       or two operations just ahead on the same row, unless one of them filled
       the row. In-flight and window changes are still seen from every
       operation ahead, so the one-cycle rule of the requirements holds. The
       chosen word is written with every change in place, and weights move by
       at most a factor of two per event, so the pick lags the weights by two
       operations at most (Hoolock-PSE path selector: interface, section 3.6).
     - bench runs test=random and test=cases (bypass and pick cases), whose
       model accepts exactly the picks that section 3.6 of the interface allows

3. Review of the two-stage pick
===============================

The pick was spread over stages P and Q after the placement runs, and the
changed pipeline was reviewed in the same way as the plan. The findings that
held are listed below.

.. list-table:: Findings against the two-stage pick
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-18
     - Loss feedback for destination D1 on path 2 of row r enters in cycle 0.
       A selection for D2 in the same set enters in cycle 1, misses and fills
       row r, since feedback leaves pLRU alone. A second selection for D2
       enters in cycle 3 and takes the default row in S, but P then merges the
       in-flight and window of the operation three ahead, which is D1's
       feedback, into D2's path 2.
     - serious
     - An operation in flight is marked stale when a fill of its row enters
       behind it, and every merge and bypass from S to U drops the changes of
       stale operations.
     - bench run test=cases (evicted case, with the feedback one, two and
       three operations ahead of the fill and two selections behind it)
   * - DR-19
     - Feedback FB1 on path p enters in cycle 0, a descriptor for another
       destination in cycle 1 and feedback FB2 on path p in cycle 2. FB2 reads
       the row before FB1 writes it, Q takes only FB1's in-flight and window,
       and FB2 writes srtt, ECN fraction and weight computed from the old
       word, so FB1's update is lost.
     - serious
     - The word that U updates takes the whole written word of the operations
       three and two ahead in P and Q, as it takes that of the operation one
       ahead in U. Only the pick works from older weights.
     - bench run test=cases (rmw case, every pair of kinds two and three
       operations apart). srtt and ECN fraction reach no port, so every run
       of make -f tb/bench.mk bench also reads the eight banks at each quiet
       point and at its end, and compares every field of each valid row with
       the model. Three mutants of the state unit were run on copies of the
       RTL: the srtt update of ack dropped, the ECN mark dropped, and a merge
       that keeps the old srtt and ECN fraction of the operation ahead. The
       bench passed all three without the comparison. With it, 10, 9 and 10
       of the ten runs fail (workload has no ECN feedback), test=cases first
       with "state bank 0 row 68 path 0: srtt is 0x10dc, the model gives
       0xfaf" for the merge. The sign-off's own bench runs leave the
       comparison out, because they allow no reference inside the design.
   * - DR-20
     - All eight paths are eligible with equal weight w and the draw is 8192.
       The rule rejects path 0, because 65536 x w does not exceed
       8192 x 8 x w, but D_0 is exactly 0 and a test of its sign bit takes
       path 0. Seven of the 65,536 draws tie in this way under equal weights.
     - moderate
     - Q tests the sign of D_i - 1, by a constant of minus one in each sum.
     - bench run test=cases (tie case, with the draws 8192 x (i + 1) and their
       neighbours at four weights, and ties among four paths and at unequal
       weights)
   * - DR-21
     - The registers of the new stage (eight carry-save sums, the sixteen
       terms and the operation fields, about 1,290 scan flops or 470 um2) and
       one more output-queue entry were not in the budget of the outline,
       which would then start at about 56.6%.
     - moderate
     - The outline stays as fixed at the RTL freeze. The row travels from S
       to U as the in-flight, window and catalog fields and one addressed
       word, and a selection writes its in-flight count through the banks'
       bit mask. The starting utilization of the changed netlist is recorded
       beside the freeze figure (specification, section 8.1).
     - run place-5: 51.54% after the scan-flop swap in the frozen outline,
       against 54.10% at the freeze (6,841 flops placed)

4. Review of the path read
==========================

Revision B's path read (specification, section 11) was reviewed in the same
way, by a reviewer who had no part in it, working from the requirements, the
whole specification and the released design's documents. The findings that
held are listed below.

.. list-table:: Findings against the path read
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-22
     - The workload holds desc_valid and fb_valid high in every cycle, so no
       slot is idle. Each read waits 64 cycles and forces a slot, the full
       input queue does not make it up, and reads back to back (about one per
       100 cycles) bring the figure to about 990 per 1,000 cycles. The cost
       of reads was also given too low: a frame and its idle cycle take
       40 ns (36 core cycles), so reads back to back can take 2.8% of the
       slots.
     - serious
     - The figure of 1,000 per 1,000 cycles is measured with no read in
       progress. A second workload run offers 0.938 operations per cycle
       with reads back to back and must accept every operation offered.
     - bench runs test=workload (figure unchanged) and test=path_read_load
   * - DR-23
     - The held word was hung on the leaf of last_fill, behind last_clk,
       which pulses only on write_any or write_fill. A read writes nothing,
       so the word never loads, and a quiet read returns the previous word
       (X after power-up). On one ungated BUFx4 leaf, 89 SDFHx1 clock pins
       (about 44 fF) give about 85 ps at TT against the limit of 60 ps, on a
       block already at 54.6 ps.
     - serious
     - New registers take their clock from ungated branches only, through
       new leaf buffers, a new clock gate enabled by their own load (listed
       under the [frozen] except) or a few pins on an ungated leaf with slew
       to spare.
     - bench run test=path_read on the ECO netlist (quiet-pipeline reads in
       gate simulation); the project's clock-pin slew report on the layout of
       hoolock_pse_path_read
   * - DR-24
     - The changed nets include leaf clock nets that gain sinks, scan links
       broken for new flops and branches of scan_en. On run route-10's kit
       block, changed-net routing stopped twice on DRT-1231 at untouched
       flops and ended with 880 violations, and runs route-6 to route-9 left
       352 to 1,159. The router also moves neighbours and clock trunks marked
       as fixed, and the retry guard strips the wires of the blocked net, so
       either routing fails or untouched nets lose their wires.
     - serious
     - Every held net becomes a special net in a scratch session read from
       the DEF, the changed nets are routed there, and their wiring is
       spliced into the patched database. The method is tried first on the
       kit-update block.
     - the frozen goals of hoolock_pse_path_read (cells_moved 0,
       nets_rerouted no more than the changed nets) and the router's own
       violation count of zero in the run record
   * - DR-25
     - The tag macros' addr_in and ce_in and the pipeline clock gate's
       enable are driven from the arbiter with no register between. A read
       of row 9, path 2 (set 2) after a lookup of set 7 loads op_set = 2
       through its copied cone, but ce_in stays low, so PATH_TAG returns
       way 1 of set 7. With files.synth written from the patched database,
       equivalence could not see it.
     - serious
     - The cone of every changed endpoint is copied: registers, clock-gate
       enables, macro input pins and ports. files.synth is the resynthesised
       patched RTL.
     - the equiv and rtl checks of hoolock_pse_path_read; bench run
       test=path_read on the ECO netlist, which reads every row
   * - DR-26
     - A core reset falls during a read of row 9 with the ring's request
       held high. After the reset the tag unit clears sets 0 to 31 with the
       tag address forced to the set being cleared, the core takes the
       request at once and the read enters an idle slot before the core
       runs. The clear displaces its tag read, and PATH_TAG shows the last
       word read before the reset, from another set.
     - serious
     - The core takes a path-read request only while it is running.
     - bench run test=path_read (core reset in mid-read with the request
       held, and a read in the first cycle after each reset); the crossing
       model with the fourth handshake (make model)
   * - DR-27
     - About 105 new core flops lie together beside stage U. Linked at the
       nearest chain point they join one or two chains, and chains 0 to 7
       then differ in length by more than one.
     - moderate
     - The new core flops are dealt equally over chains 0 to 7, each linked
       in at its chain's nearest point, and the new ring flops join chain 8.
     - the floorplan check and the scan-shift simulation on the layout of
       hoolock_pse_path_read
   * - DR-28
     - Only the 89-bit result was listed as a crossing. The 10-bit handle
       runs from ring_clk registers into stage A's muxes and addr_in, and
       ring and core edges come within 1 ps of each other, so left timed it
       fails setup by about a nanosecond, and the crossing check finds no
       scheme for it or for the new request and acknowledge.
     - moderate
     - The handle and the result are bounded at one core period with no
       hold check and a written reason, and every new crossing is listed
       under [[crossing]] with its scheme (specification, section 11.3).
     - the crossings, exceptions and slack checks of hoolock_pse_path_read
