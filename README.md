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
block as the second level, `hoolock_pse_eco`. Revision B adds a path
read over the ring, taken as a functional ECO on the kit-update block and
signed off as the third level, `hoolock_pse_path_read`; it is not yet
released (see "Revision B" below).

![Routed kit-update block (level hoolock_pse_eco), run route-11, release 1.1](runs/route-11_hoolock_pse_eco_routed.png)

**Release 1.1** is the design and flow of commit 16cb6c8. One `make
signoff THREADS=8` in a fresh clone of that commit, with an empty build
folder, rebuilt both levels from synthesis (run route-11): the frozen block
`hoolock_pse`, its ECO stage and hand-off views, and `hoolock_pse_eco`,
the kit update taken by ECO on the frozen block, which is the block that
the chip takes. Both levels gave SIGNOFF PASS in that run, and again under
`signoff run --release` on its build, and the project's checks passed on
both databases (`runs/route-11.rst`). The target ran to its end in
4 h 16 min, its largest process at 22.5 GB. The kit-update block's macros, pins,
outline and grid are the frozen block's, and no banned cell remains. No
item is pending: `signoff/pending` went with its last row. Later commits
change only documents and the sign-off record.

Changes since release 1.0 (commit 64f454c), each fixed at its cause:

- The clock tree meets the clock-pin slew limit as built. Each reset
  synchroniser's first stage is placed beside its second, gated branches
  split with up to 90% of their registers on one side, and a leaf buffer
  whose farthest register lies too far moves to the point of least
  farthest distance (specification, section 9.3). On the finish stage's
  extraction the worst clock pin reads 54.3 ps at TT (93.9 ps in release
  1.0), and the ECO stage's far-sink guard adds no buffer (three in 1.0).
- The ECO stage and the kit-update ECO's kit-route route their block again
  from the global route's guides. Both end with 0 violations of the
  router's own rules and no stop on a pin without access points (release
  1.0: a retry and 354 violations in the ECO stage).
- The scan stitch gives every scan input port a buffer beside the port.
- Both ECOs read the constraints after their extraction, so their repairs
  take the same port-budget reference registers as the sign-off command.
- A script that did nothing since the pick moved over stages P and Q
  (the clock-delay step) is removed.
- The interface document holds everything seen at the ports and
  registers, enough to write a testbench from; the specification cites it.
- The specification counts each path exception on the signed-off block
  (19 exceptions over 8,855 of 37,359 timed endpoints).
- The bench compares every stored path word of the eight banks with its
  model at the end of each run, and a copy of the RTL whose ack drops the
  srtt update fails it.

Release 1.1's figures are below. Release 1.0's are in `runs/route-8.rst`.
Run route-10 (commit dbd8578) built the same frozen block, byte for byte
apart from dates in the GDS and SPEF, and its kit-route, which then routed
only the changed nets, ended with 880 router violations; that led to the
kit-route change (`runs/route-10.rst`).

**Release 1.0** is commit 64f454c (run route-8): both levels gave SIGNOFF
PASS under `signoff run --release`, and again in one `make signoff` from a
fresh clone with that run's stamped stages copied in (`runs/route-8.rst`).

Since the freeze, the weighted pick spans stages P and Q (specification,
sections 6 and 10), which adds one cycle of latency (10 of 11) and widens the
weight lag to three operations, and the stage registers hold only bits that
are not known in advance, which the sign-off command's register matching
needs. In the frozen outline (die 182.736 x 114.210 um) the netlist starts
at 51.56% utilization against 54.10% at the freeze.

Weaknesses that stay open, none of them a check of the sign-off command:
the rtl check rests one of its 22,232 compare points on 20,000 random
cycles instead of a proof, and power and IR drop are estimates, since the
macro views are typical only. Both ECOs now route every net again, which
moves wires that the ECO did not change, so their repairs' estimates do
not foresee the final extraction: in run route-11 the ECO stage's hold at
FF fell from +15.0 ps (estimated after its repair) to +7.7 ps, and the
kit-update ECO's setup at SS from +7.0 ps to -20.4 ps, which kit-swap's
144 threshold-voltage swaps on the routed block's extraction brought to
+5.3 ps. The kit block keeps 5.0 ps of hold at FF; a chip that times it
flat, with its own port drive and clock arrival, should check hold inside
it again.

## Revision B

Revision A stores srtt and ecn_frac for every path, but no port shows them,
and software cannot tell which destination holds a row. Revision B adds a
path read: a ring write to PATH_HANDLE names a row and a path, and the
block returns the row's tag state and the path's 64-bit word in PATH_WORD0,
PATH_WORD1 and PATH_TAG, with STATUS bit 4 busy meanwhile (interface,
sections 4.2 and 4.5; specification, section 11). The read is a fourth
four-phase handshake between the clocks and one more kind of pipeline
operation, which takes an idle slot or forces one after 64 cycles and
writes nothing. No port, pin, macro or grid shape changes.

