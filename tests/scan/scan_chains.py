# Scan chain tracing and harness for the shift simulation

import argparse
import re
import sys

from cell_models import read_cells, read_macro_header

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)

# Chain of each top-level index that runs through a partition
PARTITION_CHAINS = {index: (f'u_part{index // 2}', index % 2) for index in range(8)}
CHAIN_CLOCKS = {
    'tvr_part': {0: 'clk_core', 1: 'clk_adc'},
    'tvr_top': {8: 'clk_core', 9: 'clk_svo'},
}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []


def tokens_of(text):
    for token in TOKEN.findall(text):
        if token.startswith('//') or token.startswith('/*'):
            continue
        yield token[1:] if token.startswith('\\') else token


def read_netlist(path):
    try:
        with open(path) as handle:
            tokens = list(tokens_of(handle.read()))
    except OSError as error:
        raise NetlistError(f'cannot read {path}: {error.strerror}')
    try:
        return parse_modules(path, tokens)
    except ValueError as error:
        raise NetlistError(f'{path}: cannot parse ({error})')


def parse_modules(path, tokens):
    modules = {}
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise NetlistError(f'{path}: unexpected end of file')
        token = tokens[position]
        if expected is not None and token != expected:
            raise NetlistError(f'{path}: expected {expected!r} but found {token!r} near token {position}')
        position += 1
        return token

    def peek():
        return tokens[position] if position < len(tokens) else ''

    def read_range():
        take('[')
        msb = int(take())
        take(':')
        lsb = int(take())
        take(']')
        return msb, lsb

    def read_expression():
        if peek() == '{':
            take('{')
            parts = []
            while True:
                parts.append(read_expression())
                if take() == '}':
                    break
            return ('concat', parts)
        token = take()
        if re.fullmatch(r"\d+'[bB][01xXzZ_]+", token):
            width, digits = token.split("'")
            bits = digits[1:].replace('_', '').rjust(int(width), '0')
            return ('const', bits)
        if peek() == '[':
            take('[')
            msb = int(take())
            if peek() == ':':
                take(':')
                lsb = int(take())
                take(']')
                return ('slice', token, msb, lsb)
            take(']')
            return ('bit', token, msb)
        return ('name', token)

    while position < len(tokens):
        take('module')
        module = Module(take())
        if peek() == '(':
            take('(')
            while peek() != ')':
                token = take()
                if token != ',':
                    module.ports.append(token)
            take(')')
        take(';')
        while peek() != 'endmodule':
            keyword = take()
            if keyword in ('input', 'output', 'inout', 'wire'):
                bounds = read_range() if peek() == '[' else None
                while True:
                    name = take()
                    if keyword != 'wire':
                        module.direction[name] = keyword
                    if bounds:
                        module.ranges[name] = bounds
                    if take() == ';':
                        break
            elif keyword == 'assign':
                left = read_expression()
                take('=')
                right = read_expression()
                take(';')
                module.aliases.append((left, right))
            else:
                name = take()
                take('(')
                connections = {}
                while peek() != ')':
                    if peek() == ',':
                        take(',')
                        continue
                    take('.')
                    pin = take()
                    take('(')
                    connections[pin] = read_expression() if peek() != ')' else None
                    take(')')
                take(')')
                take(';')
                module.instances.append((keyword, name, connections))
        take('endmodule')
        modules[module.name] = module
    return modules


def bits_of(module, expression):
    if expression is None:
        return []
    kind = expression[0]
    if kind == 'concat':
        return [bit for part in expression[1] for bit in bits_of(module, part)]
    if kind == 'const':
        return [f"1'b{bit}" for bit in expression[1]]
    if kind == 'bit':
        return [f'{expression[1]}[{expression[2]}]']
    if kind == 'slice':
        _, name, msb, lsb = expression
        step = -1 if msb >= lsb else 1
        return [f'{name}[{index}]' for index in range(msb, lsb + step, step)]
    name = expression[1]
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f'{name}[{index}]' for index in range(msb, lsb + step, step)]
    return [name]


def pin_bits(pin, bounds):
    if bounds is None:
        return [pin]
    msb, lsb = bounds
    step = -1 if msb >= lsb else 1
    return [f'{pin}[{index}]' for index in range(msb, lsb + step, step)]


