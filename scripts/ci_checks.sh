#!/usr/bin/env bash
# ============================================================================
# ci_checks.sh : the test command, step by step with a tally
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name="$1"
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@"; then
        echo "=== $name: pass ($((SECONDS - start)) s)"
    else
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
        return 1
    fi
}

# ----------------------------------------------------------------------------
# Function and flow, side by side
# ----------------------------------------------------------------------------

# The bench with coverage and mutants of both revisions runs beside the flow.
# Both jobs read revision B's patched copy and the updated kit, which the ECO
# levels' corners name, so both are written once beforehand.
mkdir -p build/ci
step sources make path-read-source kit-update > build/ci/sources.log 2>&1 || { cat build/ci/sources.log; exit 1; }
{
    step function make function THREADS=4 \
        && step state-bench make -f tb/bench.mk bench state-fault THREADS=4 \
        && step path-read-function make path-read-function PATH_READ_THREADS=4 \
        && step path-read-state-bench make path-read-state-bench PATH_READ_THREADS=4
} > build/ci/function.log 2>&1 &
function_pid=$!
step flow make flow-ci flow-check-faults kit-eco-faults eco-levels-early NUM_CORES=8 > build/ci/flow.log 2>&1 &
flow_pid=$!

wait $function_pid
function_status=$?
wait $flow_pid
flow_status=$?

cat build/ci/sources.log build/ci/function.log build/ci/flow.log
for status in $function_status $flow_status; do
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done
[ "$function_status" -eq 0 ] || failures+=("function")
[ "$flow_status" -eq 0 ] || failures+=("flow")

# ----------------------------------------------------------------------------
# Tally
# ----------------------------------------------------------------------------

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
