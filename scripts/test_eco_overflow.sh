#!/bin/bash
set -u
start=$1
work=$2
cases=tests/cases/eco_overflow
status=0
rm -rf "$work"

# Runs the ECO stage with LAYOUT, the stage's command line, and leaves its exit code in $code.
run_stage() {
    local name=$1 delta=$2 limit=$3
    mkdir -p "$work/$name"
    STAGE_IN=$start STAGE_OUT=$work/$name DELTA_FILE=$delta timeout "$limit" $LAYOUT > "$work/$name/log" 2>&1
    code=$?
}

# CROWDED DELTA
# 300 gates drawn into one spot overflow the global route, and the stage must stop there with the figure.
run_stage crowded $cases/crowded_delta.tcl 600
message=$(grep -m1 -oE "global route \(first\): overflow [1-9][0-9]* \([^)]*\)" "$work/crowded/log")
if [ $code -eq 124 ]; then
    echo "FAIL crowded delta: the stage ran past 600 s, see $work/crowded/log"
    status=1
elif [ $code -eq 0 ] || [ -z "$message" ] || ! grep -qE "^eco_route_overflow first [1-9]" "$work/crowded/summary.txt"; then
    echo "FAIL crowded delta: exit $code without an overflow stop, see $work/crowded/log"
    status=1
else
    echo "pass crowded delta: $message"
fi

# CLEAN DELTA
# The release 1.2 delta routes without overflow and must pass the whole stage.
run_stage clean $cases/clean_delta.tcl 1800
if [ $code -ne 0 ] || ! grep -qE "^eco_route_overflow first 0 \(" "$work/clean/summary.txt"; then
    echo "FAIL clean delta: exit $code, see $work/clean/log"
    status=1
else
    echo "pass clean delta: $(grep "^eco_route_overflow" "$work/clean/summary.txt")"
fi
exit $status
