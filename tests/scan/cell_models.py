# Cell models for the scan shift simulation

import argparse
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    tokens = [token for token in TOKEN.findall(text)
              if not token.startswith('/*') and token != '\\\n']
    root = Group('root', [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == '}':
            stack.pop()
            position += 1
            continue
        if token == ';':
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else ''

        # Simple attribute
        if following == ':':
            value = tokens[position + 2]
            stack[-1].attributes[name] = value.strip('"')
            position += 3
            continue

        # Group or complex attribute
        if following != '(':
            raise ValueError(f'{path}: unexpected token {following!r} after {name!r}')
        position += 2
        args = []
        while tokens[position] != ')':
            if tokens[position] != ',':
                args.append(tokens[position].strip('"'))
            position += 1
        position += 1
        if position < len(tokens) and tokens[position] == '{':
            group = Group(name, args)
            stack[-1].groups.append(group)
            stack.append(group)
            position += 1
    if len(stack) != 1:
        raise ValueError(f'{path}: unbalanced braces')
    return root


class Cell:
    def __init__(self, group):
        self.name = group.args[0]
        self.inputs = []
        self.outputs = {}
        self.three_state = {}
        for pin in group.children('pin'):
            direction = pin.attributes.get('direction', '')
            if direction == 'input':
                self.inputs.append(pin.args[0])
            elif direction == 'output':
                self.outputs[pin.args[0]] = pin.attributes.get('function', pin.attributes.get('state_function'))
                if 'three_state' in pin.attributes:
                    self.three_state[pin.args[0]] = pin.attributes['three_state']
        flops = group.children('ff')
        latches = group.children('latch')
        self.ff = flops[0] if flops else None
        self.latch = latches[0] if latches else None
        self.gating = group.attributes.get('clock_gating_integrated_cell')

    def is_repeater(self):
        if self.ff or self.latch or self.gating or len(self.inputs) != 1 or len(self.outputs) != 1:
            return False
        function = next(iter(self.outputs.values()))
        return function in (self.inputs[0], f'!({self.inputs[0]})', f'!{self.inputs[0]}')

    def inverts(self):
        return next(iter(self.outputs.values())).startswith('!')

    def is_scan_flop(self):
        return self.ff is not None and 'SCD' in self.inputs and 'SCE' in self.inputs


def read_cells(path):
    cells = {}
    for library in read_liberty(path).children('library'):
        for group in library.children('cell'):
            cells[group.args[0]] = Cell(group)
    return cells


def expression(function):
    if not re.fullmatch(r'[A-Za-z0-9_!*+^() ]+', function):
        raise ValueError(f'cannot translate function {function!r}')
    if re.search(r'[A-Za-z0-9_)]\s+[A-Za-z0-9_!(]', function):
        raise ValueError(f'implicit AND in {function!r} is not supported')
    text = function.replace('!', '~').replace('*', '&').replace('+', '|')
    return re.sub(r'\b([01])\b', r"1'b\1", text)


def edge(signal):
    signal = signal.strip()
    if re.fullmatch(r'!\s*\(?\s*\w+\s*\)?', signal):
        return 'negedge', re.sub(r'[!()\s]', '', signal)
    if re.fullmatch(r'\w+', signal):
        return 'posedge', signal
    raise ValueError(f'cannot take an edge of {signal!r}')


def state_names(group):
    return group.args[0], group.args[1] if len(group.args) > 1 else None


def write_cell(cell, out):
    pins = list(cell.outputs) + cell.inputs
    out.write(f'module {cell.name} ({", ".join(pins)});\n')
    for pin in cell.outputs:
        out.write(f'  output {pin};\n')
    for pin in cell.inputs:
        out.write(f'  input {pin};\n')

    # Clock gate
    # The kit gives its gates no function, so the latch is written here. The
    # enable is latched while CLK is low and ANDed with CLK.
    if cell.gating:
        if cell.gating not in ('latch_posedge', 'latch_posedge_precontrol') or 'CLK' not in cell.inputs:
            raise ValueError(f'{cell.name}: clock gate type {cell.gating} has no model')
        enables = ' | '.join(pin for pin in cell.inputs if pin != 'CLK')
        output = next(iter(cell.outputs))
        out.write('  reg enable_latched;\n')
        out.write(f'  always @(CLK or {" or ".join(pin for pin in cell.inputs if pin != "CLK")})\n')
        out.write(f'    if (!CLK) enable_latched = {enables};\n')
        out.write(f'  assign {output} = CLK & enable_latched;\n')
        out.write('endmodule\n\n')
        return

    # Flop or latch state
    storage = cell.ff or cell.latch
    if storage:
        state, state_inverse = state_names(storage)
        out.write(f'  reg {state};\n')
        if state_inverse:
            out.write(f'  wire {state_inverse} = ~{state};\n')
        clear = storage.attributes.get('clear')
        preset = storage.attributes.get('preset')
        if cell.ff:
            events = [' '.join(edge(storage.attributes['clocked_on']))]
            events += [' '.join(edge(signal)) for signal in (clear, preset) if signal]
            out.write(f'  always @({" or ".join(events)})\n')
            branches = []
            if clear:
                branches.append(f"if ({expression(clear)}) {state} <= `CELL_Q_DELAY 1'b0;")
            if preset:
                branches.append(f"if ({expression(preset)}) {state} <= `CELL_Q_DELAY 1'b1;")
            branches.append(f'{state} <= `CELL_Q_DELAY {expression(storage.attributes["next_state"])};')
            out.write('    ' + '\n    else '.join(branches) + '\n')
        else:
            out.write('  always @(*)\n')
            branches = []
            if clear:
                branches.append(f"if ({expression(clear)}) {state} = 1'b0;")
            if preset:
                branches.append(f"if ({expression(preset)}) {state} = 1'b1;")
            branches.append(f'if ({expression(storage.attributes["enable"])}) '
                            f'{state} = {expression(storage.attributes["data_in"])};')
            out.write('    ' + '\n    else '.join(branches) + '\n')

    # Outputs
    for pin, function in cell.outputs.items():
        if function is None:
            raise ValueError(f'{cell.name}: output {pin} has no function')
        value = expression(function)
        if pin in cell.three_state:
            value = f"({expression(cell.three_state[pin])}) ? 1'bz : ({value})"
        out.write(f'  assign {pin} = {value};\n')
    out.write('endmodule\n\n')


def read_macro_header(path):
    with open(path) as handle:
        text = re.sub(r'//.*', '', handle.read())
    header = re.search(r'\bmodule\s+(\w+)\s*\((.*?)\);', text, re.S)
    if not header:
        raise ValueError(f'{path}: no module header')
    ports = [port.strip() for port in header.group(2).split(',') if port.strip()]
    declarations = {}
    for match in re.finditer(r'\b(input|output)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)\s*;', text):
        bounds = (int(match.group(2)), int(match.group(3))) if match.group(2) is not None else None
        declarations[match.group(4)] = (match.group(1), bounds)
    for port in ports:
        if port not in declarations:
            raise ValueError(f'{path}: port {port} has no declaration')
    return header.group(1), ports, declarations


def write_macro_stub(path, out):
    name, ports, declarations = read_macro_header(path)
    out.write(f'module {name} ({", ".join(ports)});\n')
    for port in ports:
        direction, bounds = declarations[port]
        width = f'[{bounds[0]}:{bounds[1]}] ' if bounds else ''
        out.write(f'  {direction} {width}{port};\n')
    for port in ports:
        if declarations[port][0] == 'output':
            out.write(f"  assign {port} = '0;\n")
    out.write('endmodule\n\n')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--cells', required=True, help='file with one cell name a line')
    parser.add_argument('--macro-model', action='append', default=[])
    parser.add_argument('--output', required=True)
    options = parser.parse_args()

    try:
        library = read_cells(options.liberty)
        with open(options.cells) as handle:
            wanted = [line.strip() for line in handle if line.strip()]
    except (OSError, ValueError) as error:
        sys.exit(f'cell models: {error}')
    missing = [name for name in wanted if name not in library]
    if missing:
        sys.exit(f'cell models: {", ".join(missing)} not in {options.liberty}')

    with open(options.output, 'w') as out:
        out.write('// Cell models for the scan shift simulation\n')
        out.write('`timescale 1ns/1ps\n\n')
        out.write('// Delay Q in Icarus only. Without it a flop behind a deeper clock tree\n')
        out.write('// branch samples its neighbour after the neighbour has already shifted.\n')
        out.write('`ifdef VERILATOR\n`define CELL_Q_DELAY\n`else\n`define CELL_Q_DELAY #0.1\n`endif\n\n')
        for name in wanted:
            try:
                write_cell(library[name], out)
            except ValueError as error:
                sys.exit(f'cell models: {error}')
        for path in options.macro_model:
            try:
                write_macro_stub(path, out)
            except (OSError, ValueError) as error:
                sys.exit(f'cell models: {error}')
    print(f'Cell models: {len(wanted)} cells and {len(options.macro_model)} macro stubs in {options.output}')


if __name__ == '__main__':
    main()
