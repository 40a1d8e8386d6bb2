#!/bin/bash
# Gate-level bench runs of both levels' netlists
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
usage="usage: scripts/gatesim_both.sh TOP_NETLIST PARTITION_NETLIST"
[ $# -eq 2 ] || { echo "$usage"; exit 1; }
top=$1
part=$2
tests=${GATESIM_TESTS:-stop_adc stop_svo slow resets reset_min}
starts=${GATESIM_STARTS:-ones seed1 seed2 seed3}
jobs=${GATESIM_JOBS:-4}
work=${GATESIM_WORK:-$root/build/gatesim_both}

fail() {
  echo "gatesim_both: FAIL, $*"
  exit 1
}

# Check the tools and inputs
for tool in python3 verilator make prlimit timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
macros=("$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
bench=("$root/model/tvr_model_pkg.sv" "$root/model/tvr_model.sv" "$root/tb/tvr_tb_clock.sv" "$root/tb/tvr_tb.sv")
for file in "$top" "$part" "$liberty" "${macros[@]}" "${bench[@]}"; do
  [ -f "$file" ] || fail "$file does not exist"
done
top=$(realpath "$top")
part=$(realpath "$part")
grep -qE '^\s*module\s+tvr_top\b' "$top" || fail "$top has no module tvr_top"
grep -qE '^\s*module\s+tvr_part\b' "$part" || fail "$part has no module tvr_part"
instances=$(grep -cE '^\s*tvr_part\s' "$top")
[ "$instances" -eq 4 ] || fail "$top places tvr_part $instances times, not 4"

# Read the bench runs and the core clock from the design description
runs=$(python3 - "$root/design.json" $tests << 'EOF'
import json
import sys

design = json.load(open(sys.argv[1]))
period = design["clocks"][0]["period_ns"]
wanted = sys.argv[2:]
found = set()
for plusargs in design["bench"]["plusargs"]:
    words = plusargs.split()
    test = words[0].removeprefix("+test=")
    if test in wanted:
        found.add(test)
        name = ",".join(word.lstrip("+") for word in words)
        print(name, plusargs, f"+period_ns={period}", sep="\t")
missing = [test for test in wanted if test not in found]
if missing:
    sys.exit(f"design.json has no bench run {', '.join(missing)}")
EOF
) || fail "the bench runs could not be read from design.json"

mkdir -p "$work"
rm -rf "$work/obj"
rm -f "$work"/run.*.log* "$work"/{build,compile}.log* "$work"/{cells.txt,cell_models.v,netlist_probe.sv}
echo "gatesim_both: top $top"
echo "gatesim_both: partition $part"
echo "gatesim_both: work in $work"

# Write the cell models from Liberty
grep -ohE '^\s*sg13g2_\w+' "$top" "$part" | tr -d ' \t' | sort -u > "$work/cells.txt"
python3 -B "$root/tests/scan/cell_models.py" --liberty "$liberty" --cells "$work/cells.txt" \
  --output "$work/cell_models.v" || fail "the cell models could not be written"

# Mark each netlist module in the logs
cat > "$work/netlist_probe.sv" << 'EOF'
module gatesim_netlist_probe #(parameter string LEVEL = "") ();
  final $display("GATESIM netlist %s at %m", LEVEL);
endmodule
bind tvr_top gatesim_netlist_probe #("tvr_top") netlist_probe();
bind tvr_part gatesim_netlist_probe #("tvr_part") netlist_probe();
EOF

# Hold every module to one definition
# Verilator is run with MODDUP off, as in sign-off, so a second definition
# would be dropped without a word.
sources=("$work/cell_models.v" "${macros[@]}" "$part" "$top" "${bench[@]}" "$work/netlist_probe.sv")
duplicates=$(grep -hoE '^\s*module\s+\S+' "${sources[@]}" | awk '{print $2}' | sort | uniq -d)
[ -z "$duplicates" ] || fail "modules defined twice: $(echo $duplicates)"
for level in tvr_top tvr_part; do
  owners=$(grep -lE "^\s*module\s+$level\b" "${sources[@]}")
  [ "$(echo "$owners" | wc -l)" -eq 1 ] || fail "$level is defined in $(echo $owners)"
done

# Build the bench with sign-off's simulator options
# No -I folder is given: Verilator would take a missing module from rtl/.
echo "Building the bench in Verilator"
start=$SECONDS
options=(--timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$work/obj" --cc --main --exe
  --prefix Vbench --top-module tvr_tb -o bench --x-initial unique --x-assign unique
  --output-groups "$jobs" --output-split-cfuncs 1000)
echo "verilator ${options[*]} ${sources[*]}" > "$work/build.log.cmd"
if ! timeout 3600 verilator "${options[@]}" "${sources[@]}" > "$work/build.log" 2>&1; then
  tail -n 20 "$work/build.log"
  fail "Verilator could not build the bench (see $work/build.log)"
fi
if ! timeout 3600 make -s -C "$work/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
    > "$work/compile.log" 2>&1; then
  tail -n 20 "$work/compile.log"
  fail "the bench did not compile (see $work/compile.log)"
fi
echo "Built in $((SECONDS - start)) s"

# Run one bench run from one start state
# Every run gets +verilator+seed+1 first, as in sign-off, and a seeded
# start then reseeds the random state.
run_one() {
  local name=$1 start=$2 plusargs=$3
  local log="$work/run.$name.$start.log"
  local state="+verilator+rand+reset+1"
  [ "$start" = ones ] || state="+verilator+rand+reset+2 +verilator+seed+${start#seed}"
  local command="cd $root && prlimit --fsize=50000000 --core=0 --stack=1000000000 $work/obj/bench +verilator+seed+1 $plusargs $state"
  echo "$command" > "$log.cmd"
  local begin=$SECONDS
  (cd "$root" && timeout 1800 prlimit --fsize=50000000 --core=0 --stack=1000000000 \
    "$work/obj/bench" +verilator+seed+1 $plusargs $state) > "$log" 2>&1
  echo "$? $((SECONDS - begin))" > "$log.status"
}

# Judge one run from its log
judge() {
  local log=$1
  local code seconds
  [ -f "$log.status" ] || { echo "did not run"; return 1; }
  read -r code seconds < "$log.status"
  [ "$code" -ne 124 ] || { echo "timed out"; return 1; }
  [ "$code" -eq 0 ] || { echo "exit $code"; return 1; }
  ! grep -qE '^BENCH FAIL|^%(Error|Fatal)|[Aa]ssertion failed' "$log" || { echo "bench failed"; return 1; }
  [ "$(grep -c '^BENCH PASS$' "$log")" -eq 1 ] || { echo "no BENCH PASS"; return 1; }
  grep -qE '^  total +[0-9]+ passed, 0 failed$' "$log" || { echo "no word count"; return 1; }
  [ "$(grep -c '^GATESIM netlist tvr_top at tvr_tb.dut.netlist_probe$' "$log")" -eq 1 ] \
    || { echo "the top's netlist was not simulated"; return 1; }
  [ "$(grep -cE '^GATESIM netlist tvr_part at tvr_tb.dut.u_part[0-3].netlist_probe$' "$log")" -eq 4 ] \
    || { echo "the partition's netlist was not simulated in all four places"; return 1; }
  return 0
}

# Run every bench run from every start, a few at a time
echo "Running $(echo "$runs" | wc -l) bench runs from $(echo $starts | wc -w) start states, $jobs at a time"
while IFS=$'\t' read -r name plusargs period; do
  for start in $starts; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    run_one "$name" "$start" "$plusargs $period" &
  done
done <<< "$runs"
wait

# Report each run
passed=0
failed=0
while IFS=$'\t' read -r name plusargs period; do
  for start in $starts; do
    log="$work/run.$name.$start.log"
    seconds=$(awk '{print $2}' "$log.status" 2> /dev/null)
    cycles=$(awk '$1 == "FIGURE" && $2 == "cycles" {print $3}' "$log")
    words=$(awk '$1 == "total" {print $2}' "$log")
    if reason=$(judge "$log"); then
      echo "PASS  $name $start: ${cycles:-?} core cycles, ${words:-?} words compared, ${seconds:-?} s"
      passed=$((passed + 1))
    else
      echo "FAIL  $name $start: $reason (see $log)"
      failed=$((failed + 1))
    fi
  done
done <<< "$runs"

if [ $failed -ne 0 ]; then
  fail "$failed of $((passed + failed)) runs failed"
fi
echo "gatesim_both: PASS, $passed of $passed runs on both levels' netlists"
