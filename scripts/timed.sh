#!/bin/bash
# Run one stage of make signoff and append its wall-clock time to a table
# Usage: timed.sh NAME COMMAND...   (table: $STAGE_TIMES, default build/stage_times.csv)
set -u
table=${STAGE_TIMES:-build/stage_times.csv}
name=$1
shift
mkdir -p "$(dirname "$table")"
[ -f "$table" ] || echo "stage,started,ended,seconds,status" > "$table"
started=$(date -u +%FT%TZ)
start=$(date +%s)
"$@"
status=$?
echo "$name,$started,$(date -u +%FT%TZ),$(( $(date +%s) - start )),$status" >> "$table"
exit $status
