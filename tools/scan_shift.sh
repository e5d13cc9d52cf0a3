#!/bin/bash
# ============================================================================
# scan_shift.sh : scan shift simulation of a placed level
# ============================================================================

set -u

SIM_TOOL=${SIM_TOOL:-poppy}
PNR_TOOL=${PNR_TOOL:-laypnr}
KIT_REF=${KIT_REF:-${PDK_ROOT:-}/ihp-sg13g2/libs.ref}
SIM_SECONDS=${SIM_SECONDS:-600}
root=$(cd "$(dirname "$0")/.." && pwd)

level= out= ports= design= chains= partition= partition_chains=
extras=()
while [ $# -gt 0 ]; do
    case $1 in
        --level)            level=$2 ;;
        --out)              out=$2 ;;
        --ports)            ports=$2 ;;
        --design)           design=$2 ;;
        --chains)           chains=$2 ;;
        --partition)        partition=$2 ;;
        --partition-chains) partition_chains=$2 ;;
        --extra)            extras+=("$2") ;;
        *) echo "SCAN SHIFT FAIL: unknown argument $1"; exit 2 ;;
    esac
    shift 2 || { echo "SCAN SHIFT FAIL: $1 needs a value"; exit 2; }
done

fail() {
    echo "SCAN SHIFT FAIL ${level:-?}: $*"
    exit 1
}

[ -n "$level" ] && [ -n "$out" ] && [ -n "$ports" ] && [ -n "$design" ] && [ -n "$chains" ] \
    || fail "usage: $0 --level LEVEL --out DIR --ports N --design ODB_OR_V --chains REPORT" \
            "[--partition ODB_OR_V --partition-chains REPORT]"
if [ -n "$partition" ] || [ -n "$partition_chains" ]; then
    [ -n "$partition" ] && [ -n "$partition_chains" ] \
        || fail "--partition and --partition-chains go together"
fi

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
for tool in "$SIM_TOOL" python3 timeout; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done

bench=$root/tb/scan/${level}_scan_tb.sv
checker=$root/tb/scan/scan_shift_checker.sv
models="$KIT_REF/sg13g2_stdcell/verilog/sg13g2_udp.v
$KIT_REF/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$KIT_REF/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$KIT_REF/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$KIT_REF/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
for file in $design $chains $partition $partition_chains $bench $checker $models ${extras[@]+"${extras[@]}"}; do
    [ -f "$file" ] || fail "$file is missing"
done

mkdir -p "$out" || fail "cannot make $out"
rm -f "$out/scan_shift.log"
started=$(date +%s.%N)

# A layout database is written out as a netlist first
write_netlist() {
    case $1 in
        *.odb)
            command -v "$PNR_TOOL" > /dev/null || fail "$PNR_TOOL is not installed"
            written="$out/$(basename "$1" .odb)$2.v"
            DB_FILE=$1 NETLIST_FILE=$written timeout 300 "$PNR_TOOL" -exit -no_init "$root/tools/stage_netlist.tcl" \
                > "$written.log" 2>&1 && [ -s "$written" ] \
                || fail "no netlist from $1 ($written.log)" ;;
        *.v)
            written=$1 ;;
        *)
            fail "$1 is neither a layout database nor a netlist" ;;
    esac
}

write_netlist "$design" ""
design_netlist=$written
partition_netlist=
if [ -n "$partition" ]; then
    write_netlist "$partition" "_partition"
    partition_netlist=$written
fi

# ----------------------------------------------------------------------------
# Chain table and sources
# ----------------------------------------------------------------------------
python3 "$root/tb/scan/scan_chains.py" --level "$level" --chains "$chains" --ports "$ports" \
    ${partition_chains:+--partition-chains "$partition_chains"} --output "$out/scan_chains.svh" \
    || fail "no chain table"

{
    echo "--timescale 1ns/1ps"
    echo "-nospecify"
    echo "-D FUNCTIONAL"
    echo "-I $out"
    echo "$models"
    [ -n "$partition_netlist" ] && echo "$partition_netlist"
    echo "$design_netlist"
    echo "$checker"
    echo "$bench"
    for extra in ${extras[@]+"${extras[@]}"}; do
        case $extra in
            *.f) echo "-F $extra" ;;
            *)   echo "$extra" ;;
        esac
    done
} > "$out/files.f"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
timeout "$SIM_SECONDS" "$SIM_TOOL" sim -f "$out/files.f" --top "${level}_scan_tb" --seed 1 --threads 4 \
    > "$out/scan_shift.log" 2>&1
status=$?
seconds=$(awk -v from="$started" -v to="$(date +%s.%N)" 'BEGIN { printf "%.1f", to - from }')

grep '^chain ' "$out/scan_shift.log"
lines=$(grep -c '^chain ' "$out/scan_shift.log")
passed=$(grep -c '^chain .* PASS$' "$out/scan_shift.log")
verdict=$(grep -m 1 '^SCAN SHIFT ' "$out/scan_shift.log")

log="$out/scan_shift.log"
[ "$status" -eq 124 ] && fail "simulation timed out after $SIM_SECONDS s ($log)"
[ "$lines" -eq "$ports" ] || fail "$lines chain results for $ports scan ports, simulator exit $status ($log)"
[ "$passed" -eq "$lines" ] || fail "$((lines - passed)) of $lines chains failed ($log)"
[ "$status" -eq 0 ] || fail "simulator exit $status ($log)"
case $verdict in
    "SCAN SHIFT PASS"*) ;;
    *) fail "no pass line ($log)" ;;
esac
echo "SCAN SHIFT PASS $level: $ports chains of $design_netlist in $seconds s"
