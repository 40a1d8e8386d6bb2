#!/bin/bash
# Sign-off of Revati-TVR
set -u
cd "$(dirname "$0")/.."
out=${SIGNOFF_OUT:-build/signoff-runs}
work=${FLOW_WORK:-build/flow}
cores=${SIGNOFF_CORES:-8}
record=${SIGNOFF_RECORD:---record}
part=$work/results/ihp-sg13g2/tvr_part/base
top=$work/results/ihp-sg13g2/tvr_top/base
source scripts/steps.sh

# Take only a SIGNOFF PASS from the command
signed_off() {
  local level=$1
  mkdir -p "$out"
  signoff run "signoff/$level.toml" -D "work=$work" -j "$cores" $record --out "$out/$level" \
    > "$out/$level.log" 2>&1
  local status=$?
  tail -n 60 "$out/$level.log"
  [ $status -eq 0 ] && grep -q "^SIGNOFF PASS" "$out/$level.log"
}

# Hold the routed layout to the floorplan targets
floorplan() {
  local level=$1
  make --no-print-directory -f flow/flow.mk "$level-check" TVR_STAGE=6_final
}

# The command on each level, the partition first
step "tvr_part: signoff" signed_off tvr_part
step "tvr_top: signoff" signed_off tvr_top

# Own checks of the targets that the command does not measure
step "tvr_part: utilization and floorplan" floorplan tvr_part
step "tvr_top: channels and floorplan" floorplan tvr_top
step "tvr_part: scan shift" bash scripts/scan_shift.sh tvr_part "$part/6_final.v"
step "tvr_top: scan shift" bash scripts/scan_shift.sh tvr_top "$top/6_final.v" "$part/6_final.v"
step "flat timing" bash scripts/flat_timing.sh "$top/6_final.v" "$top/6_final.spef" "$part/6_final.v" "$part/6_final.spef"
step "flat clock insertion and skew" bash scripts/clock_tree.sh "$top/6_final.v" "$top/6_final.spef" "$part/6_final.v" "$part/6_final.spef"
step "tvr_top: TopMetal2 spacing" "${PYTHON_EXE:-python3}" scripts/tm2_spacing.py "$top/6_final.gds" tvr_top
step "tvr_part: TopMetal2 spacing" "${PYTHON_EXE:-python3}" scripts/tm2_spacing.py "$part/6_final.gds" tvr_part --no-topmetal2
step "tvr_top: strict antenna deck" bash scripts/antenna_strict.sh "$top/6_final.gds" tvr_top "$out/antenna_strict"
step "IR-drop split" "${PYTHON_EXE:-python3}" scripts/ir_split.py "$out/tvr_part" "$out/tvr_top"

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "sign-off: $passed passed, $failed failed"
[ $failed -eq 0 ]
