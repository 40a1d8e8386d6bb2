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

# Stamp of what a level's command run reads: the flow's stage stamps, the
# command's version and every tracked file but the documents and records
command_stamp() {
  local files
  files=$(git ls-files | grep -vE '^(doc/|runs/|README|\.ci/)') || return 1
  {
    cat "$work"/stamps/tvr_part-front "$work"/stamps/tvr_part-eco "$work"/stamps/tvr_part-views
    [ "$1" = tvr_top ] && cat "$work"/stamps/tvr_top-front "$work"/stamps/tvr_top-eco
    signoff --version
    sha256sum $files
  } | sha256sum | cut -d' ' -f1
}

# Take only a SIGNOFF PASS from the command
# A finished run whose stamp matches what the run would read now is kept,
# with its verdict, and said so. The release bars (SIGNOFF_RELEASE=1) run
# on a level after its own command has written its rows.
run_command() {
  local level=$1
  local name=$2
  shift 2
  local stamp
  stamp=$(command_stamp "$level") || return 1
  if [ -f "$out/$name.stamp" ] && [ "$(cat "$out/$name.stamp")" = "$stamp" ] \
    && grep -q "^SIGNOFF " "$out/$name.log"; then
    echo "kept: $(grep "^SIGNOFF " "$out/$name.log") ($out/$name, stamp ${stamp:0:12}, inputs unchanged)"
    grep -q "^SIGNOFF PASS" "$out/$name.log"
    return
  fi
  rm -f "$out/$name.stamp"
  mkdir -p "$out"
  signoff run "signoff/$level.toml" -D "work=$work" -j "$cores" "$@" --out "$out/$name" \
    > "$out/$name.log" 2>&1
  local status=$?
  tail -n 60 "$out/$name.log"
  grep -q "^SIGNOFF " "$out/$name.log" && echo "$stamp" > "$out/$name.stamp"
  [ $status -eq 0 ] && grep -q "^SIGNOFF PASS" "$out/$name.log"
}
signed_off() {
  run_command "$1" "$1" $record
}
release=${SIGNOFF_RELEASE:-0}
released() {
  run_command "$1" "$1.release" --release
}

# The partition's command alone, run beside the top's flow
if [ "${1:-}" = "--partition" ]; then
  step "tvr_part: signoff" signed_off tvr_part
  [ $failed -eq 0 ] && [ "$release" = 1 ] && step "tvr_part: release bars" released tvr_part
  [ $failed -eq 0 ]
  exit
fi

# Hold the routed layout to the floorplan targets
floorplan() {
  local level=$1
  make --no-print-directory -f flow/flow.mk "$level-check" TVR_STAGE=6_final
}

# The partition's command first
step "tvr_part: signoff" signed_off tvr_part
[ "$release" = 1 ] && step "tvr_part: release bars" released tvr_part

# Own checks of the targets that the command does not measure
# They read only the layout and the views, so they run beside the top's
# command, whose DRC keeps one core busy for most of its two hours. Their
# counts come back through a file.
own_checks() {
  # Make the top's floorplan and placement again beside the command
  # Its verdict is taken with the own checks below.
  make --no-print-directory repeat-check > "$out/repeat_check.log" 2>&1 &
  repeat_job=$!
  repeated() {
    wait "$repeat_job"
    local status=$?
    grep "^repeat_check" "$out/repeat_check.log"
    [ $status -eq 0 ]
  }

  # Run the bench on both levels' final netlists beside the command
  gatesim_work=$(dirname "$out")/gatesim_both
  GATESIM_JOBS=3 GATESIM_WORK=$gatesim_work bash scripts/gatesim_both.sh "$top/6_final.v" "$part/6_final.v" \
    > "$out/gatesim_both.log" 2>&1 &
  gatesim_job=$!
  simulated() {
    wait "$gatesim_job"
    local status=$?
    tail -n 12 "$out/gatesim_both.log"
    [ $status -eq 0 ]
  }

  step "tvr_part: utilization and floorplan" floorplan tvr_part
  step "tvr_top: channels and floorplan" floorplan tvr_top
  step "tvr_top: floorplan and placement repeat" repeated
  step "tvr_part: scan shift" bash scripts/scan_shift.sh tvr_part "$part/6_final.v"
  step "tvr_top: scan shift" bash scripts/scan_shift.sh tvr_top "$top/6_final.v" "$part/6_final.v"
  step "both levels: gate-level bench runs" simulated
  step "flat timing" env FLAT_SDC_DIR="$work/views" bash scripts/flat_timing.sh "$top/6_final.v" "$top/6_final.spef" "$part/6_final.v" "$part/6_final.spef"
  step "flat clock insertion and skew" env FLAT_SDC_DIR="$work/views" bash scripts/clock_tree.sh "$top/6_final.v" "$top/6_final.spef" "$part/6_final.v" "$part/6_final.spef"
  step "tvr_part: timing views against flat timing" env FLAT_SDC_DIR="$work/views" bash scripts/liberty_check.sh tvr_part "$work/results/ihp-sg13g2"
  step "tvr_top: timing views against flat timing" env FLAT_SDC_DIR="$work/views" bash scripts/liberty_check.sh tvr_top "$work/results/ihp-sg13g2"
  step "tvr_top: TopMetal2 spacing" "${PYTHON_EXE:-python3}" scripts/tm2_spacing.py "$top/6_final.gds" tvr_top
  step "tvr_part: TopMetal2 spacing" "${PYTHON_EXE:-python3}" scripts/tm2_spacing.py "$part/6_final.gds" tvr_part --no-topmetal2
  step "proofs of the surviving mutants" bash tests/mutants/run.sh
  printf '%s\n' "$passed" "$failed" "${failures[@]}" > "$out/own_checks.counts"
}
mkdir -p "$out"
rm -f "$out/own_checks.counts"
(passed=0; failed=0; failures=(); own_checks) > "$out/own_checks.log" 2>&1 &
own_job=$!

step "tvr_top: signoff" signed_off tvr_top

# Merge the own checks' counts
wait "$own_job"
cat "$out/own_checks.log"
if [ -f "$out/own_checks.counts" ]; then
  mapfile -t own < "$out/own_checks.counts"
  passed=$((passed + own[0]))
  failed=$((failed + own[1]))
  failures+=("${own[@]:2}")
else
  failed=$((failed + 1))
  failures+=("own checks: no counts written")
fi
step "IR-drop split" "${PYTHON_EXE:-python3}" scripts/ir_split.py "$out/tvr_part" "$out/tvr_top"
[ "$release" = 1 ] && step "tvr_top: release bars" released tvr_top

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "sign-off: $passed passed, $failed failed"
[ $failed -eq 0 ]
