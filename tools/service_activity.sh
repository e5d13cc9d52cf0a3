#!/bin/bash
# ============================================================================
# service_activity.sh : gate-level activity of a bench run on the routed top
# ============================================================================

set -u

SIM_TOOL=${SIM_TOOL:-poppy}
KIT_REF=${KIT_REF:-${PDK_ROOT:-}/ihp-sg13g2/libs.ref}
SIM_SECONDS=${SIM_SECONDS:-3600}
SIM_THREADS=${SIM_THREADS:-1}
root=$(cd "$(dirname "$0")/.." && pwd)

out= design= partition= from_ps=0 plusargs=
bench=()
while [ $# -gt 0 ]; do
    case $1 in
        --out)       out=$2 ;;
        --design)    design=$2 ;;
        --partition) partition=$2 ;;
        --bench)     bench+=("$2") ;;
        --from-ps)   from_ps=$2 ;;
        --plusargs)  plusargs=$2 ;;
        *) echo "SERVICE ACTIVITY FAIL: unknown argument $1"; exit 2 ;;
    esac
    shift 2 || { echo "SERVICE ACTIVITY FAIL: $1 needs a value"; exit 2; }
done

fail() {
    echo "SERVICE ACTIVITY FAIL ${out:-?}: $*"
    exit 1
}

[ -n "$out" ] && [ -n "$design" ] && [ -n "$partition" ] && [ ${#bench[@]} -gt 0 ] \
    || fail "usage: $0 --out DIR --design TOP_NETLIST --partition PARTITION_NETLIST --bench FILE..." \
            "[--from-ps TIME] [--plusargs 'WORDS']"
[[ $from_ps =~ ^[0-9]+$ ]] || fail "--from-ps $from_ps is no time in ps"

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
for tool in "$SIM_TOOL" python3 timeout /usr/bin/time; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done

models="$KIT_REF/sg13g2_stdcell/verilog/sg13g2_udp.v
$KIT_REF/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$KIT_REF/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$KIT_REF/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$KIT_REF/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
counters="$root/tb/service/macro_count_pkg.sv
$root/tb/service/macro_counter.sv
$root/tb/service/macro_count_bind.sv"
for file in $models "$partition" "$design" "${bench[@]}" $counters; do
    [ -f "$file" ] || fail "$file is missing"
done
case "$design $partition" in
    *.odb*|*.def*) fail "give routed netlists, not layout databases" ;;
esac

mkdir -p "$out" || fail "cannot make $out"
rm -f "$out/activity.saif" "$out/macro_frames.csv" "$out/sim.log" "$out/resources.txt"

{
    echo "--timescale 1ns/1ps"
    echo "-nospecify"
    echo "-D FUNCTIONAL"
    echo "$models"
    echo "$partition"
    echo "$design"
    printf '%s\n' "${bench[@]}"
    echo "$counters"
} > "$out/files.f"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# The activity counts from --from-ps to the end of the run, in ticks of 1 ps
log=$out/sim.log
command=("$SIM_TOOL" sim -f "$out/files.f" --top fayette_tb --seed 1
         --threads "$SIM_THREADS" --build-threads "$SIM_THREADS"
         --activity "$out/activity.saif" --activity-scope fayette_tb.dut --activity-from "$from_ps"
         $plusargs +macro_counts="$out/macro_frames.csv")
printf '%q ' "${command[@]}" > "$out/sim.cmd"
echo >> "$out/sim.cmd"
/usr/bin/time -f "%e %M" -o "$out/resources.txt" timeout "$SIM_SECONDS" "${command[@]}" > "$log" 2>&1
status=$?

[ "$status" -eq 124 ] && fail "simulation timed out after $SIM_SECONDS s ($log)"
[ "$status" -eq 0 ] || fail "simulator exit $status ($log)"
verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
[ "$verdict" = "BENCH PASS" ] || fail "bench verdict '${verdict:-none}' ($log)"
grep -q 'MACRO COUNT FAIL' "$log" && fail "$(grep -m 1 'MACRO COUNT FAIL' "$log")"
[ -s "$out/activity.saif" ] || fail "no activity file ($log)"
[ -s "$out/macro_frames.csv" ] || fail "no macro counts ($log)"

read -r seconds kilobytes < "$out/resources.txt"
echo "SERVICE ACTIVITY PASS $out: from $from_ps ps, $seconds s, $(( kilobytes / 1024 )) MB"
