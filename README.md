# Hoolock-PSE path selector

Hoolock-PSE is the congestion-aware SRv6 path selector of an 800G NIC. For each
transmit descriptor it looks up the destination in a 128-entry four-way
set-associative table, reads the state of the destination's eight paths from
eight two-port banks, drops the paths whose in-flight count has reached their
window, picks one of the rest by weight and returns the path's 128-bit uSID
container. Feedback events update one path's state by read-modify-write in the
same pipeline, one operation per 900 MHz cycle, and a timer scanner issues
probe requests in idle slots. Registers are reached over an 8-bit ring on a
250 MHz clock of its own. The block is the flat level `hoolock_pse` in ASAP7
with 13 SRAM macros, and the weighted pick spans pipeline stages P and Q
(specification, section 6). The kit update is taken by ECO on the frozen
block as the second level, `hoolock_pse_eco`.

![Routed kit-update block (level hoolock_pse_eco), run route-8](runs/hoolock_pse_eco_routed.png)

**Release 1.0** is commit 64f454c: both levels give SIGNOFF PASS under
`signoff run --release`, on run route-8, and again in one `make signoff`
from a fresh clone with the run's stamped stages (every stage current by
content, so nothing was rebuilt). `hoolock_pse_eco`, the kit-update
block that the chip takes, is the kit update taken by ECO on the frozen
block `hoolock_pse`; its macros, pins, outline and grid are the frozen
block's, and no banned cell remains. No item is pending:
`signoff/pending` went with its last row. Later commits change the flow,
the bench and the documents, and are not signed off yet (below).

Run route-8 closed the two misses of run route-7 at their causes. The
frozen block's ECO stage had given two ring input registers a far-sink
clock buffer by distance, though their clock slew was within its limit,
and the buffer's new wire broke input hold at FF by 3.8 ps; the stage now
buffers only registers whose extracted clock slew at TT is above 57 ps.
The kit-update ECO had missed setup at SS by 8.8 ps, because its repair
reads optimistic where it estimates the nets of the cells that it
changes, and because a rerouted net can serve a sink worse; it now ends
with threshold-voltage swaps judged on the routed block's own extraction,
which need no routing. The stages up to finish are those of run route-7
(commit 0be8cf7, eight threads), the frozen ECO stage ran at commit 9a95188
and the kit-update ECO at commit b354cc1, each with eight threads, on
stamped stages copied between clean checkouts (`runs/route-8.rst`). The
project's own checks (scan shift through all nine chains, the four-state
reset simulation, the SLVT share, the floorplan check, and on the kit block
the banned cells, macros and supply wires against the frozen block) passed
on both databases.

**Release 1.1 is in preparation** and not declared. Commits after
release 1.0 fix the findings of a hand-off review: the clock tree meets
the clock-pin slew limit as built, the ECO stage routes its block again
from the global route's guides, the scan stitch buffers every scan input
port, both ECOs read the constraints after their extraction, the
interface document holds everything seen at the ports and registers, the
specification counts each path exception on the signed-off block, and the
bench compares every stored path word with its model. Run route-10
(`make signoff THREADS=8` in a fresh clone of commit dbd8578, rebuilt from
synthesis) built the frozen block `hoolock_pse` with those changes, and
the sign-off command gave it SIGNOFF PASS (third column below): the
worst clock pin on the finish stage's extraction read 54.3 ps at TT
(93.9 ps in release 1.0), so the ECO stage's far-sink guard added no
buffer, and the ECO stage's detailed route ended with 0 violations and no
stop on a pin without access points (release 1.0: a retry, then 354
violations of the router's own rules). In the same run the kit-update
ECO's kit-route, which then routed only the changed nets inside the
routed block, stopped twice on pins without access points on untouched
flops and ended its third attempt with 880 violations of its own rules;
the kit level still gave SIGNOFF PASS from the same build (setup
+7.9 ps at SS, hold +4.2 ps at FF, clock slew 42.1 ps, no banned cell),
since the sign-off routing check and deck do not find those violations
(`runs/route-10.rst`). Release 1.1 is not declared, because the kit-update
block that the chip takes would carry router violations that release
1.0's did not, and `make signoff` was stopped before its own sign-off to
fit the session. kit-route now routes the kit block again from the
global route's guides, as the ECO stage does; release 1.1 needs one
`make signoff` from a clean checkout rebuilt from synthesis with both
levels at SIGNOFF PASS. The first two columns below keep release 1.0's figures.

Since the freeze, the weighted pick spans stages P and Q (specification,
sections 6 and 10), which adds one cycle of latency (10 of 11) and widens the
weight lag to three operations, and the stage registers hold only bits that
are not known in advance, which the sign-off command's register matching
needs. In the frozen outline (die 182.736 x 114.210 um) the netlist starts
at 51.56% utilization against 54.10% at the freeze.

Weaknesses that stay open, none of them a check of the sign-off command:
in run route-10 the kit-update ECO's kit-route, which then routed only
the changed nets, stopped on pins without access points (DRT-1231) on
flops that the ECO did not touch and ended with 880 violations of its own
rules (release 1.0's kit-route had ended clean); it now routes every
net again from the guides, as the ECO stage does, and on run route-10's
kit-repair database that ended with 0 violations and no stop, and the
kit level then gave SIGNOFF PASS (setup +5.3 ps at SS, hold +5.0 ps at
FF; `runs/route-10.rst`, section 8). That routing took setup at SS from
+7.0 ps, estimated after kit-repair, to -20.4 ps on its extraction, which
kit-swap's threshold-voltage swaps recovered. The
rtl check rests one of its 22,232 compare points on 20,000 random cycles
instead of a proof, and power and IR drop are estimates, since the macro
views are typical only. With every net routed again, the ECO stage's
hold at FF fell from +15.0 ps estimated after its repair to +7.7 ps on the
final extraction in run route-10. The kit-update ECO with the constraints
read after its extraction closed timing on run route-10's kit block
(+7.9 ps at SS, +4.2 ps hold at FF).

## Targets and results

Each figure names the run and commit that produced it (see `runs/runs.rst`).
Routed figures of `hoolock_pse` are the sign-off command's on run route-8
(stages to finish at commit 0be8cf7, ECO stage at 9a95188, sign-off record
at b354cc1), on the database of the ECO stage. Figures of `hoolock_pse_eco`
are the sign-off command's on the kit-update ECO of that block (kit ECO at
commit b354cc1, sign-off record at 7239a9f). The release runs of both levels
ran at commit 64f454c. The third column gives the sign-off command's figures
on run route-10's frozen block (commit dbd8578, eight threads, rebuilt from
synthesis; `signoff run --record` at that commit), which is not released.

