#!/bin/bash
# Timing views against flat timing
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
if [ $# -lt 1 ] || [ $# -gt 2 ] || { [ "$1" != tvr_part ] && [ "$1" != tvr_top ]; }; then
  echo "usage: $0 tvr_part|tvr_top [RESULTS]"
  echo "Times the level's views against flat timing of both levels, pin by pin, at the slow and fast corners."
  echo "RESULTS holds tvr_top/base and tvr_part/base of a routed run (default build/flow/results/ihp-sg13g2)."
  echo "FLAT_SDC_DIR names the hand-off constraints that every model reads (required)."
  echo "LIBERTY_VIEWS names another folder for the level's views, LIBERTY_CORNERS other corners,"
  echo "LIBERTY_TOLERANCE the optimism allowed in ns (0.020) and LIBERTY_WORK the work folder."
  exit 2
fi
level=$1
results=${2:-$root/build/flow/results/ihp-sg13g2}
views=${LIBERTY_VIEWS:-$results/$level/base}
corners=${LIBERTY_CORNERS:-slow fast}
tolerance=${LIBERTY_TOLERANCE:-0.020}
work=${LIBERTY_WORK:-$root/build/liberty_check/$level}

# Read the hand-off constraints in every model
# Their port budgets name the reference registers that the top's sign-off
# takes.
if [ -z "${FLAT_SDC_DIR:-}" ] || [ ! -f "$FLAT_SDC_DIR/tvr_top.func.sdc" ]; then
  echo "liberty_check $level: FAIL, FLAT_SDC_DIR does not hold tvr_top.func.sdc (${FLAT_SDC_DIR:-unset})"
  exit 1
fi
export FLAT_SDC_DIR

# Take the routed netlists, parasitics and views
top_netlist=$results/tvr_top/base/6_final.v
top_spef=$results/tvr_top/base/6_final.spef
part_netlist=$results/tvr_part/base/6_final.v
part_spef=$results/tvr_part/base/6_final.spef
for file in "$top_netlist" "$top_spef" "$part_netlist" "$part_spef"; do
  if [ ! -f "$file" ]; then
    echo "liberty_check $level: FAIL, $file is missing"
    exit 1
  fi
done
for corner in $corners; do
  if [ ! -f "$views/${level}_$corner.lib" ]; then
    echo "liberty_check $level: FAIL, $views/${level}_$corner.lib is missing"
    exit 1
  fi
done

# Read the constraints as sign-off reads them
unset TVR_TEST_CLOCK TVR_FREE_TEST_PORTS TVR_IDEAL_CLOCK_PORTS
export FLAT_LEVEL=tvr_top FLAT_MODE=func LIBERTY_LEVEL=$level
cd "$root" || exit 1
rm -rf "$work"
mkdir -p "$work"
failed=0
summary=()

# Start one model at one corner in the background
# Each run has a folder of its own, because the flat loader writes its
# scaled SPEF copies there.
start_model() {
  local model=$1 corner=$2
  local run=$model.$corner
  mkdir -p "$work/$run"
  local netlists="$top_netlist" parasitics="{} $top_spef"
  if [ "$model" = flat ]; then
    netlists="$top_netlist $part_netlist"
    parasitics="{} $top_spef u_part0 $part_spef u_part1 $part_spef u_part2 $part_spef u_part3 $part_spef"
  fi
  FLAT_CORNER=$corner FLAT_WORK=$work/$run LIBERTY_MODEL=$model LIBERTY_TABLE=$work/$run.txt \
    LIBERTY_CONFIRM=$work/confirm.$corner.txt LIBERTY_PATHS=$work/$run.paths.txt \
    LIBERTY_VIEW=$views/${level}_$corner.lib LIBERTY_ARRIVALS=$work/arrivals.$corner.txt \
    LIBERTY_LEVEL_NETLIST=$top_netlist FLAT_NETLISTS="$netlists" FLAT_PARASITICS="$parasitics" \
    timeout "${LIBERTY_TIMEOUT:-3600}" sta -no_init -no_splash -threads 1 -exit scripts/liberty_check.tcl \
    > "$work/$run.log" 2>&1 &
  pids+=("$!:$run")
}

# Wait for the started models, showing each one's steps
# With runs named, wait only until each of them has written its slack table
# or ended.
wait_models() {
  local started=$SECONDS entry pid run step status final waiting
  declare -A shown=()
  while :; do
    waiting=0
    if [ $# -eq 0 ]; then
      jobs -r | grep -q . && waiting=1
    fi
    for entry in "${pids[@]}"; do
      pid=${entry%%:*}
      run=${entry#*:}
      if [ $# -gt 0 ] && [[ " $* " == *" $run "* ]] && [ ! -f "$work/$run.txt" ] && kill -0 "$pid" 2>/dev/null; then
        waiting=1
      fi
    done
    [ $waiting -eq 0 ] && break
    sleep 5
    for entry in "${pids[@]}"; do
      run=${entry#*:}
      step=$(grep "^== " "$work/$run.log" | tail -n 1)
      if [ -n "$step" ] && [ "$step" != "${shown[$run]:-}" ]; then
        echo "  $run, $((SECONDS - started)) s: ${step#== }"
        shown[$run]=$step
      fi
    done
  done
  if [ $# -gt 0 ]; then
    echo "  tables after $((SECONDS - started)) s"
    return
  fi
  for entry in "${pids[@]}"; do
    pid=${entry%%:*}
    run=${entry#*:}
    wait "$pid"
    status=$?
    grep "^FAIL " "$work/$run.log" | head -n 10
    final=$(grep "^liberty_check ${run%%.*} $level ${run#*.}: " "$work/$run.log" | tail -n 1)
    if [ -z "$final" ] || [ $status -ne 0 ]; then
      tail -n 5 "$work/$run.log"
      echo "liberty_check $level: the $run model did not finish cleanly (exit $status), FAIL"
      failed=1
    else
      echo "$final"
    fi
  done
  echo "  took $((SECONDS - started)) s"
  pids=()
}

# Send the models the rows that read optimistic on pin slack
# Both models then time the worst path through each of them. Should the
# tables not compare, the request is empty and the comparison below fails.
select_rows() {
  local corner=$1 view_model=$2 request=$work/confirm.$corner.txt
  echo "Selecting the rows to time as paths at the $corner corner"
  LIBERTY_MODEL=compare LIBERTY_CORNER=$corner LIBERTY_TOLERANCE=$tolerance LIBERTY_SELECT=$request.part \
    LIBERTY_FLAT_TABLE=$work/flat.$corner.txt LIBERTY_VIEW_TABLE=$work/$view_model.$corner.txt \
    tclsh scripts/liberty_check.tcl > "$work/select.$corner.log" 2>&1
  if [ $? -ne 0 ] || [ ! -f "$request.part" ]; then
    grep "^FAIL " "$work/select.$corner.log"
    : > "$request.part"
  fi
  grep -v "^FAIL " "$work/select.$corner.log"
  mv "$request.part" "$request"
}

# Compare the view's table with the flat one
compare() {
  local corner=$1 view_model=$2 status line
  echo "Comparing at the $corner corner"
  LIBERTY_MODEL=compare LIBERTY_CORNER=$corner LIBERTY_TOLERANCE=$tolerance \
    LIBERTY_FLAT_TABLE=$work/flat.$corner.txt LIBERTY_VIEW_TABLE=$work/$view_model.$corner.txt \
    LIBERTY_FLAT_PATHS=$work/flat.$corner.paths.txt LIBERTY_VIEW_PATHS=$work/$view_model.$corner.paths.txt \
    tclsh scripts/liberty_check.tcl > "$work/compare.$corner.log" 2>&1
  status=$?
  cat "$work/compare.$corner.log"
  line=$(grep "^liberty_check $level $corner: " "$work/compare.$corner.log" | tail -n 1)
  summary+=("${line:-liberty_check $level $corner: comparison did not finish (exit $status), FAIL}")
  if [ $status -ne 0 ] || [ -z "$line" ]; then
    failed=1
  fi
}

# Time the partition's views in the routed top, and both levels flat
# The two models of a corner run side by side.
pids=()
if [ "$level" = tvr_part ]; then
  for corner in $corners; do
    echo "Timing tvr_top at the $corner corner with the partition's views and flat (logs in $work)"
    start_model flat "$corner"
    start_model view "$corner"
    wait_models "flat.$corner" "view.$corner"
    select_rows "$corner" view
    wait_models
    compare "$corner" view
  done
fi

# Time both levels flat, then the top's views in their context
# The context takes the reference pins' arrivals from the flat run of its
# corner, so the flat runs of both corners come first. They wait, idle, for
# the rows to time as paths.
if [ "$level" = tvr_top ]; then
  echo "Timing both levels flat at the corners $corners (logs in $work)"
  for corner in $corners; do
    start_model flat "$corner"
  done
  wait_models $(printf 'flat.%s ' $corners)
  echo "Timing the top's views in their context at the corners $corners"
  for corner in $corners; do
    start_model context "$corner"
  done
  wait_models $(printf 'context.%s ' $corners)
  for corner in $corners; do
    select_rows "$corner" context
  done
  wait_models
  for corner in $corners; do
    compare "$corner" context
  done
fi

echo "Summary of liberty_check $level on $results with the views in $views"
printf '  %s\n' "${summary[@]}"
if [ $failed -ne 0 ]; then
  echo "liberty_check $level: FAIL"
  exit 1
fi
echo "liberty_check $level: PASS"
