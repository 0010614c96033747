#!/usr/bin/env bash
set -u
views=$1
work=$2
make=${MAKE:-make}
status=0
rm -rf "$work"
mkdir -p "$work"

# Each case copies the built views, breaks one of them, and runs that view's read-back, which must fail
# and name the case's fault.
for case in tests/cases/views/*/; do
    name=$(basename "$case")
    broken=$work/$name
    mkdir -p "$broken"
    for file in "$views"/*; do
        [ -f "$file" ] && ln -s "$(cd "$(dirname "$file")" && pwd -P)/$(basename "$file")" "$broken/"
    done
    read=$(cat "$case/read")
    if ! "${KLAYOUT_PYTHON:-python3}" "$case/mutate.py" "$views" "$broken" > "$work/$name.mutate.log" 2>&1; then
        echo "FAIL $name: the mutation did not apply, see $work/$name.mutate.log"
        status=1
        continue
    fi
    $make --no-print-directory "$read" VIEW_DIR="$broken" VIEW_WORK="$broken/read_back" > "$work/$name.log" 2>&1
    code=$?
    missing=0
    while IFS= read -r expected; do
        grep -qF "$expected" "$work/$name.log" || missing=1
    done < "$case/expect"
    if [ $code -eq 0 ] || [ $missing -ne 0 ]; then
        echo "FAIL $name: exit $code, expected faults missing; see $work/$name.log"
        status=1
    else
        echo "pass $name: $(grep -m1 '^FAIL' "$work/$name.log")"
    fi
done
exit $status
