#!/bin/bash
# The scan shift simulation must fail on a partition with a broken chain
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
good=${1:-$root/build/flow/results/ihp-sg13g2/tvr_part/base/6_final.v}
work=$root/build/scan/bad_input
liberty=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
if [ ! -f "$good" ]; then
  echo "bad_input: FAIL, no partition netlist at $good"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work/good"

# Pick the flop halfway along chain 1 of the good netlist
echo "Tracing $good"
python3 -B "$root/tests/scan/scan_chains.py" --level tvr_part --netlist "$good" --liberty "$liberty" \
  --macro-model "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" --work "$work/good" > "$work/good/trace.log" \
  || { cat "$work/good/trace.log"; echo "bad_input: FAIL, the good netlist does not trace"; exit 1; }
flop=$(awk '$1 == 1 {name[++count] = $2} END {if (count) print name[int((count + 1) / 2)]}' \
  "$work/good/chain_order.txt")
[ -n "$flop" ] || { echo "bad_input: FAIL, chain 1 has no flops"; exit 1; }
echo "Breaking chain 1 at $flop"

# Write a copy with one pin of that flop reconnected
# SCD moves to the flop's own D net, which breaks the chain's wiring. SCE
# tied low leaves the wiring whole, so that only the simulation can see it.
plant() {
  python3 - "$good" "$flop" "$1" "$2" << 'EOF'
import re
import sys

source, flop, pin, output = sys.argv[1:]
text = open(source).read()
name = re.escape('\\' + flop + ' ') if not re.fullmatch(r'\w+', flop) else re.escape(flop) + r'\b'
match = re.search(r'\bsg13g2_sdf\w+\s+' + name + r'\s*\((.*?)\);', text, re.S)
if not match:
    sys.exit(f'no instance {flop} in {source}')
body = match.group(1)
if pin == 'SCD':
    data = re.search(r'\.D\(([^()]*)\)', body).group(1)
    changed = re.sub(r'\.SCD\([^()]*\)', lambda found: f'.SCD({data})', body)
else:
    changed = re.sub(r'\.SCE\([^()]*\)', lambda found: ".SCE(1'b0)", body)
if changed == body:
    sys.exit(f'{flop}.{pin} could not be reconnected')
open(output, 'w').write(text[:match.start(1)] + changed + text[match.end(1):])
EOF
}

failures=0
for pin in SCD SCE; do
  copy=$work/scd_moved.v
  [ "$pin" = SCD ] || copy=$work/sce_tied.v
  plant "$pin" "$copy" || { echo "bad_input: FAIL, the fault could not be planted"; exit 1; }
  if cmp -s "$good" "$copy"; then
    echo "bad_input: FAIL, the copy with $pin reconnected equals the good netlist"
    exit 1
  fi

  # Run the simulation on the copy, which must fail on chain 1
  echo "Running scripts/scan_shift.sh on the copy with $pin of $flop reconnected"
  log=$work/${pin}.log
  if SCAN_WORK=$work/$pin "$root/scripts/scan_shift.sh" tvr_part "$copy" > "$log" 2>&1; then
    tail -n 5 "$log"
    echo "bad_input: the simulation passed a netlist with $pin reconnected"
    failures=$((failures + 1))
    continue
  fi
  grep -E "chain 1|FAIL" "$log" | head -n 6
  if ! grep -qE "chain 1( is broken|: length .*FAIL)" "$log"; then
    echo "bad_input: the simulation failed, but not on chain 1"
    failures=$((failures + 1))
  fi
done

if [ $failures -ne 0 ]; then
  echo "bad_input: FAIL"
  exit 1
fi
echo "bad_input: PASS, the simulation failed on both broken copies, as it must"
