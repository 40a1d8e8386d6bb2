#!/bin/sh
# Partition testbench runner
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
build=$root/build/part

rtl="tvr_sync2 tvr_reset_sync tvr_reset_retime tvr_clock_gate tvr_sram_2p512x32
     tvr_gray_decode tvr_part_in tvr_write_side tvr_block_stamps tvr_wptr_sync
     tvr_step_unit tvr_phase tvr_window tvr_farrow_pipe tvr_horner_step
     tvr_farrow_lane tvr_part_out tvr_part"
sources=""
for name in $rtl; do
  sources="$sources $root/rtl/$name.sv"
done

# Run each TAPS given on the command line, 4 by default
status=0
for taps in ${*:-4}; do
  echo "== building tvr_part_tb with TAPS=$taps"
  mkdir -p "$build/sim_taps$taps"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ps/1ps +define+FUNCTIONAL -GTAPS="$taps" \
    --top-module tvr_part_tb --Mdir "$build/sim_taps$taps" -o tvr_part_tb \
    "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$root/tests/part/sg13g2_slgcp_1.v" $sources \
    "$root/tests/part/tvr_part_tb.sv" > "$build/sim_taps$taps/build.log" 2>&1 || {
      echo "build failed, see $build/sim_taps$taps/build.log"
      status=1
      continue
    }
  echo "== running TAPS=$taps"
  if ! "$build/sim_taps$taps/tvr_part_tb"; then
    status=1
  fi
done
exit $status
