#!/bin/bash
# ============================================================================
# dft_sim.sh : test patterns simulated on the routed top
# ============================================================================

set -u

SIM_TOOL=${SIM_TOOL:-poppy}
KIT_REF=${KIT_REF:-${PDK_ROOT:-}/ihp-sg13g2/libs.ref}
SIM_SECONDS=${SIM_SECONDS:-3600}
SIM_THREADS=${SIM_THREADS:-1}
SIM_BUILD_THREADS=${SIM_BUILD_THREADS:-0}
root=$(cd "$(dirname "$0")/.." && pwd)

out= design= partition= vectors= mode= select= contents= models= stop_first=0
while [ $# -gt 0 ]; do
    case $1 in
        --out)        out=$2 ;;
        --design)     design=$2 ;;
        --partition)  partition=$2 ;;
        --vectors)    vectors=$2 ;;
        --mode)       mode=$2 ;;
        --select)     select=$2 ;;
        --contents)   contents=$2 ;;
        --models)     models=$2 ;;
        --stop-first) stop_first=1; shift; continue ;;
        *) echo "DFT SIM FAIL: unknown argument $1"; exit 2 ;;
    esac
    shift 2 || { echo "DFT SIM FAIL: $1 needs a value"; exit 2; }
done

fail() {
    echo "DFT SIM FAIL ${out:-?}: $*"
    exit 1
}

[ -n "$out" ] && [ -n "$design" ] && [ -n "$partition" ] && [ -n "$vectors" ] && [ -n "$mode" ] \
    || fail "usage: $0 --out DIR --design TOP_NETLIST --partition PARTITION_NETLIST --vectors DIR" \
            "--mode serial|parallel [--select FILE] [--contents FILE] [--models DIR] [--stop-first]"
case $mode in
    serial|parallel) ;;
    *) fail "mode $mode is neither serial nor parallel" ;;
esac

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
for tool in "$SIM_TOOL" timeout /usr/bin/time; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done

# A folder of macro models replaces the kit's files of the same name
models_list=
for file in sg13g2_stdcell/verilog/sg13g2_udp.v sg13g2_stdcell/verilog/sg13g2_stdcell.v \
            sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
            sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
            sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v; do
    if [ -n "$models" ] && [ -f "$models/$(basename "$file")" ]; then
        models_list+="$models/$(basename "$file")"$'\n'
    else
        models_list+="$KIT_REF/$file"$'\n'
    fi
done
if [ -n "$models" ]; then
    [ -d "$models" ] || fail "$models is no folder"
    replaced=$(echo "$models_list" | grep -c "^$models/")
    [ "$replaced" -gt 0 ] || fail "$models replaces none of the kit's model files"
fi

bench="$root/tb/dft/dft_memory_pkg.sv
$root/tb/dft/dft_memory_probe.sv
$root/tb/dft/dft_memory_bind.sv
$root/tb/dft/dft_tb.sv"
for file in $root/tb/dft/dft_load_pkg.sv $root/tb/dft/dft_load_port.sv $root/tb/dft/dft_load_bind.sv \
            $models_list "$partition" "$design" $bench "$vectors/stil.svh" "$vectors/operations.txt" \
            "$vectors/cells.txt" ${select:+"$select"} ${contents:+"$contents"}; do
    [ -f "$file" ] || fail "$file is missing"
done
case "$design $partition" in
    *.odb*|*.def*) fail "give routed netlists, not layout databases" ;;
esac

mkdir -p "$out" || fail "cannot make $out"
rm -f "$out/sim.log" "$out/resources.txt" "$out/verdict"

# The load drivers slow every shift cycle, so only a parallel run has them
{
    echo "--timescale 1ns/1ps"
    echo "-nospecify"
    echo "-D FUNCTIONAL"
    [ "$mode" = parallel ] && echo "-D DFT_PARALLEL_LOAD"
    echo "-I $vectors"
    printf '%s' "$models_list"
    echo "$partition"
    echo "$design"
    if [ "$mode" = parallel ]; then
        echo "$root/tb/dft/dft_load_pkg.sv"
        echo "$root/tb/dft/dft_load_port.sv"
        echo "$root/tb/dft/dft_load_bind.sv"
    fi
    echo "$bench"
} > "$out/files.f"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
log=$out/sim.log
# Build threads run beside the simulation; with none, a run stays on one thread
command=("$SIM_TOOL" sim -f "$out/files.f" --top dft_tb --seed 1
         --threads "$SIM_THREADS" --build-threads "$SIM_BUILD_THREADS"
         +operations="$vectors/operations.txt" +cells="$vectors/cells.txt" +mode="$mode")
[ -n "$select" ] && command+=(+select="$select")
[ -n "$contents" ] && command+=(+contents="$contents")
[ "$stop_first" -eq 1 ] && command+=(+stop_first)
printf '%q ' "${command[@]}" > "$out/sim.cmd"
echo >> "$out/sim.cmd"
/usr/bin/time -f "%e %M" -o "$out/resources.txt" timeout "$SIM_SECONDS" "${command[@]}" > "$log" 2>&1
status=$?

[ "$status" -eq 124 ] && fail "simulation timed out after $SIM_SECONDS s ($log)"
read -r seconds kilobytes < <(tail -n 1 "$out/resources.txt") || fail "no resource figures ($log)"
verdict=$(grep -E '^DFT RUN (PASS|FAIL)' "$log" | tail -n 1)
[ -n "$verdict" ] || fail "no verdict, simulator exit $status ($log)"
echo "$verdict, $seconds s" > "$out/verdict"
case $verdict in
    "DFT RUN PASS"*)
        [ "$status" -eq 0 ] || fail "simulator exit $status after a pass line ($log)"
        echo "DFT SIM PASS $out: ${verdict#DFT RUN PASS: }, $seconds s, $(( kilobytes / 1024 )) MB" ;;
    *)
        [ "$status" -ne 0 ] || fail "simulator exit 0 after a fail line ($log)"
        grep -m 3 -E '^(MISMATCH|MEMORY MISMATCH|MEMORY CHECK FAIL)' "$log"
        fail "${verdict#DFT RUN FAIL: }, $seconds s" ;;
esac
