#!/bin/bash
# Dry run of the flat checks on the top at its clock tree stage
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
results=$root/build/flow/results/ihp-sg13g2
top=${DRY_TOP:-$results/tvr_top/base}
part=${DRY_PART:-$results/tvr_part/base}
work=$root/build/flat/dry_run
mkdir -p "$work"
for file in "$top/4_cts.odb" "$part/6_final.v" "$part/6_final.spef" "$part/tvr_part_slow.lib"; do
  if [ ! -f "$file" ]; then
    echo "dry run: FAIL, $file is missing"
    exit 1
  fi
done
echo "DRY RUN: the top is taken at its clock tree stage with wires estimated"
echo "from placement, so its slack and clock figures are no sign-off result."

# Write the top's netlist and parasitics
echo "Writing the top's netlist and estimated SPEF from $top/4_cts.odb"
if ! DRY_TOP_ODB=$top/4_cts.odb DRY_PART_LIB=$part/tvr_part_slow.lib DRY_WORK=$work \
    openroad -no_init -no_splash -threads 2 -exit "$root/tests/flat/write_top.tcl" > "$work/write_top.log" 2>&1; then
  tail -n 5 "$work/write_top.log"
  echo "dry run: FAIL, the top could not be written"
  exit 1
fi

# Add a stub of the partition to the top's netlist
# A netlist written with the partition as a black box carries such a stub,
# which the checks must drop in favour of the partition's own netlist.
printf 'module tvr_part (clk_core);\n  input clk_core;\nendmodule\n' >> "$work/tvr_top.v"

# Run both checks on the top with the routed partition
# Slack and tree figures may fail at this stage. Loading, linking and
# annotation must not.
status=0
for check in flat_timing clock_tree; do
  echo "Running $check on the dry-run top"
  LEVEL=tvr_top FLAT_WORK=$work "$root/scripts/$check.sh" \
    "$work/tvr_top.v" "$work/tvr_top.spef" "$part/6_final.v" "$part/6_final.spef" | tee "$work/$check.out"
  problems=$(grep -h "^FAIL " "$work"/$check.*.log | grep -v "slack is negative\|insertion .* is over\|skew .* is over\|B_CLK is .* later than")
  if [ -n "$problems" ]; then
    echo "$problems"
    status=1
  fi
  if ! grep -q "Modules defined in both netlists: tvr_part" "$work"/$check.*.log; then
    echo "the partition stub in the top's netlist was not found"
    status=1
  fi
done
if [ $status -ne 0 ]; then
  echo "dry run: FAIL, the top could not be loaded cleanly"
  exit 1
fi
echo "dry run: PASS, both levels linked and annotated (figures are not sign-off results)"
