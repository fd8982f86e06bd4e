#!/usr/bin/env python3
"""Functional patch of the top from the resynthesized netlist.

Every register input, macro input and output port of the new netlist is compared with the
released netlist by the function of its fan-in cone over random patterns, with registers, macro
pins and ports as the cone's leaves. Where the function differs, or the register is new, the new
cone is written out as database edits. A net of the new cone whose function and leaves equal those
of a released net that is still in the routed database is taken from there, so only the changed
logic is copied in. The equivalence check of the patched netlist decides whether the patch holds.
"""

import argparse
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(200000)

FUNCTION = re.compile(r'^(.*?)x(p?\d+)f?_ASAP7_75t_(L|R|SL)$')
TRANSPARENT = {'BUF', 'HB1', 'HB2', 'HB3', 'HB4'}
SCAN_ENABLE = 'scan_en'
PATTERNS = 16384
MASK = (1 << PATTERNS) - 1


def leaf_pattern(leaf):
    """random patterns of a leaf, the same in both netlists: half even, a quarter sparse and a
    quarter dense, so that wide decodes also see their rare values"""
    generator = random.Random(hashlib.sha1(leaf.encode()).hexdigest())
    quarter = PATTERNS // 4
    even = generator.getrandbits(2 * quarter)
    sparse = generator.getrandbits(quarter) & generator.getrandbits(quarter) & generator.getrandbits(quarter)
    dense = generator.getrandbits(quarter) | generator.getrandbits(quarter) | generator.getrandbits(quarter)
    return even | (sparse << (2 * quarter)) | (dense << (3 * quarter))


def function_of(master):
    match = FUNCTION.match(master)
    return match.group(1) if match else master


def read_lef_pins(paths):
    """pin directions and bus widths of every macro in the LEF files"""
    directions = defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                elif words[0] == 'PIN' and macro:
                    pin = words[1]
                elif words[0] == 'DIRECTION' and macro and pin:
                    directions[macro][pin] = words[1].rstrip(';')
                elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def read_liberty_functions(paths):
    """output functions of the combinational cells, as Python expressions"""
    functions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = None
        pin = None
        with opener(path, 'rt') as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin and pin not in functions[cell]:
                    expression = match.group(1)
                    expression = re.sub(r'\b([A-Za-z_][A-Za-z0-9_]*)\b', r'v["\1"]', expression)
                    expression = expression.replace('!', '~').replace('*', '&').replace('+', '|')
                    expression = re.sub(r'\b1\b', 'MASK', expression)
                    functions[cell][pin] = compile(expression, f'{cell}/{pin}', 'eval')
    return functions


def identifier(text):
    text = text.strip()
    if text.startswith('\\'):
        return text[1:].strip()
    return text


def split_concat(text):
    text = text.strip()
    if text.startswith('{'):
        return [identifier(part) for part in text[1:-1].split(',')]
    return [identifier(text)]


def read_netlist(path, directions):
    """cells as name -> (master, {pin: net}, {pin: direction}), and the ports"""
    cells = {}
    inputs = []
    outputs = []
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(');') + 2:]
    for match in re.finditer(r'^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([^;\s]+)\s*;', body, re.M):
        kind, _, high, low, name = match.groups()
        bits = [name] if high is None else [f'{name}[{i}]' for i in range(int(low), int(high) + 1)]
        (inputs if kind == 'input' else outputs).extend(bits)
    for match in re.finditer(r'^  (\S+) (\\\S+|\S+)\s+\((.*?)\n  \);', body, re.M | re.S):
        master, name, pins = match.groups()
        if master in ('input', 'output', 'wire'):
            continue
        name = identifier(name)
        connections = {}
        kinds = {}
        pin_directions = directions.get(master)
        if pin_directions is None:
            raise SystemExit(f'no LEF for {master}')
        for pin_match in re.finditer(r'\.(\w+)\((.*?)\)(?=,\s*\n|\s*$)', pins, re.S):
            pin, expression = pin_match.groups()
            nets = split_concat(expression)
            if len(nets) == 1 and pin in pin_directions:
                bits = [(pin, nets[0])]
            else:
                width = len(nets)
                bits = [(f'{pin}[{width - 1 - k}]', net) for k, net in enumerate(nets)]
            for bit, net in bits:
                if bit not in pin_directions:
                    raise SystemExit(f'{master} has no pin {bit}')
                connections[bit] = net
                kinds[bit] = pin_directions[bit]
        cells[name] = (master, connections, kinds)
    return cells, inputs, outputs


