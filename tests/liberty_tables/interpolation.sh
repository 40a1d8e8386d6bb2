#!/bin/bash
# Slew interpolation of the partition's view
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
view=${1:-$root/build/flow/results/ihp-sg13g2/tvr_part/base/tvr_part_slow.lib}
work=${LIBERTY_WORK:-$root/build/liberty_tables}
mkdir -p "$work"
if [ ! -f "$view" ]; then
  echo "interpolation: FAIL, $view is missing"
  exit 1
fi
echo "Timing cfg_enable of $view at two input slews"
LIBERTY_VIEW=$view LIBERTY_WORK=$work timeout 600 sta -no_init -no_splash -exit "$root/tests/liberty_tables/interpolation.tcl"
