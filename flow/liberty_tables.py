#!/usr/bin/env python3
"""Merge timing views written at several input slews into one view with slew tables."""
import math
import os
import re
import subprocess
import sys

TEMPLATE = "constraint_by_slew"
CONSTRAINTS = ("rise_constraint", "fall_constraint")

GROUP = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{\s*$")
CLOSE = re.compile(r"^\s*\}\s*$")
COMPLEX = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*;\s*$")
SIMPLE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;?\s*$")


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


# Read one view into groups and attributes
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
    return root


def library_of(root):
    return next(child for child in root.children if isinstance(child, Group))


def is_constraint(node):
    return isinstance(node, Group) and node.name in CONSTRAINTS


# Take the single value of a scalar constraint
def scalar_value(group, path):
    if group.args != "scalar":
        raise LibertyError(f"{path}:{group.line}: {group.label()} is not a scalar constraint")
    content = [child for child in group.children if child.name]
    if len(content) != 1 or not isinstance(content[0], Attribute) or content[0].name != "values":
        raise LibertyError(f"{path}:{group.line}: {group.label()} does not hold exactly one values() line")
    text = content[0].value.strip().strip('"')
    try:
        value = float(text)
    except ValueError:
        raise LibertyError(f"{path}:{content[0].line}: value {text!r} is not a number")
    if not math.isfinite(value):
        raise LibertyError(f"{path}:{content[0].line}: value {text!r} is not finite")
    return value


# Walk the base view and each other view together
def merge(base, others, paths, trail=()):
    tables = {}
    for node_index, node in enumerate(base.children):
        where = trail + ((node.label() if isinstance(node, Group) else node.name),)
        counterparts = []
        for other, path in zip(others, paths[1:]):
            if node_index >= len(other.children):
                raise LibertyError(f"{path}: {'/'.join(where)} is missing")
            counterpart = other.children[node_index]
            if type(counterpart) is not type(node) or counterpart.name != node.name:
                raise LibertyError(f"{path}:{counterpart.line}: {'/'.join(where)} expected, "
                                   f"found {counterpart.name}")
            counterparts.append(counterpart)
        if is_constraint(node):
            values = [scalar_value(node, paths[0])]
            for counterpart, path in zip(counterparts, paths[1:]):
                if counterpart.args != node.args:
                    raise LibertyError(f"{path}:{counterpart.line}: {'/'.join(where)} has template "
                                       f"{counterpart.args}, the base view {node.args}")
                values.append(scalar_value(counterpart, path))
            tables[id(node)] = values
            continue
        for counterpart, path in zip(counterparts, paths[1:]):
            if isinstance(node, Group) and counterpart.args != node.args:
                raise LibertyError(f"{path}:{counterpart.line}: {counterpart.label()} stands where the base "
                                   f"view has {'/'.join(where)}")
            if counterpart.text.strip() != node.text.strip():
                raise LibertyError(f"{path}:{counterpart.line}: {'/'.join(where)} differs from the base "
                                   f"view ({counterpart.text.strip()!r} against {node.text.strip()!r})")
        if isinstance(node, Group):
            tables.update(merge(node, counterparts, paths, where))
    for other, path in zip(others, paths[1:]):
        if len(other.children) > len(base.children):
            extra = other.children[len(base.children)]
            raise LibertyError(f"{path}:{extra.line}: {extra.name} in {'/'.join(trail) or 'file'} "
                               f"is not in the base view")
    return tables


def indent_of(text):
    return text[:len(text) - len(text.lstrip())]


# Write a group with its constraints as tables
def render(group, tables, index, out, template_after):
    if group.name != "file":
        out.append(group.text)
    for node in group.children:
        if isinstance(node, Attribute):
            out.append(node.text)
        elif id(node) in tables:
            pad = indent_of(node.text)
            values = ", ".join(f"{value:.5f}" for value in tables[id(node)])
            out.append(f"{pad}{node.name}({TEMPLATE}) {{")
            out.append(f'{pad}  index_1("{index}");')
            out.append(f'{pad}  values("{values}");')
            out.append(f"{pad}}}")
        else:
            render(node, tables, index, out, template_after)
        if node is template_after:
            pad = indent_of(node.text)
            out.append(f"{pad}lu_table_template({TEMPLATE}) {{")
            out.append(f"{pad}  variable_1 : constrained_pin_transition;")
            out.append(f'{pad}  index_1("{index}");')
            out.append(f"{pad}}}")
    if group.name != "file":
        out.append(group.closing)


# Read the adjusts of the input constraints, one per slew, pin, clock, check and edge
# An untimed entry names a constraint that no checked path supports, which
# keeps its value and may be missing from the view.
def read_adjusts(path, slews):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise LibertyError(f"cannot read {path}: {error}")
    adjusts = {}
    for number, text in enumerate(lines, 1):
        if not text.strip() or text.lstrip().startswith("#"):
            continue
        fields = text.split()
        if len(fields) != 6 or fields[3] not in ("setup", "hold") or fields[4] not in ("rise", "fall") \
                or not re.fullmatch(r"[\w\[\]./]+", fields[1]) or not re.fullmatch(r"[\w\[\]./]+", fields[2]):
            raise LibertyError(f"{path}:{number}: unparsed line: {text.strip()}")
        try:
            slew = float(fields[0])
            value = None if fields[5] == "untimed" else float(fields[5])
        except ValueError:
            raise LibertyError(f"{path}:{number}: unparsed line: {text.strip()}")
        if value is not None and not math.isfinite(value):
            raise LibertyError(f"{path}:{number}: adjust {fields[5]!r} is not finite")
        # Refuse an adjust that would time the pin better than the model does
        if value is not None and value < -1e-4:
            raise LibertyError(f"{path}:{number}: adjust {value:+.5f} ns would make the view more optimistic "
                               f"than the model")
        matches = [index for index, known in enumerate(slews) if abs(known - slew) < 1e-9]
        if not matches:
            raise LibertyError(f"{path}:{number}: slew {fields[0]} is not one of the runs' slews")
        key = (matches[0], fields[1], fields[2], fields[3], fields[4])
        if key in adjusts:
            raise LibertyError(f"{path}:{number}: {' '.join(fields[:5])} is given twice")
        adjusts[key] = value
    if not any(value is not None for value in adjusts.values()):
        raise LibertyError(f"{path}: no adjust found")
    return adjusts


# Find each constraint's pin, related clock pin, check and edge
def constraint_keys(group, path, pin=None, found=None):
    found = {} if found is None else found
    for node in group.children:
        if not isinstance(node, Group):
            continue
        if node.name == "pin":
            constraint_keys(node, path, node.args.strip('"'), found)
        elif node.name == "timing" and any(is_constraint(child) for child in node.children):
            attributes = {child.name: child.value.strip().strip('"') for child in node.children
                          if isinstance(child, Attribute) and child.name}
            kind = attributes.get("timing_type", "")
            check = "setup" if kind.startswith("setup_") else "hold" if kind.startswith("hold_") else None
            if pin is None or check is None or "related_pin" not in attributes:
                raise LibertyError(f"{path}:{node.line}: no adjust applies to a {kind or 'untyped'} "
                                   f"constraint of pin {pin}")
            for child in node.children:
                if is_constraint(child):
                    edge = "rise" if child.name == "rise_constraint" else "fall"
                    found[id(child)] = (pin, attributes["related_pin"], check, edge)
        else:
            constraint_keys(node, path, pin, found)
    return found


# Add each adjust to its constraint at every slew
def apply_adjusts(tables, keys, adjusts, slews, path):
    used = set()
    untimed = set()
    for node_id, values in tables.items():
        if node_id not in keys:
            raise LibertyError(f"{path}: a constraint of the view stands outside a pin's timing group")
        for index, slew in enumerate(slews):
            key = (index,) + keys[node_id]
            if key not in adjusts:
                raise LibertyError(f"{path}: no adjust for {' '.join(keys[node_id])} at {slew:g} ns")
            used.add(key)
            if adjusts[key] is None:
                untimed.add(keys[node_id])
                continue
            values[index] += adjusts[key]
    unused = sorted(key for key, value in adjusts.items() if key not in used and value is not None)
    if unused:
        index, *rest = unused[0]
        raise LibertyError(f"{path}: {' '.join(rest)} at {slews[index]:g} ns is not a constraint of the view "
                           f"({len(unused)} such adjusts)")
    timed = [adjusts[key] for key in used if adjusts[key] is not None]
    return min(timed), max(timed), sorted(untimed)


# Check the written view with the parser and the timer
def check_written(path, slews, count, reader):
    found = 0
    stack = [parse(path)]
    while stack:
        group = stack.pop()
        for node in group.children:
            if not isinstance(node, Group):
                continue
            if is_constraint(node):
                values = [child.value for child in node.children if child.name == "values"]
                if node.args != TEMPLATE or len(values) != 1 \
                        or len(values[0].strip('"').split(",")) != len(slews):
                    raise LibertyError(f"{path}:{node.line}: {node.label()} is not a table of {len(slews)} values")
                found += 1
            stack.append(node)
    if found != count:
        raise LibertyError(f"{path}: {found} constraint tables written, {count} expected")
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
    adjust_path = None
    if argv[:1] == ["--adjust"]:
        if len(argv) < 2:
            argv = []
        else:
            adjust_path, argv = argv[1], argv[2:]
    if len(argv) < 3:
        print("usage: liberty_tables.py [--adjust FILE] OUTPUT SLEW=VIEW SLEW=VIEW [...]", file=sys.stderr)
        print("Merges views written at each input slew (ns) into OUTPUT; the first view is the base.",
              file=sys.stderr)
        print("FILE lists SLEW PIN CLOCK setup|hold rise|fall ADJUST (ns), added to every constraint.",
              file=sys.stderr)
        return 2
    output = argv[0]
    reader = os.environ.get("OPENROAD_EXE", "openroad")

    # Remove the old view, so that a failed merge leaves none behind
    if os.path.exists(output):
        os.remove(output)
    try:
        slews, paths = [], []
        for run in argv[1:]:
            slew, separator, path = run.partition("=")
            try:
                slews.append(float(slew))
            except ValueError:
                raise LibertyError(f"slew {slew!r} of {run!r} is not a number")
            if not separator or not path:
                raise LibertyError(f"{run!r} is not SLEW=VIEW")
            paths.append(path)
        if any(later <= earlier for earlier, later in zip(slews, slews[1:])) or slews[0] <= 0:
            raise LibertyError(f"slews {slews} must be positive and increasing")

        # Read every run
        libraries = []
        for slew, path in zip(slews, paths):
            libraries.append(parse(path))
            print(f"liberty_tables: read {path} at {slew:g} ns")

        # Build the constraint tables
        tables = merge(libraries[0], libraries[1:], paths)
        if not tables:
            raise LibertyError(f"{paths[0]}: no rise_constraint or fall_constraint found")
        base = library_of(libraries[0])
        names = [node.args for node in base.children if isinstance(node, Group) and node.name == "lu_table_template"]
        if TEMPLATE in names:
            raise LibertyError(f"{paths[0]}: a template named {TEMPLATE} exists already")
        templates = [node for node in base.children if isinstance(node, Group) and node.name == "lu_table_template"]
        if not templates:
            raise LibertyError(f"{paths[0]}: no lu_table_template to place the new template after")
        print(f"liberty_tables: {len(tables)} constraints made tables over {len(slews)} input slews")

        # Add the adjusts of the input constraints
        if adjust_path is not None:
            adjusts = read_adjusts(adjust_path, slews)
            low, high, untimed = apply_adjusts(tables, constraint_keys(libraries[0], paths[0]), adjusts, slews,
                                               adjust_path)
            print(f"liberty_tables: adjusts of {low:.3f} to {high:.3f} ns from {adjust_path}")
            for key in untimed:
                print(f"liberty_tables: {' '.join(key)} has no checked path, kept as written")

        # Write the view and read it back
        index = ", ".join(f"{slew:.5f}" for slew in slews)
        lines = []
        render(libraries[0], tables, index, lines, templates[-1])
        scratch = output + ".new"
        with open(scratch, "w") as handle:
            handle.write("".join(line + "\n" for line in lines))
        try:
            check_written(scratch, slews, len(tables), reader)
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
