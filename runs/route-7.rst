.. ============================================================================
.. route-7.rst : sign-off run of the stored-bits RTL and the extracted ECOs
.. ============================================================================

===============================================================
Run route-7: stored pick bits, ECOs on extracted parasitics
===============================================================

1. Setup
========

Run route-6 failed only the sign-off command's rtl check. Its register
matching could not pair the new stages' registers: the flow's synthesis
named each unpacked stage array as one flat word, and some stage registers
held bits that are constant or equal to other registers' bits, which
synthesis removes or merges while the RTL keeps them with any start value.
A trial synthesis with the check alone (``--only rtl`` on the synthesised
netlist, about two minutes a trial) showed the steps below.

==============================================  =====================================
RTL                                             rtl check on the synthesised netlist
==============================================  =====================================
route-6 (unpacked stage arrays)                 204 registers, 136 macro inputs differ
packed arrays                                   36 registers differ (u_candidate_*)
pick ports fed by the registers themselves      36 registers differ
positive term stored as its high byte           36 registers differ
one copy of the sums' low half                  36 registers differ
no constant bits, sign from zero tests          pass, 7 of 7 items
==============================================  =====================================

The 36 candidate registers differed because five stage-Q registers had a
constant next state (the carry row's two low bits, the top bits of the last
sum), which synthesis replaces by the constant and the RTL keeps as a
register with any start value. The remaining steps are kept because each
removes registers that synthesis had removed or merged anyway, about 450 in
all (commit 0be8cf7). The bench, coverage and mutants passed on the new RTL.
One mutant of the last sum's correction survived, and the correction case
(commit 9ce94a6) kills it and eleven others of its kind.

The flow ran in fresh clones with empty build folders: synthesis to finish
at commit 0be8cf7 with eight threads (2 h 8 min with the first ECO), and the
ECO stage again at commit 93ac57a with seven threads on the same stamped
stages (80 min), whose stamps up to finish matched by content. The sign-off
run (``signoff run signoff/hoolock_pse.toml --record -j 6``) read the second
ECO's database at commit b5a9988, which changes documents only.

2. Stages
=========

