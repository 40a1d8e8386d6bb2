#!/bin/bash
# Landing checks of Revati-TVR
set -u
cd "$(dirname "$0")/.."
export TMPDIR=${TMPDIR:-/tmp}
cores=${CI_CORES:-8}
source scripts/steps.sh

# Accept a signoff verdict that is not a failure
verdict() {
  local log=$1
  shift
  signoff run "$@" -j "$cores" > "$log" 2>&1
  local status=$?
  tail -n 40 "$log"
  [ $status -eq 0 ] && grep -qE "^SIGNOFF (PASS|OPEN|PARTIAL)" "$log"
}

mkdir -p build/ci

# Project lock and sources
step "signoff lock" signoff lock
step "top: lock, design, bench, mutants, coverage" verdict build/ci/top_function.log \
  signoff/tvr_top.toml --only lock,design,bench,mutants,coverage --out build/ci/top_function
step "partition: lock, design, bench, coverage" verdict build/ci/part_function.log \
  signoff/tvr_part.toml --only lock,design,bench,coverage --out build/ci/part_function
step "four-state check of control outputs" bash scripts/xcheck.sh
step "four-state check fails on a bad input" bash tests/xcheck/bad_input.sh

# Partition through placement, then the top's netlist
step "partition flow through placement and its checks" make --no-print-directory tvr_part-ci FLOW_CORES=$cores
step "floorplan check fails on a bad input" bash tests/floorplan/bad_input.sh
step "view table merge fails on a bad input" bash tests/liberty_tables/bad_input.sh
step "partition: early sign-off on the placed database" verdict build/ci/part_early.log \
  signoff/tvr_part.toml --early build/flow/results/ihp-sg13g2/tvr_part/base/3_place.odb --out build/ci/part_early
step "top synthesis" make --no-print-directory tvr_top-synth FLOW_CORES=$cores
step "top: early sign-off on the synthesized netlist" verdict build/ci/top_early.log \
  signoff/tvr_top.toml --early build/flow/results/ihp-sg13g2/tvr_top/base/1_2_yosys.v --out build/ci/top_early

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
