#!/bin/bash
# Partition timing views against flat timing
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
if [ $# -gt 1 ]; then
  echo "usage: $0 [RESULTS]"
  echo "RESULTS holds tvr_top/base and tvr_part/base of a routed run (default build/flow/results/ihp-sg13g2)."
  echo "LIBERTY_VIEWS names another folder for tvr_part_slow.lib and tvr_part_fast.lib."
  echo "FLAT_SDC_DIR names the hand-off constraints that both models read (required)."
  exit 2
fi
results=${1:-$root/build/flow/results/ihp-sg13g2}
views=${LIBERTY_VIEWS:-$results/tvr_part/base}
tolerance=${LIBERTY_TOLERANCE:-0.020}
work=${LIBERTY_WORK:-$root/build/liberty_check}

# Read the hand-off constraints in both models
# Their port budgets name the reference registers that the top's sign-off
# takes. The committed constraints, read flat, would count the sample
# inputs' 5.0 ns from the partitions' registers, 1.3 ns later.
if [ -z "${FLAT_SDC_DIR:-}" ] || [ ! -f "$FLAT_SDC_DIR/tvr_top.func.sdc" ]; then
  echo "liberty_check: FAIL, FLAT_SDC_DIR does not hold tvr_top.func.sdc (${FLAT_SDC_DIR:-unset})"
  exit 1
fi
export FLAT_SDC_DIR

# Take the routed netlists, parasitics and timing views
top_netlist=$results/tvr_top/base/6_final.v
top_spef=$results/tvr_top/base/6_final.spef
part_netlist=$results/tvr_part/base/6_final.v
part_spef=$results/tvr_part/base/6_final.spef
for file in "$top_netlist" "$top_spef" "$part_netlist" "$part_spef" "$views/tvr_part_slow.lib" "$views/tvr_part_fast.lib"; do
  if [ ! -f "$file" ]; then
    echo "liberty_check: FAIL, $file is missing"
    exit 1
  fi
done

# Read the constraints as sign-off reads them
unset TVR_TEST_CLOCK TVR_FREE_TEST_PORTS TVR_IDEAL_CLOCK_PORTS
export FLAT_LEVEL=tvr_top FLAT_MODE=func
cd "$root" || exit 1
rm -rf "$work"
mkdir -p "$work"

# Time the top both ways at each corner, the two models side by side
# Each model has a folder of its own, because the flat loader writes its
# scaled SPEF copies there.
failed=0
summary=()
for corner in slow fast; do
  echo "Timing tvr_top at the $corner corner with the partition's view and flat (logs in $work)"
  start=$SECONDS
  mkdir -p "$work/abstract.$corner" "$work/flat.$corner"
  FLAT_CORNER=$corner FLAT_WORK=$work/abstract.$corner LIBERTY_MODEL=abstract \
    LIBERTY_TABLE=$work/abstract.$corner.txt LIBERTY_VIEW=$views/tvr_part_$corner.lib \
    FLAT_NETLISTS="$top_netlist" FLAT_PARASITICS="{} $top_spef" \
    timeout "${LIBERTY_TIMEOUT:-3600}" sta -no_init -no_splash -threads 1 -exit scripts/liberty_check.tcl \
    > "$work/abstract.$corner.log" 2>&1 &
  abstract_pid=$!
  FLAT_CORNER=$corner FLAT_WORK=$work/flat.$corner LIBERTY_MODEL=flat LIBERTY_TABLE=$work/flat.$corner.txt \
    FLAT_NETLISTS="$top_netlist $part_netlist" \
    FLAT_PARASITICS="{} $top_spef u_part0 $part_spef u_part1 $part_spef u_part2 $part_spef u_part3 $part_spef" \
    timeout "${LIBERTY_TIMEOUT:-3600}" sta -no_init -no_splash -threads 1 -exit scripts/liberty_check.tcl \
    > "$work/flat.$corner.log" 2>&1 &
  flat_pid=$!

  # Show each run's steps while they go
  declare -A shown=()
  while kill -0 $abstract_pid 2>/dev/null || kill -0 $flat_pid 2>/dev/null; do
    sleep 5
    for run in abstract flat; do
      step=$(grep "^== " "$work/$run.$corner.log" | tail -n 1)
      if [ -n "$step" ] && [ "$step" != "${shown[$run]:-}" ]; then
        echo "  $run at $corner, $((SECONDS - start)) s: ${step#== }"
        shown[$run]=$step
      fi
    done
  done
  unset shown

  for run in abstract flat; do
    pid_name=${run}_pid
    wait "${!pid_name}"
    status=$?
    log=$work/$run.$corner.log
    grep "^FAIL " "$log" | head -n 10
    final=$(grep "^liberty_check $run $corner: " "$log" | tail -n 1)
    if [ -z "$final" ] || [ $status -ne 0 ]; then
      tail -n 5 "$log"
      echo "liberty_check $run $corner: did not finish cleanly (exit $status), FAIL"
      failed=1
    else
      echo "$final"
    fi
  done

  # Compare the two tables pin by pin
  echo "Comparing at the $corner corner"
  LIBERTY_MODEL=compare LIBERTY_CORNER=$corner LIBERTY_TOLERANCE=$tolerance \
    LIBERTY_FLAT_TABLE=$work/flat.$corner.txt LIBERTY_ABSTRACT_TABLE=$work/abstract.$corner.txt \
    tclsh scripts/liberty_check.tcl > "$work/compare.$corner.log" 2>&1
  status=$?
  cat "$work/compare.$corner.log"
  line=$(grep "^liberty_check $corner: " "$work/compare.$corner.log" | tail -n 1)
  summary+=("${line:-liberty_check $corner: comparison did not finish (exit $status), FAIL}")
  if [ $status -ne 0 ] || [ -z "$line" ]; then
    failed=1
  fi
  echo "$corner corner took $((SECONDS - start)) s"
done

echo "Summary of liberty_check on $results"
printf '  %s\n' "${summary[@]}"
if [ $failed -ne 0 ]; then
  echo "liberty_check: FAIL"
  exit 1
fi
echo "liberty_check: PASS"