def is_leaf_master(master, directions):
    """registers, clock gates and macros end a cone"""
    function = function_of(master)
    return (function.startswith('DFF') or function.startswith('SDF') or function == 'ICG'
            or not FUNCTION.match(master))


class Netlist:
    def __init__(self, path, directions):
        self.cells, self.inputs, self.outputs = read_netlist(path, directions)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, connections, kinds) in self.cells.items():
            for pin, net in connections.items():
                if kinds[pin] == 'OUTPUT':
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.inputs:
            self.driver[port] = (None, port)
        self.leaf = {name: is_leaf_master(master, directions) for name, (master, _, _) in self.cells.items()}
        self.values = {}
        self.supports = {}

    def value(self, net, functions, leaf_value):
        """bit-parallel value of a net over the random patterns"""
        if net in self.values:
            return self.values[net]
        name, pin = self.driver[net]
        if name is None:
            result = leaf_value(f'port {pin}')
            support = frozenset([f'port {pin}'])
        elif self.leaf[name]:
            result = leaf_value(f'pin {name} {pin}')
            support = frozenset([f'pin {name} {pin}'])
        else:
            master, connections, kinds = self.cells[name]
            if master not in functions or pin not in functions[master]:
                raise SystemExit(f'no function for {master} {pin}')
            inputs = {p: n for p, n in connections.items() if kinds[p] != 'OUTPUT'}
            variables = {p: self.value(n, functions, leaf_value) for p, n in inputs.items()}
            result = eval(functions[master][pin], {'MASK': MASK}, {'v': variables}) & MASK
            support = frozenset().union(*[self.supports[n] for n in inputs.values()])
        self.values[net] = result
        self.supports[net] = support
        return result

    def endpoints(self):
        """inputs of registers, clock gates and macros, and output ports"""
        points = {}
        for name, (master, connections, kinds) in self.cells.items():
            if not self.leaf[name]:
                continue
            for pin, net in connections.items():
                if kinds[pin] != 'OUTPUT':
                    points[(name, pin)] = net
        for port in self.outputs:
            points[(None, port)] = port
        return points


def read_def_names(path):
    """component and net names of the routed database"""
    components = set()
    nets = set()
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith('COMPONENTS'):
                section = components
            elif line.startswith('NETS'):
                section = nets
            elif line.startswith('END COMPONENTS') or line.startswith('END NETS'):
                section = None
            elif section is not None and line.startswith('    - '):
                section.add(line.split()[1].replace('\\', ''))
    return components, nets


