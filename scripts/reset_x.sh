#!/usr/bin/env bash
# ============================================================================
# reset_x.sh : four-state reset simulation of the RTL
# ============================================================================
#
# scripts/reset_x.sh [SOURCE_ROOT] [WORK_DIR]

set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

sources=${1:-$root}
work=${2:-$root/build/checks/reset_x/rtl}

fail() {
    echo "FAIL reset_inputs: $*"
    echo "reset_x: could not run"
    exit 1
}

# ----------------------------------------------------------------------------
# Inputs and tools
# ----------------------------------------------------------------------------

for tool in yosys iverilog vvp python3; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -r "$sources/design.json" ] || fail "$sources/design.json is missing"
mkdir -p "$work" || fail "cannot create $work"

python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
print(design["top"])
print(" ".join(design["macros"]))
print(" ".join(design["files"]))
' "$sources/design.json" > "$work/design.txt" 2> "$work/design.log" \
    || fail "design.json has no top, macros or files"
{ read -r top; read -r macros; read -r files; } < "$work/design.txt"

design_files=()
for file in $files; do
    [ -r "$sources/$file" ] || fail "$sources/$file is missing"
    design_files+=("$sources/$file")
done
model_files=()
for macro in $macros; do
    [ -r "$sources/models/$macro.sv" ] || fail "$sources/models/$macro.sv is missing"
    model_files+=("$sources/models/$macro.sv")
done

# ----------------------------------------------------------------------------
# Plain Verilog for Icarus
# ----------------------------------------------------------------------------

# Icarus cannot read every SystemVerilog form of the RTL, so Yosys elaborates
# it first with only processes turned into registers and multiplexers. The
# macros and clock gates stay black boxes and are simulated from their models.
cells=$(grep -oP 'KIT_ICG\(\K[^)]+' "$root/scripts/icg_models.sv")
boxes=()
for module in $macros $cells; do
    boxes+=(--blackboxed-module "$module")
done
cat > "$work/convert.ys" << SCRIPT
read_slang ${boxes[*]} --top $top ${design_files[*]} ${model_files[*]} $root/scripts/icg_models.sv
hierarchy -top $top
proc
opt_clean
write_verilog -noattr $work/rtl.v
SCRIPT
yosys -q -l "$work/convert.log" "$work/convert.ys" > /dev/null 2>&1 \
    || fail "yosys could not elaborate the RTL (see $work/convert.log)"

iverilog -g2012 -o "$work/reset_x.vvp" -s reset_x_tb \
    "$work/rtl.v" "${model_files[@]}" "$root/scripts/icg_models.sv" "$root/scripts/reset_x_tb.sv" \
    > "$work/compile.log" 2>&1 \
    || { tail -20 "$work/compile.log"; fail "iverilog could not build the testbench (see $work/compile.log)"; }

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

start=$SECONDS
vvp -n "$work/reset_x.vvp" > "$work/run.log" 2>&1
status=$?
cat "$work/run.log"
echo "reset_x: simulated in $((SECONDS - start)) s"

passed=$(grep -cE '^PASS reset_' "$work/run.log")
failed=$(grep -cE '^FAIL ' "$work/run.log")
if [ $status -ne 0 ] || ! grep -q '^RESET_X DONE' "$work/run.log"; then
    echo "FAIL reset_x: the simulation stopped early (exit $status)"
    exit 1
fi
if [ "$failed" -ne 0 ] || [ "$passed" -ne 7 ]; then
    echo "reset_x: $failed failed, $passed of 7 passed"
    exit 1
fi
echo "reset_x: all passed"
