#!/bin/bash
# The floorplan check must fail on a partition whose u_ram_hi is turned to R0
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
results=$root/build/flow/results/ihp-sg13g2/tvr_part/base
good=$results/3_place.odb
bad=$results/bad_orientation.odb
if [ ! -f "$good" ]; then
  echo "no placed partition at $good"
  exit 1
fi
trap 'rm -f "$bad"' EXIT

# Plant the fault in a copy of the database
echo "Writing a copy of the placed partition with u_ram_hi at R0"
if ! TVR_GOOD_ODB=$good TVR_BAD_ODB=$bad openroad -exit -no_init "$root/tests/floorplan/flip_sram.tcl" > "$root/build/flow/bad_orientation.log" 2>&1; then
  tail -n 5 "$root/build/flow/bad_orientation.log"
  exit 1
fi

# Run the check on the copy, which must fail
if make --no-print-directory -C "$root" -f flow/flow.mk tvr_part-check TVR_STAGE=bad_orientation > "$root/build/flow/check_bad_orientation.log" 2>&1; then
  echo "the floorplan check passed on a bad input"
  exit 1
fi
grep -E "FAIL" "$root/build/flow/check_bad_orientation.log" | head -n 5
if ! grep -q "u_ram_hi/u_macro is R0" "$root/build/flow/check_bad_orientation.log"; then
  echo "the check failed, but not on the orientation"
  exit 1
fi
echo "the floorplan check failed on the bad input, as it must"
