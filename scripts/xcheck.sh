#!/bin/bash
# Four-state check: no control output of tvr_top is unknown after reset
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
work=${XCHECK_WORK:-$root/build/xcheck}
libs=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$work"

# Lower the RTL to plain Verilog, keeping the hierarchy
files=$(python3 "$root/flow/rtl_files.py" "$root/design.json" tvr_top) || exit 1
echo "Reading $(echo $files | wc -w) RTL files"
if ! yosys -q -l "$work/yosys.log" -p "
    read_liberty -lib $libs/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    read_liberty -lib $libs/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
    read_liberty -lib $libs/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib
    read_slang $files --top tvr_top --keep-hierarchy
    proc
    bwmuxmap
    opt_clean
    write_verilog -noattr $work/rtl.v"; then
  echo "xcheck: 0 passed, 1 failed (yosys)"
  exit 1
fi

# Simulate in Icarus with the kit's models
echo "Compiling with Icarus"
if ! iverilog -g2012 -DFUNCTIONAL -o "$work/xcheck.vvp" -s tvr_xcheck_tb \
    "$root/tests/xcheck/tvr_xcheck_tb.v" "$work/rtl.v" \
    $libs/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
    $libs/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
    $libs/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $libs/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $libs/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $libs/sg13g2_stdcell/verilog/sg13g2_stdcell.v > "$work/iverilog.log" 2>&1; then
  grep -v "sorry: ifnone" "$work/iverilog.log" | head -20
  echo "xcheck: 0 passed, 1 failed (iverilog)"
  exit 1
fi
echo "Running the simulation"
timeout 1200 vvp -n "$work/xcheck.vvp" | tee "$work/xcheck.log"
grep -q "^xcheck: 1 passed, 0 failed$" "$work/xcheck.log"
