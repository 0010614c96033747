#!/usr/bin/env bash
set -u
list=$1
mkdir -p "$2"
work=$(cd "$2" && pwd -P)
root=$(pwd -P)
rtl=$(sed -e 's,//.*,,' -e 's,#.*,,' "$list" | grep -v '^\s*$' | tr '\n' ' ')
limit=${FLAGS_PROOF_LIMIT:-3600}
export TMPDIR=/tmp

# MODELS
# proof: the design as it is; broken: PAYLOAD_LENGTH two cycles late, after the ring has changed hands
build_model() {
    local name=$1 replacement=${2:-}
    local sources=""
    for file in $rtl; do
        [ -n "$replacement" ] && [ "$(basename "$file")" = "$(basename "$replacement")" ] && file=$replacement
        sources="$sources $root/$file"
    done
    FLAGS_TOP=cse_flags_harness FLAGS_MODEL="$work/model_$name.il" \
        FLAGS_SOURCES="$root/tests/formal/kit_models.sv $sources $root/tests/formal/cse_flags_harness.sv" \
        yosys -q -l "$work/model_$name.log" -y "$root/tests/formal/flags_model.py" > /dev/null 2>&1
}

status=0
build_model proof || { echo "FAIL model of the design, see $work/model_proof.log"; exit 1; }
build_model broken tests/cases/flags/cse_expand_xbar.sv || { echo "FAIL model of the broken case"; exit 1; }
grep -h "flags_model:" "$work/model_proof.log"

# PROOF, BROKEN CASE AND COVERS
cd "$work"
tasks="proof broken cover"
for task in $tasks; do
    rm -rf "sby_$task"
    ( start=$(date +%s)
      timeout "$limit" sby -f -d "sby_$task" "$root/tests/formal/flags.sby" "$task" > "sby_$task.log" 2>&1
      echo "$? $(( $(date +%s) - start ))" > "sby_$task.exit" ) &
done
wait

for task in $tasks; do
    read -r code seconds < "sby_$task.exit"
    result=$(awk '{print $1}' "sby_$task/status" 2>/dev/null)
    echo "$task: ${result:-NONE} (exit $code) in $seconds s"
done

# A net without a driver would be made free by the prover and could hide a register that never loads.
for task in proof broken; do
    grep -q 'Found and reported 0 problems' "sby_$task/model/design_prep.log" 2>/dev/null \
        || { echo "FAIL the $task model has nets without a driver, see sby_$task/model/design_prep.log"; status=1; }
done

# Only a complete proof passes, the broken case must give a counterexample, and every cover must be reached.
grep -q '^PASS' sby_proof/status 2>/dev/null || { echo "FAIL the proof is not complete"; tail -5 sby_proof.log; status=1; }
grep -h 'induction: .*Temporal induction successful' sby_proof.log | tail -1
grep -q '^FAIL' sby_broken/status 2>/dev/null || { echo "FAIL the broken case was not rejected"; tail -5 sby_broken.log; status=1; }
grep -h 'failed assertion' sby_broken.log | tail -1
grep -q '^PASS' sby_cover/status 2>/dev/null || { echo "FAIL a cover was not reached"; grep -h 'unreached' -A4 sby_cover.log; status=1; }
grep -h 'reached cover statement' sby_cover.log | sed 's/ at .* step / step /'
[ $status -eq 0 ] && echo "flags proof: PASS"
exit $status
