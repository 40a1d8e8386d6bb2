#!/usr/bin/env python3
# Strict antenna report reader

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

LIMIT = 220.0
LISTED = 30

# Cumulative ratio that the kit's deck attaches to each rule
METALS = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}
VIAS = {
    "Via1": "sum_v1",
    "Via2": "sum_v1_v2",
    "Via3": "sum_v1_v3",
    "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1",
    "TopVia2": "sum_v1_tv2",
}
RATIO_KEYS = {}
for layer, key in METALS.items():
    RATIO_KEYS[f"Ant.b_{layer}"] = key
    RATIO_KEYS[f"Ant.e_{layer}"] = key
for layer, key in VIAS.items():
    RATIO_KEYS[f"Ant.d_{layer}"] = key
    RATIO_KEYS[f"Ant.f_{layer}"] = key
EXPECTED = set(RATIO_KEYS) | {"Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"}

TAGGED = re.compile(r"^\[#(\w+)\]\s*\w+:\s*(\S+)\s*$")
POINT = re.compile(r"(-?[0-9.]+(?:[eE][-+]?[0-9]+)?),(-?[0-9.]+(?:[eE][-+]?[0-9]+)?)")


def say(text):
    print(f"antenna_strict: {text}", flush=True)


def stop(text):
    say(text)
    say("FAIL")
    sys.exit(2)


def category_names(element, prefix=""):
    names = set()
    for category in element.findall("category"):
        name = prefix + (category.findtext("name") or "").strip("'")
        names.add(name)
        inner = category.find("categories")
        if inner is not None:
            names |= category_names(inner, name + ".")
    return names


def cell_placements(root):
    # Take the first placement of each cell, so that an item found inside a
    # cell can be shown in top-level coordinates as well
    placements = {}
    cells = root.find("cells")
    for cell in cells.findall("cell") if cells is not None else []:
        name = cell.findtext("name")
        reference = cell.find("references/ref")
        if name and reference is not None:
            placements[name] = (reference.findtext("parent"),
                                db.DCplxTrans.from_s(reference.findtext("trans") or ""))
    return placements


def to_top(placements, cell, point, top):
    seen = set()
    while cell != top:
        if cell not in placements or cell in seen:
            return None
        seen.add(cell)
        parent, trans = placements[cell]
        point = trans * point
        cell = parent
    return point


