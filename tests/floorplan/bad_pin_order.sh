#!/bin/bash
# The top's floorplan check must fail on two detector bits swapped
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
top_results=$root/build/flow/results/ihp-sg13g2/tvr_top/base
top_good=$top_results/3_place.odb
top_bad=$top_results/bad_pin_order.odb
if [ ! -f "$top_good" ]; then
  echo "no placed top at $top_good"
  exit 1
fi
trap 'rm -f "$top_bad"' EXIT

# Plant the fault in a copy of the database
echo "Writing a copy of the placed top with det0_data[3] and det0_data[4] swapped"
if ! TVR_GOOD_ODB=$top_good TVR_BAD_ODB=$top_bad openroad -exit -no_init "$root/tests/floorplan/swap_pins.tcl" > "$root/build/flow/bad_pin_order.log" 2>&1; then
  tail -n 5 "$root/build/flow/bad_pin_order.log"
  exit 1
fi

# Run the check on the copy, which must fail on the order
if make --no-print-directory -C "$root" -f flow/flow.mk tvr_top-check TVR_STAGE=bad_pin_order > "$root/build/flow/check_bad_pin_order.log" 2>&1; then
  echo "the top's floorplan check passed on a bad input"
  exit 1
fi
grep -E "FAIL" "$root/build/flow/check_bad_pin_order.log" | head -n 5
if ! grep -q "bits of det0_data in bit order.*out of order" "$root/build/flow/check_bad_pin_order.log"; then
  echo "the top's check failed, but not on the pin order"
  exit 1
fi
echo "the top's floorplan check failed on the swapped pins, as it must"
