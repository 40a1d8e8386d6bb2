#!/bin/bash
# Drift of untouched paths through the routed-database repair
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
level=${1:?usage: $0 LEVEL [WORK_HOME]}
work=${2:-$root/build/flow}
results=$work/results/ihp-sg13g2/$level/base
out=$work/drift/$level
paths=${DRIFT_PATHS:-300}
python=${PYTHON_EXE:-python3}

for file in 5_3_fillcell.odb 5_4_eco.odb 5_4_eco_before.slow.spef 5_4_eco_after.slow.spef; do
  if [ ! -f "$results/$file" ]; then
    echo "eco_drift $level: FAIL, no $file in $results"
    exit 1
  fi
done
rm -rf "$out"
mkdir -p "$out"

# Report the worst paths after the repair
run() {
  make --no-print-directory -C "$root" -f "$FLOW_HOME/Makefile" WORK_HOME="$work" \
    DESIGN_CONFIG="$root/flow/$level/config.mk" run RUN_SCRIPT="$root/scripts/eco_drift.tcl" \
    RUN_LOG_NAME_STEM="drift_$1" DRIFT_DB="$results/$2" DRIFT_SPEF="$results/$3" \
    DRIFT_REPORT="$out/$1.rpt" DRIFT_PATHS="$paths" >"$out/$1.log" 2>&1 || {
      echo "eco_drift $level: FAIL, the $1 session stopped (see $out/$1.log)"
      exit 1
    }
}
echo "eco_drift $level: worst $paths paths of each check after the repair"
run after 5_4_eco.odb 5_4_eco_after

# Report the same endpoints before the repair
"$python" "$root/scripts/eco_drift.py" endpoints "$out/after.rpt" "$out/before.rpt"
echo "eco_drift $level: the same endpoints before the repair"
run before 5_3_fillcell.odb 5_4_eco_before

# Compare the paths that the repair left alone
"$python" "$root/scripts/eco_drift.py" compare "$out/before.rpt" "$out/after.rpt" | tee "$out/drift.txt"
exit "${PIPESTATUS[0]}"
