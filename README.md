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

![Placed block, run place-3](runs/hoolock_pse_placed.png)

The block is **not signed off**. It has been placed, not routed; the clock
tree, routing, GDS and the full `signoff run` are still to come. Every bench
run passes and the mutant bars are met, and placed setup timing at the slow
corner misses the clock by 0.209 ns.

## Targets and results

Each figure names the run and commit that produced it (see `runs/runs.rst`).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 1.111 ns, WNS >= 0 | WNS -0.209 ns, TNS -17.9 ns (placed, ideal clocks) | place-3, a373529 |
| Ring clock | 4.0 ns | WNS +1.389 ns (placed) | place-3, a373529 |
| Hold at FF | >= 0 | not measured (no clock tree yet) | |
| Starting utilization, outline 1.6:1 | 54% | 54.10%, die 182.736 x 114.210 um | place-3, a373529 |
| Cells | about 50,000 | 59,790 placed | place-3, a373529 |
| SLVT share | <= 32% of cells | 17.5% | place-3, a373529 |
| Pins: wide buses north in order, ring west/east | as specified | all 367 pins in table order | place-3, a373529 |
| Signal layers | M1 to M7 | no signal pin or wire above M7 | place-3, a373529 |
| Full scan with clock gating | 9 chains | 9 chains, 6,418 scan flops (10 synchroniser first stages left plain) | place-3, a373529 |
| Throughput | >= 1,000 ops per 1,000 cycles | 1,000 (bench run test=workload) | bench-2, 8060b57 |
| Latency | <= 11 cycles | 9 cycles, asserted on 12 isolated descriptors | bench-2, 8060b57 |
| Bench | every run passes | 10 of 10 runs pass | bench-2, 8060b57 |
| Coverage | 90% of lines and branches | 99.7% of lines, 97.8% of branches | bench-2, 8060b57 |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 (5 survivors listed in the run record) | bench-2, 8060b57 |
| Static IR drop | <= 2% per rail | not run | |
| ECO to the kit update | passes with the same limits | not started | |

## Use

The project needs the machine's installed tools: `signoff` (the sign-off
command), OpenROAD-flow-scripts at `/opt/orfs/flow` with OpenROAD and Yosys,
Verilator and Icarus Verilog. `rumur` (Debian) is needed for `make model` only.

| Command | What it does |
|---|---|
| `make test` | the test command: function checks and the flow through placement with its checks |
| `make bench` | `signoff run` of lock, design and bench |
| `make mutants` | as bench, plus mutants |
| `make place` | synthesis, floorplan and placement into `build/flow` |
| `make flow-ci` | placement, the flow's gates, the floorplan check and `signoff run --early` |
| `make flow-check-faults` | shows the floorplan check failing on damaged databases |
| `make model` | the Murphi models of the pipeline and the crossings |
| `make picture` | the layout picture in `runs/` |

The specification is `doc/spec.rst`, the behaviour at the ports and
registers `doc/interface.rst`, and the design review `doc/design_review.rst`.
