#!/bin/bash
set -u
start=$1
work=$2
cases=tests/cases/eco_overflow
status=0
rm -rf "$work"
mkdir -p "$work"

# Both deltas come from the start layout's own flops, so the test follows the database it starts from.
python3 $cases/crowd_delta.py "$start/cse.def" 300 > "$work/crowded_delta.tcl" || exit 1
python3 $cases/crowd_delta.py "$start/cse.def" 12 > "$work/clean_delta.tcl" || exit 1

# Runs the ECO stage with LAYOUT, the stage's command line, and leaves its exit code in $code.
run_stage() {
    local name=$1 delta=$2 limit=$3
    mkdir -p "$work/$name"
    STAGE_IN=$start STAGE_OUT=$work/$name DELTA_FILE=$delta timeout "$limit" $LAYOUT > "$work/$name/log" 2>&1
    code=$?
}

# CROWDED DELTA
# 300 gates drawn into one spot overflow the global route, and the stage must stop there with the figure.
run_stage crowded "$work/crowded_delta.tcl" 600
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
# Twelve such gates route without overflow and must pass the whole stage.
run_stage clean "$work/clean_delta.tcl" 1800
if [ $code -ne 0 ] || ! grep -qE "^eco_route_overflow first 0 \(" "$work/clean/summary.txt"; then
    echo "FAIL clean delta: exit $code, see $work/clean/log"
    status=1
else
    echo "pass clean delta: $(grep "^eco_route_overflow" "$work/clean/summary.txt")"
fi
exit $status
