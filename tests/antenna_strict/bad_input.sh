#!/bin/bash
# Strict antenna check on small layouts
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${ANTENNA_STRICT_WORK:-$root/build/antenna_strict/cases}
python=${PYTHON_EXE:-python3}
check="bash $root/scripts/antenna_strict.sh"
reader="$python $root/scripts/antenna_strict.py"
cell=antenna_case
source "$root/tests/expect.sh"

# Build the layouts
rm -rf "$work"
mkdir -p "$work"
if ! "$python" "$root/tests/antenna_strict/make_cases.py" "$work"; then
  echo "antenna_strict bad_input: 0 passed, 1 failed (layouts)"
  exit 1
fi

# Run the check on each
expect long_wire 1 $check "$work/long_wire.gds" $cell "$work/long_wire"
expect short_wire 0 $check "$work/short_wire.gds" $cell "$work/short_wire"
expect long_wire_diode 0 $check "$work/long_wire_diode.gds" $cell "$work/long_wire_diode"
expect diode_through_metal2 1 $check "$work/diode_through_metal2.gds" $cell "$work/diode_through_metal2"
expect under_limit 0 $check "$work/under_limit.gds" $cell "$work/under_limit"
expect over_limit 1 $check "$work/over_limit.gds" $cell "$work/over_limit"

# Give relative paths from another folder, as the sign-off script does
cd "$work"
expect relative_paths 1 $check long_wire.gds $cell relative_paths
cd "$root"

# Check that the deck flagged the gate under the limit, so that its pass
# comes from the limit and not from an empty report
echo "case under_limit_reported: expecting one gate within 220"
if grep -q "1 gate reported, 0 over 220 or without a ratio, 1 within 220" "$work/under_limit.log"; then
  echo "case under_limit_reported: as expected"
  passed=$((passed + 1))
else
  echo "case under_limit_reported: not found in $work/under_limit.log"
  failed=$((failed + 1))
fi

# Make the check fail to run
expect missing_file 2 $check "$work/no_such.gds" $cell "$work/missing_file"
expect wrong_cell 2 $check "$work/long_wire.gds" no_such_cell "$work/wrong_cell"
ANTENNA_STRICT_MINUTES=0.001 expect timeout 2 $check "$work/long_wire.gds" $cell "$work/timeout"

# Give the check a kit deck that one of the edits no longer matches
deck=rule_decks/antenna.drc
changed=$work/changed_kit/ihp-sg13g2/libs.tech/klayout/tech/drc
mkdir -p "$changed/rule_decks"
sed 's/area(d) > 0.16 ? 1 : 0/area(d) >= 0.16 ? 1 : 0/' \
  "$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/$deck" > "$changed/$deck"
PDK_ROOT=$work/changed_kit expect changed_kit 2 $check "$work/long_wire.gds" $cell "$work/changed_kit_run"

# Feed the reader broken reports
report=$work/long_wire/antenna_strict.lyrdb
: > "$work/empty.lyrdb"
expect empty_report 2 $reader "$work/empty.lyrdb" $cell
head -c 2000 "$report" > "$work/truncated.lyrdb"
expect truncated_report 2 $reader "$work/truncated.lyrdb" $cell
printf '<?xml version="1.0"?>\n<report-database>\n <top-cell>%s</top-cell>\n <categories/>\n <items/>\n</report-database>\n' \
  $cell > "$work/no_rules.lyrdb"
expect no_rules 2 $reader "$work/no_rules.lyrdb" $cell
sed 's/\[#sum_m1_m2\]/[#other]/' "$report" > "$work/no_ratio.lyrdb"
expect no_ratio 2 $reader "$work/no_ratio.lyrdb" $cell
expect other_cell 2 $reader "$report" other_cell

echo "antenna_strict bad_input: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
