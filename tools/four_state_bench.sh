#!/bin/sh
# ============================================================================
# four_state_bench.sh : testbench runs in the Poppy four-state simulator
# ============================================================================

set -u
out=${1:-build/tb/four_state}
mkdir -p "$out"

# Sources of design.json, with the kit's memory and cell models
{
    echo "--timescale 1ns/1ps"
    echo "-D FUNCTIONAL"
    python3 tb/run_bench.py --print files || exit 1
} > "$out/files.f" || { echo "four_state_bench: no source list"; exit 1; }

runs=$(python3 tb/run_bench.py --print runs) || { echo "four_state_bench: no runs"; exit 1; }
failed=0
passed=0
echo "$runs" | {
    while read -r name plusargs; do
        # shellcheck disable=SC2086
        timeout 900 poppy sim -f "$out/files.f" --top fayette_tb --seed 1 $plusargs > "$out/run.$name.log" 2>&1
        last=$(grep -v -e '^- ' -e '^FIGURE ' -e '^[[:space:]]*$' "$out/run.$name.log" | tail -n 1)
        if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$out/run.$name.log"; then
            passed=$((passed + 1))
            printf '%-34s BENCH PASS\n' "$name"
        else
            failed=$((failed + 1))
            printf '%-34s %s\n' "$name" "$(grep -m 1 -e 'BENCH FAIL' -e 'ERROR' "$out/run.$name.log" || echo "$last")"
        fi
    done
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}
