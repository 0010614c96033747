#!/bin/sh
# The spare cell check must pass the built DEF and reject each broken copy under tests/cases/spare_cells
# with the case's fault. Usage: test_spare_cells.sh DEF PLAN WORK
set -u
def=$1
plan=$2
work=$3
mkdir -p "$work"
status=0

if python3 scripts/spare_cells.py check "$def" --plan "$plan" > "$work/good.log" 2>&1; then
    echo "pass good layout: $(grep '^SPARE CHECK' "$work/good.log")"
else
    echo "FAIL good layout: see $work/good.log"
    status=1
fi

for case in tests/cases/spare_cells/*/; do
    name=$(basename "$case")
    if ! python3 "$case/mutate.py" "$def" "$work/$name.def" > "$work/$name.mutate.log" 2>&1; then
        echo "FAIL $name: the mutation did not apply, see $work/$name.mutate.log"
        status=1
        continue
    fi
    python3 scripts/spare_cells.py check "$work/$name.def" --plan "$plan" > "$work/$name.log" 2>&1
    code=$?
    missing=0
    while IFS= read -r expected; do
        grep -q "^FAIL $expected:" "$work/$name.log" || missing=1
    done < "$case/expect"
    if [ $code -ne 1 ] || [ $missing -ne 0 ]; then
        echo "FAIL $name: exit $code, expected faults missing; see $work/$name.log"
        status=1
    else
        echo "pass $name ($(cat "$work/$name.mutate.log")): $(grep -m1 '^FAIL' "$work/$name.log")"
    fi
    rm -f "$work/$name.def"
done
exit $status
