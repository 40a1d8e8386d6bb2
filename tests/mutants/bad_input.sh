#!/bin/bash
# Each mutant proof fails on an observable mutation
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${MUTANT_PROOF_WORK:-$root/build/mutants}
mkdir -p "$work"
source "$root/tests/expect.sh"

# Run each proof's bad task, which must end in a counterexample
expect last_pos 1 bash "$root/tests/mutants/prove.sh" last_pos bad
expect normalize_found 1 bash "$root/tests/mutants/prove.sh" normalize_found bad
expect normalize_free 1 bash "$root/tests/mutants/prove.sh" normalize_found free
expect wcount_reset 1 bash "$root/tests/mutants/prove.sh" wcount_reset bad
expect drop_sync 1 bash "$root/tests/mutants/prove.sh" drop_sync bad

# Cut a proof short, which must count as a failure
expect cut_short 2 env MUTANT_PROOF_SECONDS=1 bash "$root/tests/mutants/prove.sh" last_pos proof

echo "mutant proofs bad_input: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