| Target | Specification | `hoolock_pse` (frozen) | `hoolock_pse_eco` (kit update) | `hoolock_pse`, run route-10 (release 1.1 candidate) |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 1.111 ns, WNS >= 0 | +0.0088 ns (TT +0.191, FF +0.283) | +0.0052 ns (TT +0.198, FF +0.275) | +0.0136 ns (TT +0.191, FF +0.267) |
| Placed timing within about 5% | WNS >= -0.056 ns | -0.0285 ns (run place-5, commit 4c4828a) | | |
| Hold, both modes, SS TT FF | >= 0 | +0.0035 ns at FF, +0.016 ns at TT, +0.031 ns at SS | +0.0081 ns at FF, +0.021 ns at TT, +0.025 ns at SS | +0.0077 ns at FF, +0.017 ns at TT, +0.023 ns at SS |
| Clock-pin slew at TT | <= 60 ps | 57.7 ps, 0 of 6,825 pins over | 52.3 ps, 0 of 6,825 pins over | 40.9 ps, 0 of 6,825 pins over |
| Port registers near the mean clock arrival | within 5% of the period (0.056 ns) | core_clk 0.031 ns at SS, 0.022 at TT, 0.018 at FF | core_clk 0.031 ns at SS, 0.022 at TT, 0.018 at FF | core_clk 0.036 ns at SS, 0.025 at TT, 0.019 at FF |
| Data slew (Liberty limit) | <= 320 ps | 252 ps at SS, 0 pins over | 255 ps at SS, 0 pins over | 274 ps at SS, 0 pins over |
| Outline and starting utilization | 1.6:1 at 54%, fixed at the freeze | die 182.736 x 114.210 um; 54.10% at the freeze (run place-3, commit a373529), 51.56% now | same outline and macros | same outline and macros |
| Cells | about 50,000 | 45,575 synthesised, 53,381 placed | 53,404 placed | 45,575 synthesised, 53,502 placed |
| SLVT share | <= 32% of cells | 20.57% of 53,381 (project check) | 22.21% of 53,404 (project check) | 20.90% of 53,502 (project check) |
| Signal layers | M1 to M7 | no signal wire above M7 | no signal wire above M7 | no signal wire above M7 |
| Full scan with clock gating | 9 chains | 9 chains of 752 to 798 flops, flushed on the final netlist | the same 9 chains, flushed (project check) | 9 chains of 752 to 798 flops, each scan input and output port buffered |
| Routing, DRC, LVS | clean | sign-off routing, DRC and LVS pass; the detailed router left 354 violations of its own rules in the ECO, which the deck does not find | sign-off routing, DRC and LVS pass; the detailed router ended with 0 violations | sign-off routing, DRC and LVS pass; the ECO stage's detailed router ended with 0 violations |
| RTL against netlist | proved equal | passes (7 of 7 items; one compare point rests on 20,000 random cycles) | passes (7 of 7 items, the same compare point on random cycles) | passes (7 of 7 items; the same compare point on random cycles) |
| Static IR drop | <= 2% per rail | 1.30% VDD, 1.60% VSS | 1.30% VDD, 1.60% VSS | 1.30% VDD, 1.60% VSS |
| Power with the workload | reported | 81.2 mW, estimate (macros 76.7 mW) | 81.3 mW, estimate | 81.3 mW, estimate (macros 76.7 mW) |
| Kit update | no banned cell; macros, pins and grid as frozen | | 65 of 606 kit cells a corner banned by query; 0 banned instances; macros, pins, outline and M1 to M9 supply wires as frozen (sign-off frozen check and project check) | kit-update block: SIGNOFF PASS, but kit-route left 880 router violations (text above) |
| Throughput | >= 1,000 ops per 1,000 cycles | 1,000 (bench run test=workload) | | 1,000 |
| Latency | <= 11 cycles | 10 cycles, asserted on 88 isolated descriptors | | 10 cycles |
| Bench | every run passes | 10 of 10 runs pass, and on the netlist (gatesim) | | 10 of 10 runs pass, and on the netlist (gatesim) |
| Coverage | 90% of lines and branches | 99.7% of lines, 97.9% of branches | | 99.7% of lines, 97.9% of branches |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 (three survivors traced in run record bench-4) | | 29 of 30, 18 of 20 |


