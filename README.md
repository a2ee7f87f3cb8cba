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
with 13 SRAM macros.

![Routed block after the ECO stage, run route-4](runs/hoolock_pse_routed.png)

The block is **not signed off**. The last complete `make signoff`, started
from a clean checkout (run route-4, commit f172678), rebuilt the block to
GDS, ran the ECO stage on the routed block, and ran the sign-off command and
the project's own checks on its database. Every check passed except those
listed with their figures in `signoff/pending`: setup at SS missed the clock
by 0.106 ns at 38 endpoints, 36 of them U-stage candidate registers behind
the stage-P eligibility registers, and nine port registers in func were
clocked up to 0.095 ns from the mean against 0.056 ns, six of them scan
chain ends in the U-stage row clock branch, which is delayed to gain setup
(useful skew).

The flow on main has changed since: every scan chain now starts and ends
outside the delayed branch, the branch is delayed by nine buffers with two
more at the U-stage candidate-valid and update registers, and the ECO stage
leaves buffer removal out of its setup repair and routes again when the
router stops on a pin without access. Run route-5 (commit 0d76804 with the
ECO fixes) reached the routed block at -0.130 ns in the flow's own report,
and the ECO's setup repair took it to -0.048 ns with global-route
parasitics, but its detailed routing stopped twice on such pins (DRT-1231),
so neither its setup nor the port skew of the new stitch has a sign-off
figure yet. The placement target of -0.056 ns was missed after three rounds
of RTL work (best -0.202 ns). The RTL is frozen at commit a373529 with a die
of 182.736 x 114.210 um (20,870.3 um2), a core of 178.416 x 109.890 um
(19,606.1 um2) and a starting utilization of 54.10% (specification,
sections 8.1 and 10).

## Targets and results

Each figure names the run and commit that produced it (see `runs/runs.rst`).
Routed figures are the sign-off command's on run route-4, RTL of commit
a373529 with the back end of commit f172678, on the database of the ECO
stage. Run route-5 gave no sign-off figures.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 1.111 ns, WNS >= 0 | routed: WNS -0.106 ns, 38 endpoints, -3.05 ns in all (TT +0.160, FF +0.244), pending; the flow of route-5 is not yet signed off (its ECO stopped) | route-4, f172678; route-5, 0d76804 |
| Placed timing within about 5% | WNS >= -0.056 ns | -0.209 ns (best trial -0.202 ns), pending | place-3, place-4, a373529 |
| Ring clock | 4.0 ns | routed: setup met (+1.32 ns in the flow's report) | route-4, f172678 |
| Hold, both modes, SS TT FF | >= 0 | func and shift: +0.0056 ns at FF, +0.013 ns at TT, +0.029 ns at SS | route-4, f172678 |
| Clock-pin slew at TT | <= 60 ps | 59.6 ps, 0 of 6,428 pins over | route-4, f172678 |
| Port registers near the mean clock arrival | within 5% of the period (0.056 ns) | func: 0.095 ns at 9 of 592 at SS, 5 at TT, within at FF; shift within; pending; the stitch of route-5 keeps chain ends outside the delayed branch, not yet signed off | route-4, f172678; route-5, 0d76804 |
| Data slew (Liberty limit) | <= 320 ps | 318 ps at FF, 0 pins over | route-4, f172678 |
| Starting utilization, outline 1.6:1 | 54% | 54.10%, die 182.736 x 114.210 um | place-3, a373529 |
| Cells | about 50,000 | 51,531 synthesised, 72,635 placed | route-4, f172678 |
| SLVT share | <= 32% of cells | 22.57% of 72,635 | route-4, f172678 |
| Pins: wide buses north in order, ring west/east | as specified | all 367 pins in table order | route-4, f172678 |
| Signal layers | M1 to M7 | no signal pin or wire above M7 | route-4, f172678 |
| Full scan with clock gating | 9 chains | 9 chains flushed on the final netlist, 6,418 scan flops | route-4, f172678 |
| Routing, DRC, LVS | clean | 0 router violations; DRC deck of 258 rules passes; LVS passes (metal traced to pins, no device extraction in the kit) | route-4, f172678 |
| Static IR drop | <= 2% per rail | 1.30% VDD, 1.60% VSS | route-4, f172678 |
| Power with the workload | reported | 81.5 mW, estimate (macros 76.7 mW) | route-4, f172678 |
| Throughput | >= 1,000 ops per 1,000 cycles | 1,000 (bench run test=workload) | bench-3, f1fc681 |
| Latency | <= 11 cycles | 9 cycles, asserted on 12 isolated descriptors | bench-2, 8060b57 |
| Bench | every run passes | 10 of 10 runs pass, and on both netlists (gatesim) | bench-3, route-4 |
| Coverage | 90% of lines and branches | 99.7% of lines, 97.8% of branches | bench-3, f1fc681 |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 (six survivors, each traced in the run record) | bench-3, f1fc681 |
| ECO to the kit update | passes with the same limits | not started | |

## Use

The project needs the machine's installed tools: `signoff` (the sign-off
command), OpenROAD-flow-scripts at `/opt/orfs/flow` with OpenROAD and Yosys,
Verilator and Icarus Verilog. `rumur` (Debian) is needed for `make model` only.

| Command | What it does |
|---|---|
| `make test` | the test command: function checks with coverage and mutants, and the flow through placement with its checks |
| `make bench` | `signoff run` of lock, design and bench |
| `make function` | lock, design, bench, coverage and mutants |
| `make place` | synthesis, floorplan and placement into `build/flow` |
| `make flow-ci` | placement, the flow's gates, the floorplan check and `signoff run --early` |
| `make flow-check-faults` | shows the floorplan check failing on damaged databases |
| `make cts`, `make route`, `make finish` | the later stages, each redone when its inputs' content changes |
| `make flow-clocks-final` | clock-tree figures, SRAM clock offsets and hold at every SRAM input |
| `make eco`, `make handoff` | the ECO stage on the routed block, and the hand-off views |
| `make checks`, `make checks-faults` | the project's own checks (scan shift, reset, SLVT share, floorplan), and their fault cases |
| `make signoff` | rebuild to GDS and through the ECO stage, the clock report, the hand-off views, the full `signoff run` and `make checks` |
| `make model` | the Murphi models of the pipeline and the crossings |
| `make picture` | the layout picture in `runs/` |

The specification is `doc/spec.rst`, the behaviour at the ports and
registers `doc/interface.rst`, and the design review `doc/design_review.rst`.
