#!/bin/bash
# Flat timing across both levels
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
level=${LEVEL:-tvr_top}
results=$root/build/flow/results/ihp-sg13g2

# Take the netlists and parasitics
case $level in
  tvr_top)
    if [ $# -ne 0 ] && [ $# -ne 4 ]; then
      echo "usage: $0 [TOP_NETLIST TOP_SPEF PART_NETLIST PART_SPEF]"
      exit 2
    fi
    top_netlist=${1:-$results/tvr_top/base/6_final.v}
    top_spef=${2:-$results/tvr_top/base/6_final.spef}
    part_netlist=${3:-$results/tvr_part/base/6_final.v}
    part_spef=${4:-$results/tvr_part/base/6_final.spef}
    netlists="$top_netlist $part_netlist"
    parasitics="{} $top_spef u_part0 $part_spef u_part1 $part_spef u_part2 $part_spef u_part3 $part_spef"
    ;;
  tvr_part)
    if [ $# -ne 0 ] && [ $# -ne 2 ]; then
      echo "usage: LEVEL=tvr_part $0 [PART_NETLIST PART_SPEF]"
      exit 2
    fi
    part_netlist=${1:-$results/tvr_part/base/6_final.v}
    part_spef=${2:-$results/tvr_part/base/6_final.spef}
    netlists=$part_netlist
    parasitics="{} $part_spef"
    ;;
  *)
    echo "LEVEL must be tvr_top or tvr_part, not $level"
    exit 2
    ;;
esac
for netlist in $netlists; do
  if [ ! -f "$netlist" ]; then
    echo "${FLAT_CHECK:-flat_timing} $level: FAIL, no netlist at $netlist"
    exit 1
  fi
done

# Read the constraints as sign-off reads them
# The flow's switches would add the test clock or free the test ports.
unset TVR_TEST_CLOCK TVR_FREE_TEST_PORTS TVR_IDEAL_CLOCK_PORTS
work=${FLAT_WORK:-$root/build/flat/$level}
mkdir -p "$work"
export FLAT_LEVEL=$level FLAT_WORK=$work FLAT_NETLISTS="$netlists" FLAT_PARASITICS="$parasitics"
cd "$root" || exit 1

# Run each mode at both corners, two runs at a time
# The clock tree measurement shares this runner.
check=${FLAT_CHECK:-flat_timing}
failed=0
summary=()
for mode in ${FLAT_MODES:-func shift}; do
  pids=()
  for corner in ${FLAT_CORNERS:-slow fast}; do
    log=$work/$check.$mode.$corner.log
    echo "Running $check on $level in $mode at the $corner corner (log in $log)"
    FLAT_MODE=$mode FLAT_CORNER=$corner timeout "${FLAT_TIMEOUT:-3600}" \
      sta -no_init -no_splash -threads 1 -exit "$root/scripts/$check.tcl" > "$log" 2>&1 &
    pids+=("$!:$mode:$corner")
  done
  start=$SECONDS

  # Show each run's steps while they go
  declare -A shown=()
  while jobs -r | grep -q .; do
    sleep 5
    for entry in "${pids[@]}"; do
      IFS=: read -r pid mode corner <<< "$entry"
      step=$(grep "^== " "$work/$check.$mode.$corner.log" | tail -n 1)
      if [ -n "$step" ] && [ "$step" != "${shown[$mode.$corner]:-}" ]; then
        echo "  $mode at $corner, $((SECONDS - start)) s: ${step#== }"
        shown[$mode.$corner]=$step
      fi
    done
  done

  for entry in "${pids[@]}"; do
    IFS=: read -r pid mode corner <<< "$entry"
    wait "$pid"
    status=$?
    log=$work/$check.$mode.$corner.log
    grep "^FAIL " "$log" | head -n 10
    mapfile -t lines < <(grep "^$check $level " "$log")
    final=$(grep "^$check $level $mode $corner: " "$log" | tail -n 1)
    if [ -z "$final" ]; then
      tail -n 5 "$log"
      lines+=("$check $level $mode $corner: did not finish (exit $status), FAIL")
      failed=1
    fi
    printf '%s\n' "${lines[@]}"
    echo "$mode at $corner took $((SECONDS - start)) s"
    summary+=("${lines[@]}")
    if [ $status -ne 0 ]; then
      failed=1
    fi
  done
done

echo "Summary of $check on $level"
printf '  %s\n' "${summary[@]}"
if [ $failed -ne 0 ]; then
  echo "$check $level: FAIL"
  exit 1
fi
echo "$check $level: PASS"