Revision A's RTL, constraints, bench, models and flow stay as they are, so
`make signoff` still builds both released levels as run route-11 did.
Revision B lives in `eco/path_read/` as patches of the RTL, constraints,
models and bench, which `make path-read-source` applies to a copy under
`build/path_read/src`, and in the ECO's scripts (`eco/path_read_*`). The
ECO resynthesises the patched RTL with the frozen script, copies the logic
of every changed endpoint into the kit-update block's final database with
proven substitutions, removes the gates left dead, places the new cells
with every other cell locked, hangs the new registers on ungated clock
branches and deals them over the scan chains, routes only the changed nets
with every other net's wires held as FIXED, repairs only the new cells,
and finishes the block (`make path-read-eco`; specification, section 11.4).
`make signoff` now builds all three levels and runs the sign-off command
and the project's checks on each; in that form it has not yet been run to
its end, and revision B's repair, final stage, hand-off and checks have not
yet run on a routed block.

Revision B is not signed off. Its function checks pass (`make
path-read-function`, and in CI on every landing), and its models pass
(`make path-read-model`). Run path-read-2 (`runs/path-read-2.rst`, `make
signoff THREADS=8` from an empty build) rebuilt both released levels with
SIGNOFF PASS and release 1.1's figures and repeated revision B's patch
(996 cells added, 286 removed, 1,690 changed nets), but its route round
stopped when the router's whole-block rule check (46.5 GB) was killed for
memory beside the kit-update level's sign-off. So no revision B layout,
sign-off or release 1.2 exists yet; what stays open is listed in that
record and in run path-read-1.

## Targets and results

