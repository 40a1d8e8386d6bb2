#!/bin/bash
# IR-drop split on fabricated results
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${IR_WORK:-$root/build/tm2/ir_cases}
make="python3 $root/tests/ir/make_result.py"
check="python3 $root/scripts/ir_split.py"
source "$root/tests/expect.sh"

# Fabricate the results
rm -rf "$work"
mkdir -p "$work"
$make "$work/part" tvr_part VDD=0.62 VSS=0.48 || exit 1
$make "$work/top" tvr_top VDD=0.85 VSS=0.70 || exit 1
$make "$work/top_over" tvr_top VDD=1.12 VSS=0.70 || exit 1
$make "$work/part_over" tvr_part VDD=0.62 VSS=1.004 || exit 1
$make "$work/top_one_rail" tvr_top VDD=0.85 || exit 1
$make "$work/not_run" tvr_top VDD=0.85 VSS=0.70 --not-run || exit 1
$make "$work/error" tvr_top VDD=0.85 VSS=0.70 --status error || exit 1
$make "$work/no_number" tvr_top VDD=0.85 VSS=0.70 --text "n/a (at most 1)" || exit 1
$make "$work/log_differs" tvr_top VDD=0.85 VSS=0.70 --log-shift 0.2 || exit 1
$make "$work/no_log" tvr_top VDD=0.85 VSS=0.70 || exit 1
rm "$work/no_log/ir/VSS.log"

# Run the split on each pair
expect within 0 $check "$work/part" "$work/top"
expect top_over 1 $check "$work/part" "$work/top_over"
expect part_over 1 $check "$work/part_over" "$work/top"
expect top_one_rail 2 $check "$work/part" "$work/top_one_rail"
expect not_run 2 $check "$work/part" "$work/not_run"
expect error 2 $check "$work/part" "$work/error"
expect no_number 2 $check "$work/part" "$work/no_number"
expect log_differs 2 $check "$work/part" "$work/log_differs"
expect no_log 2 $check "$work/part" "$work/no_log"
expect no_folder 2 $check "$work/part" "$work/no_such_folder"
expect usage 2 $check "$work/part"

# Break the JSON
cp -r "$work/top" "$work/broken"
head -c 200 "$work/top/report.json" > "$work/broken/report.json"
expect broken 2 $check "$work/part" "$work/broken"

echo "ir bad_input: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
