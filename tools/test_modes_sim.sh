#!/bin/sh
# ============================================================================
# test_modes_sim.sh : test-mode bench in the Poppy four-state simulator
# ============================================================================

# Usage: test_modes_sim.sh FOLDER SEED SOURCES...
# Writes FOLDER/run.log with each failed assertion on one line,
# "ASSERTION FAILED FILE:LINE in SCOPE", and exits with the simulator's code.

set -u
out=$1
seed=$2
shift 2
mkdir -p "$out"

timeout 120 poppy sim --timescale 1ns/1ps -D FUNCTIONAL --top beacon_group_test_modes_tb \
    --seed "$seed" "$@" +seed="$seed" > "$out/sim.log" 2>&1
status=$?

# The simulator reports an immediate assertion on two lines: the source
# line, then the time and scope
awk '
    /^ERROR: .*\[ProcAssertFail\]/ {
        where = $2
        sub(/:$/, "", where)
        if ((getline next_line) > 0 && match(next_line, /Scope: [^ ]+/)) {
            print "ASSERTION FAILED " where " in " substr(next_line, RSTART + 7, RLENGTH - 7)
        } else {
            print "ASSERTION FAILED " where " in an unknown scope"
        }
        next
    }
    { print }
' "$out/sim.log" > "$out/run.log" || exit 1

exit $status
