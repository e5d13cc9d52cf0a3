#!/usr/bin/env bash
# ============================================================================
# ci_steps.sh : runs make targets in turn and counts failures
# ============================================================================
set -u

log_dir=${CI_LOG_DIR:-build/ci}
mkdir -p "$log_dir"

passed=0
failed=0
failed_steps=""

for step in "$@"; do
    start=$(date +%s)
    if make --no-print-directory "$step" >"$log_dir/$step.log" 2>&1; then
        result=PASS
        passed=$((passed + 1))
    else
        result=FAIL
        failed=$((failed + 1))
        failed_steps="$failed_steps $step"
    fi
    seconds=$(( $(date +%s) - start ))
    printf '%-28s %s  %4d s\n' "$step" "$result" "$seconds"
    if [ "$result" = FAIL ]; then
        tail -n 25 "$log_dir/$step.log" | sed 's/^/    /'
    fi
done

if [ "$failed" -ne 0 ]; then
    echo "failed steps:$failed_steps"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
