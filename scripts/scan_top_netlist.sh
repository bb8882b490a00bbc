#!/usr/bin/env bash
# =============================================================================
# scan_top_netlist.sh : flat top netlist for the scan simulation
# =============================================================================

# Usage: scripts/scan_top_netlist.sh TOP STOP FLAT. TOP is the top's database
# (.odb) or netlist (.v), STOP the stop's netlist. The top netlist as read is
# kept beside FLAT as top.v. SCAN_MODELS names the macro models, which are
# read as black boxes like the cells.

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
top=${1:-}
stop=${2:-}
flat=${3:-}
models=${SCAN_MODELS:-$root/tb/fakeram7_64x256.sv}
time_limit=${SCAN_TIME_LIMIT:-900}
threads=${CHECK_THREADS:-4}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
kit_models=$flow_home/platforms/asap7/verilog/stdcell
lib_dir=$flow_home/platforms/asap7/lib/NLDM

give_up() {
    echo "FAIL  $1"
    exit 1
}

[ -n "$top" ] && [ -n "$stop" ] && [ -n "$flat" ] || give_up "usage: scan_top_netlist.sh TOP STOP FLAT"
[ -f "$top" ] || give_up "missing top design $top"
[ -f "$stop" ] || give_up "missing stop netlist $stop"
top=$(realpath "$top")
stop=$(realpath "$stop")
flat=$(realpath -m "$flat")
build=$(dirname "$flat")
mkdir -p "$build"
rm -f "$flat" "$build"/{top.v,top_written.v,flatten.ys,flatten.log,empty_*.v}
start=$SECONDS

# =============================================================================
# Top netlist
# =============================================================================

case $top in
    *.odb)
        printf 'read_db %s\nwrite_verilog %s\n' "$top" "$build/top_written.v" > "$build/write_top.tcl"
        timeout "$time_limit" openroad -exit -no_init -threads "$threads" "$build/write_top.tcl" \
            > "$build/write_top.log" 2>&1 && [ -s "$build/top_written.v" ] \
            || give_up "openroad could not write the top netlist (see $build/write_top.log)"
        written=$build/top_written.v
        ;;
    *.v)
        written=$top
        ;;
    *)
        give_up "top design $top is neither .odb nor .v"
        ;;
esac

# The top's clock tree names some buffers after the nets that they drive,
# which yosys and Verilator refuse, so those instances get a suffix.
python3 - "$written" "$build/top.v" <<'RENAME' || give_up "could not rename instances in $written"
import re
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()
declared = re.compile(r"^\s*(?:wire|input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;", re.M)
nets = set(declared.findall(text))
renamed = []


def rename(match):
    indent, cell, space, name = match.groups()
    if cell == "module" or name not in nets:
        return match.group()
    renamed.append(name)
    return f"{indent}{cell}{space}{name}_cell"


text = re.sub(r"^(\s*)(\w+)(\s+)(\\\S+|\w+)(?=\s*\()", rename, text, flags=re.M)
with open(target, "w") as handle:
    handle.write(text)
print(f"top netlist: {len(renamed)} instances renamed after a clash with a net")
RENAME
echo "top netlist: $((SECONDS - start)) s"

# =============================================================================
# Flatten
# =============================================================================

# Cells and macros are black boxes, so the flat netlist keeps every kit cell
# as an instance. The physical cells have no Liberty entry and come from the
# platform's empty models, renamed to the flavour.
flatten_start=$SECONDS
script=$build/flatten.ys
: > "$script"
for vt in L SL R; do
    grep -q "_ASAP7_75t_$vt " "$build/top.v" "$stop" || continue
    flavour=$(sed 's/^R$/RVT/; s/^L$/LVT/; s/^SL$/SLVT/' <<< "$vt")
    for group in AO OA SIMPLE INVBUF SEQ; do
        lib=$(ls "$lib_dir"/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib* 2>/dev/null | grep -v FAKE | head -1)
        [ -n "$lib" ] || give_up "no $group Liberty for $flavour in $lib_dir"
        echo "read_liberty -lib $lib" >> "$script"
    done
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/" "$kit_models/empty.v" > "$build/empty_$vt.v"
    echo "read_verilog -lib $build/empty_$vt.v" >> "$script"
done
for model in $models; do
    [ -f "$model" ] || give_up "missing model $model"
    echo "read_verilog -sv -lib $model" >> "$script"
done
cat >> "$script" <<FLATTEN
read_verilog $build/top.v
read_verilog $stop
hierarchy -check -top ring_fabric
flatten
select -assert-none t:ring_stop
write_verilog -noattr $build/flat_body.v
FLATTEN
timeout "$time_limit" yosys -q -l "$build/flatten.log" "$script" > /dev/null 2>&1 \
    || { grep -i error "$build/flatten.log" | head -5; give_up "yosys could not flatten (see $build/flatten.log)"; }

{
    echo "// ============================================================================="
    echo "// $(basename "$flat") : written by scripts/scan_top_netlist.sh"
    echo "// ============================================================================="
    cat "$build/flat_body.v"
} > "$flat"
rm -f "$build/flat_body.v"
echo "flatten: $(grep -cE '^\s*\w+_ASAP7_75t_\w+ ' "$flat") kit cells, $((SECONDS - flatten_start)) s"
