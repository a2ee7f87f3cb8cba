.. ============================================================================
.. integration.rst : the block as chip integration sees it
.. ============================================================================

==========================================
Hoolock-PSE path selector: integration
==========================================

1. Design
=========

Hoolock-PSE is the SRv6 path selector of the 800G NIC, one instance shared by
both 400G ports. It is a hardened ASAP7 block, ``hoolock_pse``, with 13 fakeram
macros inside, two unrelated clocks and full scan. Its behaviour at the ports
and registers is given in *Hoolock-PSE path selector: interface*.

Run route-11 is the routed block of release 1.1: one ``make signoff`` with
eight threads in a clean checkout of commit 16cb6c8, rebuilt from synthesis.
Its frozen block is the same, byte for byte, as that of run route-10 (commit
dbd8578, eight threads), since the commits between them change only the
kit-update ECO's routing and documents. Its figures and hand-off views are
given below, and every figure names the run it comes from. Both blocks gave
SIGNOFF PASS in that run (section 10).

2. Hand-off views
=================

``make handoff`` writes the views below from the finished block that
``make signoff`` signs off. They go to ``build/flow/handoff/NAME``, where NAME
is the name of the results folder (``eco`` for the signed-off block).

=========================  ====================================================
File                       Content
=========================  ====================================================
hoolock_pse.gds            layout, cells and macros merged
hoolock_pse.lef            abstract, pins on M4 and M5, supply straps on M9,
                           M1 to M9 blocked over the outline
hoolock_pse.v              netlist without taps, fillers and decaps
hoolock_pse_slow.lib       timing at SS, 0.63 V, 100 C
hoolock_pse_typical.lib    timing at TT, 0.70 V, 25 C
hoolock_pse_fast.lib       timing at FF, 0.77 V, 0 C
hoolock_pse.spef           extracted parasitics, valid at every corner
hoolock_pse_func.sdc       constraints of mode func
hoolock_pse_shift.sdc      constraints of mode shift
=========================  ====================================================

Each Liberty view is written in a session with its corner alone, from the
constraints of mode func without the port driving cell, and its arcs count
from the block's clock pins. The model leaves out the constraints' derates,
so the top applies its own on-chip variation to the block's arcs. The macro
views are typical only, so every arc through a macro is an estimate.

The kit gives one set of extraction rules and no RC corners, so one SPEF
serves SS, TT and FF and the Liberty views carry the corner. The sign-off
command also extracts once and writes the same parasitics for each corner.
On run route-7 the flow's SPEF equalled the sign-off command's, line for
line apart from the date.

The SDC files are the mode constraints of the repository, read on the
finished block at all three corners and written out plainly. Port budgets
count from the mean clock arrival at the registers, so each port delay names
the register nearest that mean with ``-reference_pin``.

The target then checks the Liberty views against the netlist, the abstract
and each other, and fails on a missing pin or arc, a value out of range, or
a clock-to-output or insertion delay that does not fall from SS to TT to FF.
The views of run route-11 passed every check, on both blocks.

The variables below select the block.

================  ============================================================
Variable          Use
================  ============================================================
HANDOFF_FROM      results folder of the finished block (6_final.odb, .gds, .v,
                  .spef), by default that of the flow's ECO stage
HANDOFF_NAME      name of the views' folder, by default that of HANDOFF_FROM
HANDOFF_KIT       folder of the updated kit that the block was built on, for
                  the kit-update block (``build/kit_eco/kit``), empty for the
                  installed kit
================  ============================================================

3. Outline and pins
===================

The outline is fixed (specification, section 8.1). The table gives its
figures.

=============  =============================================
Figure         Value
=============  =============================================
Die            182.736 x 114.210 um (20,870.3 um2)
Core           178.416 x 109.890 um, 2.16 um inside the die
Signal layers  M1 to M7
Supply layers  M8 and M9, with the block's supply pins on M9
=============  =============================================

The 367 signal pins are placed by edge as given below, in the order of
*Hoolock-PSE path selector: pin order*. Run route-11 found every pin on its
edge and in that order.

=======  ====================================================  =====  ======
Edge     Pins                                                  Count  Layer
=======  ====================================================  =====  ======
North    descriptor, feedback and selected-path interfaces,    326    M5
         in the transport engine's order from the west
South    scan_in[0:8], scan_en, core_clk, core_rst_n,          21     M5
         scan_out[0:8], in the bank-pair channel nearest the
         middle
