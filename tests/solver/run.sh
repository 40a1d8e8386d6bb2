#!/usr/bin/env bash
# Fit solver unit tests
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=build/solver
mkdir -p "$out"

sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rtl=(rtl/tvr_fit_pkg.sv rtl/tvr_fit_adder.sv rtl/tvr_fit_divider.sv rtl/tvr_fit_lane.sv rtl/tvr_fit_multiplier.sv
     rtl/tvr_fit_normalize.sv rtl/tvr_fit_schedule.sv rtl/tvr_fit_solver.sv rtl/tvr_fit_sums.sv rtl/tvr_fit_window.sv
     rtl/tvr_clock_gate.sv rtl/tvr_sram_1p64x64.sv)
models=(tests/solver/sg13g2_slgcp_1.sv "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")

echo "== vectors"
python3 tests/solver/make_vectors.py

echo "== lint"
verilator --lint-only -Wall +define+FUNCTIONAL tests/solver/lint.vlt "${rtl[@]}" "${models[@]}" --top-module tvr_fit_solver

echo "== build"
verilator --binary --timing -j 4 --timescale 1ns/1ps +define+FUNCTIONAL -Wno-fatal \
  --top-module tvr_fit_solver_tb -Mdir "$out/obj" "${rtl[@]}" "${models[@]}" tests/solver/tvr_fit_solver_tb.sv > "$out/build.log" 2>&1

echo "== stream"
"$out/obj/Vtvr_fit_solver_tb" | tee "$out/stream.log"
grep -q '^PASS$' "$out/stream.log"

echo "PASS: solver unit tests"
