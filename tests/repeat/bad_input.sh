#!/bin/bash
# The repeat check must fail on a copy with one cell moved
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
results=$root/build/flow/results/ihp-sg13g2/tvr_top/base
work=$root/build/flow/bad_repeat
if [ ! -f "$results/3_place.odb" ]; then
  echo "no placed top at $results/3_place.odb"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"
trap 'rm -rf "$work"' EXIT

# Plant the fault in a copy of the database
echo "Writing a copy of the placed top with one cell moved by a site"
if ! TVR_GOOD_ODB=$results/3_place.odb TVR_BAD_ODB=$work/3_place.odb openroad -exit -no_init "$root/tests/repeat/move_cell.tcl" > "$work/move.log" 2>&1; then
  tail -n 5 "$work/move.log"
  exit 1
fi

# Compare, which must fail on that cell alone
if REPEAT_WORK=$work/compare bash "$root/scripts/repeat_check.sh" "$results" "$work" 3_place > "$work/check.log" 2>&1; then
  cat "$work/check.log"
  echo "the repeat check passed on a bad input"
  exit 1
fi
cat "$work/check.log"
if ! grep -q "0 pin lines and 2 cell lines differ, FAIL" "$work/check.log"; then
  echo "the repeat check failed, but not on the moved cell alone"
  exit 1
fi
echo "the repeat check failed on the moved cell, as it must"