## Use

The project needs the machine's installed tools: `signoff` (the sign-off
command), OpenROAD-flow-scripts at `/opt/orfs/flow` with OpenROAD and Yosys,
Verilator and Icarus Verilog. `rumur` (Debian) is needed for `make model` only.

| Command | What it does |
|---|---|
| `make test` | the test command: function checks with coverage and mutants, the project's bench with its comparison of the stored path words and that comparison's fault case, the flow through placement with its checks and fault cases, and the kit-update checks on planted faults |
| `make bench` | `signoff run` of lock, design and bench |
| `make function` | lock, design, bench, coverage and mutants |
| `make -f tb/bench.mk bench`, `make -f tb/bench.mk state-fault` | the bench built with the bank taps, which compare every stored path word with the model, and that comparison failing on an RTL copy whose ack drops the srtt update |
| `make place` | synthesis, floorplan and placement into `build/flow` |
| `make flow-ci` | placement, the flow's gates, the floorplan check and `signoff run --early` |
| `make flow-check-faults` | shows the floorplan check failing on damaged databases |
| `make cts`, `make route`, `make finish` | the later stages, each redone when its inputs' content changes |
| `make flow-clocks-final` | clock-tree figures, SRAM clock offsets and hold at every SRAM input |
| `make eco` | the ECO stage, the frozen block's own repair of its last violations on the routed database |
| `make handoff` | the hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC per mode) of the block in `HANDOFF_FROM`, by default the ECO stage's, with their check |
| `make kit-update` | run-time copies of the kit's Liberty, layer RC and extraction rules with the kit update applied, in `build/kit_eco/kit` |
| `make kit-eco` | the kit-update ECO on the frozen block's database, to GDS (variant `kit_eco`): kit-start, kit-repair, kit-route, kit-swap and kit-final |
| `make kit-eco-checks`, `make kit-eco-faults` | banned cells, macros and power grid against the frozen block, and those checks failing on planted faults |
| `make kit-eco-signoff`, `make kit-eco-capacitance` | `signoff run` of `signoff/hoolock_pse_eco.toml`, and the extracted capacitance of one net a layer before and after the update |
| `make exception-counts EXCEPTION_ODB=...` | the endpoints that each path exception covers on a routed block, by mode (specification, section 9.1) |
| `make checks`, `make checks-faults` | the project's own checks (scan shift, reset, SLVT share, floorplan), and their fault cases |
| `make signoff` | rebuild to GDS and through the ECO stage, the clock report, the hand-off views, the kit-update ECO and its views, `signoff run` of both levels and the project's checks on both databases |
| `make model` | the Murphi models of the pipeline and the crossings |
| `make picture` | the layout picture in `runs/` |
| `python3 scripts/view_tables.py build/flow/handoff/eco/hoolock_pse_CORNER.lib` | the clock-tree and port figures of the hand-off views, as the integration notes give them |

The specification is `doc/spec.rst`, the behaviour at the ports and
registers `doc/interface.rst`, the block as the chip sees it
`doc/integration.rst`, and the design review `doc/design_review.rst`.
The flow's results repeat exactly only at a fixed thread count: runs
route-7 and route-8 built the stages up to finish with eight threads, and
run route-8 the ECO stage and the kit-update ECO with eight, on stamped
stages copied between clean checkouts.