def tcl_word(text):
    return '{' + text + '}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True, help='netlist of the released layout')
    parser.add_argument('--new', required=True, help='netlist of the new RTL')
    parser.add_argument('--start-def', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    directions = read_lef_pins(args.lef)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    components, db_nets = read_def_names(args.start_def)

    functions = read_liberty_functions(args.liberty)
    leaf_values = {}

    def leaf_value(leaf):
        if leaf not in leaf_values:
            leaf_values[leaf] = leaf_pattern(leaf)
        return leaf_values[leaf]

    def function_key(netlist, net):
        value = netlist.value(net, functions, leaf_value)
        text = value.to_bytes(PATTERNS // 8, 'little') + '|'.join(sorted(netlist.supports[net])).encode()
        return hashlib.sha1(text).hexdigest()

    # old nets by function, those still in the database only
    reusable = {}
    for net in sorted(old.driver):
        if net in db_nets and old.driver[net][0] is not None:
            reusable.setdefault(function_key(old, net), net)

    old_points = old.endpoints()
    new_points = new.endpoints()
    new_cells = [name for name in new.cells if new.leaf[name] and name not in components]
    gone_cells = [name for name in old.cells if old.leaf[name] and name not in new.cells]

    changed = []
    for point, net in sorted(new_points.items(), key=lambda item: (item[0][0] or '', item[0][1])):
        name, pin = point
        if name in new_cells:
            continue
        if point not in old_points or function_key(new, net) != function_key(old, old_points[point]):
            changed.append(point)

    # edits: new registers first, so that their outputs can be named, then the cones
    lines = []
    made = {}
    gates = []
    reused = set()

    def net_reference(net):
        if net in made:
            return made[net]
        name, pin = new.driver[net]
        if name is None:
            reference = f'port {tcl_word(pin)}'
        elif new.leaf[name]:
            reference = f'pin {tcl_word(name)} {pin}'
        elif function_key(new, net) in reusable:
            reference = f'net {tcl_word(reusable[function_key(new, net)])}'
            reused.add(reusable[function_key(new, net)])
        else:
            master, connections, kinds = new.cells[name]
            inputs = [(p, n) for p, n in connections.items() if kinds[p] != 'OUTPUT']
            if function_of(master) in TRANSPARENT and len(inputs) == 1:
                made[net] = net_reference(inputs[0][1])
                return made[net]
            gate = f'eco_{len(gates)}'
            gates.append(gate)
            pins = []
            for p, n in sorted(connections.items()):
                if kinds[p] == 'OUTPUT':
                    made[n] = f'new {tcl_word(gate + "_" + p)}'
            for p, n in sorted(connections.items()):
                if kinds[p] == 'OUTPUT':
                    pins.append(f'{p} {{{made[n]}}}')
                else:
                    pins.append(f'{p} {{{net_reference(n)}}}')
            lines.append(f'eco_gate {gate} {master} {{{" ".join(pins)}}}')
            return made[net]
        made[net] = reference
        return reference

    register_lines = []
    for name in sorted(new_cells):
        master = new.cells[name][0]
        register_lines.append(f'eco_register {tcl_word(name)} {master}')
    connect_lines = []
    for name in sorted(new_cells):
        master, connections, kinds = new.cells[name]
        for pin, net in sorted(connections.items()):
            if kinds[pin] == 'OUTPUT':
                continue
            driver = new.driver.get(net)
            if net == 'clk' or (pin == 'SE' and net == SCAN_ENABLE):
                continue
            connect_lines.append((name, pin, net))
    for name, pin in changed:
        connect_lines.append((name, pin, new_points[(name, pin)]))

    body = []
    for name, pin, net in connect_lines:
        reference = net_reference(net)
        if name is None:
            body.append(f'eco_output {tcl_word(pin)} {{{reference}}}')
        else:
            body.append(f'eco_connect {tcl_word(name)} {pin} {{{reference}}}')

    with open(args.tcl, 'w') as handle:
        handle.write('# generated by flow/trig_top_holdoff/eco_patch.py from the released and the new netlist\n')
        for line in register_lines + lines + body:
            handle.write(line + '\n')
        for name in sorted(gone_cells):
            handle.write(f'eco_remove {tcl_word(name)}\n')

    with open(args.report, 'w') as handle:
        handle.write(f'registers and clock gates added {len(new_cells)}\n')
        handle.write(f'registers and clock gates removed {len(gone_cells)}\n')
        handle.write(f'register and macro inputs changed {len(changed)}\n')
        handle.write(f'gates copied {len(gates)}\n')
        handle.write(f'released nets taken over {len(reused)}\n')
        for name, pin in changed:
            handle.write(f'changed {name or "port"} {pin}\n')
        for name in sorted(new_cells):
            handle.write(f'added {name}\n')
        for name in sorted(gone_cells):
            handle.write(f'removed {name}\n')
    with open(args.report) as handle:
        print(''.join(handle.readlines()[:5]), end='')


if __name__ == '__main__':
    main()
