#!/usr/bin/env python3
"""Timing view with clock- and data-slew tables and early and late output arcs."""
import math
import os
import re
import subprocess
import sys

CONSTRAINT_TEMPLATE = "constraint_by_slews"
DELAY_TEMPLATE = "delay_by_clock_slew"
MODE = "delay_path"
CONSTRAINTS = ("rise_constraint", "fall_constraint")
DELAYS = {"cell_rise": ("delay", "rise"), "cell_fall": ("delay", "fall"),
          "rise_transition": ("transition", "rise"), "fall_transition": ("transition", "fall")}
CHECKS = {"setup_rising": "setup", "recovery_rising": "setup", "hold_rising": "hold", "removal_rising": "hold"}
TREE_PATHS = ("min_clock_tree_path", "max_clock_tree_path")

GROUP = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{\s*$")
CLOSE = re.compile(r"^\s*\}\s*$")
COMPLEX = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*;\s*$")
SIMPLE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;?\s*$")
NAME = re.compile(r"[\w\[\]./]+")


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, name, args, text, line):
        self.name = name
        self.args = args
        self.text = text
        self.line = line
        self.children = []
        self.closing = None

    def label(self):
        return f"{self.name}({self.args})"


class Attribute:
    def __init__(self, name, value, text, line):
        self.name = name
        self.value = value
        self.text = text
        self.line = line


