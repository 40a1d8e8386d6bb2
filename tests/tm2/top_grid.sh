#!/bin/bash
# TopMetal2 spacing on the top's power grid from a database
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${TM2_WORK:-$root/build/tm2/top_grid}
python=${PYTHON_EXE:-python3}
odb=${1:?usage: tests/tm2/top_grid.sh TOP.odb}
refs=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$work"

# Write the database as DEF
echo "top_grid: writing $work/tvr_top.def from $odb"
if ! openroad -no_splash -no_init -threads 1 -exit <(echo "read_db $odb; write_def $work/tvr_top.def") \
    > "$work/write_def.log" 2>&1; then
  tail -5 "$work/write_def.log"
  echo "top_grid: FAIL (write_def)"
  exit 2
fi

# Stream the supply wires and vias to GDS with the kit's LEF and layer map
# Only special routing and via geometry are drawn, so the GDS holds the grid
# and rings but no cell or macro layout.
echo "top_grid: streaming $work/tvr_top_grid.gds"
"$python" - "$work" "$refs" "$PDK_ROOT" "$root" <<'PY' || { echo "top_grid: FAIL (stream)"; exit 2; }
import glob
import sys

import klayout.db as db

work, refs, pdk_root, root = sys.argv[1:]
config = db.LEFDEFReaderConfiguration()
config.map_file = f"{pdk_root}/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map"
config.lef_files = [f"{refs}/sg13g2_stdcell/lef/sg13g2_tech.lef", f"{refs}/sg13g2_stdcell/lef/sg13g2_stdcell.lef"] \
    + sorted(glob.glob(f"{refs}/sg13g2_sram/lef/RM_IHPSG13_*.lef"))
config.read_lef_with_def = False
config.produce_routing = False
config.produce_special_routing = True
config.produce_via_geometry = True
config.produce_pins = False
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_fills = False
config.produce_labels = False
config.produce_lef_labels = False
options = db.LoadLayoutOptions()
options.lefdef_config = config
layout = db.Layout()
layout.read(f"{work}/tvr_top.def", options)
layout.write(f"{work}/tvr_top_grid.gds")
print(f"top_grid: {len(list(layout.each_cell()))} cells, top {layout.top_cell().name}", flush=True)
PY

# Check the grid
"$python" "$root/scripts/tm2_spacing.py" "$work/tvr_top_grid.gds" tvr_top
