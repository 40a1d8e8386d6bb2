#!/bin/bash
# Strict antenna check
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
python=${PYTHON_EXE:-python3}
minutes=${ANTENNA_STRICT_MINUTES:-90}
threads=${ANTENNA_STRICT_THREADS:-3}

say() {
  echo "antenna_strict: $*"
}

# Exit 2 when the check cannot run, so that it is never read as a pass
stop() {
  say "$*"
  say "FAIL"
  exit 2
}

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: $0 GDS TOPCELL [OUTDIR]" >&2
  exit 2
fi
gds=$1
top=$2
out=${3:-$root/build/antenna_strict/$top}

[ -f "$gds" ] || stop "no such GDS: $gds"
[ -n "${PDK_ROOT:-}" ] || stop "PDK_ROOT is not set"
command -v klayout > /dev/null || stop "klayout is not on the PATH"
kit=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$kit/antenna.drc" ] || stop "no antenna deck in $kit"

tmp=$(mktemp -d "${TMPDIR:-/tmp}/antenna_strict.XXXXXX") || stop "cannot make a temporary folder"
trap 'rm -rf "$tmp"' EXIT

# Build the strict deck from the kit's deck
# The kit's deck decides once, on the finished net, whether a gate has a
# diode, so a long lower-metal wire that reaches its driver only through upper
# metal counts as protected (Ant.e, 20000). The first three edits decide it at
# each metal step instead: a gate with more than 0.16 um2 of diffusion
# connected at that step adds nothing, and every other gate is held to Ant.b
# (200). The last edit points the deck at the kit's rule values. Each edit
# must change the deck, or a new kit release would run the lenient deck
# without notice.
edits=(
  's/area(d) > 0.16 ? 1 : 0/0/'
  's/{ var =>/{ "d" => diode, var =>/'
  's/area(#{var})/area(d) > 0.16 ? 0 : &/'
  "s|^ *script_dir = .*|script_dir = '$kit'|"
)
cp "$kit/antenna.drc" "$tmp/strict.drc"
for edit in "${edits[@]}"; do
  sed -e "$edit" "$tmp/strict.drc" > "$tmp/next.drc"
  if cmp -s "$tmp/strict.drc" "$tmp/next.drc"; then
    stop "the kit's antenna deck has no match for the edit $edit"
  fi
  mv "$tmp/next.drc" "$tmp/strict.drc"
done
say "strict deck built from $kit/antenna.drc with ${#edits[@]} edits"

# Run the deck under a time limit
# KLayout resolves a relative report path from the layout's folder, so both
# paths are made absolute.
mkdir -p "$out" || stop "cannot make $out"
out=$(cd "$out" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
report=$out/antenna_strict.lyrdb
log=$out/klayout.log
rm -f "$report" "$log"
say "running KLayout on $gds ($top), $threads threads, at most $minutes min"
say "log in $log"
started=$SECONDS
timeout --kill-after=60 "${minutes}m" \
  klayout -b -r "$tmp/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$report" \
  -rd threads="$threads" -rd run_mode=deep > "$log" 2>&1
status=$?
elapsed=$((SECONDS - started))
if [ $status -eq 124 ] || [ $status -eq 137 ]; then
  stop "KLayout timed out after $minutes min"
fi
if [ $status -ne 0 ]; then
  tail -n 20 "$log" | sed 's/^/    /'
  stop "KLayout stopped with exit $status after $elapsed s"
fi
say "KLayout finished in $elapsed s"

# Read the report
"$python" "$root/scripts/antenna_strict.py" "$report" "$top" --list "$out/violations.txt" --gds "$gds"
