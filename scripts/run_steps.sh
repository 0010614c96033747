#!/usr/bin/env bash
# Runs each named make target in turn, keeps going after a failure, and writes one line per target to the
# summary. A sign-off run that ends in SIGNOFF OPEN fails its target and is reported as OPEN.
set -u
summary=$1
logs=$2
shift 2
mkdir -p "$logs" "$(dirname "$summary")"
: > "$summary"
passed=0
failed=0
for target in "$@"; do
    log="$logs/$target.log"
    start=$(date +%s)
    ${MAKE:-make} --no-print-directory "$target" > "$log" 2>&1
    code=$?
    took=$(( $(date +%s) - start ))
    verdict=$(grep -h -o -E "^SIGNOFF [A-Z]+" "$log" | tail -1)
    if [ $code -eq 0 ]; then
        passed=$((passed + 1))
        line="PASS $target ($took s)"
    else
        failed=$((failed + 1))
        word=FAIL
        [ "$verdict" = "SIGNOFF OPEN" ] && word=OPEN
        line="$word $target ($took s)${verdict:+, $verdict}, log $log"
    fi
    echo "$line" | tee -a "$summary"
    if [ $code -ne 0 ]; then
        tail -15 "$log" | sed 's/^/    /'
    fi
done
echo "$passed passed, $failed failed or open" | tee -a "$summary"
[ "$failed" -eq 0 ]
