#!/usr/bin/env python3
# TopMetal2 spacing test layouts

import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from tm2_spacing import topmetal2_layers  # noqa: E402


def box(cell, layer, left, bottom, right, top):
    cell.shapes(layer).insert(db.DBox(left, bottom, right, top))


def compliant(cell, layer):
    # Space two wide lines exactly 5 um apart over 100 um
    box(cell, layer, 0, 0, 100, 10)
    box(cell, layer, 0, 15, 100, 25)

    # Run two 4 um straps 4 um apart, below the width limit
    box(cell, layer, 0, 40, 100, 44)
    box(cell, layer, 0, 48, 100, 52)

    # Run two lines of exactly 5 um width 4 um apart
    box(cell, layer, 0, 60, 100, 65)
    box(cell, layer, 0, 69, 100, 74)

    # Run two wide lines 4 um apart over exactly 50 um
    box(cell, layer, 200, 0, 250, 10)
    box(cell, layer, 200, 14, 250, 24)

    # Tie 4 um straps into a 10 um ring and pass a padded strap 4 um from
    # another strap, so only the ring and the 6 um pads are wide
    box(cell, layer, 300, 0, 500, 10)
    box(cell, layer, 300, 190, 500, 200)
    box(cell, layer, 300, 0, 310, 200)
    box(cell, layer, 490, 0, 500, 200)
    box(cell, layer, 310, 60, 490, 64)
    box(cell, layer, 310, 68, 490, 72)
    for x in range(330, 480, 40):
        box(cell, layer, x, 59, x + 6, 65)
    box(cell, layer, 400, 200, 404, 260)
    box(cell, layer, 408, 200, 412, 260)


def main():
    map_path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.map")
    (tm2_layer, tm2_datatype), = topmetal2_layers(map_path, False)
    work = sys.argv[1]
    os.makedirs(work, exist_ok=True)

    cases = {}

    # Write the compliant layout
    layout = db.Layout()
    layout.dbu = 0.001
    layer = layout.layer(tm2_layer, tm2_datatype)
    cell = layout.create_cell("tm2_case")
    compliant(cell, layer)
    cases["good"] = layout

    # Add two 10 um lines 4 um apart over 100 um
    layout = db.Layout()
    layout.dbu = 0.001
    layer = layout.layer(tm2_layer, tm2_datatype)
    cell = layout.create_cell("tm2_case")
    compliant(cell, layer)
    box(cell, layer, 0, 100, 100, 110)
    box(cell, layer, 0, 114, 100, 124)
    cases["bad"] = layout

    # Widen one line to 5.01 um, 4 um from a 4 um strap
    layout = db.Layout()
    layout.dbu = 0.001
    layer = layout.layer(tm2_layer, tm2_datatype)
    cell = layout.create_cell("tm2_case")
    box(cell, layer, 0, 0, 100, 5.01)
    box(cell, layer, 0, 9.01, 100, 13.01)
    cases["just_wide"] = layout

    # Split the neighbour's edge with pads every 40 um, 3 um from a wide line
    layout = db.Layout()
    layout.dbu = 0.001
    layer = layout.layer(tm2_layer, tm2_datatype)
    cell = layout.create_cell("tm2_case")
    box(cell, layer, 0, 0, 120, 10)
    box(cell, layer, 0, 14, 120, 18)
    for x in (38, 78):
        box(cell, layer, x, 13, x + 4, 18)
    cases["jog"] = layout

    # Fold a 4 um arm back along its own 10 um body, 4 um away
    layout = db.Layout()
    layout.dbu = 0.001
    layer = layout.layer(tm2_layer, tm2_datatype)
    cell = layout.create_cell("tm2_case")
    box(cell, layer, 0, 0, 100, 10)
    box(cell, layer, 96, 10, 100, 18)
    box(cell, layer, 20, 14, 100, 18)
    cases["notch"] = layout

    # Build a 10 um line from two 5 um halves on different nets, 4 um from
    # a 4 um strap, so it is wide only once the halves are merged
    layout = db.Layout()
    layout.dbu = 0.001
    layer = layout.layer(tm2_layer, tm2_datatype)
    cell = layout.create_cell("tm2_case")
    for bottom, net in ((0, "VDD"), (5, "VSS")):
        net_id = layout.properties_id({1: net})
        cell.shapes(layer).insert(db.DBox(0, bottom, 100, bottom + 5), net_id)
    box(cell, layer, 0, 14, 100, 18)
    cases["halves"] = layout

    # Draw Metal1 only
    layout = db.Layout()
    layout.dbu = 0.001
    layer = layout.layer(8, 0)
    cell = layout.create_cell("tm2_case")
    box(cell, layer, 0, 0, 100, 10)
    cases["empty"] = layout

    for name, layout in cases.items():
        path = os.path.join(work, f"{name}.gds")
        layout.write(path)
        print(f"make_cases: wrote {path}", flush=True)


if __name__ == "__main__":
    main()