West     ring_in_valid, ring_in_data[0:7], ring_rst_n,         11     M4
         ring_clk, from the south
East     ring_out_valid, ring_out_data[0:7], from the south    9      M4
=======  ====================================================  =====  ======

4. Power
========

VDD and VSS are the block's M9 straps, where the chip grid must feed it. The
abstract has 17 VDD and 16 VSS straps, each 1.6 um wide and running from
y = 2.151 um to 112.059 um. They come in pairs at a pitch of 10.8 um, VSS
1.0 um east of its VDD, with the first VDD centred 5.4 um from the core's
west edge (specification, section 8.4). The abstract blocks every layer up
to M9 over the whole outline, so the chip routes nothing across the block.

The block is held to 2% static drop on each rail of its own, from its M9
straps to the cells, at the power of the sustained workload. It is measured
with the supply applied along every M9 strap. The chip's drop down to those
straps adds to it, so the chip's budget at the straps is its total less the
block's share. The table gives the figures of run route-11.

=====================  =====================  ==========================
Figure                 Value                  Note
=====================  =====================  ==========================
Drop, VDD              1.30%                  limit 2%
Drop, VSS              1.60%                  limit 2%
Power, workload at TT  81.3 mW                estimate, macros 76.7 mW
=====================  =====================  ==========================

The power is an estimate, because the macro views are typical only and the
macros' own power is added from the specification's figures. Both rails see
their worst drop at the tag macro in the north-west corner.

5. Clocks
=========

The block has two clocks, unrelated to each other. Each enters on one pin
and drives its own tree, which the chip must balance to the insertion delay
below.

========  ======  ===================  ==========  ===========  ===========
Clock     Edge    Period, func         Period,     Setup        Hold
                                       shift       uncertainty  uncertainty
========  ======  ===================  ==========  ===========  ===========
core_clk  south   1.111 ns (900 MHz)   10 ns       33 ps        8 ps
ring_clk  west    4.0 ns (250 MHz)     10 ns       120 ps       8 ps
========  ======  ===================  ==========  ===========  ===========

The insertion delay from the clock pin is given below at each corner, from
run route-11 (commit 16cb6c8). The mean is taken over the register clock pins.
The mean of the views leaves out the port driver, and that of the sign-off
command counts the BUFx2 of the block's sign-off. The range is that of the
Liberty views' clock-tree arcs, which also cover the SRAM clock pins.

========  ======  =============  ================  ==================
Clock     Corner  Mean, views    Mean, sign-off    Range (views)
========  ======  =============  ================  ==================
core_clk  SS      301 ps         355 ps            238 to 363 ps
core_clk  TT      223 ps         254 ps            176 to 262 ps
core_clk  FF      178 ps         197 ps            140 to 207 ps
ring_clk  SS      216 ps         259 ps            196 to 271 ps
ring_clk  TT      164 ps         189 ps            148 to 205 ps
ring_clk  FF      134 ps         150 ps            122 to 169 ps
========  ======  =============  ================  ==================

Each SRAM clock pin has a buffer of its own on the core_clk tree, tapped
to lead the registers (specification, section 9.3). The table gives each
SRAM clock's arrival against the mean register arrival of its corner in run
route-11, from the flow's clock report on the final layout. A negative offset
is a lead. Every SRAM leads the registers at SS; state bank 0 arrives with
them, within 4 ps at SS and 2 ps at FF.

===================================  ================  ================
SRAM clock pins                      Offset, SS (ps)   Offset, FF (ps)
===================================  ================  ================
catalog                              -58.8             -35.7
tag ways 0 to 3                      -43.2 to -32.6    -24.0 to -19.1
state bank 0                         -4.1 to -3.0      0.7 to 1.6
state banks 1 to 3                   -34.1 to -28.3    -20.5 to -14.6
state banks 4 to 7                   -47.9 to -37.2    -24.4 to -14.8
===================================  ================  ================

Hold at FF passes at every timed SRAM input, with 15.6 ps at the worst
(``g_bank[7]``, ``wdata_in[29]``). Of the 1,382 SRAM inputs, 1,254 are
timed, and the other 128 end a clock-domain crossing and have no hold
check. The tree carries no delay for useful skew.

6. Resets
=========

Each reset is active low and asynchronous to the block, and is synchronised
by two stages in its own domain. Both clocks must run while either reset is
low. The minimum lengths are given below (interface, section 5.1).

