#!/bin/sh
# Reference model self-check

root=$(cd "$(dirname "$0")/../.." && pwd)
work="$root/build/model"
mkdir -p "$work"

# Build the check with two jobs
echo "Building the model check in $work"
if ! verilator --binary --timing --timescale 1ps/1ps -j 2 --top-module tvr_model_check \
    -Mdir "$work/obj" -o check \
    "$root/model/tvr_model_pkg.sv" "$root/model/tvr_model.sv" \
    "$root/tests/model/tvr_model_check.sv" > "$work/build.log" 2>&1; then
  cat "$work/build.log"
  echo "tvr_model_check: 0 passed, 1 failed"
  exit 1
fi

# Run the check
echo "Running the model check"
timeout 600 "$work/obj/check" 2>&1 | tee "$work/check.log" | grep -vE "^- "
summary=$(grep -E "^tvr_model_check: [0-9]+ passed, [0-9]+ failed$" "$work/check.log")
passed=$(echo "$summary" | sed -n 's/.* \([0-9]*\) passed.*/\1/p')
failed=$(echo "$summary" | sed -n 's/.*passed, \([0-9]*\) failed/\1/p')
if [ -z "$summary" ]; then
  echo "The check ended without a result"
  passed=0
  failed=1
fi

# Make sure that each mutation fails the check
for mutation in 1 2 3; do
  echo "Running mutation $mutation, which must fail"
  timeout 600 "$work/obj/check" +mutate=$mutation > "$work/mutation$mutation.log" 2>&1
  if grep -qE "^tvr_model_check: [0-9]+ passed, [1-9][0-9]* failed$" "$work/mutation$mutation.log"; then
    grep -E "^FAIL" "$work/mutation$mutation.log" | head -2
    passed=$((passed + 1))
  else
    echo "Mutation $mutation was not caught"
    failed=$((failed + 1))
  fi
done

echo "tvr_model_check: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
