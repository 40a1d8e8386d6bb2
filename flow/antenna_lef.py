# Antenna areas of an abstract's pins

import collections
import math
import os
import sys

import odb

database_file, abstract_file, lef_file, tech_lef_file = sys.argv[1:5]


def fail(message):
    raise SystemExit(f"Error: antenna_lef: {message}")


def largest(entries):
    return max((area for area, layer in entries), default=0.0)


def gate_area(mterm):
    if not mterm.hasDefaultAntennaModel():
        return 0.0
    return largest(mterm.getDefaultAntennaModel().getGateArea())


# Load the level's own layout
print(f"Antenna: reading {database_file}")
db = odb.dbDatabase.create()
odb.read_db(db, database_file)
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()
routed = any(net.getWire() for net in block.getNets())
if not routed:
    print("Antenna: the layout has no routed net, so no partial metal area is written")

# Sum the gates, diffusion and wiring behind each signal pin
pins = {}
directions = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    net = bterm.getNet()
    if net is None:
        fail(f"pin {name} has no net")
    if len(net.getBTerms()) > 1:
        fail(f"pin {name} shares net {net.getName()} with another pin")
    gate = 0.0
    diffusion = 0.0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        pin_gate = gate_area(mterm)
        pin_diffusion = largest(mterm.getDiffArea())
        if iterm.isInputSignal() and pin_gate == 0.0 and pin_diffusion == 0.0:
            # A gate of unknown area would make every ratio on the net too small.
            fail(f"pin {name}: {iterm.getInst().getName()}/{mterm.getName()} "
                 f"({mterm.getMaster().getName()}) has no antenna area in its LEF")
        gate += pin_gate
        diffusion += pin_diffusion

    # Sum the wire and via shapes by layer
    # OpenROAD's antenna check reads only the gate and diffusion areas of a
    # macro pin, so these partial areas serve other readers of the abstract.
    # Overlapping shapes are counted twice, which errs on the high side.
    wiring = collections.Counter()
    wire = net.getWire()
    if routed and wire is None:
        fail(f"pin {name}: net {net.getName()} has no wire")
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    for box in via.getBoxes():
                        wiring[box.getTechLayer()] += box.getDX() * box.getDY() / units ** 2
                else:
                    wiring[shape.getTechLayer()] += shape.getDX() * shape.getDY() / units ** 2

    if bterm.getIoType() == "OUTPUT" and diffusion == 0.0:
        fail(f"output pin {name} has no driver with a diffusion area")
    if bterm.getIoType() != "OUTPUT" and gate == 0.0 and diffusion == 0.0:
        fail(f"input pin {name} reaches no gate")
    pin_layer = bterm.getBPins()[0].getBoxes()[0].getTechLayer().getName()
    pins[name] = (gate, diffusion, wiring, pin_layer)
    directions[name] = bterm.getIoType()
print(f"Antenna: {len(pins)} signal pins summed")


def area(value):
    return f"{value:.4f}"


def antenna_lines(gate, diffusion, wiring, pin_layer):
    lines = []
    ordered = sorted(wiring.items(), key=lambda item: item[0].getNumber())
    for layer, total in ordered:
        if layer.getType() == "ROUTING":
            lines.append(f"    ANTENNAPARTIALMETALAREA {area(total)} LAYER {layer.getName()} ;\n")
    for layer, total in ordered:
        if layer.getType() == "CUT":
            lines.append(f"    ANTENNAPARTIALCUTAREA {area(total)} LAYER {layer.getName()} ;\n")
    if diffusion > 0.0:
        lines.append(f"    ANTENNADIFFAREA {area(diffusion)} LAYER {pin_layer} ;\n")
    if gate > 0.0:
        lines.append("    ANTENNAMODEL OXIDE1 ;\n")
        lines.append(f"      ANTENNAGATEAREA {area(gate)} LAYER {pin_layer} ;\n")
    return lines


# Put the areas ahead of each pin's first port
with open(abstract_file) as lef:
    original = lef.readlines()
added = {"ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALCUTAREA", "ANTENNADIFFAREA", "ANTENNAMODEL", "ANTENNAGATEAREA"}


def is_antenna(line):
    words = line.split()
    return bool(words) and words[0] in added


if any(is_antenna(line) for line in original):
    fail(f"{abstract_file} already holds antenna lines")
written = []
current = None
placed = set()
power = set()
for line in original:
    words = line.split()
    if line.startswith("  PIN "):
        current = words[1]
        if block.findBTerm(current) is None:
            fail(f"LEF pin {current} is not a pin of {block.getName()}")
    elif current and words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
        power.add(current)
    elif current and words == ["PORT"] and current not in placed and current not in power:
        if current not in pins:
            fail(f"LEF pin {current} has no antenna areas")
        written.extend(antenna_lines(*pins[current]))
        placed.add(current)
    elif current and words == ["END", current]:
        current = None
    written.append(line)
missing = sorted(set(pins) - placed)
if missing:
    fail(f"{len(missing)} pins are not in the LEF, first {missing[0]}")

# Check that nothing else changed
if [line for line in written if not is_antenna(line)] != original:
    fail("the LEF would change beyond its antenna lines")
new_file = lef_file + ".antenna"
with open(new_file, "w") as lef:
    lef.writelines(written)

# Read the new LEF back and compare every pin
check = odb.dbDatabase.create()
odb.read_lef(check, tech_lef_file)
odb.read_lef(check, new_file)
master = check.findMaster(block.getName())
if master is None:
    fail(f"{new_file} gives no macro {block.getName()}")
for name, (gate, diffusion, wiring, pin_layer) in pins.items():
    mterm = master.findMTerm(name)
    if mterm is None:
        fail(f"pin {name} is missing from the LEF read back")
    if not math.isclose(gate_area(mterm), gate, abs_tol=1e-4) \
            or not math.isclose(largest(mterm.getDiffArea()), diffusion, abs_tol=1e-4):
        fail(f"pin {name} reads back with other areas")
os.replace(new_file, lef_file)

# Report the range of areas
for direction in sorted(set(directions.values())):
    group = [pins[name] for name in pins if directions[name] == direction]
    ranges = []
    for label, index in (("gate", 0), ("diffusion", 1)):
        areas = [values[index] for values in group if values[index] > 0.0]
        if areas:
            ranges.append(f"{len(areas)} with {label} area {min(areas):.4f} to {max(areas):.4f} um2")
    print(f"Antenna: {len(group)} {direction.lower()} pins, {', '.join(ranges)}")
print(f"Antenna: wrote {len(placed)} pins into {lef_file}")
