#!/bin/bash
# The four-state check must fail when STATUS loses its reset
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
copy=$(mktemp -d /tmp/xcheck_bad.XXXXXX)
trap 'rm -rf "$copy"' EXIT

# Copy the sources and plant the fault
cp -r "$root/rtl" "$root/scripts" "$root/flow" "$root/design.json" "$copy/"
mkdir -p "$copy/tests"
cp -r "$root/tests/xcheck" "$copy/tests/"
sed -i "s/status <= '0;/status <= status;/" "$copy/rtl/tvr_regfile.sv"
if cmp -s "$root/rtl/tvr_regfile.sv" "$copy/rtl/tvr_regfile.sv"; then
  echo "the fault could not be planted"
  exit 1
fi

# Run the check on the faulty copy, which must fail
echo "Running the four-state check on a copy whose STATUS register has no reset"
if XCHECK_WORK="$copy/work" bash "$copy/scripts/xcheck.sh" > "$copy/log" 2>&1; then
  tail -n 5 "$copy/log"
  echo "the check passed on a bad input"
  exit 1
fi
tail -n 3 "$copy/log"
echo "the check failed on the bad input, as it must"
