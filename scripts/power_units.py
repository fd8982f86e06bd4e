#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

USAGE = """\
Power of a level by unit, from the sign-off power table (instances.tsv) and the
level's final netlist.

Registers and clock gates belong to the unit that their hierarchical name gives.
A combinational or buffer cell, hold and repair buffers included, belongs to the
units of the registers, macro pins and output ports that it drives, found by
walking forward through combinational cells to the first sequential cell or
port. When it reaches several units, its power is split equally among them.
Output ports belong to a unit by name (hit and configuration ports of the tile,
trigger and register ports of the top), or else to the registers that feed them.

The clock tree is every buffer, inverter and clock gate between a clock pin and
its port. The scaling logic of the tile has no registers, so a cell that reaches
only the comparator registers and has the filter results or the scale setting,
but no level register, in its fan-in is counted as scaling. At the top, the hit
registers beside the tiles form the band registers, and the time-clear line
counts with issue and holdoff. Tile pins at the top count as configuration
(cfg_*), resets (rst_n) or band registers (hit_*), and band and scan pins,
which come straight from the ports, as port buffers.

The top also shows flow-inserted port buffers (inputN, outputN) and the SRAMs'
Liberty power on lines of their own, adds the tiles at 8 x the tile's power_mw
and each SRAM's configured [power] macro_mw, and fails when the sum differs from
its power_mw by more than 0.01 mW. Fill, tap and decap cells carry no power and
are left out. An unreadable line, a table instance missing from the netlist or
a unit that matches nothing also fails.
"""

FILL = re.compile(r'^(FILLER|FILLERxp5|DECAP|TAPCELL)')
SEQUENTIAL = re.compile(r'^(DFF|SDF|DHL|DLL|ASYNC_DFF|ICG)')
CLOCK_GATE = re.compile(r'^ICG')
STANDARD_CELL = re.compile(r'_ASAP7_75t_(R|L|SL)$')
BUFFER_OR_INVERTER = re.compile(r'^(BUF|INV|HB)')
STANDARD_OUTPUTS = {'Y', 'Q', 'QN', 'CON', 'SN', 'GCLK', 'H', 'L'}
CLOCK_PINS = {'CLK', 'clk'}

MACRO_PINS = {
    'fakeram7_64x256': {
        'outputs': {'rd_out'},
        'inputs': {'addr_in', 'ce_in', 'clk', 'wd_in', 'we_in'},
    },
    'trig_tile': {
        'outputs': {'hit_valid', 'hit_index', 'cfg_rvalid', 'cfg_rdata', 'scan_out'},
        'inputs': {'band_valid', 'band_data', 'cfg_req', 'cfg_write', 'cfg_addr', 'cfg_wdata',
                   'clk', 'rst_n', 'scan_en', 'scan_in'},
    },
}

# units in print order, with the register names that they own
LEVELS = {
    'trig_tile': {
        'ports': [(r'hit_', 'qualifier'), (r'cfg_r', 'configuration')],
        'units': [
            ('scaling', []),
            ('filter', [r'u_filter\.', r'sample_copies\[', r'sample_valid$']),
            ('comparators', [r'u_levels\.']),
            ('qualifier', [r'u_qualifier\.', r'hit_valid_q\[', r'hit_index_q\[']),
            ('configuration', [r'u_config\.']),
        ],
    },
    'trig_top': {
        'ports': [(r'trig_', 'issue and holdoff'), (r'reg_', 'register port')],
        'units': [
            ('band registers', [r'u_qualify\d+\.(low_valid_q|low_index_q|high_edge_q)\[']),
            ('hit qualification', [r'u_qualify\d+\.']),
            ('reconstruction store', [r'u_store\d+\.']),
            ('issue and holdoff', [r'u_refine\d+\.(holdoff_count\[|holdoff_zero$|trig_valid_n$|trig_time_n\['
                                   r'|cycle_count\[|cycle_before\[)',
                                   r'clear_(line|channel|count)\[']),
            ('refinement', [r'u_refine\d+\.']),
            ('configuration', [r'u_config\.']),
            ('register port', [r'u_reg_port\.']),
            ('resets', [r'u_(core|port)_reset\.', r'row_rst_n\[']),
        ],
    },
}

# match order, where a narrower group sits inside a wider one
MATCH_ORDER = ['band registers', 'issue and holdoff']

# tile pins at the top
TILE_PIN_UNITS = [
    (r'cfg_', 'configuration'),
    (r'rst_n$', 'resets'),
    (r'hit_', 'band registers'),
    (r'(band_|scan_)', 'port buffers'),
]

