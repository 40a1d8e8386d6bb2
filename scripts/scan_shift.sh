#!/bin/bash
# Scan shift simulation
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
usage="usage: scripts/scan_shift.sh tvr_part|tvr_top NETLIST [PARTITION_NETLIST]"
level=${1:-}
netlist=${2:-}
partition=${3:-}

fail() {
  echo "scan_shift $level: FAIL, $*"
  exit 1
}

# Check the arguments, tools and files
case "$level" in
  tvr_part)
    [ $# -eq 2 ] || { echo "$usage"; exit 1; } ;;
  tvr_top)
    [ $# -eq 3 ] || { echo "$usage"; exit 1; } ;;
  *)
    echo "$usage"
    exit 1 ;;
esac
for tool in python3 verilator iverilog vvp timeout stdbuf; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
macros=("$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v")
for file in "$liberty" "${macros[@]}" "$netlist" ${partition:+"$partition"}; do
  [ -f "$file" ] || fail "$file does not exist"
done
netlist=$(realpath "$netlist")
[ -z "$partition" ] || partition=$(realpath "$partition")
work=${SCAN_WORK:-$root/build/scan/$level}
mkdir -p "$work"
rm -rf "$work/verilator"
for product in trace.log verilator_build.log verilator.log iverilog_build.log icarus.log cells.txt \
    chain_order.txt cell_models.v scan_harness.sv scan_chains.svh scan_shift_tb.vvp; do
  rm -f "$work/$product"
done
echo "scan_shift $level: work in $work"

# Trace the chains in the netlist
macro_options=()
for model in "${macros[@]}"; do
  macro_options+=(--macro-model "$model")
done
trace_options=(--level "$level" --netlist "$netlist" --liberty "$liberty" --work "$work")
[ -z "$partition" ] || trace_options+=(--partition-netlist "$partition")
echo "Tracing the scan chains"
python3 -B "$root/tests/scan/scan_chains.py" "${trace_options[@]}" "${macro_options[@]}" \
  | tee "$work/trace.log" || fail "the chains could not be traced (see $work/trace.log)"

# Write the cell models
python3 -B "$root/tests/scan/cell_models.py" --liberty "$liberty" --cells "$work/cells.txt" \
  "${macro_options[@]}" --output "$work/cell_models.v" || fail "the cell models could not be written"
sources=("$work/cell_models.v" ${partition:+"$partition"} "$netlist" "$work/scan_harness.sv"
  "$root/tests/scan/scan_shift_tb.sv")
status=0

# Run one simulation, show its lines as they come and judge its summary
simulate() {
  local name=$1 log=$2
  shift 2
  local begin=$SECONDS
  set +e
  timeout 3600 stdbuf -oL "$@" 2>&1 | tee "$log" | grep --line-buffered -E "^(Shifting|chain|scan shift)"
  local code=${PIPESTATUS[0]}
  set -e
  echo "Ran in $((SECONDS - begin)) s"
  if [ "$code" -eq 124 ]; then
    echo "The $name simulation timed out (see $log)"
    status=1
  elif ! grep -qE "^scan shift: [0-9]+ passed, 0 failed$" "$log"; then
    echo "The $name simulation failed (see $log)"
    status=1
  fi
}

# Shift every pattern in Verilator
# Every flop starts from a random value, so that a bit which depends on the
# state before the fill shows as wrong.
echo "Building the two-state simulation in Verilator"
start=$SECONDS
if ! timeout 1800 verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --x-initial unique --x-assign unique --top-module scan_shift_tb \
    --Mdir "$work/verilator" -o scan_shift_tb -I"$work" "${sources[@]}" > "$work/verilator_build.log" 2>&1; then
  tail -n 20 "$work/verilator_build.log"
  fail "Verilator could not build the simulation (see $work/verilator_build.log)"
fi
echo "Built in $((SECONDS - start)) s, running"
simulate two-state "$work/verilator.log" \
  "$work/verilator/scan_shift_tb" +verilator+rand+reset+2 +verilator+seed+1

# Check for unknowns in Icarus
# The four-state run starts every flop unknown and shifts zeros, then ones.
echo "Building the four-state simulation in Icarus"
if ! iverilog -g2012 -DFOUR_STATE -o "$work/scan_shift_tb.vvp" -s scan_shift_tb -I"$work" \
    "${sources[@]}" > "$work/iverilog_build.log" 2>&1; then
  tail -n 20 "$work/iverilog_build.log"
  fail "Icarus could not build the simulation (see $work/iverilog_build.log)"
fi
echo "Built, running"
simulate four-state "$work/icarus.log" vvp -n "$work/scan_shift_tb.vvp"

# Report the result
if [ $status -ne 0 ]; then
  fail "a chain did not shift its patterns intact"
fi
echo "scan_shift $level: PASS, every chain shifts intact at its traced length"
