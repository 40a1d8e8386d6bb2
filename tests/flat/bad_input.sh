#!/bin/bash
# The flat checks must fail on bad inputs
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
run=${FLAT_RUN:-$root/build/flow/results/ihp-sg13g2/tvr_part/base}
work=$root/build/flat/bad_input
netlist=$run/6_final.v
spef=$run/6_final.spef
for file in "$netlist" "$spef"; do
  if [ ! -f "$file" ]; then
    echo "bad input: FAIL, no routed partition at $file"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"
trap 'rm -f "$work/cut.spef" "$work/cells.lib"' EXIT
failures=0

# Expect a run to fail with a given message
# Every run takes one mode at the slow corner of the partition.
export LEVEL=tvr_part FLAT_MODES=func FLAT_CORNERS=slow
expect_failure() {
  local name=$1 pattern=$2 case_work=$3
  shift 3
  echo "Running $name"
  if FLAT_WORK=$case_work "$@" > "$case_work.log" 2>&1; then
    echo "  the check passed on a bad input"
    failures=$((failures + 1))
  elif ! grep -q "$pattern" "$case_work"/*.log; then
    tail -n 5 "$case_work.log"
    echo "  the check failed, but not with \"$pattern\""
    failures=$((failures + 1))
  else
    grep -h "^FAIL " "$case_work"/*.log | sort -u | head -n 5 | sed 's/^/  /'
    echo "  failed, as it must"
  fi
}

# Time a run whose SPEF is missing
expect_failure "flat timing without the SPEF" "no parasitics for tvr_part" "$work/missing" \
  "$root/scripts/flat_timing.sh" "$netlist" "$work/missing/6_final.spef"

# Time a run whose SPEF lacks one net
# The net of the first sample input is cut out of a copy.
net=$(awk '$2 == "adc_data[0]" { print $1; exit }' "$spef")
awk -v net="$net" '$1 == "*D_NET" { skip = ($2 == net) } !skip { print } $1 == "*END" { skip = 0 }' \
  "$spef" > "$work/cut.spef"
expect_failure "flat timing with adc_data[0] cut from the SPEF" "nets without parasitics: 1$" "$work/cut" \
  "$root/scripts/flat_timing.sh" "$netlist" "$work/cut.spef"

# Shift with a scan flop whose next state keeps D while SCE is 1
# A copy of the cells' slow view has the scan flops' function changed, so
# that their data pins may no longer be left out in shift mode.
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sed "s/next_state : \"(SCE\*SCD)+(SCE'\*D)\"/next_state : \"(SCE*SCD)+D\"/" "$cells" > "$work/cells.lib"
if cmp -s "$cells" "$work/cells.lib"; then
  echo "  the scan flops' function was not found in $cells"
  failures=$((failures + 1))
fi
FLAT_CELL_LIBERTY=$work/cells.lib FLAT_MODES=shift expect_failure \
  "flat timing in shift mode with a scan flop that keeps D" "depends on D with SCE at 1" "$work/keeps_data" \
  "$root/scripts/flat_timing.sh" "$netlist" "$spef"

# Measure the tree against a tightened clk_core target
# The same run is measured first as it stands, where clk_core must pass.
echo "Measuring the clock tree with the stated targets"
FLAT_WORK=$work/targets "$root/scripts/clock_tree.sh" "$netlist" "$spef" > "$work/targets.log" 2>&1
stated=$(grep -h "^clock_tree tvr_part slow clk_core" "$work"/targets/*.log)
echo "  $stated"
if [[ $stated != *" PASS;"* ]]; then
  echo "  clk_core does not pass with the stated targets, so the tightened run proves nothing"
  failures=$((failures + 1))
fi
CLOCK_TREE_TARGETS="clk_core 1.5 0.7" expect_failure "the clock tree with clk_core insertion held to 1.5 ns" \
  "clk_core insertion .* is over 1.500 ns" "$work/tight" \
  "$root/scripts/clock_tree.sh" "$netlist" "$spef"

if [ $failures -ne 0 ]; then
  echo "bad input: FAIL, $failures checks did not fail as they must"
  exit 1
fi
echo "bad input: PASS, every check failed on its bad input"
