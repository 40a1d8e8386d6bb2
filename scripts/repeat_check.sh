#!/bin/bash
# Two builds' pins and cells compared stage by stage
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
if [ $# -lt 3 ]; then
  echo "usage: $0 RESULTS_A RESULTS_B STAGE..."
  echo "RESULTS_A and RESULTS_B hold a level's results of two builds, STAGE names an .odb in both (2_floorplan, 3_place)."
  exit 2
fi
first=$1
second=$2
shift 2
work=${REPEAT_WORK:-$root/build/repeat_check}
mkdir -p "$work"

failed=0
for stage in "$@"; do
  # List both databases
  for side in a b; do
    folder=$first
    [ "$side" = b ] && folder=$second
    echo "repeat_check: listing $folder/$stage.odb"
    if ! TVR_DUMP_ODB=$folder/$stage.odb TVR_DUMP_OUT=$work/$stage.$side.txt \
        openroad -exit -no_init -no_splash "$root/scripts/placement_dump.tcl" > "$work/$stage.$side.log" 2>&1; then
      tail -n 3 "$work/$stage.$side.log"
      echo "repeat_check: FAIL, $folder/$stage.odb could not be listed"
      exit 1
    fi
    if ! grep -q "^placement_dump: [1-9][0-9]* pin shapes and [1-9][0-9]* cells" "$work/$stage.$side.log"; then
      echo "repeat_check: FAIL, no pins or cells listed from $folder/$stage.odb"
      exit 1
    fi
    sort "$work/$stage.$side.txt" > "$work/$stage.$side.sorted"
  done

  # Compare pins and cells line by line
  pins=$(grep -c "^pin " "$work/$stage.a.sorted")
  cells=$(grep -c "^cell " "$work/$stage.a.sorted")
  diff "$work/$stage.a.sorted" "$work/$stage.b.sorted" > "$work/$stage.diff"
  pin_changes=$(grep -c "^[<>] pin " "$work/$stage.diff")
  cell_changes=$(grep -c "^[<>] cell " "$work/$stage.diff")
  if [ "$pin_changes" -eq 0 ] && [ "$cell_changes" -eq 0 ]; then
    echo "repeat_check $stage: $pins pin shapes and $cells cells, all identical, PASS"
  else
    echo "repeat_check $stage: $pins pin shapes and $cells cells, $pin_changes pin lines and $cell_changes cell lines differ, FAIL"
    grep "^[<>]" "$work/$stage.diff" | head -n 6
    failed=1
  fi
done
exit $failed