# Connectivity of one module, with every net keyed by its bit name
class Level:

    def __init__(self, module, cells, blocks):
        self.module = module
        self.cells = cells
        self.blocks = blocks
        self.loads = {}
        self.driver = {}
        self.pins = {}
        self.masters = {}
        self.parent = {}
        for left, right in module.aliases:
            left_bits = bits_of(module, left)
            right_bits = bits_of(module, right)
            if len(left_bits) != len(right_bits):
                raise NetlistError(f'{module.name}: assign of unequal widths')
            for a, b in zip(left_bits, right_bits):
                self.parent[self.find(a)] = self.find(b)

        # Ports
        for port in module.ports:
            direction = module.direction.get(port)
            if direction is None:
                raise NetlistError(f'{module.name}: port {port} has no direction')
            for bit in pin_bits(port, module.ranges.get(port)):
                net = self.find(bit)
                if direction == 'input':
                    self.driver[net] = ('port', bit)
                else:
                    self.loads.setdefault(net, []).append(('port', bit))

        # Instances
        for master, name, connections in module.instances:
            self.masters[name] = master
            directions, widths = self.interface(master)
            self.pins[name] = {}
            for pin, expression in connections.items():
                if pin not in directions:
                    raise NetlistError(f'{module.name}: {master} has no pin {pin} ({name})')
                bits = bits_of(module, expression)
                names = pin_bits(pin, widths.get(pin))
                if bits and len(bits) != len(names):
                    raise NetlistError(f'{module.name}: {name}.{pin} connects {len(bits)} bits to {len(names)}')
                for pin_bit, net in zip(names, bits):
                    net = self.find(net)
                    self.pins[name][pin_bit] = net
                    if directions[pin] == 'output':
                        if net in self.driver:
                            raise NetlistError(f'{module.name}: net {net} has two drivers')
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def interface(self, master):
        if master in self.cells:
            cell = self.cells[master]
            directions = {pin: 'input' for pin in cell.inputs}
            directions.update({pin: 'output' for pin in cell.outputs})
            return directions, {}
        if master in self.blocks:
            block = self.blocks[master]
            return dict(block.direction), dict(block.ranges)
        raise NetlistError(f'{self.module.name}: no model or definition for {master}')

    def cell(self, name):
        return self.cells.get(self.masters.get(name))

    # Follow a clock net back through buffers and clock gates to a port
    def clock_source(self, net, memo):
        start = net
        path = []
        while True:
            if net in memo:
                result = memo[net]
                break
            path.append(net)
            source = self.driver.get(net)
            if source is None:
                result = f'undriven net {net}'
                break
            if source[0] == 'port':
                result = source[1]
                break
            cell = self.cell(source[0])
            if cell is not None and cell.is_repeater():
                net = self.pins[source[0]][cell.inputs[0]]
            elif cell is not None and cell.gating:
                net = self.pins[source[0]].get('CLK')
            else:
                result = f'{self.masters.get(source[0])} {source[0]}'
                break
        for visited in path:
            memo[visited] = result
        return memo.get(start, result)

    # Find the chain elements that a net reaches through repeaters
    def next_link(self, net, inverted):
        found = []
        queue = [(net, inverted)]
        seen = {net}
        while queue:
            current, parity = queue.pop()
            for load, pin in self.loads.get(current, []):
                if load == 'port':
                    if pin.startswith('scan_out['):
                        found.append(('out', pin, parity))
                    continue
                cell = self.cell(load)
                if cell is None:
                    if self.masters[load] in self.blocks and pin.startswith('scan_in['):
                        found.append(('block', (load, pin), parity))
                    continue
                if cell.is_scan_flop() and pin == 'SCD':
                    found.append(('flop', load, parity))
                elif cell.is_repeater():
                    output = self.pins[load].get(next(iter(cell.outputs)))
                    if output is not None and output not in seen:
                        seen.add(output)
                        queue.append((output, parity ^ cell.inverts()))
        return found

    def scan_flops(self):
        return [name for name, master in self.masters.items()
                if master in self.cells and self.cells[master].is_scan_flop()]