def read_items(root):
    items = []
    for item in root.find("items").findall("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        shape = None
        values = {}
        for value in item.findall("values/value"):
            text = (value.text or "").strip()
            tagged = TAGGED.match(text)
            if tagged:
                try:
                    values[tagged.group(1)] = float(tagged.group(2))
                except ValueError:
                    pass
            elif shape is None:
                shape = text
        items.append((category, cell, shape, values))
    return items


def centre(shape):
    points = [(float(x), float(y)) for x, y in POINT.findall(shape or "")]
    if not points:
        return None
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return db.DPoint((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)


def instance_path(top, point, gatpoly):
    # Follow the instances down to the GatPoly shape under the point
    shapes = top.begin_shapes_rec_touching(gatpoly, db.DBox(point, point).enlarged(0.001))
    if shapes.at_end():
        return [], top.name
    names = []
    for element in shapes.path():
        instance = element.inst()
        name = instance.property(1)
        names.append(str(name) if name is not None else instance.cell.name)
    return names, shapes.layout().cell(shapes.cell_index()).name


def name_gates(gds, topcell, located):
    # Instance names come from property 1, which the DEF to GDS step writes
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(topcell)
    gatpoly = layout.find_layer(db.LayerInfo(5, 0))  # GatPoly drawing, as in the kit's deck
    if top is None or gatpoly is None:
        raise ValueError(f"no cell {topcell} or no GatPoly in {gds}")
    names = {}
    for key, point in located.items():
        path, leaf = instance_path(top, point, gatpoly)
        if path:
            names[key] = f"instance {'/'.join(path)} ({leaf})"
    return names


def main():
    parser = argparse.ArgumentParser(description=f"antenna ratios over {LIMIT:g} in a KLayout antenna report")
    parser.add_argument("report", help="lyrdb written by the strict antenna deck")
    parser.add_argument("topcell")
    parser.add_argument("--list", help="write every reported gate to this file")
    parser.add_argument("--gds", help="layout that was checked, to name the instance of each gate")
    args = parser.parse_args()

    # Read the report and check its structure
    try:
        root = ElementTree.parse(args.report).getroot()
    except FileNotFoundError:
        stop(f"no report: {args.report}")
    except (OSError, ElementTree.ParseError) as error:
        stop(f"cannot read {args.report}: {error}")
    if root.tag != "report-database":
        stop(f"{args.report} is not a KLayout report database (root element {root.tag})")
    if root.findtext("top-cell") != args.topcell:
        stop(f"the report is for cell {root.findtext('top-cell')}, not {args.topcell}")
    categories = root.find("categories")
    if categories is None or root.find("items") is None:
        stop("the report has no categories or no items section")
    missing = EXPECTED - category_names(categories)
    if missing:
        stop("the report lacks the rules " + ", ".join(sorted(missing)))
    try:
        placements = cell_placements(root)
    except Exception as error:
        stop(f"cannot read the cell placements: {error}")
    items = read_items(root)
    say(f"{len(items)} items in {args.report}")

    # Gather the items by gate
    # The deck reports one gate once for every cumulative step over the rule's
    # value, so each gate is listed with its highest ratio. An item of a rule
    # that carries no ratio (Ant.a, Ant.c, Ant.g to Ant.i) counts as over the
    # limit, because nothing shows that it is within.
    gates = {}
    per_category = {}
    for category, cell, shape, values in items:
        per_category[category] = per_category.get(category, 0) + 1
        key = RATIO_KEYS.get(category)
        ratio = values.get(key) if key else None
        if key and ratio is None:
            stop(f"an item of {category} in {cell} has no value {key}")
        gate = gates.setdefault((cell, shape), {"cell": cell, "shape": shape, "rules": [], "worst": None})
        gate["rules"].append((category, ratio))
        if ratio is None:
            gate["worst"] = (category, None)
        elif gate["worst"] is None or (gate["worst"][1] is not None and ratio > gate["worst"][1]):
            gate["worst"] = (category, ratio)
    for category in sorted(per_category):
        say(f"  {category}: {per_category[category]}")

    # Place each gate
    located = {}
    for key, gate in gates.items():
        point = centre(gate["shape"])
        gate["where"] = "at an unknown location"
        if point is None:
            continue
        gate["where"] = f"at ({point.x:.3f}, {point.y:.3f})"
        if gate["cell"] != args.topcell:
            point = to_top(placements, gate["cell"], point, args.topcell)
            if point is None:
                continue
            gate["where"] += f", first placement at ({point.x:.3f}, {point.y:.3f}) in {args.topcell}"
        located[key] = point

    # Name the instance under each gate
    names = {}
    if args.gds and located:
        say(f"reading {args.gds} to name the instances")
        try:
            names = name_gates(args.gds, args.topcell, located)
        except Exception as error:
            say(f"cannot name the instances, so only locations are given: {error}")
    for key, name in names.items():
        gates[key]["where"] += f", {name}"

    # List the gates, the worst first
    lines = []
    over = 0
    for gate in gates.values():
        category, ratio = gate["worst"]
        where = gate["where"]
        failing = ratio is None or ratio > LIMIT
        over += failing
        shown = "not given" if ratio is None else f"{ratio:.2f}"
        lines.append((failing, float("inf") if ratio is None else ratio,
                      f"{'over' if failing else 'within'}  {category}  ratio {shown}  cell {gate['cell']}  {where}"
                      f"  ({len(gate['rules'])} rules)"))
    lines.sort(key=lambda line: (not line[0], -line[1]))

    # Report
    if args.list:
        try:
            with open(args.list, "w") as handle:
                for _, _, text in lines:
                    handle.write(text + "\n")
        except OSError as error:
            stop(f"cannot write {args.list}: {error}")
    say(f"{len(gates)} {'gate' if len(gates) == 1 else 'gates'} reported, {over} over {LIMIT:g} or without a ratio, "
        f"{len(gates) - over} within {LIMIT:g}")
    for number, (_, _, text) in enumerate(lines[:LISTED], 1):
        print(f"  {number:3d}  {text}", flush=True)
    if len(lines) > LISTED:
        print(f"  and {len(lines) - LISTED} more" + (f", listed in {args.list}" if args.list else ""), flush=True)
    if over:
        say("FAIL")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
