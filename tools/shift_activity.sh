#!/bin/bash
# ============================================================================
# shift_activity.sh : switching activity of a routed level in scan shift
# ============================================================================

set -u

SIM_TOOL=${SIM_TOOL:-poppy}
KIT_REF=${KIT_REF:-${PDK_ROOT:-}/ihp-sg13g2/libs.ref}
SIM_SECONDS=${SIM_SECONDS:-1800}
SIM_THREADS=${SIM_THREADS:-1}
root=$(cd "$(dirname "$0")/.." && pwd)

level= out= ports= design= chains= partition= partition_chains=
pattern=random measure_ns=40000 period_ns=40 margin=8
while [ $# -gt 0 ]; do
    case $1 in
        --level)            level=$2 ;;
        --out)              out=$2 ;;
        --ports)            ports=$2 ;;
        --design)           design=$2 ;;
        --chains)           chains=$2 ;;
        --partition)        partition=$2 ;;
        --partition-chains) partition_chains=$2 ;;
        --pattern)          pattern=$2 ;;
        --measure-ns)       measure_ns=$2 ;;
        *) echo "SHIFT ACTIVITY FAIL: unknown argument $1"; exit 2 ;;
    esac
    shift 2 || { echo "SHIFT ACTIVITY FAIL: $1 needs a value"; exit 2; }
done

fail() {
    echo "SHIFT ACTIVITY FAIL ${level:-?}: $*"
    exit 1
}

[ -n "$level" ] && [ -n "$out" ] && [ -n "$ports" ] && [ -n "$design" ] && [ -n "$chains" ] \
    || fail "usage: $0 --level LEVEL --out DIR --ports N --design NETLIST --chains REPORT" \
            "[--partition NETLIST --partition-chains REPORT] [--pattern random|alternate] [--measure-ns N]"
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

bench=$root/tb/scan/${level}_shift_power_tb.sv
source_module=$root/tb/scan/scan_shift_source.sv
models="$KIT_REF/sg13g2_stdcell/verilog/sg13g2_udp.v
$KIT_REF/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$KIT_REF/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$KIT_REF/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$KIT_REF/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
for file in $design $chains $partition $partition_chains $bench $source_module $models; do
    [ -f "$file" ] || fail "$file is missing"
done
case "$design $partition" in
    *.odb*) fail "give routed netlists, not layout databases" ;;
esac

mkdir -p "$out" || fail "cannot make $out"
rm -f "$out/shift.saif" "$out/shift_activity.log"

# ----------------------------------------------------------------------------
# Chain table and window
# ----------------------------------------------------------------------------
python3 "$root/tb/scan/scan_chains.py" --level "$level" --chains "$chains" --ports "$ports" \
    ${partition_chains:+--partition-chains "$partition_chains"} --output "$out/scan_chains.svh" \
    || fail "no chain table"

# The window opens once the longest chain and a margin have been shifted,
# after the six cycles of reset, on a falling edge
longest=$(python3 -c '
import re, sys
text = open(sys.argv[1]).read()
match = re.search(r"CHAIN_LENGTH\s*\[\d+\]\s*=\s*'"'"'\{([\d,\s]+)\}", text)
print(max(int(length) for length in match.group(1).split(",")) if match else "")
' "$out/scan_chains.svh")
[ -n "$longest" ] || fail "no chain lengths in $out/scan_chains.svh"
from_ns=$(( (6 + longest + margin) * period_ns ))

{
    echo "--timescale 1ns/1ps"
    echo "-nospecify"
    echo "-D FUNCTIONAL"
    echo "-I $out"
    echo "$models"
    [ -n "$partition" ] && echo "$partition"
    echo "$design"
    echo "$source_module"
    echo "$bench"
} > "$out/files.f"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# The activity counts from the window's start, in ticks of 1 ps
log=$out/shift_activity.log
timeout "$SIM_SECONDS" "$SIM_TOOL" sim -f "$out/files.f" --top "${level}_shift_power_tb" --seed 1 \
    --threads "$SIM_THREADS" --build-threads "$SIM_THREADS" --activity "$out/shift.saif" --activity-scope "${level}_shift_power_tb.u_dut" \
    --activity-from $(( from_ns * 1000 )) \
    +measure_from_ns=$from_ns +measure_ns=$measure_ns +pattern=$pattern > "$log" 2>&1
status=$?

[ "$status" -eq 124 ] && fail "simulation timed out after $SIM_SECONDS s ($log)"
[ "$status" -eq 0 ] || fail "simulator exit $status ($log)"
grep -q '^SHIFT ACTIVITY ' "$log" || fail "no window line ($log)"
[ -s "$out/shift.saif" ] || fail "no activity file ($log)"
grep '^SHIFT ACTIVITY ' "$log"
echo "$from_ns $measure_ns $period_ns" > "$out/window"
echo "SHIFT ACTIVITY PASS $level: $out/shift.saif"