# Walk one chain from scan_in to scan_out
def trace(level, chain, sub_chains, clock_memo):
    port_net = level.find(f'scan_in[{chain}]')
    if level.driver.get(port_net) != ('port', f'scan_in[{chain}]'):
        raise NetlistError(f'chain {chain}: scan_in[{chain}] is not a port of {level.module.name}')
    flops = []
    blocks = []
    clocks = set()
    visited = set()
    net = port_net
    parity = False
    where = f'scan_in[{chain}]'
    while True:
        found = level.next_link(net, parity)
        if not found:
            raise NetlistError(f'chain {chain} is broken after {where}: its output reaches no scan input or scan_out')
        if len(found) > 1:
            targets = ', '.join(f'{kind} {target}' for kind, target, _ in found[:4])
            raise NetlistError(f'chain {chain} forks after {where} into {targets}')
        kind, target, parity = found[0]
        if kind == 'out':
            if target != f'scan_out[{chain}]':
                raise NetlistError(f'chain {chain} ends on {target} instead of scan_out[{chain}]')
            break
        if kind == 'block':
            instance, pin = target
            index = int(pin[len('scan_in['):-1])
            if PARTITION_CHAINS.get(chain) != (instance, index):
                raise NetlistError(f'chain {chain} enters {instance} chain {index}, '
                                   f'which belongs to another top-level chain')
            inner = sub_chains[index]
            blocks.append((instance, index, inner['length']))
            clocks |= inner['clocks']
            parity ^= inner['inverted']
            net = level.pins[instance].get(f'scan_out[{index}]')
            if net is None:
                raise NetlistError(f'chain {chain}: {instance}.scan_out[{index}] is unconnected')
            where = f'{instance}.scan_out[{index}]'
            continue
        if target in visited:
            raise NetlistError(f'chain {chain} loops back to {target}')
        visited.add(target)
        flops.append(target)
        clocks.add(level.clock_source(level.pins[target].get('CLK'), clock_memo))
        outputs = [(pin, output) for pin, output in level.pins[target].items()
                   if pin in level.cell(target).outputs]
        links = []
        for pin, output in outputs:
            inverse = level.cell(target).outputs[pin] != 'IQ'
            if level.next_link(output, parity ^ inverse):
                links.append((output, parity ^ inverse))
        if len(links) > 1:
            raise NetlistError(f'chain {chain} leaves {target} from both Q and Q_N')
        if not links:
            raise NetlistError(f'chain {chain} is broken after {target}: its output reaches no scan input or scan_out')
        net, parity = links[0]
        where = target
    length = len(flops) + sum(inner for _, _, inner in blocks)
    if length == 0:
        raise NetlistError(f'chain {chain} holds no scan flop')
    return {'length': length, 'flops': flops, 'blocks': blocks, 'clocks': clocks, 'inverted': parity}


def chain_count(level, label):
    widths = level.module.ranges
    if 'scan_in' not in widths or 'scan_out' not in widths:
        raise NetlistError(f'{label}: scan_in or scan_out is not a bus port')
    count = widths['scan_in'][0] - widths['scan_in'][1] + 1
    if widths['scan_out'][0] - widths['scan_out'][1] + 1 != count:
        raise NetlistError(f'{label}: scan_in and scan_out differ in width')
    return count


def chain_line(label, chain, summary):
    parts = [f'{len(summary["flops"])} own']
    parts += [f'{instance} chain {index} {length}' for instance, index, length in summary['blocks']]
    inverted = ', inverting' if summary['inverted'] else ''
    clocks = ' '.join(sorted(summary['clocks']))
    detail = f' ({", ".join(parts)})' if summary['blocks'] else ''
    return f'{label} chain {chain}: {summary["length"]} scan flops{detail}, clock {clocks}{inverted}'


def write_harness(module, chains, path):
    lines = ['// Shift mode harness', '',
             'module scan_harness (', '  input  logic test_clock,',
             f'  input  logic [{chains - 1}:0] scan_in,',
             f'  output logic [{chains - 1}:0] scan_out', ');', '',
             f'  {module.name} dut (']
    connections = []
    for port in module.ports:
        direction = module.direction[port]
        bounds = module.ranges.get(port)
        width = abs(bounds[0] - bounds[1]) + 1 if bounds else 1
        if port in ('scan_in', 'scan_out'):
            value = port
        elif direction == 'output':
            value = ''
        elif port.startswith('clk_'):
            if width != 1:
                raise NetlistError(f'clock port {port} is a bus')
            value = 'test_clock'
        elif port.startswith('rst_'):
            if not port.endswith('_n'):
                raise NetlistError(f'reset port {port} has no active-low name')
            value = f"{width}'b" + '1' * width
        elif port in ('scan_en', 'test_mode'):
            value = "1'b1"
        elif direction == 'input':
            value = f"{width}'b0"
        else:
            raise NetlistError(f'port {port} is {direction}')
        connections.append(f'    .{port}({value})')
    lines.append(',\n'.join(connections))
    lines += ['  );', '', 'endmodule', '']
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines))


def write_parameters(summaries, path):
    lines = ['// Chains found in the netlist', '',
             f'localparam int CHAINS = {len(summaries)};',
             f'localparam int LONGEST = {max(summary["length"] for summary in summaries)};', '',
             'function automatic int chain_length(input int chain);',
             '  case (chain)']
    lines += [f'    {chain}: return {summary["length"]};' for chain, summary in enumerate(summaries)]
    lines += ['    default: return 0;', '  endcase', 'endfunction', '',
              'function automatic bit chain_inverted(input int chain);',
              '  case (chain)']
    lines += [f"    {chain}: return 1'b{int(summary['inverted'])};" for chain, summary in enumerate(summaries)]
    lines += ["    default: return 1'b0;", '  endcase', 'endfunction', '']
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines))