Each figure names the run and commit that produced it (see `runs/runs.rst`).
Routed figures are the sign-off command's on run route-11 (`make signoff
THREADS=8` in a fresh clone of commit 16cb6c8, rebuilt from synthesis), on
the ECO stage's database for `hoolock_pse` and on the kit-update ECO's for
`hoolock_pse_eco`; the same figures came from `signoff run --release` on
that build. Release 1.0's figures are in `runs/route-8.rst`.

| Target | Specification | `hoolock_pse` (frozen), release 1.1 | `hoolock_pse_eco` (kit update), release 1.1 | `hoolock_pse_path_read` (revision B, not released) |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 1.111 ns, WNS >= 0 | +0.0136 ns (TT +0.191, FF +0.267) | +0.0053 ns (TT +0.183, FF +0.263) | no layout yet (run path-read-1) |
| Placed timing within about 5% | WNS >= -0.056 ns | -0.0304 ns (flow's placement report in CI at commit 16cb6c8, on a placement identical to run route-11's) | | no layout yet (run path-read-1) |
| Hold, both modes, SS TT FF | >= 0 | +0.0077 ns at FF, +0.017 ns at TT, +0.023 ns at SS | +0.0050 ns at FF, +0.016 ns at TT, +0.029 ns at SS | no layout yet (run path-read-1) |
| Clock-pin slew at TT | <= 60 ps | 40.9 ps, 0 of 6,825 pins over (finish stage, before the ECO: 54.3 ps) | 54.6 ps, 0 of 6,825 pins over | no layout yet (run path-read-1) |
| Port registers near the mean clock arrival | within 5% of the period (0.056 ns) | core_clk 0.036 ns at SS, 0.025 at TT, 0.019 at FF | core_clk 0.032 ns at SS, 0.023 at TT, 0.018 at FF | no layout yet (run path-read-1) |
| Data slew (Liberty limit) | <= 320 ps | 274 ps at SS, 0 pins over | 273 ps at SS, 0 pins over | no layout yet (run path-read-1) |
| Outline and starting utilization | 1.6:1 at 54%, fixed at the freeze | die 182.736 x 114.210 um; 54.10% at the freeze (run place-3, commit a373529), 51.56% now | same outline and macros | no layout yet (run path-read-1) |
| Cells | about 50,000 | 45,575 synthesised, 53,502 placed | 53,586 placed | no layout yet (run path-read-1) |
| SLVT share | <= 32% of cells | 20.90% of 53,502 (project check) | 21.28% of 53,586 (project check) | no layout yet (run path-read-1) |
| Signal layers | M1 to M7 | no signal wire above M7 | no signal wire above M7 | no layout yet (run path-read-1) |
| Full scan with clock gating | 9 chains | 9 chains of 752 to 798 flops, flushed on the final netlist; each scan port buffered | the same 9 chains, flushed (project check) | no layout yet (run path-read-1) |
| Routing, DRC, LVS | clean | sign-off routing, DRC and LVS pass; the ECO stage's detailed router ended with 0 violations | sign-off routing, DRC and LVS pass; kit-route's detailed router ended with 0 violations | no layout yet (run path-read-1) |
| RTL against netlist | proved equal | passes (7 of 7 items; one compare point rests on 20,000 random cycles) | passes (7 of 7 items; the same compare point on random cycles) | no layout yet (run path-read-1) |
| Static IR drop | <= 2% per rail | 1.30% VDD, 1.60% VSS | 1.30% VDD, 1.60% VSS | no layout yet (run path-read-1) |
| Power with the workload | reported | 81.3 mW, estimate (macros 76.7 mW) | 81.3 mW, estimate | no layout yet (run path-read-1) |
| Kit update | no banned cell; macros, pins and grid as frozen | | 65 of 606 kit cells a corner banned by query; 0 banned instances among 124,406; macros, pins, outline and M1 to M9 supply wires as frozen (sign-off frozen check and project check) | no layout yet (run path-read-1) |
| Throughput | >= 1,000 ops per 1,000 cycles | 1,000 (bench run test=workload) | 1,000 | 1,000 (bench run test=workload, no read in progress); test=path_read_load accepts 100% of 18,760 operations offered at 0.938 per cycle with reads back to back (CI on commit df02bfb) |
| Latency | <= 11 cycles | 10 cycles, asserted on 88 isolated descriptors | 10 cycles | 10 cycles (same bench assertion) |
| Bench | every run passes | 10 of 10 runs pass, and on the netlist (gatesim) | 10 of 10 runs pass, and on the netlist (gatesim) | 12 of 12 runs pass on RTL, among them test=path_read and test=path_read_load (CI on commit df02bfb); netlist not yet run |
| Coverage | 90% of lines and branches | 99.7% of lines, 97.9% of branches | 99.7% of lines, 97.9% of branches | 99.7% of lines, 98.1% of branches (CI on commit df02bfb) |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 (three survivors traced in run record bench-4) | 29 of 30, 18 of 20 | 29 of 30, 19 of 20 (CI on commit df02bfb; the two survivors are those traced in run record bench-4); two mutants of the read's capture and slot choice, planted as the level's faults, are caught by the bench (`signoff run --only lock,design,bench,faults`, working copy of commit 46a7853) |

## Use

The project needs the machine's installed tools: `signoff` (the sign-off
command), OpenROAD-flow-scripts at `/opt/orfs/flow` with OpenROAD and Yosys,
Verilator and Icarus Verilog. `rumur` (Debian) is needed for `make model` only.

| Command | What it does |
|---|---|
| `make test` | the test command: function checks with coverage and mutants of both revisions, the project's bench of both revisions with its comparison of the stored path words and that comparison's fault case, the flow through placement with its checks and fault cases, the kit-update checks on planted faults, and the early constraint checks of both ECO levels |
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
| `make signoff` | rebuild to GDS and through the ECO stage, the clock report, the hand-off views, the kit-update ECO and its views, revision B's ECO and its views, and `signoff run` of all three levels with the project's checks on each database; each level's sign-off runs beside the next level's ECO, with its output in `build/signoff/logs` |
| `make path-read-source` | revision B's sources: a copy of the RTL, bench, models and constraints with the patches of `eco/path_read/` applied, in `build/path_read/src`, and its design file |
| `make path-read-function`, `make path-read-state-bench`, `make path-read-model` | revision B's function checks (lock, design, bench, coverage, mutants), its bench with the stored-word comparison, and its Murphi models |
| `make path-read-eco` | revision B's ECO on the kit-update block, to GDS (variant `path_read`): resynthesis, changed cones and patch, held-wire route, repair and final stage |
| `make path-read-handoff`, `make path-read-checks`, `make path-read-signoff` | revision B's hand-off views, the project's checks and the kit update's checks on its layout with its clock report, and `signoff run` of `signoff/hoolock_pse_path_read.toml` |
| `make path-read-frozen` | copies the ECO's frozen exceptions and rerouted-net bound into `signoff/hoolock_pse_path_read.frozen.toml` (generated; the sign-off command compares the committed copy with the built one) |
| `make eco-levels-early` | `signoff run --early` of both ECO levels on their synthesised netlists |
| `make model` | the Murphi models of the pipeline and the crossings (revision A) |
| `make picture` | the layout picture in `runs/` |
| `python3 scripts/view_tables.py build/flow/handoff/eco/hoolock_pse_CORNER.lib` | the clock-tree and port figures of the hand-off views, as the integration notes give them |

The specification is `doc/spec.rst`, the behaviour at the ports and
registers `doc/interface.rst`, the block as the chip sees it
`doc/integration.rst`, and the design review `doc/design_review.rst`.
The flow's results repeat exactly only at a fixed thread count: runs
route-10 and route-11 built every stage with eight threads, and their
frozen blocks are the same byte for byte, as were route-11's kit block and
that of a trial of kit-route on route-10's build at eight threads.
