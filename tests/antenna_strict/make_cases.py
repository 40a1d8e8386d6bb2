#!/usr/bin/env python3
# Small layouts for the strict antenna check

import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

CELL = "antenna_case"
GATE_AREA = 0.13 * 1.0


def kit_layers():
    # Read the drawing layers from the kit's layer properties
    path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    wanted = {"Activ", "GatPoly", "Cont", "Metal1", "Via1", "Metal2"}
    layers = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name") or ""
        base, _, purpose = name.partition(".")
        if base in wanted and purpose == "drawing":
            layer, datatype = (entry.findtext("source") or "").split("@")[0].split("/")
            layers[base] = (int(layer), int(datatype))
    missing = wanted - set(layers)
    if missing:
        raise ValueError(f"{path} has no drawing layer for " + ", ".join(sorted(missing)))
    return layers


def write_case(path, layers, metal1_length, metal2_length=0.0, diode=None):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(CELL)
    index = {name: layout.layer(*numbers) for name, numbers in layers.items()}

    def box(name, left, bottom, right, top):
        cell.shapes(index[name]).insert(db.DBox(left, bottom, right, top))

    # Draw one transistor with a 0.13 um by 1 um gate
    # Its source and drain are left unconnected, so the gate net has no
    # diffusion unless a diode is drawn.
    box("Activ", 0.0, 0.0, 1.0, 1.0)
    box("GatPoly", 0.435, -0.3, 0.565, 1.6)
    box("GatPoly", 0.3, 1.3, 0.7, 1.7)
    box("Cont", 0.42, 1.42, 0.58, 1.58)
    box("Metal1", 0.3, 1.3, 0.7, 1.7)

    # Attach a 0.2 um Metal1 wire to the gate contact
    end = 0.7 + metal1_length
    box("Metal1", 0.7, 1.4, end, 1.6)

    # Continue on Metal2 from the far end of the Metal1 wire
    if metal2_length > 0:
        box("Via1", end - 0.29, 1.405, end - 0.1, 1.595)
        box("Metal2", end - 0.4, 1.3, end, 1.7)
        box("Metal2", end - 0.3, 1.7, end - 0.1, 1.7 + metal2_length)

    # Tie the wire to an n-diffusion of 0.36 um2 under it
    if diode == "metal1":
        box("Activ", 20.0, 1.2, 20.6, 1.8)
        box("Cont", 20.22, 1.42, 20.38, 1.58)

    # Reach the same diffusion only through a Metal2 jumper past the wire's end
    # While Metal1 is etched, the gate then sees the whole wire unprotected.
    if diode == "metal2":
        box("Activ", end + 5.0, 1.2, end + 5.6, 1.8)
        box("Cont", end + 5.22, 1.42, end + 5.38, 1.58)
        box("Metal1", end + 5.1, 1.3, end + 5.5, 1.7)
        box("Via1", end - 0.29, 1.405, end - 0.1, 1.595)
        box("Via1", end + 5.205, 1.405, end + 5.395, 1.595)
        box("Metal2", end - 0.4, 1.3, end + 5.5, 1.7)

    layout.write(path)
    area = 0.16 + 0.2 * metal1_length
    if metal2_length > 0:
        area += 0.16 + 0.2 * metal2_length
    return area / GATE_AREA


def main():
    if len(sys.argv) != 2:
        print(f"usage: {sys.argv[0]} FOLDER", file=sys.stderr)
        return 2
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    try:
        layers = kit_layers()
    except (KeyError, OSError, ValueError, ElementTree.ParseError) as error:
        print(f"make_cases: cannot read the kit's layers: {error}", file=sys.stderr)
        return 2
    print("make_cases: layers " + ", ".join(f"{name} {layer}/{datatype}"
                                            for name, (layer, datatype) in sorted(layers.items())))

    # Write each case with its approximate ratio
    cases = {
        "long_wire": dict(metal1_length=200.0, metal2_length=500.0),
        "short_wire": dict(metal1_length=5.0, metal2_length=10.0),
        "long_wire_diode": dict(metal1_length=200.0, metal2_length=500.0, diode="metal1"),
        "diode_through_metal2": dict(metal1_length=200.0, diode="metal2"),
        "under_limit": dict(metal1_length=135.7),
        "over_limit": dict(metal1_length=148.7),
    }
    for name, shape in cases.items():
        ratio = write_case(os.path.join(folder, f"{name}.gds"), layers, **shape)
        diode = f", with a diode on {shape['diode'].title()}" if shape.get("diode") else ""
        print(f"make_cases: {name}.gds, Metal1 and Metal2 to gate area about {ratio:.0f}{diode}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
