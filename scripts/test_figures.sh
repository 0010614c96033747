#!/bin/sh
# A report case lays its files over the good reports; a netlist case holds a whole cse.v, and a
# floorplan case a geometry dump with its floorplan summary.
set -u
work=$1
cases=tests/cases/figures
status=0
for case in $cases/*/; do
    name=$(basename "$case")
    rm -rf "$work/$name"
    mkdir -p "$work/$name"
    if [ -f "$case/cse.v" ]; then
        output=$(scripts/clock_gating.py "$case/cse.v" --macro fakeregfile_64x64 fakeram7_256x34 2>&1)
    elif [ -f "$case/floorplan_geometry.txt" ]; then
        output=$(${FIGURE_PYTHON:-python3} scripts/floorplan_picture.py "$case/floorplan_geometry.txt" \
            "$case/floorplan.txt" "$work/$name/floorplan.png" "$work/$name/floorplan_small.png" 2>&1)
    else
        cp $cases/reports/timing_*.rpt $cases/reports/clock_gating.txt "$work/$name/"
        find "$case" -maxdepth 1 -type f ! -name expect -exec cp {} "$work/$name/" \;
        output=$(scripts/figures.py "$work/$name" 2>&1)
    fi
    code=$?
    verdict=$(sed -n 1p "$case/expect")
    expected=$(sed -n 2p "$case/expect")
    want=1
    [ "$verdict" = pass ] && want=0
    if [ $code -ne $want ] || ! printf '%s\n' "$output" | grep -qxF "$expected"; then
        echo "FAIL $name: exit $code, expected $verdict with '$expected', got:"
        printf '%s\n' "$output"
        status=1
    else
        echo "pass $name: $expected"
    fi
done
exit $status
