#!/bin/bash
# Liberty tables generator on bad views
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${LIBERTY_TABLES_WORK:-$root/build/liberty_tables_cases}
merge="python3 $root/flow/liberty_tables.py"
source "$root/tests/expect.sh"

# Write the views
rm -rf "$work"
if ! python3 "$root/tests/liberty_tables/make_views.py" "$work"; then
  echo "liberty_tables bad_input: 0 passed, 1 failed (views)"
  exit 1
fi

# Merge each set of runs
good="0.1=$work/slew_0.1.lib 0.5=$work/slew_0.5.lib 2.0=$work/slew_2.0.lib"
expect good 0 $merge "$work/good.lib" $good
echo stale > "$work/out.lib"
expect missing_pin 1 $merge "$work/out.lib" 0.1=$work/slew_0.1.lib 0.5=$work/missing_pin.lib 2.0=$work/slew_2.0.lib
expect missing_arc 1 $merge "$work/out.lib" 0.1=$work/slew_0.1.lib 0.5=$work/missing_arc.lib 2.0=$work/slew_2.0.lib
expect missing_table 1 $merge "$work/out.lib" 0.1=$work/slew_0.1.lib 0.5=$work/missing_table.lib
expect extra_pin 1 $merge "$work/out.lib" 0.5=$work/missing_pin.lib 2.0=$work/slew_2.0.lib
expect bad_value 1 $merge "$work/out.lib" 0.1=$work/slew_0.1.lib 0.5=$work/bad_value.lib
expect other_delay 1 $merge "$work/out.lib" 0.1=$work/slew_0.1.lib 0.5=$work/other_delay.lib
expect unparsed 1 $merge "$work/out.lib" 0.1=$work/slew_0.1.lib 0.5=$work/unparsed.lib
expect unclosed 1 $merge "$work/out.lib" 0.1=$work/slew_0.1.lib 0.5=$work/unclosed.lib
expect missing_file 1 $merge "$work/out.lib" 0.1=$work/slew_0.1.lib 0.5=$work/no_such.lib
expect slews_out_of_order 1 $merge "$work/out.lib" 0.5=$work/slew_0.5.lib 0.1=$work/slew_0.1.lib
expect one_run 2 $merge "$work/out.lib" 0.5=$work/slew_0.5.lib
expect no_reader 1 env OPENROAD_EXE=/bin/false $merge "$work/out.lib" $good

# Merge with the adjusts of the input constraints
expect adjust 0 $merge --adjust "$work/adjust.txt" "$work/adjusted.lib" $good
expect adjust_untimed_pin 0 $merge --adjust "$work/adjust_untimed_pin.txt" "$work/untimed.lib" $good
for name in missing_pin unknown_pin unparsed braced negative twice other_slew; do
  expect adjust_$name 1 $merge --adjust "$work/adjust_$name.txt" "$work/out.lib" $good
done
expect adjust_no_file 1 $merge --adjust "$work/no_such.txt" "$work/out.lib" $good
expect adjust_no_argument 2 $merge --adjust

# Check the adjusted values
# Pin a's setup of -0.19, -0.15 and 0.00 ns gains the 0.02 ns adjust at each
# slew, and its hold the 0.01 ns one.
if grep -q 'values("-0.17000, -0.13000, 0.02000")' "$work/adjusted.lib" \
    && grep -q 'values("0.30000, 0.26000, 0.11000")' "$work/adjusted.lib" \
    && grep -q 'values("-0.19000, -0.15000, 0.00000")' "$work/good.lib"; then
  echo "case adjusted_values: setup and hold moved by the adjusts, as expected"
  passed=$((passed + 1))
else
  echo "case adjusted_values: the adjusted view's tables are not the expected ones"
  grep -A2 'constraint(' "$work/adjusted.lib" | head -n 12
  failed=$((failed + 1))
fi

# Check that no failed merge left a view behind
if [ -e "$work/out.lib" ] || ls "$work"/*.new > /dev/null 2>&1; then
  echo "case leftovers: a failed merge left a view or a .new file in $work"
  failed=$((failed + 1))
else
  echo "case leftovers: none, as expected"
  passed=$((passed + 1))
fi

echo "liberty_tables bad_input: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
