#!/bin/bash
# Flat clock tree measurement

# Measure in functional mode through the flat timing runner
# It takes the same netlists and parasitics.
FLAT_CHECK=clock_tree FLAT_MODES=func exec "$(dirname "$0")/flat_timing.sh" "$@"
