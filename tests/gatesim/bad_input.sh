#!/bin/bash
# The runs on both levels' netlists must fail on a missing netlist and a stuck output
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
netlists=$root/build/flow/results/ihp-sg13g2
top=${1:-$netlists/tvr_top/base/6_final.v}
part=${2:-$netlists/tvr_part/base/6_final.v}
work=${GATESIM_BAD_WORK:-$root/build/gatesim_both_bad_input}
for file in "$top" "$part"; do
  [ -f "$file" ] || { echo "bad_input: FAIL, no netlist at $file"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work"
source "$root/tests/expect.sh"

# Limit each case to one run from all ones
export GATESIM_TESTS=stop_adc GATESIM_STARTS=ones

# Cut the driver of det_data[3] from the partition's port
# The port is then undriven in all four places and holds one value, so the
# det words differ from the model wherever bit 3 should change.
echo "Cutting det_data[3] from its driver in a copy of $part"
python3 - "$part" "$work/det_data_cut.v" << 'EOF'
import re
import sys

source, output = sys.argv[1:]
text = open(source).read()
driver = re.compile(r"\.(X|Y|Q)\(\s*det_data\[3\]\s*\)")
found = driver.findall(text)
if len(found) != 1:
    sys.exit(f"{len(found)} drivers of det_data[3] in {source}, wanted 1")
open(output, "w").write(driver.sub(lambda match: f".{match.group(1)}(det_data_3_cut)", text))
EOF
[ $? -eq 0 ] || { echo "bad_input: FAIL, the fault could not be planted"; exit 1; }
if cmp -s "$part" "$work/det_data_cut.v"; then
  echo "bad_input: FAIL, the copy equals the partition netlist"
  exit 1
fi

# Run the good netlists, then each bad input
script=$root/scripts/gatesim_both.sh
expect good 0 env GATESIM_WORK="$work/good" bash "$script" "$top" "$part"
expect missing_netlist 1 env GATESIM_WORK="$work/missing" bash "$script" "$top" "$work/none.v"
expect det_data_cut 1 env GATESIM_WORK="$work/cut" bash "$script" "$top" "$work/det_data_cut.v"

# The cut must fail in the bench, not in the build
if ! grep -q "^FAIL  test=stop_adc ones: bench failed" "$work/det_data_cut.log"; then
  echo "bad_input: the copy with det_data[3] cut did not fail in the bench's word checks"
  failed=$((failed + 1))
fi

if [ $failed -ne 0 ]; then
  echo "bad_input: FAIL, $failed of $((passed + failed)) cases"
  exit 1
fi
echo "bad_input: PASS, the good netlists passed and both bad inputs failed, as they must"
