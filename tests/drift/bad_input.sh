#!/bin/bash
# ECO drift comparison on written reports
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${DRIFT_WORK:-$root/build/drift_cases}
check="python3 $root/scripts/eco_drift.py compare"
source "$root/tests/expect.sh"

# Write the reports
rm -rf "$work"
if ! python3 "$root/tests/drift/make_reports.py" "$work"; then
  echo "drift bad_input: 0 passed, 1 failed (reports)"
  exit 1
fi

# Compare each with the report before
expect small 0 $check "$work/before.rpt" "$work/small.rpt"
expect touched 0 $check "$work/before.rpt" "$work/touched.rpt"
expect large 1 $check "$work/before.rpt" "$work/large.rpt"
expect all_touched 1 $check "$work/before.rpt" "$work/all_touched.rpt"
expect missing_check 1 $check "$work/missing_check.rpt" "$work/small.rpt"
expect no_section 1 $check "$work/before.rpt" "$work/no_section.rpt"
expect no_slack 1 $check "$work/before.rpt" "$work/no_slack.rpt"
expect missing_file 1 $check "$work/before.rpt" "$work/no_such.rpt"

echo "drift bad_input: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
