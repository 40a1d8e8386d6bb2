#!/usr/bin/env python3
# Pin table of a level's LEF

import argparse
import re
import sys

# A bus is split where two neighbouring bits lie further apart than this
BUS_GAP_UM = 50.0

SIDES = ("north", "south", "west", "east")


def fail(message):
    sys.exit(f"pin_table: FAIL, {message}")


def say(message):
    print(f"pin_table: {message}", file=sys.stderr, flush=True)


def read_lef(path):
    """Return the macro's name, size and pins with their direction, use and shapes."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    closed = False
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            if macro is not None:
                fail(f"{path} holds more than one macro")
            macro = words[1]
        elif words[0] == "SIZE" and pin is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            if layer is None:
                fail(f"{path}:{number}: a shape of {pin['name']} has no layer")
            try:
                box = tuple(float(value) for value in words[1:5])
            except ValueError:
                fail(f"{path}:{number}: unreadable shape: {line.strip()}")
            pin["shapes"].append((layer, box))
        elif pin is None and words[0] == "END" and len(words) > 1 and words[1] == macro:
            closed = True
        elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
            if not pin["shapes"]:
                fail(f"{path}: pin {pin['name']} has no shape")
            if pin["direction"] is None:
                fail(f"{path}: pin {pin['name']} has no direction")
            pins[pin["name"]] = pin
            pin = None
            layer = None
    if pin is not None or not closed:
        fail(f"{path} ends before the end of its macro")
    if macro is None or size is None:
        fail(f"{path} gives no macro with a size")
    if not pins:
        fail(f"{path} gives no pins")
    return macro, size, pins


def place(pin, size):
    """Return the side, layer and position along the edge of a signal pin."""
    width, height = size
    layer, (x1, y1, x2, y2) = pin["shapes"][0]
    layers = {shape_layer for shape_layer, _ in pin["shapes"]}
    if len(layers) > 1:
        fail(f"pin {pin['name']} has shapes on {sorted(layers)}")
    touching = []
    if abs(y2 - height) < 1e-3:
        touching.append("north")
    if abs(y1) < 1e-3:
        touching.append("south")
    if abs(x1) < 1e-3:
        touching.append("west")
    if abs(x2 - width) < 1e-3:
        touching.append("east")
    if len(touching) != 1:
        fail(f"pin {pin['name']} at ({x1}, {y1}, {x2}, {y2}) touches {touching or 'no edge'}")
    side = touching[0]
    position = (x1 + x2) / 2 if side in ("north", "south") else (y1 + y2) / 2
    return side, layer, position


def split_bus(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def index_ranges(indices):
    """Write bit indices as descending ranges, for example 39:19, 9:1."""
    ranges = []
    for index in sorted(indices, reverse=True):
        if ranges and ranges[-1][1] == index + 1:
            ranges[-1][1] = index
        else:
            ranges.append([index, index])
    return ", ".join(f"{high}:{low}" if high != low else f"{high}" for high, low in ranges)


def group_signals(pins, size):
    """Gather the bits of each bus that lie on one side and layer into rows.

    Each row is (name, direction, side, layer, first position, last position)."""
    groups = {}
    for pin in pins.values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base, index = split_bus(pin["name"])
        side, layer, position = place(pin, size)
        groups.setdefault((base, pin["direction"], side, layer), []).append((position, index))
    rows = []
    for (base, direction, side, layer), bits in groups.items():
        bits.sort()
        runs = [[bits[0]]]
        for bit in bits[1:]:
            if bit[0] - runs[-1][-1][0] > BUS_GAP_UM:
                runs.append([bit])
            else:
                runs[-1].append(bit)
        for run in runs:
            indices = [index for _, index in run if index is not None]
            name = f"{base}[{index_ranges(indices)}]" if indices else base
            rows.append((name, direction.lower(), side, layer, run[0][0], run[-1][0], len(run)))
    return rows


def row_text(row):
    name, direction, side, layer, first, last, count = row
    axis = "x" if side in ("north", "south") else "y"
    position = f"{first:,.2f}" if count == 1 else f"{first:,.2f} to {last:,.2f}"
    return name, direction, side, layer, f"{axis} = {position}", first


def contained(box, boxes):
    x1, y1, x2, y2 = box
    return any(other != box and other[0] <= x1 and other[1] <= y1 and other[2] >= x2 and other[3] >= y2
               for other in boxes)


def supply_rows(pins):
    """Describe the stripes of each supply pin by layer, direction and width."""
    rows = []
    for pin in pins.values():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        by_layer = {}
        for layer, box in pin["shapes"]:
            by_layer.setdefault(layer, set()).add(box)
        for layer, boxes in sorted(by_layer.items()):
            # Drop the landings that lie inside a longer stripe
            stripes = [box for box in boxes if not contained(box, boxes)]
            groups = {}
            for x1, y1, x2, y2 in stripes:
                vertical = y2 - y1 > x2 - x1
                width = round(x2 - x1 if vertical else y2 - y1, 3)
                start = x1 if vertical else y1
                groups.setdefault((vertical, width), set()).add(start)
            for (vertical, width), starts in sorted(groups.items()):
                starts = sorted(starts)
                steps = [round(b - a, 3) for a, b in zip(starts, starts[1:])]
                pitch = f"{max(set(steps), key=steps.count):,.2f}" if len(steps) > 1 else ""
                rows.append((pin["name"], pin["direction"].lower(), layer,
                             "vertical" if vertical else "horizontal", len(starts), f"{width:g}", pitch))
    return rows


def table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        for cell in row[1:]:
            lines.append(f"     - {cell}" if str(cell) else "     -")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write a level's pin table as reStructuredText.")
    parser.add_argument("lef", help="the level's abstract LEF")
    parser.add_argument("output", help="the .rst file to write")
    parser.add_argument("--run", required=True, help="the run that wrote the LEF, named in the table")
    arguments = parser.parse_args()

    say(f"reading {arguments.lef}")
    macro, size, pins = read_lef(arguments.lef)
    signals = group_signals(pins, size)
    say(f"{macro}: {len(pins)} pins, {len(signals)} rows of signal pins")

    # Order the rows by side, then along the edge
    texts = [row_text(row) for row in signals]
    texts.sort(key=lambda row: (SIDES.index(row[2]), row[5], row[0]))
    counts = {side: sum(1 for pin in pins.values()
                        if pin["use"] not in ("POWER", "GROUND") and place(pin, size)[0] == side)
              for side in SIDES}
    say(", ".join(f"{count} {side}" for side, count in counts.items()))

    lines = [
        f".. Generated by scripts/pin_table.py from {macro}.lef of run {arguments.run}. Do not edit.",
        "",
        f"The pins of {macro} below are read from its abstract LEF of run {arguments.run}.",
        f"The outline is {size[0]:,.2f} x {size[1]:,.2f} um. Positions are pin centres in um",
        "from the outline's lower left corner in the level's own orientation. The bits of",
        "a bus that lie on one side and layer share a row with the span of their positions,",
        f"split where two neighbouring bits lie more than {BUS_GAP_UM:g} um apart. Other pins",
        "may lie within a span.",
        "",
    ]
    lines += table(("Pin", "Direction", "Side", "Layer", "Position (um)"),
                   [row[:5] for row in texts], (30, 10, 10, 10, 30))
    lines += ["", f"Supply pins of {macro}:", ""]
    lines += table(("Pin", "Direction", "Layer", "Stripes", "Count", "Width (um)", "Usual pitch (um)"),
                   supply_rows(pins), (10, 10, 12, 12, 8, 12, 14))
    lines.append("")
    try:
        with open(arguments.output, "w") as handle:
            handle.write("\n".join(lines))
    except OSError as error:
        fail(f"cannot write {arguments.output}: {error}")
    say(f"wrote {len(texts)} signal rows to {arguments.output}")


if __name__ == "__main__":
    main()
