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

![Routed block, run route-1](runs/hoolock_pse_routed.png)

The block is **not signed off**. It is routed to GDS, and the first full
`signoff run` (run route-1) passed 24 checks and failed 4, each listed with
its figure in `signoff/pending`: setup at SS misses the clock by 0.247 ns in
stage P, scan_en misses hold in shift by up to 4.6 ps, 14 clock pins have
slews of up to 132 ps against 60 ps, five scan outputs lack a port buffer,
and static IR drop is 3.45% against 2%. The placement target of -0.056 ns
was missed after three rounds of RTL work (best -0.202 ns). The RTL is frozen
at commit a373529 with a die of 182.736 x 114.210 um (20,870.3 um2), a core
of 178.416 x 109.890 um (19,606.1 um2) and a starting utilization of 54.10%
(specification, sections 8.1 and 10). `make signoff` has not yet been run from
a clean checkout.

## Targets and results

Each figure names the run and commit that produced it (see `runs/runs.rst`).
Routed figures are the sign-off command's, on commit a373529's RTL with the
back end of commit 4d07eab.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 1.111 ns, WNS >= 0 | routed: WNS -0.247 ns, 458 endpoints, -27.35 ns in all (TT +0.115, FF +0.244) | route-1, a373529 |
| Placed timing within about 5% | WNS >= -0.056 ns | -0.209 ns (best trial -0.202 ns), pending | place-3, place-4, a373529 |
| Ring clock | 4.0 ns | routed: setup met (+1.29 ns in the flow's report) | route-1, a373529 |
| Hold, both modes, SS TT FF | >= 0 | func: +0.00006 ns at FF; shift: -0.0046 ns at FF, pending | route-1, a373529 |
| Hold at SRAM inputs at FF | >= 0 | 806 of 934 pins timed (the rest are the catalog crossing), worst +0.1 ps | route-1, a373529 |
| Clock-pin slew at TT | <= 60 ps | 132 ps at 14 of 6,428 pins, pending | route-1, a373529 |
| Starting utilization, outline 1.6:1 | 54% | 54.10%, die 182.736 x 114.210 um | place-3, a373529 |
| Cells | about 50,000 | 51,518 synthesised, 70,008 routed (19,260 repair buffers) | route-1, a373529 |
| SLVT share | <= 32% of cells | 22.39% of 70,008 | route-1, a373529 |
| Pins: wide buses north in order, ring west/east | as specified | all 367 pins in table order | route-1, a373529 |
| Signal layers | M1 to M7 | no signal pin or wire above M7 | route-1, a373529 |
| Full scan with clock gating | 9 chains | 9 chains flushed on the final netlist, 6,418 scan flops | route-1, a373529 |
| Routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | route-1, a373529 |
| Static IR drop | <= 2% per rail | 3.45% VDD, 3.11% VSS at the tag macros, pending | route-1, a373529 |
| Power with the workload | reported | 81.3 mW, estimate (macros 76.7 mW) | route-1, a373529 |
| Throughput | >= 1,000 ops per 1,000 cycles | 1,000 (bench run test=workload) | bench-2, 8060b57 |
| Latency | <= 11 cycles | 9 cycles, asserted on 12 isolated descriptors | bench-2, 8060b57 |
| Bench | every run passes | 10 of 10 runs pass, and on both netlists (gatesim) | bench-2, route-1 |
| Coverage | 90% of lines and branches | 99.7% of lines, 97.8% of branches | bench-2, 8060b57 |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 (5 survivors listed in the run record) | bench-2, 8060b57 |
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
| `make signoff` | rebuild to GDS, the full `signoff run` and `make checks` |
| `make model` | the Murphi models of the pipeline and the crossings |
| `make picture` | the layout picture in `runs/` |

The specification is `doc/spec.rst`, the behaviour at the ports and
registers `doc/interface.rst`, and the design review `doc/design_review.rst`.
