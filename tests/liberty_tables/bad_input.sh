#!/bin/bash
# Liberty tables generator on bad models and tables
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${LIBERTY_TABLES_WORK:-$root/build/liberty_tables_cases}
write="python3 $root/flow/liberty_tables.py"
source "$root/tests/expect.sh"

# Write the models and tables
rm -rf "$work"
if ! python3 "$root/tests/liberty_tables/make_views.py" "$work"; then
  echo "liberty_tables bad_input: 0 passed, 1 failed (views)"
  exit 1
fi

# Write a view from each model and table file
expect good 0 $write "$work/good.lib" "$work/model.lib" "$work/tables.txt"
expect untimed 0 $write "$work/untimed.lib" "$work/model.lib" "$work/tables_untimed.txt"
echo stale > "$work/out.lib"
for name in missing unknown_pin unparsed braced short not_finite twice index_order no_clock_index early_late no_early; do
  expect tables_$name 1 $write "$work/out.lib" "$work/model.lib" "$work/tables_$name.txt"
done
expect model_one_pin 1 $write "$work/out.lib" "$work/model_one_pin.lib" "$work/tables.txt"
for name in combinational unparsed unclosed; do
  expect model_$name 1 $write "$work/out.lib" "$work/model_$name.lib" "$work/tables.txt"
done
expect missing_model 1 $write "$work/out.lib" "$work/no_such.lib" "$work/tables.txt"
expect missing_tables 1 $write "$work/out.lib" "$work/model.lib" "$work/no_such.txt"
expect no_reader 1 env OPENROAD_EXE=/bin/false $write "$work/out.lib" "$work/model.lib" "$work/tables.txt"
expect no_argument 2 $write "$work/out.lib" "$work/model.lib"

# Check the written tables
# Pin a's setup over the clock slews (rows) and data slews, q's late and
# early arcs as two timing groups, and b's untimed hold kept as written.
if grep -q 'values("0.10000, 0.30000, 0.50000", "0.00000, 0.20000, 0.40000");' "$work/good.lib" \
    && [ "$(grep -c 'mode(delay_path, "late");' "$work/good.lib")" -eq 1 ] \
    && [ "$(grep -c 'mode(delay_path, "early");' "$work/good.lib")" -eq 1 ] \
    && grep -q 'values("1.20100, 1.30000, 1.60000", "1.30100, 1.40000, 1.70000");' "$work/good.lib" \
    && grep -q 'values("1.00100, 1.10000, 1.40000", "1.10100, 1.20000, 1.50000");' "$work/good.lib" \
    && grep -q 'values("0.30000");' "$work/untimed.lib"; then
  echo "case written_values: constraint tables and early and late arcs as expected"
  passed=$((passed + 1))
else
  echo "case written_values: the written view's tables are not the expected ones"
  grep -A4 'constraint(\|cell_rise(' "$work/good.lib" | head -n 20
  failed=$((failed + 1))
fi

# Check that no failed run left a view behind
if [ -e "$work/out.lib" ] || ls "$work"/*.new > /dev/null 2>&1; then
  echo "case leftovers: a failed run left a view or a .new file in $work"
  failed=$((failed + 1))
else
  echo "case leftovers: none, as expected"
  passed=$((passed + 1))
fi

echo "liberty_tables bad_input: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
