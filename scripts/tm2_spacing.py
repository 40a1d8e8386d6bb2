#!/usr/bin/env python3
# TopMetal2 wide-line spacing

import argparse
import math
import os
import sys

import klayout.db as db

SPACE_UM = 5.0
WIDTH_UM = 5.0
RUN_UM = 50.0
LISTED = 20


def say(text):
    print(f"tm2_spacing: {text}", flush=True)


def stop(text, code=2):
    say(text)
    say("FAIL")
    sys.exit(code)


def topmetal2_layers(map_path, with_fill):
    # Read the kit's "EDI Stream layer mapping table for SG13"
    wanted = {"NET"}
    if with_fill:
        wanted.add("FILL")
    layers = []
    with open(map_path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4 or fields[0] != "TopMetal2":
                continue
            if wanted & set(fields[1].split(",")):
                layers.append((int(fields[2]), int(fields[3])))
    if not layers:
        raise ValueError(f"no TopMetal2 drawing entry in {map_path}")
    return layers


def run_direction(pair):
    # Take the run along the longer edge, so a point-like edge at a corner
    # does not set the direction.
    edge = pair.first if pair.first.length() >= pair.second.length() else pair.second
    dx, dy = edge.dx(), edge.dy()
    angle = round(math.degrees(math.atan2(dy, dx))) % 180
    return angle


def extent_along(polygon, angle):
    ux = math.cos(math.radians(angle))
    uy = math.sin(math.radians(angle))
    values = [point.x * ux + point.y * uy for point in polygon.each_point_hull()]
    return max(values) - min(values)


def main():
    parser = argparse.ArgumentParser(
        description="TopMetal2 spacing beside lines wider than 5 um over parallel runs of more than 50 um")
    parser.add_argument("gds")
    parser.add_argument("topcell")
    parser.add_argument("--no-topmetal2", action="store_true",
                        help="the level has no TopMetal2 by design, so an empty layer passes")
    parser.add_argument("--with-fill", action="store_true", help="check fill shapes too")
    parser.add_argument("--map", default=None, help="layer map (default: the kit's sg13g2.map)")
    args = parser.parse_args()

    # Find the layer map
    map_path = args.map
    if map_path is None:
        pdk_root = os.environ.get("PDK_ROOT")
        if not pdk_root:
            stop("PDK_ROOT is not set")
        map_path = os.path.join(pdk_root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.map")
    try:
        layers = topmetal2_layers(map_path, args.with_fill)
    except (OSError, ValueError) as error:
        stop(f"cannot read the layer map: {error}")
    say("TopMetal2 is " + ", ".join(f"{layer}/{datatype}" for layer, datatype in layers)
        + f" in {os.path.basename(map_path)}")

    # Read only TopMetal2 from the GDS
    if not os.path.isfile(args.gds):
        stop(f"no such GDS: {args.gds}")
    options = db.LoadLayoutOptions()
    layer_map = db.LayerMap()
    for index, (layer, datatype) in enumerate(layers):
        layer_map.map(db.LayerInfo(layer, datatype), index)
    options.layer_map = layer_map
    options.create_other_layers = False
    layout = db.Layout()
    say(f"reading {args.gds}")
    try:
        layout.read(args.gds, options)
    except Exception as error:
        stop(f"cannot read {args.gds}: {error}")
    top = layout.cell(args.topcell)
    if top is None:
        stop(f"no cell {args.topcell} in {args.gds}")
    dbu = layout.dbu

    # Merge touching shapes of the layer
    # Shapes streamed from DEF carry net properties, and a region merges only
    # shapes with equal properties, so the properties are dropped first.
    metal = db.Region()
    for layer, datatype in layers:
        index = layout.find_layer(db.LayerInfo(layer, datatype))
        if index is not None:
            metal += db.Region(top.begin_shapes_rec(index))
    metal.remove_properties()
    shapes = metal.count()
    metal.merge()
    if metal.is_empty():
        if args.no_topmetal2:
            say(f"{args.topcell} has no TopMetal2 shapes, as expected for this level, so nothing was checked")
            say("PASS")
            return 0
        stop(f"{args.topcell} has no TopMetal2 shapes, but this level must have them")
    if args.no_topmetal2:
        say(f"{args.topcell} was given as a level without TopMetal2, but it has some, so they are checked")

    # Keep the parts of each line that are wider than the limit
    # An opening by half the width drops a narrow strap where it joins a wide
    # ring or carries a small via pad, so each part is judged by its width
    # across the run and not by the merged polygon's size.
    half = int(round(WIDTH_UM / 2 / dbu))
    wide = metal.sized(-half).sized(half) & metal
    say(f"{shapes} shapes, {metal.count()} merged polygons, "
        f"{wide.count()} parts wider than {WIDTH_UM:g} um")
    if wide.is_empty():
        say(f"0 violations, no TopMetal2 line is wider than {WIDTH_UM:g} um")
        say("PASS")
        return 0

    # Measure every metal edge that faces a wide part
    # Shielding is off because the wide parts' edges lie on the metal's and
    # would hide every pair. Nothing is measured through a third shape, which
    # would need 6 um under TM2.a and TM2.b. Notches inside one merged polygon
    # are measured too.
    say(f"measuring spacing below {SPACE_UM:g} um to the wide parts")
    space = int(round(SPACE_UM / dbu))
    pairs = metal.separation_check(
        wide, space, False, db.Region.Projection, None, None, None, False,
        db.Region.NoOppositeFilter, db.Region.NoRectFilter, False,
        db.Region.IgnoreProperties, db.Region.NeverIncludeZeroDistance)

    # Join the gaps of each run, so a neighbour with a jog or a via pad
    # still counts as one parallel run
    gaps = {}
    for pair in pairs.each():
        pair = pair.normalized()
        angle = run_direction(pair)
        gaps.setdefault(angle, []).append((pair.polygon(0), pair.distance()))
    runs = []
    for angle, items in gaps.items():
        joined = db.Region()
        for polygon, _ in items:
            joined.insert(polygon)
        joined.merge()
        for polygon in joined.each():
            length = extent_along(polygon, angle) * dbu
            spacing = min(distance for gap, distance in items if polygon.inside(gap.bbox().center())) * dbu
            runs.append((length, spacing, polygon.bbox().center(), angle))
    violations = sorted((run for run in runs if run[0] > RUN_UM + dbu / 2), key=lambda run: (run[1], -run[0]))
    say(f"{len(runs)} gaps below {SPACE_UM:g} um, {len(violations)} over {RUN_UM:g} um of parallel run")

    # Report
    if not violations:
        if runs:
            say(f"closest spacing {min(run[1] for run in runs):.3f} um, "
                f"on runs of at most {max(run[0] for run in runs):.3f} um")

        # Find the closest long run beside a wide line
        # This looks twice as far, edge pair by edge pair, for information only.
        reach = metal.separation_check(
            wide, 2 * space, False, db.Region.Projection, None, int(round(RUN_UM / dbu)) + 1, None, False)
        margin = min((pair.distance() for pair in reach.each()), default=None)
        if margin is None:
            say(f"no run over {RUN_UM:g} um lies within {2 * SPACE_UM:g} um of a wide part")
        else:
            say(f"closest run over {RUN_UM:g} um beside a wide part is {margin * dbu:.3f} um away")
        say("0 violations")
        say("PASS")
        return 0
    say(f"{len(violations)} violations, worst spacing {violations[0][1]:.3f} um")
    for number, (length, spacing, center, angle) in enumerate(violations[:LISTED], 1):
        direction = "horizontal" if angle == 0 else "vertical" if angle == 90 else f"{angle} deg"
        print(f"  {number:2d}  at ({center.x * dbu:.3f}, {center.y * dbu:.3f})  "
              f"spacing {spacing:.3f} um over {length:.3f} um, {direction}", flush=True)
    if len(violations) > LISTED:
        print(f"  and {len(violations) - LISTED} more", flush=True)
    say("FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
