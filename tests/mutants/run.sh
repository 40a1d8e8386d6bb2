#!/bin/bash
# Proofs that the surviving mutants change no output
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
passed=0
failed=0

for name in last_pos normalize_found wcount_reset drop_sync; do
  if bash "$root/tests/mutants/prove.sh" "$name" proof; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "mutant proofs: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
