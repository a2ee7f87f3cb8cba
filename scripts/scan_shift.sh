#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh : scan-shift simulation of a netlist
# ============================================================================
#
# scripts/scan_shift.sh NETLIST.v [CHAINS.csv] [WORK_DIR]

set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

netlist=${1:-}
chains=${2:-$root/build/flow/results/asap7/hoolock_pse/base/scan_chains.csv}
work=${3:-$root/build/checks/scan_shift/$(basename "${netlist%.*}")}
threads=${THREADS:-2}
libraries=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

fail() {
    echo "FAIL scan_inputs: $*"
    echo "scan_shift: could not run"
    exit 1
}

# ----------------------------------------------------------------------------
# Inputs and tools
# ----------------------------------------------------------------------------

[ -n "$netlist" ] || fail "no netlist given"
[ -r "$netlist" ] || fail "$netlist is missing"
[ -r "$chains" ] || fail "$chains is missing"
for tool in yosys verilator tclsh; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
mkdir -p "$work" || fail "cannot create $work"

# ----------------------------------------------------------------------------
# Cell models from the Liberty functions
# ----------------------------------------------------------------------------

# The function of a cell is the same at every corner, so TT is read.
liberty=()
for group in AO OA INVBUF SIMPLE SEQ; do
    for vt in RVT LVT SLVT; do
        found=$(ls "$libraries"/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib* 2> /dev/null | head -1)
        [ -n "$found" ] || fail "no $group $vt Liberty file in $libraries"
        liberty+=("$found")
    done
done
{
    for file in "${liberty[@]}"; do
        echo "read_liberty -ignore_miss_func $file"
    done
    echo "write_verilog -noattr $work/cells.v"
} > "$work/cells.ys"
yosys -q -l "$work/cells.log" "$work/cells.ys" > /dev/null 2>&1 \
    || fail "yosys could not build the cell models (see $work/cells.log)"

# ----------------------------------------------------------------------------
# Chain table and testbench build
# ----------------------------------------------------------------------------

tclsh "$root/scripts/scan_shift_bench.tcl" "$chains" "$netlist" "$work/scan_chains.svh" > "$work/bench.log" 2>&1
status=$?
cat "$work/bench.log"
[ $status -eq 0 ] || { echo "scan_shift: could not run"; exit 1; }

# The testbench runs for well under a second, so the C++ is built without
# optimisation, which the single large evaluation function otherwise slows.
start=$SECONDS
verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module scan_shift_tb -I"$work" -Mdir "$work/obj" -o scan_shift_tb \
    "$work/cells.v" "$root/scripts/icg_models.sv" "$root"/models/*.sv \
    "$netlist" "$root/scripts/scan_shift_tb.sv" > "$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log"; fail "verilator could not build the testbench (see $work/build.log)"; }
echo "scan_shift: testbench built in $((SECONDS - start)) s"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

# Flops start from random values, so the flush cannot lean on a reset state.
start=$SECONDS
"$work/obj/scan_shift_tb" +verilator+rand+reset+2 +verilator+seed+11 > "$work/run.log" 2>&1
status=$?
cat "$work/run.log"
echo "scan_shift: simulated in $((SECONDS - start)) s"

passed=$(grep -cE '^PASS scan_(shift|order):' "$work/run.log")
failed=$(grep -cE '^FAIL ' "$work/run.log")
if [ $status -ne 0 ] || ! grep -q '^SCAN_SHIFT DONE' "$work/run.log"; then
    echo "FAIL scan_shift: the simulation stopped early (exit $status)"
    exit 1
fi
if [ "$failed" -ne 0 ] || [ "$passed" -ne 18 ]; then
    echo "scan_shift: $failed failed, $passed of 18 passed"
    exit 1
fi
echo "scan_shift: all passed"
