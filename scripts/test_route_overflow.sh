#!/bin/bash
# The overflow gate passes a clean report and rejects an overflow, an unread line and a missing report.
cases=tests/cases/congestion
failed=0
expect() {
    local want=$1 report=$2
    if scripts/route_overflow.py "$report" > /dev/null 2>&1; then got=pass; else got=fail; fi
    if [ "$got" = "$want" ]; then
        echo "pass: $report ($want as expected)"
    else
        echo "FAIL: $report gave $got, expected $want"
        failed=1
    fi
}
expect pass $cases/clean.rpt
expect fail $cases/overflow.rpt
expect fail $cases/unread.rpt
expect fail $cases/missing.rpt
if scripts/route_overflow.py --written-if-over $cases/overflow.rpt > /dev/null 2>&1; then
    echo "FAIL: $cases/overflow.rpt passed with --written-if-over"
    failed=1
else
    echo "pass: $cases/overflow.rpt (fail with --written-if-over as expected)"
fi
exit $failed