# Read a view into groups and attributes
def parse(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise LibertyError(f"cannot read {path}: {error}")
    root = Group("file", "", "", 0)
    stack = [root]
    for number, text in enumerate(lines, 1):
        if not text.strip():
            stack[-1].children.append(Attribute("", "", text, number))
        elif match := GROUP.match(text):
            group = Group(match[1], match[2].strip(), text, number)
            stack[-1].children.append(group)
            stack.append(group)
        elif CLOSE.match(text):
            if len(stack) == 1:
                raise LibertyError(f"{path}:{number}: closing brace without a group")
            stack.pop().closing = text
        elif match := COMPLEX.match(text):
            stack[-1].children.append(Attribute(match[1], match[2].strip(), text, number))
        elif match := SIMPLE.match(text):
            stack[-1].children.append(Attribute(match[1], match[2], text, number))
        else:
            raise LibertyError(f"{path}:{number}: unparsed line: {text.strip()}")
    if len(stack) != 1:
        raise LibertyError(f"{path}: group {stack[-1].label()} from line {stack[-1].line} is not closed")
    groups = [child for child in root.children if isinstance(child, Group)]
    named = [child for child in root.children if child.name]
    if len(groups) != 1 or len(named) != 1 or groups[0].name != "library":
        raise LibertyError(f"{path}: expected exactly one library group at the top")
    return groups[0]


def attributes_of(group):
    return {child.name: child.value.strip().strip('"') for child in group.children
            if isinstance(child, Attribute) and child.name}


def number(text, path, line):
    try:
        value = float(text)
    except ValueError:
        raise LibertyError(f"{path}:{line}: {text!r} is not a number")
    if not math.isfinite(value):
        raise LibertyError(f"{path}:{line}: {text!r} is not finite")
    return value


# Read the measured tables
# Each line is an index or a table:
#   clock_slews CLOCK V... (the slews at that clock pin), data_slews V..., loads V...
#   constraint PIN CLOCK setup|hold rise|fall V... (clock slews by data slews) or untimed
#   delay|transition PIN CLOCK rise|fall early|late V... (clock slews by loads)
def read_values(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise LibertyError(f"cannot read {path}: {error}")
    indexes = {"clock_slews": {}}
    tables = {}
    for line, text in enumerate(lines, 1):
        fields = text.split()
        if not fields or fields[0].startswith("#"):
            continue
        kind = fields[0]
        if kind in ("clock_slews", "data_slews", "loads"):
            name = kind
            if kind == "clock_slews":
                if len(fields) < 2 or not NAME.fullmatch(fields[1]):
                    raise LibertyError(f"{path}:{line}: unparsed line: {text.strip()}")
                name = f"{kind} {fields[1]}"
                fields = fields[1:]
                known = fields[0] in indexes["clock_slews"]
            else:
                known = kind in indexes
            if known:
                raise LibertyError(f"{path}:{line}: {name} is given twice")
            values = [number(field, path, line) for field in fields[1:]]
            if len(values) < 2 or any(later <= earlier for earlier, later in zip(values, values[1:])) \
                    or values[0] < 0:
                raise LibertyError(f"{path}:{line}: {name} must be at least two increasing values, none negative")
            if kind == "clock_slews":
                indexes["clock_slews"][fields[0]] = values
            else:
                indexes[kind] = values
            continue
        if len(fields) < 6 or not NAME.fullmatch(fields[1]) or not NAME.fullmatch(fields[2]):
            raise LibertyError(f"{path}:{line}: unparsed line: {text.strip()}")
        if kind == "constraint":
            if fields[3] not in ("setup", "hold") or fields[4] not in ("rise", "fall"):
                raise LibertyError(f"{path}:{line}: unparsed line: {text.strip()}")
            shape = ("clock_slews", "data_slews")
        elif kind in ("delay", "transition"):
            if fields[3] not in ("rise", "fall") or fields[4] not in ("early", "late"):
                raise LibertyError(f"{path}:{line}: unparsed line: {text.strip()}")
            shape = ("clock_slews", "loads")
        else:
            raise LibertyError(f"{path}:{line}: unparsed line: {text.strip()}")
        missing = [name for name in shape[1:] if name not in indexes]
        if fields[2] not in indexes["clock_slews"]:
            missing.insert(0, f"clock_slews {fields[2]}")
        if missing:
            raise LibertyError(f"{path}:{line}: {kind} comes before its index {missing[0]}")
        key = tuple(fields[:5])
        if key in tables:
            raise LibertyError(f"{path}:{line}: {' '.join(key)} is given twice")
        if fields[5:] == ["untimed"] and kind == "constraint":
            tables[key] = None
            continue
        values = [number(field, path, line) for field in fields[5:]]
        rows, columns = len(indexes["clock_slews"][fields[2]]), len(indexes[shape[1]])
        if len(values) != rows * columns:
            raise LibertyError(f"{path}:{line}: {len(values)} values, {rows} x {columns} expected")
        tables[key] = [values[row * columns:(row + 1) * columns] for row in range(rows)]
    for name in ("data_slews", "loads"):
        if name not in indexes:
            raise LibertyError(f"{path}: no {name} line")
    if not indexes["clock_slews"]:
        raise LibertyError(f"{path}: no clock_slews line")
    if not any(value is not None for value in tables.values()):
        raise LibertyError(f"{path}: no table found")

    # Refuse an early arc later than its late one
    for key, late in tables.items():
        if key[0] != "delay" or key[4] != "late":
            continue
        early = tables.get(key[:4] + ("early",))
        if early is None:
            raise LibertyError(f"{path}: {' '.join(key[:4])} has a late table and no early one")
        for row_early, row_late in zip(early, late):
            for value_early, value_late in zip(row_early, row_late):
                if value_early > value_late + 1e-6:
                    raise LibertyError(f"{path}: {' '.join(key[:4])} is {value_early:.5f} ns early and "
                                       f"{value_late:.5f} ns late")
    return indexes, tables


def index_text(values):
    return ", ".join(f"{value:.5f}" for value in values)


def table_lines(pad, name, template, first, second, rows):
    lines = [f"{pad}{name}({template}) {{", f'{pad}  index_1("{index_text(first)}");',
             f'{pad}  index_2("{index_text(second)}");']
    rows_text = ", ".join(f'"{index_text(row)}"' for row in rows)
    lines.append(f"{pad}  values({rows_text});")
    lines.append(f"{pad}}}")
    return lines


def indent_of(text):
    return text[:len(text) - len(text.lstrip())]


class Writer:
    def __init__(self, model_path, indexes, tables):
        self.path = model_path
        self.indexes = indexes
        self.tables = tables
        self.used = set()
        self.untimed = []
        self.counts = {"constraint": 0, "delay": 0}

    def table(self, key, line):
        if key not in self.tables:
            raise LibertyError(f"{self.path}:{line}: no measured table for {' '.join(key)}")
        self.used.add(key)
        return self.tables[key]

    # Write a timing group of an input pin with its constraints as tables
    def constraint_group(self, group, pin, out):
        attributes = attributes_of(group)
        check = CHECKS[attributes["timing_type"]]
        related = attributes.get("related_pin")
        if not related:
            raise LibertyError(f"{self.path}:{group.line}: a constraint of pin {pin} has no related pin")
        out.append(group.text)
        for node in group.children:
            if isinstance(node, Group) and node.name in CONSTRAINTS:
                edge = "rise" if node.name == "rise_constraint" else "fall"
                rows = self.table(("constraint", pin, related, check, edge), node.line)
                if rows is None:
                    self.untimed.append(f"{pin} {related} {check} {edge}")
                    self.emit(node, out)
                    continue
                out.extend(table_lines(indent_of(node.text), node.name, CONSTRAINT_TEMPLATE,
                                       self.indexes["clock_slews"][related], self.indexes["data_slews"], rows))
                self.counts["constraint"] += 1
            elif isinstance(node, Group):
                raise LibertyError(f"{self.path}:{node.line}: {node.label()} in a constraint of pin {pin}")
            else:
                out.append(node.text)
        out.append(group.closing)

    # Write a clock-to-output group twice, as the late and the early arc
    def delay_group(self, group, pin, out):
        related = attributes_of(group).get("related_pin")
        if not related:
            raise LibertyError(f"{self.path}:{group.line}: an arc of pin {pin} has no related pin")
        found = {node.name for node in group.children if isinstance(node, Group)}
        if found != set(DELAYS):
            raise LibertyError(f"{self.path}:{group.line}: the arc of pin {pin} from {related} holds "
                               f"{sorted(found)}, not {sorted(DELAYS)}")
        named = [node for node in group.children if node.name]
        pad = indent_of(named[0].text)
        for path in ("late", "early"):
            out.append(group.text)
            out.append(f'{pad}mode({MODE}, "{path}");')
            for node in group.children:
                if isinstance(node, Group):
                    kind, edge = DELAYS[node.name]
                    rows = self.table((kind, pin, related, edge, path), node.line)
                    out.extend(table_lines(indent_of(node.text), node.name, DELAY_TEMPLATE,
                                           self.indexes["clock_slews"][related], self.indexes["loads"], rows))
                else:
                    out.append(node.text)
            out.append(group.closing)
        self.counts["delay"] += 1

    def emit(self, group, out):
        out.append(group.text)
        for node in group.children:
            if isinstance(node, Group):
                self.emit(node, out)
            else:
                out.append(node.text)
        out.append(group.closing)

    # Write a pin with its arcs as tables
    # An output's measured arcs already hold the wire inside the level, with
    # the load at the pin, while the model counts that wire as the pin's
    # capacitance. The output's capacitance is therefore written as zero, or
    # the timer above would count the wire twice.
    def pin(self, group, out):
        name = group.args.strip('"')
        output = attributes_of(group).get("direction") == "output"
        out.append(group.text)
        for node in group.children:
            if not isinstance(node, Group):
                if output and node.name == "capacitance":
                    out.append(f"{indent_of(node.text)}capacitance : 0.0000;")
                else:
                    out.append(node.text)
                continue
            if node.name != "timing":
                raise LibertyError(f"{self.path}:{node.line}: {node.label()} in pin {name}")
            kind = attributes_of(node).get("timing_type", "")
            if kind in CHECKS:
                self.constraint_group(node, name, out)
            elif kind == "rising_edge":
                self.delay_group(node, name, out)
            elif kind in TREE_PATHS:
                self.emit(node, out)
            else:
                raise LibertyError(f"{self.path}:{node.line}: pin {name} has a {kind or 'untyped'} arc, "
                                   f"which the view can't carry")
        out.append(group.closing)

    # Write a bus with each of its bits
    def bus(self, group, out):
        out.append(group.text)
        for node in group.children:
            if isinstance(node, Group) and node.name == "pin":
                self.pin(node, out)
            elif isinstance(node, Group):
                raise LibertyError(f"{self.path}:{node.line}: {node.label()} in bus {group.args}")
            else:
                out.append(node.text)
        out.append(group.closing)

    def cell(self, group, out):
        out.append(group.text)
        pins = [node for node in group.children if isinstance(node, Group) and node.name in ("pin", "bus")]
        if not pins:
            raise LibertyError(f"{self.path}:{group.line}: cell {group.args} has no pin")
        pad = indent_of(pins[0].text)
        for node in group.children:
            if node is pins[0]:
                out.append(f"{pad}mode_definition({MODE}) {{")
                out.append(f"{pad}  mode_value(early) {{")
                out.append(f"{pad}  }}")
                out.append(f"{pad}  mode_value(late) {{")
                out.append(f"{pad}  }}")
                out.append(f"{pad}}}")
            if isinstance(node, Group) and node.name == "pin":
                self.pin(node, out)
            elif isinstance(node, Group) and node.name == "bus":
                self.bus(node, out)
            elif isinstance(node, Group):
                raise LibertyError(f"{self.path}:{node.line}: {node.label()} in cell {group.args}")
            else:
                out.append(node.text)
        out.append(group.closing)

    def library(self, library):
        names = [node.args for node in library.children if isinstance(node, Group)
                 and node.name == "lu_table_template"]
        for name in (CONSTRAINT_TEMPLATE, DELAY_TEMPLATE):
            if name in names:
                raise LibertyError(f"{self.path}: a template named {name} exists already")
        cells = [node for node in library.children if isinstance(node, Group) and node.name == "cell"]
        if len(cells) != 1:
            raise LibertyError(f"{self.path}: {len(cells)} cells, expected one")
        clock_slews = next(iter(self.indexes["clock_slews"].values()))
        out = [library.text]
        for node in library.children:
            if node is cells[0]:
                pad = indent_of(node.text)
                out.append(f"{pad}lu_table_template({CONSTRAINT_TEMPLATE}) {{")
                out.append(f"{pad}  variable_1 : related_pin_transition;")
                out.append(f"{pad}  variable_2 : constrained_pin_transition;")
                out.append(f'{pad}  index_1("{index_text(clock_slews)}");')
                out.append(f'{pad}  index_2("{index_text(self.indexes["data_slews"])}");')
                out.append(f"{pad}}}")
                out.append(f"{pad}lu_table_template({DELAY_TEMPLATE}) {{")
                out.append(f"{pad}  variable_1 : input_net_transition;")
                out.append(f"{pad}  variable_2 : total_output_net_capacitance;")
                out.append(f'{pad}  index_1("{index_text(clock_slews)}");')
                out.append(f'{pad}  index_2("{index_text(self.indexes["loads"])}");')
                out.append(f"{pad}}}")
                out.append("")
                self.cell(node, out)
            elif isinstance(node, Group):
                self.emit(node, out)
            else:
                out.append(node.text)
        out.append(library.closing)

        # Every measured table must have found its arc
        unused = sorted(key for key, value in self.tables.items() if key not in self.used and value is not None)
        if unused:
            raise LibertyError(f"{' '.join(unused[0])} is not an arc of the model ({len(unused)} such tables)")
        return out


# Check the written view with the timer
def read_back(path, reader):
    script = path + ".read.tcl"
    with open(script, "w") as handle:
        handle.write(f"""read_liberty {{{path}}}
set cells [get_lib_cells -quiet */*]
if {{[llength $cells] != 1}} {{
    puts "liberty_tables: read_liberty gave [llength $cells] cells"
    exit 1
}}
puts "liberty_tables: read back [get_full_name $cells] with [llength [get_lib_pins -of_objects $cells]] pins"
exit 0
""")
    try:
        result = subprocess.run([reader, "-no_init", "-no_splash", "-exit", script],
                                capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise LibertyError(f"{path}: {reader} did not read it back: {error}")
    finally:
        os.remove(script)
    output = (result.stdout + result.stderr).strip()
    problems = [line for line in output.splitlines() if re.match(r"^\s*(\[?(ERROR|WARNING)|Error|Warning)", line)]
    if result.returncode != 0 or problems or "liberty_tables: read back" not in output:
        raise LibertyError(f"{path}: {reader} read_liberty failed (exit {result.returncode}):\n{output}")
    print(output.splitlines()[-1])


def main(argv):
    if len(argv) != 3:
        print("usage: liberty_tables.py OUTPUT MODEL TABLES", file=sys.stderr)
        print("Writes OUTPUT from write_timing_model's MODEL with the measured TABLES: constraints over the",
              file=sys.stderr)
        print("clock and data slews, and each clock-to-output arc as an early and a late arc.", file=sys.stderr)
        return 2
    output, model_path, values_path = argv
    reader = os.environ.get("OPENROAD_EXE", "openroad")

    # Remove the old view, so that a failed run leaves none behind
    if os.path.exists(output):
        os.remove(output)
    try:
        library = parse(model_path)
        print(f"liberty_tables: read {model_path}")
        indexes, tables = read_values(values_path)
        print(f"liberty_tables: read {len(tables)} tables from {values_path}, "
              f"clock slews at {len(indexes['clock_slews'])} clock pins, {len(indexes['data_slews'])} data slews, "
              f"{len(indexes['loads'])} loads")
        writer = Writer(model_path, indexes, tables)
        lines = writer.library(library)
        for entry in writer.untimed:
            print(f"liberty_tables: {entry} has no checked path, kept as written")
        if not writer.counts["constraint"] and not writer.counts["delay"]:
            raise LibertyError(f"{model_path}: no constraint or clock-to-output arc found")
        print(f"liberty_tables: {writer.counts['constraint']} constraint tables, "
              f"{writer.counts['delay']} clock-to-output arcs written early and late")

        # Write the view and read it back
        scratch = output + ".new"
        with open(scratch, "w") as handle:
            handle.write("".join(line + "\n" for line in lines))
        try:
            read_back(scratch, reader)
        except LibertyError:
            os.remove(scratch)
            raise
        os.replace(scratch, output)
    except LibertyError as error:
        print(f"liberty_tables: FAIL, {error}", file=sys.stderr)
        return 1
    print(f"liberty_tables: wrote {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
