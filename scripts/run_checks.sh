#!/usr/bin/env bash
# Runs each named make target and keeps going after a failure. Lanes are separated by "--": the lanes run
# side by side and the targets of a lane in turn, since a lane's targets may build on each other. Prints
# one line per target, lane by lane, and a last line with the count.
set -u
mkdir -p build/checks/logs

run_lane() {
    local result=$1
    shift
    : > "$result"
    for target in "$@"; do
        log="build/checks/logs/$target.log"
        start=$(date +%s)
        if make --no-print-directory "$target" > "$log" 2>&1; then
            echo "PASS $target ($(( $(date +%s) - start )) s)" >> "$result"
        else
            echo "FAIL $target ($(( $(date +%s) - start )) s), last lines of $log:" >> "$result"
            tail -15 "$log" | sed 's/^/    /' >> "$result"
        fi
    done
}

# LANES
lanes=()
current=()
for word in "$@"; do
    if [ "$word" = "--" ]; then
        lanes+=("${current[*]}")
        current=()
    else
        current+=("$word")
    fi
done
lanes+=("${current[*]}")

pids=()
for index in "${!lanes[@]}"; do
    run_lane "build/checks/lane_$index.txt" ${lanes[$index]} &
    pids+=($!)
done
wait "${pids[@]}"

# RESULTS
passed=0
failed=0
for index in "${!lanes[@]}"; do
    result="build/checks/lane_$index.txt"
    if [ ! -f "$result" ]; then
        echo "FAIL lane $index: no result"
        failed=$((failed + 1))
        continue
    fi
    cat "$result"
    passed=$((passed + $(grep -c "^PASS " "$result")))
    failed=$((failed + $(grep -c "^FAIL " "$result")))
    count=$(echo ${lanes[$index]} | wc -w)
    done_count=$(grep -c -E "^(PASS|FAIL) " "$result")
    if [ "$done_count" -ne "$count" ]; then
        echo "FAIL lane $index: $done_count of $count targets reported"
        failed=$((failed + count - done_count))
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
