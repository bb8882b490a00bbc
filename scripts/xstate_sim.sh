#!/usr/bin/env bash
# =============================================================================
# xstate_sim.sh : unknown-value check of the fabric RTL
# =============================================================================

# Usage: scripts/xstate_sim.sh [PATCH]. A patch, if given, is applied to a
# copy of the RTL with patch -p1 before the run.

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${XSTATE_BUILD:-$root/build/checks/xstate}
patch_file=${1:-}
time_limit=${XSTATE_TIME_LIMIT:-300}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
kit_seq=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

give_up() {
    echo "FAIL  $1"
    echo "xstate: 0 passed, 1 failed"
    exit 1
}

build=$(realpath -m "$build")
[ -z "$patch_file" ] || patch_file=$(realpath -m "$patch_file")
rm -rf "$build/src" "$build"/{xstate.vvp,compile.log,sim.log,patch.log}
mkdir -p "$build/src"
cd "$root"

# RTL copy
files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/ring_fabric.json"))["files"]))') \
    || give_up "cannot read the file list of designs/ring_fabric.json"
for file in $files tb/fakeram7_64x256.sv; do
    [ -f "$file" ] || give_up "missing source $file"
    mkdir -p "$build/src/$(dirname "$file")"
    cp "$file" "$build/src/$file"
done

if [ -n "$patch_file" ]; then
    [ -f "$patch_file" ] || give_up "missing patch $patch_file"
    patch -p1 -d "$build/src" < "$patch_file" > "$build/patch.log" 2>&1 \
        || give_up "patch $patch_file does not apply (see $build/patch.log)"
    echo "patched: $(head -1 "$patch_file")"
fi

# Clock gate model, taken from the kit's RVT cell and renamed to the LVT
# name that the RTL instantiates.
[ -f "$kit_seq" ] || give_up "missing kit model $kit_seq"
{
    echo '`timescale 1ns/10ps'
    awk '/^primitive altos_latch /  { if (!done_latch) copy = 1 }
         /^module ICGx1_ASAP7_75t_R / { copy = 1 }
         copy { print }
         /^endprimitive/ && copy { copy = 0; done_latch = 1 }
         /^endmodule/ && copy    { copy = 0 }' "$kit_seq" \
        | sed 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/'
} > "$build/icg_model.v"
grep -q '^module ICGx1_ASAP7_75t_L' "$build/icg_model.v" || give_up "no ICGx1 model in $kit_seq"

# Build and run
sources=()
for file in $files tb/fakeram7_64x256.sv; do
    sources+=("$build/src/$file")
done
iverilog -g2012 -o "$build/xstate.vvp" -s xstate_tb \
    "${sources[@]}" "$build/icg_model.v" tests/cases/xstate_tb.sv > "$build/compile.log" 2>&1 \
    || { grep -v sorry "$build/compile.log" | head -20; give_up "iverilog failed (see $build/compile.log)"; }

start=$SECONDS
timeout "$time_limit" vvp -n "$build/xstate.vvp" > "$build/sim.log" 2>&1
status=$?
grep -E '^(PASS|FAIL) ' "$build/sim.log"
echo "simulation: $((SECONDS - start)) s"
[ $status -eq 124 ] && give_up "simulation stopped after $time_limit s"
[ $status -ne 0 ] && give_up "vvp exited with status $status (see $build/sim.log)"

summary=$(grep -E '^xstate: [0-9]+ passed, [0-9]+ failed$' "$build/sim.log" | tail -1)
[ -n "$summary" ] || give_up "no summary in $build/sim.log"
echo "$summary"
[[ $summary == *", 0 failed" ]]
