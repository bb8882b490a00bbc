#!/usr/bin/env bash
# =============================================================================
# scan_shift_sim.sh : scan shift and capture simulation of a netlist
# =============================================================================

# Usage: scripts/scan_shift_sim.sh DESIGN CHAINS [FIRST]. DESIGN is a placed
# database (.odb) or a flat netlist (.v). Chain i runs from scan_in[FIRST+i]
# to scan_out[FIRST+i]. SCAN_CLOCKS names the clock ports (default fclk) and
# SCAN_MODELS the macro models (default the testbench SRAM model). Any other
# macro is simulated as an empty block.

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
design=${1:-}
chains=${2:-}
first=${3:-0}
build=${SCAN_BUILD:-$root/build/checks/scan}
clocks=${SCAN_CLOCKS:-fclk}
models=${SCAN_MODELS:-$root/tb/fakeram7_64x256.sv}
time_limit=${SCAN_TIME_LIMIT:-900}
threads=${CHECK_THREADS:-4}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
kit_models=$flow_home/platforms/asap7/verilog/stdcell
lib_dir=$flow_home/platforms/asap7/lib/NLDM

give_up() {
    echo "FAIL  $1"
    echo "scan shift: 0 passed, 1 failed"
    exit 1
}

[ -n "$design" ] && [[ $chains =~ ^[0-9]+$ ]] && [[ $first =~ ^[0-9]+$ ]] \
    || give_up "usage: scan_shift_sim.sh DESIGN CHAINS [FIRST]"
[ -f "$design" ] || give_up "missing design $design"
design=$(cd "$(dirname "$design")" && pwd)/$(basename "$design")
build=$(realpath -m "$build")
rm -rf "$build/models" "$build/obj" "$build"/{netlist.v,trace.log,compile.log,sim.log,scan_shift_tb.sv,stubs.v}
mkdir -p "$build/models"
start=$SECONDS

# Netlist without supply pins
case $design in
    *.odb)
        netlist=$build/netlist.v
        printf 'read_db %s\nwrite_verilog %s\n' "$design" "$netlist" > "$build/write_netlist.tcl"
        timeout "$time_limit" openroad -exit -no_init -threads "$threads" "$build/write_netlist.tcl" \
            > "$build/write_netlist.log" 2>&1 && [ -s "$netlist" ] \
            || give_up "openroad could not write the netlist (see $build/write_netlist.log)"
        ;;
    *.v)
        netlist=$design
        ;;
    *)
        give_up "design $design is neither .odb nor .v"
        ;;
esac

# Cell models from the typical Liberty of each Vt flavour in the netlist.
# read_liberty leaves the clock gates out, so they are written here, and the
# platform's empty physical cells are renamed to the flavour.
for vt in L SL R; do
    grep -q "_ASAP7_75t_$vt " "$netlist" || continue
    flavour=$(sed 's/^R$/RVT/; s/^L$/LVT/; s/^SL$/SLVT/' <<< "$vt")
    libs=()
    for group in AO OA SIMPLE INVBUF SEQ; do
        lib=$(ls "$lib_dir"/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib* 2>/dev/null | grep -v FAKE | head -1)
        [ -n "$lib" ] || give_up "no $group Liberty for $flavour in $lib_dir"
        zcat -f "$lib" > "$build/models/${group}_$flavour.lib"
        libs+=("$build/models/${group}_$flavour.lib")
    done
    yosys -q -p "read_liberty -ignore_miss_func ${libs[*]}; write_verilog -noattr $build/models/cells_$vt.v" \
        > "$build/models/yosys_$vt.log" 2>&1 || give_up "yosys could not read the $flavour Liberty"
    rm -f "${libs[@]}"
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/" "$kit_models/empty.v" > "$build/models/empty_$vt.v"
    for cell in $(grep -o "\bICG\w*_ASAP7_75t_$vt\b" "$netlist" | sort -u); do
        cat >> "$build/models/clock_gates_$vt.v" <<MODEL
module $cell (GCLK, ENA, SE, CLK);
    output GCLK;
    input  ENA, SE, CLK;
    reg    enable;
    always @(*) if (!CLK) enable = ENA | SE;
    assign GCLK = CLK & enable;
endmodule
MODEL
    done
done
ls "$build"/models/cells_*.v > /dev/null 2>&1 || give_up "no ASAP7 cells in $netlist"

# Chains, testbench and empty blocks for macros without a model
generator=("$root/scripts/scan_chains.py" "$netlist" --chains "$chains" --first "$first"
           --bench "$build/scan_shift_tb.sv" --stubs "$build/stubs.v")
for clock in $clocks; do
    generator+=(--clock "$clock")
done
for model in $models; do
    [ -f "$model" ] || give_up "missing model $model"
    generator+=(--model "$model")
done
python3 "${generator[@]}" | tee "$build/trace.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || give_up "chain trace could not read $netlist"
echo "trace: $((SECONDS - start)) s"

# Simulation. Flops start from random values, and the pattern must come
# back after exactly the traced length. The C++ is built without
# optimisation, which halves the build and costs the short run nothing.
compile_start=$SECONDS
timeout "$time_limit" verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --x-initial unique -j "$threads" --top-module scan_shift_tb -Mdir "$build/obj" -o scan_sim \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    "$build"/models/*.v $models "$build/stubs.v" "$netlist" "$build/scan_shift_tb.sv" > "$build/compile.log" 2>&1 \
    || { grep -i error "$build/compile.log" | head -20; give_up "verilator failed (see $build/compile.log)"; }
echo "compile: $((SECONDS - compile_start)) s"

run_start=$SECONDS
timeout "$time_limit" "$build/obj/scan_sim" +verilator+rand+reset+2 +verilator+seed+5 \
    > "$build/sim.log" 2>&1
status=$?
grep -E '^(PASS|FAIL) ' "$build/sim.log"
echo "simulation: $((SECONDS - run_start)) s, $((SECONDS - start)) s in all"
[ $status -eq 124 ] && give_up "simulation stopped after $time_limit s"
[ $status -ne 0 ] && give_up "simulation exited with status $status (see $build/sim.log)"
grep -qE '^simulation: [0-9]+ passed, [0-9]+ failed$' "$build/sim.log" \
    || give_up "no summary in $build/sim.log"

passed=$(cat "$build/trace.log" "$build/sim.log" | grep -c '^PASS ')
failed=$(cat "$build/trace.log" "$build/sim.log" | grep -c '^FAIL ')
echo "scan shift: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
