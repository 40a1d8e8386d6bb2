#!/bin/bash
# One mutant proof task
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
name=$1
task=$2
work=${MUTANT_PROOF_WORK:-$root/build/mutants}
limit=${MUTANT_PROOF_SECONDS:-600}
run="$work/${name}_$task"
mkdir -p "$work"

# Run the task from the proofs' folder, which its file paths are relative to
echo "$name $task: running sby (limit ${limit} s)"
cd "$root/tests/mutants"
timeout "$limit" sby -f -d "$run" "$name.sby" "$task" > "$run.log" 2>&1
status=$?
if [ "$status" -eq 124 ]; then
  echo "$name $task: timed out after ${limit} s"
  exit 2
fi

# Make sure that the mutation went in
applied=$(grep -h "^Add .* at " "$run/model/design.log" 2>/dev/null)
if [ -z "$applied" ]; then
  echo "$name $task: no mutation was applied"
  tail -5 "$run.log"
  exit 2
fi
echo "$name $task: $applied"

# Read the verdict: 0 for a proof, 1 for a counterexample on an output, and
# 2 for anything else, an undecided proof among them
if grep -q "DONE (PASS, rc=0)" "$run.log"; then
  grep "summary: successful proof\|returned PASS" "$run.log" | sed 's/^.*summary: /    /'
  echo "$name $task: proved"
  exit 0
fi
if grep -q "DONE (FAIL" "$run.log" && grep -q "summary: *failed assertion .*_equal " "$run.log"; then
  grep "summary: *failed assertion" "$run.log" | sed 's/^.*summary: */    /'
  echo "$name $task: counterexample on an output"
  exit 1
fi
tail -5 "$run.log"
echo "$name $task: undecided or failed to run (sby exit $status)"
exit 2
