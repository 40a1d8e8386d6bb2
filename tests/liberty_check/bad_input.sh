#!/bin/bash
# Views check on optimistic views and bad tables
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
results=${1:-$root/build/flow/results/ihp-sg13g2}
work=${LIBERTY_BAD_INPUT_WORK:-$root/build/liberty_check/bad_input}
rm -rf "$work"
mkdir -p "$work"
source "$root/tests/expect.sh"

# Compare hand-made tables
# The flat table has a data pin, an output and a clock row; each view
# table changes one of them.
compare() {
  LIBERTY_MODEL=compare LIBERTY_LEVEL=tvr_part LIBERTY_CORNER=slow LIBERTY_TOLERANCE=0.020 \
    LIBERTY_FLAT_TABLE=$work/flat.txt LIBERTY_VIEW_TABLE=$work/$1.txt tclsh "$root/scripts/liberty_check.tcl"
}
printf '%s\n' "u_part0/fit_vel[3] input 4.1960 0.3000" "u_part0/det_valid output 2.0000 0.5000" \
  "u_part0/clk_core clock 0.5000 0.2000" > "$work/flat.txt"
cp "$work/flat.txt" "$work/same.txt"
sed 's/4.1960/4.0960/; s/0.5000$/0.4000/' "$work/flat.txt" > "$work/pessimistic.txt"
sed 's/4.1960/4.2200/' "$work/flat.txt" > "$work/optimistic.txt"
sed 's/0.2000$/0.2250/' "$work/flat.txt" > "$work/optimistic_clock.txt"
sed 's/2.0000 0.5000/2.0000 none/' "$work/flat.txt" > "$work/no_check.txt"
head -n 2 "$work/flat.txt" > "$work/missing_pin.txt"
sed 's/4.1960/4.19x0/' "$work/flat.txt" > "$work/unreadable.txt"
: > "$work/empty.txt"
expect same 0 compare same
expect pessimistic 0 compare pessimistic
for name in optimistic optimistic_clock no_check missing_pin unreadable empty no_such; do
  expect $name 1 compare $name
done
if grep -q "^PESSIMISTIC fit_vel setup: 1 pins over, lowest -0.100 ns" "$work/pessimistic.log"; then
  echo "case pessimistic_listed: the pessimistic pin is listed, as expected"
  passed=$((passed + 1))
else
  echo "case pessimistic_listed: fit_vel's pessimism is not listed"
  failed=$((failed + 1))
fi

# Judge a row that reads optimistic on pin slack by its worst paths
# The hold row of fit_vel[3] reads 53 ps above flat timing on pin slack.
# Each case gives both models' worst path through the pin.
confirm() {
  printf '%s\n' "$2" > "$work/$1.flat_paths.txt"
  printf '%s\n' "$3" > "$work/$1.view_paths.txt"
  LIBERTY_MODEL=compare LIBERTY_LEVEL=tvr_part LIBERTY_CORNER=fast LIBERTY_TOLERANCE=0.020 \
    LIBERTY_FLAT_TABLE=$work/flat.txt LIBERTY_VIEW_TABLE=$work/pin_optimistic.txt \
    LIBERTY_FLAT_PATHS=$work/$1.flat_paths.txt LIBERTY_VIEW_PATHS=$work/$1.view_paths.txt \
    tclsh "$root/scripts/liberty_check.tcl"
}
sed 's/0.3000$/0.3530/' "$work/flat.txt" > "$work/pin_optimistic.txt"
expect path_pessimistic 0 confirm path_pessimistic "u_part0/fit_vel[3] hold 0.3600" "u_part0/fit_vel[3] hold 0.3500"
expect path_optimistic 1 confirm path_optimistic "u_part0/fit_vel[3] hold 0.3200" "u_part0/fit_vel[3] hold 0.3500"
expect path_missing_flat 1 confirm path_missing_flat "u_part0/fit_vel[3] hold none" "u_part0/fit_vel[3] hold 0.3500"
expect path_missing_view 1 confirm path_missing_view "u_part0/fit_vel[3] hold 0.3600" "u_part0/fit_vel[3] hold none"
expect path_row_missing 1 confirm path_row_missing "u_part0/det_valid hold 0.5000" "u_part0/fit_vel[3] hold 0.3500"
expect path_unreadable 1 confirm path_unreadable "u_part0/fit_vel[3] hold 0.36x0" "u_part0/fit_vel[3] hold 0.3500"
if grep -q "^PATHS u_part0/fit_vel\[3\] hold: .*, within 0.020 ns, pass" "$work/path_pessimistic.log"; then
  echo "case path_listed: the row judged on paths is listed, as expected"
  passed=$((passed + 1))
else
  echo "case path_listed: the row judged on paths is not listed"
  failed=$((failed + 1))
fi

# Plant an optimistic view and run the check on the routed run at the slow corner
# The partition's view loses 0.1 ns from every constraint of cfg_enable and
# the top's view 0.3 ns from every clock-to-output arc of irq. The check
# must fail and name those pins as optimistic on their worst paths, not on
# pin slack alone.
plant() {
  local level=$1 pin=$2 tables=$3 shift=$4
  local view=$results/$level/base/${level}_slow.lib
  mkdir -p "$work/$level.views"
  if [ ! -f "$view" ]; then
    echo "case planted_$level: FAIL, no view at $view"
    failed=$((failed + 1))
    return
  fi
  if ! python3 "$root/tests/liberty_check/plant.py" "$view" "$work/$level.views/${level}_slow.lib" "$pin" "$tables" "$shift"; then
    echo "case planted_$level: FAIL, the view could not be changed"
    failed=$((failed + 1))
    return
  fi
  echo "case planted_$level: running the check with $pin made optimistic (log in $work/planted_$level.log)"
  LIBERTY_CORNERS=slow LIBERTY_VIEWS=$work/$level.views LIBERTY_WORK=$work/$level \
    bash "$root/scripts/liberty_check.sh" "$level" "$results" > "$work/planted_$level.log" 2>&1
  local status=$?
  grep -E "^FAIL .*optimistic|^liberty_check $level" "$work/planted_$level.log" | head -n 8 | sed 's/^/    /'
  grep -E "^PATHS (u_part[0-3]/)?$pin " "$work/planted_$level.log" | head -n 4 | sed 's/^/    /'
  if [ $status -ne 0 ] && grep -qE "^FAIL (u_part[0-3]/)?$pin (setup|hold): .* optimistic by .* on the worst path through the pin" "$work/planted_$level.log"; then
    echo "case planted_$level: failed on $pin, optimistic on its worst path, as it must"
    passed=$((passed + 1))
  else
    echo "case planted_$level: exit $status without $pin reported optimistic on its worst path"
    failed=$((failed + 1))
  fi
}
plant tvr_part cfg_enable rise_constraint,fall_constraint -0.1
plant tvr_top irq cell_rise,cell_fall -0.3

echo "liberty_check bad_input: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