=================  ====================================================  ===========
Stage              Figures (the flow's own parasitics)                   Time
=================  ====================================================  ===========
synthesis to       45,575 cells synthesised; starting utilization after   5 min
placement          the swap 51.56% (6,185.1 um2 of cells) in the frozen
                   outline
clock tree         setup WNS -0.225 ns before repair, -0.0126 ns after;   6 min
                   hold +0.0147 ns
global route       setup WNS -0.0113 ns, hold -0.0010 ns after repair    11 min
detailed route     16,146 violations after the first pass, then 2,253,   57 min
                   1,593, 42, 8, 7, 7 and 0; 20.2 GB peak
finish and GDS     setup +4.8 ps at SS, hold +1.7 ps (extracted); two    3 min
                   data pins at 325.8 ps of slew
=================  ====================================================  ===========

3. ECO stage
============

The first ECO (commit 0be8cf7) repaired on global-route parasitics as in
run route-6. They read setup -11.3 ps against +4.8 ps extracted and showed
no slew miss, so repair_design changed nothing, and the sign-off run on its
database failed on two data pins at 325.7 ps (place14088/A and
place14089/A behind a BUFx2) and on hold at FF, -0.56 ps from ring_in_data[3]
to ``u_ring.u_node.symbol[3]``, whose far-sink clock buffer was added after
the hold repair. Every other check passed, rtl included.

The stage now repairs on the finish stage's extraction with placement
estimates for the nets that it changes, and runs no global routing, after
the kit-update ECO trial on run route-6 had shown that an incremental global
routing drops the wires of every net that a trial move touched (commit
93ac57a). The far-sink buffers come ahead of the repair, pin swaps are left
out, and a second setup pass follows a fresh read of the extraction.

.. code-block:: text

   Before the ECO                                 setup +4.8 ps, hold -1.0 ps
   Far clock sinks: 6 buffers added
   repair_design: 7 buffers in 5 nets (5 slew violations)
   After the first pass, extracted again          setup +9.2 ps
   After the repair, with estimates               setup +12.8 ps, hold +15.0 ps
   ECO: 287 cells added, 2 resized, 36 swapped in threshold voltage, 576 nets to route again
   detailed route: 1,548, 367, then DRT-1231 on q_sum_high[96]/SI; retry 1,900, 719, 712, 355, 352 ... 352

The router stopped once on a scan input without access (DRT-1231), and the
retry ended with 352 violations of its own rules, which the sign-off
routing check and deck did not find. The stage took 80 minutes with 22.7 GB
peak in the router.

4. Sign-off
===========

Every check passed except hold at FF.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   FAIL  slack        34 of 36 items passed
           fail hold/func/FF: -0.003794 ns (at least 0), ring_in_data[3] to u_ring.u_node.symbol[3]$_DFF_P_/D; 3 of 14929 endpoints miss
           fail hold/shift/FF: -0.003794 ns (at least 0), the same
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 1 of 22232 compare points rest on 20000 random cycles (u_core.u_state_unit.q_sum_high[143])
   SIGNOFF FAIL hoolock_pse (not signed off): 26 passed; failed: slack

The three misses are the ring input registers ``u_ring.u_node.symbol[2]``
and ``[3]``, which stand 110 um from their leaf buffer. The far-sink buffer
that the ECO gives them delays their clock by 64 ps at FF after routing
(``eco_clock_sink_2``), more than the placement estimate on which the hold
repair worked, and their input paths already carry seven hold buffers. The
miss is listed in ``signoff/pending`` with both attempts of this run.

The table gives the figures of the record against run route-6.

=====================================  ==================  ==================
Figure                                 Run route-6 (ECO)   Run route-7 (ECO)
=====================================  ==================  ==================
setup WNS at SS, func                  +0.0117 ns          +0.0120 ns
setup WNS at TT and FF                 +0.181, +0.245 ns   +0.190, +0.283 ns
hold WNS at FF, both modes             +0.0009 ns          -0.0038 ns
hold WNS at SS and TT                  +0.022, +0.012 ns   +0.031, +0.012 ns
port skew, core_clk, SS TT FF          0.033, 0.024,       0.031, 0.022,
                                       0.018 ns            0.017 ns
clock-pin slew at TT                   56.4 ps             57.7 ps
data slew                              268 ps at SS        252 ps at SS
IR drop VDD, VSS                       1.30%, 1.60%        1.30%, 1.60%
placed cells, cell area                52,368, 6,895.8     53,384, 6,988.1 um2
utilisation                            55.7%               56.2%
wire length                            349,257 um          345,745 um
power, workload at TT                  81.3 mW             81.2 mW
excepted endpoints                     8,871               8,855
rtl check                              fails (204 regs)    passes
=====================================  ==================  ==================

The clock report on the ECO database gives the SRAM clock pins and hold at
every SRAM input:

.. code-block:: text

   Offset at slow: -122.6 to 23.3 ps, mean -23.0 ps
   Offset at fast: -65.8 to 24.9 ps, mean -8.3 ps
   Hold at fast on SRAM inputs: 1254 of 1382 pins timed, 0 failing, worst 14.8 ps at u_core.u_state_unit.g_bank[7].u_bank.u_macro/wdata_in[27]

The bench (10 runs), coverage (99.72% of lines, 97.92% of branches), mutants
(29 of 30, and 18 of 20 in control, with the three survivors that run bench-4
traced) and gate-level simulation passed in the same run.

5. Kit-update ECO
=================

``make kit-eco KIT_ECO_THREADS=8`` ran on the ECO database of the frozen
block in a fresh clone at commit b5a9988 (kit scripts of commit b6e63a9), in
45 minutes. The updated Liberty files ban 65 of 606 kit cells a corner, and
the block held no banned instance. kit-start extracted the block with the
updated rules: setup -29.1 ps at SS (TNS -0.362 ns), hold -12.0 ps. One leaf
clock buffer whose registers read 62.1 ps of clock slew at TT was sized up
(BUFx8 to BUFx10).

.. code-block:: text

   repair_design: 10 buffers in 6 nets
   first setup pass: 217 cells resized (190 in threshold voltage)
   After the first pass, extracted again          setup -7.1 ps
   second setup pass: 290 cells resized (290 in threshold voltage), 1 buffer
   hold: 8 buffers
   After the repair, with estimates               setup +11.0 ps, hold +15.0 ps
   Kit ECO: 32 cells added, 26 resized, 475 swapped in threshold voltage, 128 nets to route again
   kit-route: 923, 173, 165, 10, 0 router violations; 19.4 GB peak

The sign-off run (``signoff run signoff/hoolock_pse_eco.toml --record -j 8``
at commit baf9b46) passed every check but setup at SS.

.. code-block:: text

   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.008757 ns (at least 0), u_core.u_state_unit.last_valid$_SDFF_PP0_/QN to u_core.u_state_unit.p_neg[171]$_DFF_P_/D; 8 of 15067 endpoints miss, by 0.02813 ns in all
   PASS  frozen       9 of 9 items passed
   PASS  rtl          7 of 7 items passed
   SIGNOFF FAIL hoolock_pse_eco (not signed off): 27 passed; failed: slack

The second setup pass gained nothing after routing: its 290 swaps read
+18 ps against the extraction of the first pass, and the routed block came
out 1.7 ps worse than that extraction. The repair keeps the extraction on
untouched nets, but every net of a swapped or sized cell is estimated again
from the placement, which reads about 30 ps faster than extraction on this
block (+14.6 against -16.2 ps on the frozen block under the update), so each
swap looks better than it is. A second kit-ECO round on the routed kit block
(``make kit-eco KIT_ECO_FROM=<kit block> KIT_ECO_VARIANT=kit_eco2``) started
from -8.8 ps and stopped in its first setup move with a segmentation fault
in the repair (``grt::GlobalRouter::addDirtyNet`` under ``swapMaster``). The
miss stays in ``signoff/pending`` with these three attempts.

The kit update took the frozen block's hold miss with it: hold at FF reads
+7.0 ps on the kit-update block, where the repair worked on the extraction
of the routed block. ``make kit-eco-checks`` passed (no banned cell among
124,296 instances, 13 macros and 112,012 supply wires and vias as frozen,
SLVT 21.43%), and so did ``make checks`` on the kit-update database.

=====================================  ==================  ==================
Figure                                 Frozen block        Kit-update block
=====================================  ==================  ==================
setup WNS at SS, func                  +0.0120 ns          -0.0088 ns
setup WNS at TT and FF                 +0.190, +0.283 ns   +0.198, +0.275 ns
hold WNS at FF, both modes             -0.0038 ns          +0.0070 ns
clock-pin slew at TT                   57.7 ps             49.6 ps
data slew at SS                        252 ps              255 ps
placed cells, cell area                53,384, 6,988.1     53,416, 6,992.3 um2
power, workload at TT                  81.2 mW             81.3 mW
=====================================  ==================  ==================

6. Release runs
===============

``signoff run --release`` ran on both levels after the records. On the
frozen level it failed on hold at FF alone, marked open by its pending row.
On the kit-update level (commit baf9b46) it failed on setup at SS alone, 28
checks passing; its pending row was committed after that run had started.

.. code-block:: text

   SIGNOFF FAIL hoolock_pse (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL hoolock_pse_eco (not signed off): 28 passed; failed: slack; not applicable: lock, antenna, rebuilt, levels, faults

``make handoff`` wrote and checked the views of both blocks (SS, TT and FF
Liberty, LEF, netlist, SPEF, GDS and the SDC of both modes). The kit-update
block's abstract equals the frozen block's.

7. Open
=======

Hold at FF on the frozen block (three ring input registers behind the ECO's
far-sink clock buffer) and setup at SS on the kit-update block. The ECO
stage's router left 352 violations of its own rules after its DRT-1231
retry, which the sign-off routing check and deck do not find.
