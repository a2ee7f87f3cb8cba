#!/usr/bin/env bash
# ============================================================================
# ci_checks.sh : the test command, step by step with a tally
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
passed=0
failed=0
failures=()

step() {
    local name="$1"
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

step function make mutants THREADS="$threads"

# ----------------------------------------------------------------------------
# Flow through global placement
# ----------------------------------------------------------------------------

step flow make flow-ci THREADS="$threads"

# ----------------------------------------------------------------------------
# Tally
# ----------------------------------------------------------------------------

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