# the scaling logic lies between these registers and the comparators
SCALING_SOURCES = r'u_filter\.phase\[\d+\]\.result\[|u_config\.scale_copies\['
LEVEL_REGISTERS = r'u_config\.level_[ab]_copies\['
CLOCK = 'clock tree'
PORT_BUFFERS = 'port buffers'
SRAMS = 'SRAMs'
SRAM_CELL = 'fakeram7_64x256'
TILES = 'tiles'
PORT_BUFFER_NAME = re.compile(r'^(input|output)\d+$')


class Failure(Exception):
    pass


# netlist reading

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{}:;,.=\#])
  | (?P<bad>.)
""", re.S | re.X)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = Path(path).read_text()
        self.tokens = []
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind in ('space', 'comment'):
                continue
            if kind == 'bad':
                self.position = len(self.tokens)
                self.tokens.append((kind, match.group(), match.start()))
                self.fail(f'cannot read {match.group()!r}')
            self.tokens.append((kind, match.group(), match.start()))
        self.position = 0
        self.buses = {}
        self.instances = {}
        self.inputs = []
        self.outputs = []
        self.parse()
        del self.tokens, self.text

    def fail(self, message):
        if not self.tokens:
            raise Failure(f'{self.path}: empty netlist')
        start = self.tokens[min(self.position, len(self.tokens) - 1)][2]
        line = self.text.count('\n', 0, start) + 1
        raise Failure(f'{self.path}:{line}: {message}')

    def peek(self):
        if self.position < len(self.tokens):
            return self.tokens[self.position][1]
        return None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            self.fail('unexpected end of file')
        kind, value, _ = self.tokens[self.position]
        if expected is not None and value != expected:
            self.fail(f'expected {expected!r}, found {value!r}')
        self.position += 1
        return kind, value

    def identifier(self):
        kind, value = self.take()
        if kind == 'name':
            return value
        if kind == 'escaped':
            return value[1:]
        self.position -= 1
        self.fail(f'expected a name, found {value!r}')

    def integer(self):
        kind, value = self.take()
        if kind != 'number' or "'" in value:
            self.position -= 1
            self.fail(f'expected an integer, found {value!r}')
        return int(value)

    def parse(self):
        self.take('module')
        self.module = self.identifier()
        self.take('(')
        while self.peek() != ')':
            self.identifier()
            if self.peek() == ',':
                self.take(',')
        self.take(')')
        self.take(';')
        while self.peek() != 'endmodule':
            word = self.peek()
            if word in ('input', 'output', 'wire'):
                self.declaration()
            elif word in ('assign', 'inout', 'module', None):
                self.fail(f'{word or "end of file"} is not handled here')
            else:
                self.instance()
        self.take('endmodule')
        if self.position != len(self.tokens):
            self.fail('text after endmodule')

    def declaration(self):
        _, word = self.take()
        width = None
        if self.peek() == '[':
            self.take('[')
            msb = self.integer()
            self.take(':')
            lsb = self.integer()
            self.take(']')
            width = (msb, lsb)
        while True:
            name = self.identifier()
            if width:
                self.buses[name] = width
            bits = bus_bits(name, width)
            if word == 'input':
                self.inputs.extend(bits)
            elif word == 'output':
                self.outputs.extend(bits)
            if self.peek() != ',':
                break
            self.take(',')
        self.take(';')

    def expression(self):
        word = self.peek()
        if word == ')':
            return []
        if word == '{':
            self.take('{')
            bits = self.expression()
            while self.peek() == ',':
                self.take(',')
                bits.extend(self.expression())
            self.take('}')
            return bits
        kind, value, _ = self.tokens[self.position]
        if kind == 'number':
            if "'" not in value:
                self.fail(f'bare number {value!r} in a connection')
            self.take()
            size = value.split("'")[0]
            return [None] * (int(size) if size else 1)
        name = self.identifier()
        if self.peek() != '[':
            return bus_bits(name, self.buses.get(name))
        self.take('[')
        msb = self.integer()
        if self.peek() == ':':
            self.take(':')
            lsb = self.integer()
            self.take(']')
            return bus_bits(name, (msb, lsb))
        self.take(']')
        return [f'{name}[{msb}]']

    def instance(self):
        cell = self.identifier()
        if self.peek() == '#':
            self.fail('parameters on an instance are not handled')
        name = self.identifier()
        if name in self.instances:
            self.fail(f'instance {name} appears twice')
        pins = {}
        self.take('(')
        while self.peek() != ')':
            self.take('.')
            pin = self.identifier()
            self.take('(')
            pins[pin] = self.expression()
            self.take(')')
            if self.peek() == ',':
                self.take(',')
        self.take(')')
        self.take(';')
        self.instances[name] = (cell, pins)


def bus_bits(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f'{name}[{bit}]' for bit in range(msb, lsb + step, step)]


# connectivity

class Design:
    def __init__(self, netlist):
        self.netlist = netlist
        self.cells = {}
        self.driver = {port: (None, port) for port in netlist.inputs}
        self.loads = defaultdict(list)
        self.input_nets = defaultdict(list)
        self.output_nets = defaultdict(list)
        for port in netlist.outputs:
            self.loads[port].append((None, port))
        for name, (cell, pins) in netlist.instances.items():
            self.cells[name] = cell
            for pin, nets in pins.items():
                output = self.is_output(name, cell, pin)
                for net in nets:
                    if net is None:
                        continue
                    if not output:
                        self.loads[net].append((name, pin))
                        self.input_nets[name].append((pin, net))
                        continue
                    if net in self.driver:
                        raise Failure(f'net {net} has two drivers, {self.driver[net][0] or "a port"} and {name}')
                    self.driver[net] = (name, pin)
                    self.output_nets[name].append((pin, net))

    @staticmethod
    def is_output(name, cell, pin):
        if cell in MACRO_PINS:
            base = re.sub(r'\d+$', '', pin) if cell.startswith('fakeram') else pin
            if base in MACRO_PINS[cell]['outputs']:
                return True
            if base in MACRO_PINS[cell]['inputs']:
                return False
            raise Failure(f'pin {pin} of macro {name} ({cell}) is not known')
        if not STANDARD_CELL.search(cell):
            raise Failure(f'cell {cell} of {name} is neither a standard cell nor a known macro')
        return pin in STANDARD_OUTPUTS

    def is_sequential(self, name):
        cell = self.cells[name]
        return cell in MACRO_PINS or bool(SEQUENTIAL.match(cell))


def register_base(name):
    return name.split('$')[0]


def build_matcher(level):
    units = LEVELS[level]['units']
    order = [unit for unit in MATCH_ORDER if unit in dict(units)]
    order += [unit for unit, _ in units if unit not in order]
    patterns = dict(units)
    compiled = [(unit, [re.compile(pattern) for pattern in patterns[unit]]) for unit in order]

    def match(name):
        base = register_base(name)
        for unit, expressions in compiled:
            if any(expression.match(base) for expression in expressions):
                return unit
        return None

    return match


def clock_tree(design):
    tree = set()
    pending = []
    for name, cell in design.cells.items():
        if CLOCK_GATE.match(cell):
            tree.add(name)
        if design.is_sequential(name):
            pending.extend(net for pin, net in design.input_nets[name] if pin in CLOCK_PINS)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        source, _ = design.driver.get(net, (None, None))
        if source is None:
            continue
        cell = design.cells[source]
        if not (BUFFER_OR_INVERTER.match(cell) or CLOCK_GATE.match(cell)):
            continue
        tree.add(source)
        pending.extend(net for pin, net in design.input_nets[source] if pin in {'A', 'CLK'})
    return tree


def attribute(design, level):
    match = build_matcher(level)
    clock = clock_tree(design)
    sequential = {name for name in design.cells if design.is_sequential(name)}

    def endpoint_unit(name, pin):
        cell = design.cells[name]
        if cell == 'trig_tile':
            for pattern, unit in TILE_PIN_UNITS:
                if re.match(pattern, pin):
                    return unit
            raise Failure(f'tile pin {name}/{pin} has no unit')
        unit = match(name)
        if unit is None:
            raise Failure(f'register {name} ({cell}) matches no unit')
        return unit

    # output ports
    port_units = {}
    for port in design.netlist.outputs:
        named = [unit for pattern, unit in LEVELS[level]['ports'] if re.match(pattern, port)]
        if named:
            port_units[port] = frozenset(named[:1])
            continue
        found = set()
        pending = [port]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            source, pin = design.driver.get(net, (None, None))
            if source is None:
                continue
            if source in sequential:
                found.add(endpoint_unit(source, pin))
                continue
            pending.extend(net for _, net in design.input_nets[source])
        if not found:
            raise Failure(f'output port {port} is fed by no register')
        port_units[port] = frozenset(found)

    # forward walk, kept off the call stack because the cones run deep
    reach = {}
    for start in design.cells:
        if start in reach or start in sequential or start in clock:
            continue
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in reach:
                continue
            loads = [load for _, net in design.output_nets[name] for load in design.loads.get(net, [])]
            if not expanded:
                stack.append((name, True))
                stack.extend((load, False) for load, _ in loads
                             if load is not None and load not in sequential and load not in clock
                             and load not in reach)
                continue
            units = set()
            for load, pin in loads:
                if load is None:
                    units |= port_units[pin]
                elif load in sequential:
                    units.add(endpoint_unit(load, pin))
                elif load in clock:
                    units.add(CLOCK)
                elif load in reach:
                    units |= reach[load]
                else:
                    raise Failure(f'combinational loop through {name} and {load}')
            reach[name] = frozenset(units)
    return match, clock, sequential, reach


def fan_out(design, sequential, clock, pattern):
    expression = re.compile(pattern)
    pending = [net for name in sequential if expression.match(register_base(name))
               for _, net in design.output_nets[name]]
    if not pending:
        raise Failure(f'no registers match {pattern} for the scaling rule')
    seen = set()
    while pending:
        net = pending.pop()
        for load, _ in design.loads.get(net, []):
            if load is None or load in seen or load in sequential or load in clock:
                continue
            seen.add(load)
            pending.extend(net for _, net in design.output_nets[load])
    return seen


def read_instances(path):
    header = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']
    try:
        lines = Path(path).read_text().split('\n')
    except OSError as error:
        raise Failure(f'cannot read {path}: {error}')
    if lines[0].split('\t') != header:
        raise Failure(f'{path}:1: the header is not {" ".join(header)}')
    if lines[-1] == '':
        lines.pop()
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split('\t')
        if len(fields) != len(header):
            raise Failure(f'{path}:{number}: {len(fields)} fields instead of {len(header)}')
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            raise Failure(f'{path}:{number}: a power is not a number')
        rows.append((fields[0], fields[1], values))
    if not rows:
        raise Failure(f'{path}: no instances')
    return rows


def read_figures(path):
    try:
        return json.loads(Path(path).read_text())['figures']
    except (OSError, ValueError, KeyError) as error:
        raise Failure(f'cannot read the figures of {path}: {error}')


def configured_macro_power(limits, cell):
    if not limits:
        raise Failure(f'the power of {cell} needs [power] macro_mw from the limits (--limits)')
    try:
        with open(limits, 'rb') as file:
            return float(tomllib.load(file)['power']['macro_mw'][cell])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Failure(f'no [power] macro_mw.{cell} in {limits}: {error}')


def breakdown(rows, design, level):
    match, clock, sequential, reach = attribute(design, level)
    scaling = set()
    if level == 'trig_tile':
        scaling = (fan_out(design, sequential, clock, SCALING_SOURCES)
                   - fan_out(design, sequential, clock, LEVEL_REGISTERS))

    names = [unit for unit, _ in LEVELS[level]['units']] + [CLOCK]
    if level == 'trig_top':
        names += [PORT_BUFFERS, SRAMS]
    sums = {name: [0.0] * 6 for name in names}
    listed = set()
    left_out = 0
    for instance, cell, values in rows:
        if FILL.match(cell):
            if any(values):
                raise Failure(f'fill cell {instance} carries power')
            left_out += 1
            continue
        if instance not in design.cells:
            raise Failure(f'{instance} ({cell}) of the power table is not in the netlist')
        if design.cells[instance] != cell:
            raise Failure(f'{instance} is {cell} in the power table but {design.cells[instance]} in the netlist')
        if instance in listed:
            raise Failure(f'{instance} appears twice in the power table')
        listed.add(instance)

        flop = False
        if cell == 'trig_tile':
            if any(values):
                raise Failure(f'tile {instance} carries power of its own in the table')
            continue
        if cell in MACRO_PINS:
            units = [SRAMS]
        elif instance in clock:
            units = [CLOCK]
        elif level == 'trig_top' and PORT_BUFFER_NAME.match(instance) and BUFFER_OR_INVERTER.match(cell):
            units = [PORT_BUFFERS]
        elif instance in sequential:
            units = [match(instance)]
            if units[0] is None:
                raise Failure(f'register {instance} matches no unit')
            flop = True
        else:
            units = sorted(reach[instance])
            if not units:
                raise Failure(f'{instance} ({cell}) drives no register or port')
            if units == ['comparators'] and instance in scaling:
                units = ['scaling']

        share = 1.0 / len(units)
        for unit in units:
            if unit not in sums:
                raise Failure(f'{instance} reaches {unit}, which is no unit of {level}')
            line = sums[unit]
            for index, value in enumerate(values):
                line[index] += value * 1e3 * share
            line[4] += share
            line[5] += flop

    missing = [name for name, cell in design.cells.items() if name not in listed and not FILL.match(cell)]
    if missing:
        raise Failure(f'{len(missing)} netlist instances are not in the power table, {missing[0]} first')
    empty = [name for name in names if sums[name][4] == 0]
    if empty:
        raise Failure(f'no cell falls in {", ".join(empty)}')
    return [(name, *sums[name]) for name in names], left_out


class Table:
    COLUMNS = f'{"unit":<26}{"cells":>8}{"flops":>7}{"internal":>10}{"switching":>11}{"leakage":>9}{"total":>10}{"share":>8}'

    def __init__(self, total):
        self.total = total

    def rule(self):
        print('-' * len(self.COLUMNS))

    def row(self, name, internal, switching, leakage, total, cells=None, flops=None):
        counts = ['' if value is None else f'{value:.0f}' for value in (cells, flops)]
        powers = ['' if value is None else f'{value:.3f}' for value in (internal, switching, leakage, total)]
        print(f'{name:<26}{counts[0]:>8}{counts[1]:>7}{powers[0]:>10}{powers[1]:>11}{powers[2]:>9}'
              f'{powers[3]:>10}{100 * total / self.total:>7.1f}%')


def run(args):
    rows = read_instances(args.instances)
    netlist = Netlist(args.netlist)
    level = netlist.module
    if level not in LEVELS:
        raise Failure(f'{args.netlist} holds {level}, which has no list of units')
    design = Design(netlist)
    lines, left_out = breakdown(rows, design, level)
    figures = read_figures(args.report or Path(args.instances).resolve().parent.parent / 'report.json')

    own = [sum(line[index] for line in lines) for index in range(1, 7)]
    listed = [sum(values[index] for _, _, values in rows) * 1e3 for index in range(4)]
    if any(abs(own[index] - listed[index]) > 1e-6 for index in range(4)):
        raise Failure('the units do not add up to the power table')

    # tiles and configured SRAM power
    extra = []
    if level == 'trig_top':
        if not args.tile_report:
            raise Failure('the top needs the tile run (--tile-report) to reach power_mw')
        tile = read_figures(args.tile_report)
        tiles = sum(1 for cell in design.cells.values() if cell == 'trig_tile')
        srams = sum(1 for cell in design.cells.values() if cell == SRAM_CELL)
        sram_mw = configured_macro_power(args.limits, SRAM_CELL)
        extra.append((f'{TILES} ({tiles} x {tile["power_mw"]:.3f})',
                      *(tiles * tile[figure] for figure in
                        ('internal_power_mw', 'switching_power_mw', 'leakage_power_mw', 'power_mw')),
                      tiles))
        extra.append((f'SRAM macro_mw ({srams} x {sram_mw:g})', None, None, None, srams * sram_mw))
    total = own[3] + sum(line[4] for line in extra)

    table = Table(total)
    print(f'power of {level} by unit in mW, {args.instances}')
    print()
    print(Table.COLUMNS)
    table.rule()
    for name, internal, switching, leakage, power, cells, flops in lines:
        table.row(name, internal, switching, leakage, power, cells, flops)
    table.rule()
    table.row('instances total', *own)
    if extra:
        for line in extra:
            table.row(*line)
        table.rule()
        table.row('total', None, None, None, total)
    print()

    leakage = own[2] + sum(line[3] or 0.0 for line in extra)
    print(f'leakage: {leakage:.3f} mW, {100 * leakage / total:.2f} % of the total'
          + (' (macro_mw is not split)' if extra else ''))
    print(f'fill, tap and decap cells left out: {left_out}')
    print(f'power_mw of the run: {figures["power_mw"]:.3f} mW, sum of the units: {total:.3f} mW')
    if abs(total - figures['power_mw']) > 0.01:
        raise Failure(f'the units add up to {total:.3f} mW but the run gives power_mw {figures["power_mw"]:.3f} mW')


def main():
    parser = argparse.ArgumentParser(description=USAGE, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('instances', help='power/instances.tsv of a sign-off run')
    parser.add_argument('netlist', help='final Verilog netlist of the same layout')
    parser.add_argument('--report', help='report.json of the run (default: the one above the power folder)')
    parser.add_argument('--tile-report', help='report.json of the tile run, for the top')
    parser.add_argument('--limits', help='sign-off limits with [power] macro_mw, for the top')
    args = parser.parse_args()
    try:
        run(args)
    except Failure as failure:
        sys.stdout.flush()
        print(f'FAIL power-units: {failure}', file=sys.stderr)
        sys.exit(1)


if __name__ == '__main__':
    main()
