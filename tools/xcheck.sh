#!/bin/sh
# ============================================================================
# xcheck.sh : four-state check of the control outputs after reset
# ============================================================================

set -u
out=${1:-build/tb/xcheck}
mkdir -p "$out"

{
    echo "--timescale 1ns/1ps"
    echo "-D FUNCTIONAL"
    python3 tb/run_bench.py --print files || exit 1
} > "$out/files.f" || { echo "XCHECK FAIL: no source list"; exit 1; }

# Registers start unknown; every reset port is asserted once, and the bench
# then fails on an unknown host_ready, apb_pready, apb_pslverr or dacN_frame.
timeout 900 poppy sim -f "$out/files.f" --top fayette_tb --seed 1 +test=xcheck +period_ns=7.512 > "$out/xcheck.log" 2>&1
status=$?
last=$(grep -v -e '^- ' -e '^[[:space:]]*$' "$out/xcheck.log" | tail -n 1)
if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
    echo "XCHECK PASS: no control output unknown after reset ($out/xcheck.log)"
    exit 0
fi
echo "XCHECK FAIL: $(grep -m 1 -e 'ERROR' -e 'BENCH FAIL' -e 'rror' "$out/xcheck.log" || echo "exit $status, last line '$last'") ($out/xcheck.log)"
exit 1