==========  =========================================  ======================
Reset       Minimum low time                           Clears
==========  =========================================  ======================
core_rst_n  16 core_clk cycles and 4 ring_clk cycles   pipeline, queues,
                                                       pLRU bits, counters,
                                                       scanner, core side of
                                                       each crossing
ring_rst_n  16 ring_clk cycles                         ring registers, ring
                                                       side of each crossing
==========  =========================================  ======================

After core_rst_n rises, the core clears its 32 tag sets and takes a
configuration copy, and desc_ready and fb_ready stay low until it runs. Each
raw reset must reach its synchroniser's first stage within one period of that
stage's clock. It has no hold requirement there.

7. Scan
=======

The block has nine scan chains. Chains 0 to 7 hold the core registers and
shift on core_clk, and chain 8 holds the ring registers and shifts on
ring_clk. Every scan flop is an SDFH, which has only an inverted output, so
the data inverts at each stage. Each scan_out is driven by a buffer beside its
pin, and each scan_in drives a buffer beside its pin.

In mode func scan_en must be held low. In mode shift scan_en is high, both
clocks run at 10 ns, and every port, scan_en included, has 2.0 ns in and out
against its clock (specification, section 9.1). scan_en is timed against
both clocks.

The chain lengths are those of the build's ``scan_chains.csv``. The table
gives them for run route-11, whose chains hold 6,815 scan flops. Its scan shift
simulation passed through all nine chains.

=======  ======================  ==========
Chains   Flops per chain         Clock
=======  ======================  ==========
0 to 7   752 or 753              core_clk
8        798                     ring_clk
=======  ======================  ==========

8. Port timing
==============

The port budgets below count from the mean clock arrival at the block's
registers (specification, section 9.1). Every port is loaded with 5 fF and
driven by BUFx2_ASAP7_75t_R in the block's own sign-off.

==============================  =======  =======  =========
Ports                           Input    Output   Clock
==============================  =======  =======  =========
desc_valid, desc_data           500 ps            core_clk
desc_ready, fb_ready                     555 ps   core_clk
fb_valid, fb_data               445 ps            core_clk
sel_ready                       500 ps            core_clk
sel_valid, sel_data                      555 ps   core_clk
ring_in_valid, ring_in_data     1.8 ns            ring_clk
ring_out_valid, ring_out_data            1.8 ns   ring_clk
scan ports, mode func           500 ps   555 ps   own clock
==============================  =======  =======  =========

In run route-11 the port registers of core_clk lie within 36 ps of their
clock's mean arrival at SS, 25 ps at TT and 19 ps at FF, and those of ring_clk
within 26 ps at SS. Each is within 5% of its clock's period.

The Liberty views give the same ports against the block's clock pins. An
input must reach its pin no later than the period, less the setup arc and the
uncertainty, after the clock edge at the clock pin, and no sooner than the
hold arc and the hold uncertainty after it. The table gives the worst arcs
of each interface's inputs in the views of run route-11 (commit 16cb6c8),
as ``scripts/view_tables.py`` reads them from the views.

===========  ======  ======  ======  ======  ======  ======
Inputs       Setup (ps)              Hold (ps)
-----------  ----------------------  ----------------------
Interface    SS      TT      FF      SS      TT      FF
===========  ======  ======  ======  ======  ======  ======
descriptor   73      30      6       196     154     130
feedback     197     112     72      208     164     137
sel_ready    187     112     91      165     129     111
ring         435     332     271     169     125     101
scan 0 to 7  -74     -73     -71     228     165     132
scan 8       -73     -66     -61     112     97      86
===========  ======  ======  ======  ======  ======  ======

The clock-to-output of each interface's outputs at 5 fF is given below, from
the same views.

=====================  ===============  ===============  ===============
Outputs                SS (ps)          TT (ps)          FF (ps)
=====================  ===============  ===============  ===============
desc_ready             517 to 530       372 to 376       289 to 289
fb_ready               521 to 533       376 to 378       292 to 292
sel_valid, sel_data    471 to 646       343 to 477       267 to 379
ring_out               403 to 436       296 to 316       234 to 248
scan_out 0 to 7        418 to 550       303 to 399       236 to 314
scan_out 8             444 to 453       317 to 324       246 to 252
=====================  ===============  ===============  ===============

Read from the mean register clock of the views (section 5), every interface
keeps margin against its budgets in setup and hold at every corner. At SS, for
example, sel_data leaves 646 ps after the clock pin, 345 ps after the mean
register clock of 301 ps, within the 523 ps that the period allows after the
555 ps budget and the uncertainty.

