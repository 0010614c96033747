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

# PROOF AND BROKEN CASE
cd "$work"
rm -rf sby_proof sby_broken
for task in proof broken; do
    ( start=$(date +%s)
      timeout "$limit" sby -f -d "sby_$task" "$root/tests/formal/flags.sby" "$task" > "sby_$task.log" 2>&1
      echo "$? $(( $(date +%s) - start ))" > "sby_$task.exit" ) &
done
wait

for task in proof broken; do
    read -r code seconds < "sby_$task.exit"
    result=$(awk '{print $1}' "sby_$task/status" 2>/dev/null)
    echo "$task: ${result:-NONE} (exit $code) in $seconds s"
done

# Only a complete proof passes, and the broken case must give a counterexample.
grep -q '^PASS' sby_proof/status 2>/dev/null || { echo "FAIL the proof is not complete"; tail -5 sby_proof.log; status=1; }
# The bounded search's trace is not converted, because the witness converter stops on the model's
# free inputs, so its own summary line is read in place of the task's status.
grep -q 'engine_0 (abc bmc3) returned FAIL' sby_broken.log || { echo "FAIL the broken case was not rejected"; tail -5 sby_broken.log; status=1; }
grep -h 'Assert failed\|asserted in frame\|was asserted' sby_broken.log | tail -1
[ $status -eq 0 ] && echo "flags proof: PASS"
exit $status
