#!/bin/sh
# Spine unit testbenches

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/top/tests"
rtl="$root/rtl"
mkdir -p "$build"

common="$rtl/tvr_sync2.sv $rtl/tvr_reset_sync.sv $rtl/tvr_clock_gate.sv $root/tests/top/sg13g2_slgcp_1.v"

# Run one testbench in Verilator and again in Icarus, which keeps unknown values
run_bench() {
  bench=$1
  shift

  echo "=== $bench: Verilator build"
  if ! verilator --binary --timing -j 4 -Wno-fatal \
      --top-module "$bench" --Mdir "$build/$bench" -o "$bench" \
      "$root/tests/top/$bench.sv" "$@" $common > "$build/$bench.build.log" 2>&1; then
    tail -n 30 "$build/$bench.build.log"
    echo "FAIL $bench: Verilator build"
    return 1
  fi
  echo "=== $bench: Verilator run"
  "$build/$bench/$bench" +verilator+seed+${SEED:-1} +verilator+rand+reset+2 > "$build/$bench.log" 2>&1
  cat "$build/$bench.log"
  grep -q "^PASS $bench" "$build/$bench.log" || return 1

  echo "=== $bench: Icarus build"
  if ! iverilog -g2012 -o "$build/$bench.vvp" -s "$bench" \
      "$root/tests/top/$bench.sv" "$@" $common > "$build/$bench.icarus.build.log" 2>&1; then
    tail -n 30 "$build/$bench.icarus.build.log"
    echo "FAIL $bench: Icarus build"
    return 1
  fi
  echo "=== $bench: Icarus run"
  vvp -n "$build/$bench.vvp" > "$build/$bench.icarus.log" 2>&1
  grep -E "^(PASS|FAIL|ERROR)" "$build/$bench.icarus.log"
  grep -q "^PASS $bench" "$build/$bench.icarus.log"
}

status=0
run_bench tb_regport "$rtl/tvr_regport.sv" "$rtl/tvr_regfile.sv" "$rtl/tvr_cfg_reg.sv" || status=1
run_bench tb_svo_detector "$rtl/tvr_svo_detector.sv" "$rtl/tvr_tbase_sync.sv" "$rtl/tvr_timebase.sv" || status=1
run_bench tb_stamp_cdc "$rtl/tvr_stamp_cdc.sv" "$rtl/tvr_reset_status.sv" "$rtl/tvr_reset_retime.sv" || status=1
run_bench tb_pipes "$rtl/tvr_wbus_pipe.sv" "$rtl/tvr_det_out.sv" || status=1

if [ $status -eq 0 ]; then
  echo "PASS all spine unit testbenches"
else
  echo "FAIL spine unit testbenches"
fi
exit $status