The views leave out the 5% on-chip variation of the block's own sign-off,
under which every input meets hold at every corner in run route-11.

The reserved inputs (desc_data[95:92] and fb_data[63:60]) and scan_en have
no arcs. Each raw reset has a setup arc only. No path runs from an input to
an output without a register.

9. Kit update
=============

The chip must take the same kit update as the block. It bans every SLVT cell
below x1 drive and the AOI333 and OAI333 cells of every threshold voltage, and
raises wire capacitance per unit length by 10% on M1 to M4 and 6% on M5 to
M7. The block takes it by ECO on its frozen routed database
(``make kit-eco``, specification, section 9.5), which keeps the outline, the
pins, the macros and the power grid, so the abstract does not change.

The chip takes the updated block. Its views are written by ``make handoff
HANDOFF_FROM=build/flow/results/asap7/hoolock_pse/kit_eco
HANDOFF_KIT=build/kit_eco/kit``, which times it with the updated Liberty and
copies its SPEF, extracted with the updated rules. On a routed block the
update raised the block's wire capacitance from 68.9 pF to 75.3 pF
(specification, section 9.5).

On run route-11 the kit-update ECO found no banned instance and kept the 13
macros and every supply wire and via of the frozen block. Its repair added
84 cells, resized 19 and swapped 85 in threshold voltage; the block was then
routed again from the global route's guides with no violation of the
router's own rules, and 144 cells were swapped in threshold voltage on the
routed block's extraction (specification, section 9.5). The updated block
reads setup +5.3 ps at SS, hold +5.0 ps at FF, clock-pin slew 54.6 ps at TT
and port skew at the core_clk port registers of 32, 23 and 18 ps at SS, TT and FF,
and it gave SIGNOFF PASS in that run and under ``signoff run --release``.
Power and IR drop are those of the frozen block within 0.1 mW and 0.01%.
The figures of sections 2 to 8 are the frozen block's. The updated block's
views are written from the same outline and pins, so its abstract is the
frozen block's.

10. Revision B
==============

Revision B adds a path read over the ring, taken as a functional ECO on the
kit-update block and signed off as the level ``hoolock_pse_path_read``
(specification, section 11). The outline, pins, pin order, macros and power
grid are the kit-update block's, so the abstract does not change, and no
port is added. Software sees four new registers and STATUS bit 4, given in
the table below (interface, sections 4.2 and 4.5).

===========  ============  ======  ==========================================
Address      Name          Access  Content
===========  ============  ======  ==========================================
16'h0050     PATH_HANDLE   RW      [9:0] handle (row in 9:3, path in 2:0); a
                                   write starts a read
16'h0051     PATH_WORD0    RO      path word [31:0] of the last read
16'h0052     PATH_WORD1    RO      path word [63:32] of the last read
16'h0053     PATH_TAG      RO      [31] tag valid, [23:0] stored tag bits
16'h0001     STATUS        RO      bit 4: path read busy
===========  ============  ======  ==========================================

A read is a fourth four-phase handshake between ring_clk and core_clk. Its
request and acknowledge each enter a two-stage synchroniser. The 10-bit held
handle (ring_clk registers) reaches stage A's registers and the tag macros'
address, and the 89-bit held result (core_clk registers) reaches its copy in
the ring registers. Both are held data qualified by the handshake, and the
level's constraints bound each at one core period with no hold check, as
for the other transfers (specification, section 11.3). A chip that times the
block flat must keep these bounds.

The chip takes revision B's block. Its views are written by ``make
path-read-handoff``, which times it with the updated Liberty and the
patched constraints, to ``build/flow/handoff/path_read``, with the same files
as in section 2. Its SDC of each mode holds the patched exceptions.

11. Open items
==============

No item is pending: ``signoff/pending`` went with its last row. Both levels
gave SIGNOFF PASS in run route-11's ``make signoff`` and under ``signoff run
--release`` (the record of run route-11, section 5).

The notes of that run still stand. One of the rtl check's 22,232 compare
points (``u_core.u_state_unit.q_sum_high[143]``) rests on 20,000 random
cycles and not on a proof. Power and IR drop are estimates, because the
macro views are typical only, and every path through a macro is timed on
those views. Hold at FF inside the block has 5.0 ps of margin on the
updated block and 7.7 ps on the frozen one; a chip that times the block
flat, with its own port drive and clock arrival, should check hold inside
it again.

No timing view of mode shift is written. The chip times scan shift from the
netlist, the SPEF and ``hoolock_pse_shift.sdc``.