def check_level(label, level, sub_chains, partition_count):
    chains = chain_count(level, label)
    summaries = []
    failures = []
    memo = {}
    for chain in range(chains):
        try:
            summary = trace(level, chain, sub_chains, memo)
        except NetlistError as error:
            print(f'{label} chain {chain}: FAIL, {error}')
            failures.append(chain)
            summaries.append(None)
            continue
        expected = CHAIN_CLOCKS.get(label, {}).get(chain)
        print(chain_line(label, chain, summary))
        if len(summary['clocks']) != 1 or (expected and summary['clocks'] != {expected}):
            print(f'{label} chain {chain}: FAIL, clocked from {", ".join(sorted(summary["clocks"]))}'
                  f'{f" instead of {expected} alone" if expected else ""}')
            failures.append(chain)
        summaries.append(summary)

    # Count scan flops that no chain reaches
    on_chains = set()
    entered = 0
    for summary in summaries:
        if summary:
            on_chains.update(summary['flops'])
            entered += len(summary['blocks'])
    stray = [name for name in level.scan_flops() if name not in on_chains]
    total = len(level.scan_flops())
    print(f'{label}: {total} scan flops in the netlist, {total - len(stray)} on the chains traced')
    if stray and not failures:
        print(f'{label}: FAIL, {len(stray)} scan flops are on no chain (first {stray[0]})')
        failures.append('stray')
    if partition_count and entered != 2 * partition_count and not failures:
        print(f'{label}: FAIL, the chains enter {entered} partition chains of {2 * partition_count}')
        failures.append('partitions')
    return summaries, failures


def read_block(path):
    try:
        name, ports, declarations = read_macro_header(path)
    except (OSError, ValueError) as error:
        raise NetlistError(str(error))
    module = Module(name)
    module.ports = ports
    for port, (direction, bounds) in declarations.items():
        module.direction[port] = direction
        if bounds:
            module.ranges[port] = bounds
    return module


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--level', required=True, choices=['tvr_part', 'tvr_top'])
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--partition-netlist')
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--macro-model', action='append', default=[])
    parser.add_argument('--work', required=True)
    options = parser.parse_args()

    try:
        # Read the library and the netlists
        cells = read_cells(options.liberty)
        print(f'Reading {options.netlist}')
        modules = read_netlist(options.netlist)
        if options.level not in modules:
            raise NetlistError(f'{options.netlist} does not define {options.level}')
        blocks = {}
        for path in options.macro_model:
            block = read_block(path)
            blocks[block.name] = block
        partition = None
        if options.level == 'tvr_top':
            if not options.partition_netlist:
                raise NetlistError('the top needs the partition netlist')
            print(f'Reading {options.partition_netlist}')
            partition_modules = read_netlist(options.partition_netlist)
            if 'tvr_part' not in partition_modules:
                raise NetlistError(f'{options.partition_netlist} does not define tvr_part')
            if 'tvr_part' in modules:
                raise NetlistError(f'{options.netlist} defines tvr_part itself')
            partition = partition_modules['tvr_part']
            blocks['tvr_part'] = partition
        for name, module in modules.items():
            if name != options.level:
                raise NetlistError(f'{options.netlist} defines an extra module {name}')

        # Trace the partition's chains, then the level's own
        failures = []
        sub_chains = {}
        used = set()
        if partition is not None:
            partition_level = Level(partition, cells, blocks)
            sub_summaries, sub_failures = check_level('tvr_part', partition_level, {}, 0)
            failures += [f'tvr_part {failure}' for failure in sub_failures]
            sub_chains = dict(enumerate(sub_summaries))
            used |= set(partition_level.masters.values())
        level = Level(modules[options.level], cells, blocks)
        partitions = sum(1 for master in level.masters.values() if master == 'tvr_part')
        if options.level == 'tvr_top' and partitions != 4:
            raise NetlistError(f'the top holds {partitions} partitions instead of 4')
        if failures:
            raise NetlistError('the partition chains are broken, so the top cannot be traced')
        summaries, level_failures = check_level(options.level, level, sub_chains, partitions)
        failures += level_failures
        used |= set(level.masters.values())
    except (NetlistError, OSError, ValueError) as error:
        print(f'FAIL: {error}')
        return 1
    if failures:
        print(f'FAIL: {len(failures)} chain check{"s" if len(failures) > 1 else ""} failed on the netlist')
        return 1

    # Write the harness, the chain parameters and the cell list
    write_harness(modules[options.level], len(summaries), f'{options.work}/scan_harness.sv')
    write_parameters(summaries, f'{options.work}/scan_chains.svh')
    with open(f'{options.work}/chain_order.txt', 'w') as handle:
        for chain, summary in enumerate(summaries):
            handle.write(''.join(f'{chain} {flop}\n' for flop in summary['flops']))
    with open(f'{options.work}/cells.txt', 'w') as handle:
        handle.write(''.join(f'{name}\n' for name in sorted(used) if name in cells))
    return 0


if __name__ == '__main__':
    sys.exit(main())
