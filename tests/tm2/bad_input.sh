#!/bin/bash
# TopMetal2 spacing check on small layouts
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${TM2_WORK:-$root/build/tm2/cases}
python=${PYTHON_EXE:-python3}
check="$python $root/scripts/tm2_spacing.py"
source "$root/tests/expect.sh"

# Build the layouts
mkdir -p "$work"
if ! "$python" "$root/tests/tm2/make_cases.py" "$work"; then
  echo "tm2 bad_input: 0 passed, 1 failed (layouts)"
  exit 1
fi

# Run the check on each
expect good 0 $check "$work/good.gds" tm2_case
expect bad 1 $check "$work/bad.gds" tm2_case
expect just_wide 1 $check "$work/just_wide.gds" tm2_case
expect jog 1 $check "$work/jog.gds" tm2_case
expect notch 1 $check "$work/notch.gds" tm2_case
expect halves 1 $check "$work/halves.gds" tm2_case
expect empty 2 $check "$work/empty.gds" tm2_case
expect empty_allowed 0 $check "$work/empty.gds" tm2_case --no-topmetal2
expect wrong_cell 2 $check "$work/good.gds" no_such_cell
expect missing_file 2 $check "$work/no_such.gds" tm2_case

# Truncate a GDS so that the reader stops in mid-record
head -c 300 "$work/good.gds" > "$work/truncated.gds"
expect truncated 2 $check "$work/truncated.gds" tm2_case

echo "tm2 bad_input: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
