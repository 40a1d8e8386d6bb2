#!/bin/bash
# The core reset report must fail where a partition's rst_core_n pin has no timed path
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
results=${RESET_PATH_RESULTS:-$root/build/flow/results/ihp-sg13g2}
work=$root/build/reset_path/bad_input
top=$results/tvr_top/base
part=$results/tvr_part/base
for file in "$top/6_final.v" "$top/6_final.spef" "$part/6_final.v" "$part/6_final.spef"; do
  if [ ! -f "$file" ]; then
    echo "bad input: FAIL, no routed design at $file"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"

# Cut every path through u_part0's rst_core_n pin in a copy of the shift-mode constraints
cp "$root/constraints/tvr_top.shift.sdc" "$work/tvr_top.shift.sdc"
echo "set_false_path -through [get_pins u_part0/rst_core_n]" >> "$work/tvr_top.shift.sdc"

echo "Running the core reset report with the paths through u_part0's rst_core_n cut"
if LEVEL=tvr_top FLAT_CHECK=reset_path FLAT_MODES=shift FLAT_CORNERS=slow FLAT_WORK=$work/run FLAT_SDC_DIR=$work \
  bash "$root/scripts/flat_timing.sh" "$top/6_final.v" "$top/6_final.spef" "$part/6_final.v" "$part/6_final.spef" \
  > "$work/run.log" 2>&1; then
  echo "bad input: FAIL, the report passed with the paths through u_part0's rst_core_n cut"
  exit 1
fi
if ! grep -q "u_part0/rst_core_n has no recovery path" "$work/run"/*.log; then
  tail -n 5 "$work/run.log"
  echo "bad input: FAIL, the report failed, but not for u_part0's cut pin"
  exit 1
fi
grep -h "^FAIL " "$work/run"/*.log | sort -u | head -n 3 | sed 's/^/  /'
echo "bad input: PASS, the report failed on u_part0's cut pin, as it must"
