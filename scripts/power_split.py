#!/usr/bin/env python3
"""Power split of sign-off runs."""

import argparse
import collections
import csv
import json
import math
import os
import re
import sys

VT = re.compile(r'_ASAP7_75t_(SL|L|R)$')
NAMES = {'SL': 'SLVT', 'L': 'LVT', 'R': 'RVT'}
COLUMNS = ('instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w')

REGISTER = re.compile(r'(DFF|SDF|ASYNC)')
GATE = re.compile(r'ICG')
BUFFER = re.compile(r'(BUF|INV|CKINV|HB\d)')
PHYSICAL = re.compile(r'(FILLER|DECAP|TAPCELL)')
SRAM = re.compile(r'fakeram')
CLOCK_NAME = re.compile(r'(clkbuf|clkinv)')
RTL_GATE = re.compile(r'(^|\.)\w+_gate\.u_icg$')
KINDS = ('registers', 'clock gates', 'clock tree', 'other logic', 'SRAMs')

TOKEN = re.compile(r"(?P<space>\s+|//[^\n]*|/\*.*?\*/)"
                   r"|(?P<word>\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#])"
                   r"|(?P<bad>.)", re.S)
DECLARATIONS = {'input', 'output', 'inout', 'wire', 'tri', 'supply0', 'supply1'}
ACTIVITY = re.compile(r'set\s+"?::so::activity\((.+)\)"?\s+\{\s*(\S+)\s+(\S+)\s*\}\s*$')

USAGE = '''
Without --run, the Vt split of each table is printed, as in:
  scripts/power_split.py build/signoff/emory_ide_1ghz/power/instances.tsv

With --run, one or two sign-off folders are compared side by side. Each
folder must contain power/instances.tsv, report.json and
activity/activity.tcl. The netlist of a run is the matching --netlist, taken
in order, or else the folder's own layout/final.v. For example:
  scripts/power_split.py --run build/signoff/emory_ide_1ghz --netlist build/1ghz/flow/final.v \\
      --run build/signoff/emory_ide --netlist build/signoff/emory_ide/layout/final.v --csv kinds.csv

The report gives the power by kind, the clock gates and gated register bits
by unit, and the closed share of the largest gates (--top) on the workload.
The netlist must hold the same cells as the table, so a layout rebuilt after
the sign-off run is refused. The script exits with 1 when an input is
missing, incomplete or does not parse, or when a gate's ENA has no activity.
'''


def fail(message):
    sys.exit(f'power_split: FAIL: {message}')


def say(text=''):
    print(f'power_split: {text}', flush=True)


def clean(name):
    return name.replace('\\', '')


def open_input(path):
    try:
        return open(path)
    except OSError as error:
        fail(f'cannot read {path} ({error.strerror})')


def read_table(path):
    with open_input(path) as handle:
        reader = csv.reader(handle, delimiter='\t')
        header = next(reader, None)
        if not header:
            fail(f'{path} is empty')
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            fail(f'{path} lacks the columns {", ".join(missing)}')
        index = [header.index(column) for column in COLUMNS]
        rows = []
        for number, fields in enumerate(reader, 2):
            try:
                if len(fields) != len(header) or not fields[index[0]] or not fields[index[1]]:
                    raise ValueError
                values = [float(fields[position]) for position in index[2:]]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
            except ValueError:
                text = ' '.join(fields)[:100]
                fail(f'{path} line {number} does not parse ({text})')
            rows.append((clean(fields[index[0]]), fields[index[1]], *values))
    if not rows:
        fail(f'{path} has no rows')
    return rows


def vt_split(path):
    sums = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    clock = 0.0
    for instance, cell, internal, switching, leakage, total in read_table(path):
        match = VT.search(cell)
        kind = NAMES[match.group(1)] if match else ('SRAM' if SRAM.match(cell) else 'other')
        entry = sums[kind]
        entry[0] += internal
        entry[1] += switching
        entry[2] += leakage
        entry[3] += 1
        if instance.startswith('clkbuf') or GATE.match(cell):
            clock += total
    say(path)
    say('  kind   insts  internal mW  switching mW  leakage mW  total mW')
    overall = [0.0, 0.0, 0.0, 0]
    for kind in ('LVT', 'RVT', 'SLVT', 'SRAM', 'other'):
        if kind not in sums:
            continue
        internal, switching, leakage, count = sums[kind]
        overall = [a + b for a, b in zip(overall, sums[kind])]
        say(f'  {kind:<6} {count:6d} {1e3 * internal:12.3f} {1e3 * switching:13.3f} '
            f'{1e3 * leakage:11.3f} {1e3 * (internal + switching + leakage):9.3f}')
    internal, switching, leakage, count = overall
    say(f'  {"all":<6} {count:6d} {1e3 * internal:12.3f} {1e3 * switching:13.3f} '
        f'{1e3 * leakage:11.3f} {1e3 * (internal + switching + leakage):9.3f}')
    say(f'  clock tree (clock buffers and clock gates, in the rows above): {1e3 * clock:.3f} mW')


class Tokens:
    def __init__(self, path):
        with open_input(path) as handle:
            self.text = handle.read()
        self.path = path
        self.matches = TOKEN.finditer(self.text)
        self.advance()

    def advance(self):
        for match in self.matches:
            if match.lastgroup == 'space':
                continue
            if match.lastgroup == 'bad':
                self.stop(match.start(), f'unexpected {match.group()!r}')
            self.word, self.position = match.group(), match.start()
            return
        self.word, self.position = None, len(self.text)

    def take(self):
        word = self.word
        if word is None:
            self.stop(self.position, 'unexpected end of file')
        self.advance()
        return word

    def expect(self, word):
        if self.word != word:
            self.stop(self.position, f'{word!r} expected, found {self.word!r}')
        self.advance()

    def stop(self, position, what):
        line = self.text.count('\n', 0, position) + 1
        fail(f'{self.path} line {line} does not parse ({what})')


def read_nets(tokens):
    if tokens.word == '{':
        tokens.advance()
        nets = []
        while tokens.word != '}':
            nets += read_nets(tokens)
            if tokens.word == ',':
                tokens.advance()
        tokens.advance()
        return nets
    if tokens.word is None or not re.match(r'[\\\w]', tokens.word):
        tokens.stop(tokens.position, f'a net expected, found {tokens.word!r}')
    if tokens.word[0].isdigit():
        tokens.advance()
        return []
    name = clean(tokens.take())
    if tokens.word == '[':
        tokens.advance()
        bit = tokens.take()
        if not bit.isdigit():
            tokens.stop(tokens.position, 'only single bits can be selected')
        tokens.expect(']')
        name += f'[{bit}]'
    return [name]


def read_netlist(path):
    tokens = Tokens(path)
    instances = {}
    ports = set()
    aliases = []
    modules = 0
    while tokens.word is not None:
        start = tokens.position
        word = tokens.take()

        # skip headers and declarations
        if word == 'module':
            modules += 1
            if modules > 1:
                tokens.stop(start, 'a second module, the netlist must be flat')
            while tokens.take() != ';':
                pass
        elif word == 'endmodule':
            pass
        elif word in DECLARATIONS:
            names = []
            while tokens.word != ';':
                names.append(tokens.take())
            tokens.advance()
            if word in ('input', 'output', 'inout'):
                ports.update(clean(name) for name in names if name[0] not in '[]:,' and not name[0].isdigit())

        # merge nets joined by assign
        elif word == 'assign':
            left = read_nets(tokens)
            tokens.expect('=')
            right = read_nets(tokens)
            tokens.expect(';')
            if len(left) != len(right):
                tokens.stop(start, 'assign of unequal widths')
            aliases += zip(left, right)

        # read one cell instance
        else:
            cell = word
            if tokens.word == '#':
                tokens.stop(tokens.position, 'parameters on a cell')
            name = clean(tokens.take())
            tokens.expect('(')
            pins = {}
            while tokens.word != ')':
                if tokens.word != '.':
                    tokens.stop(tokens.position, 'connections must be by name')
                tokens.advance()
                pin = tokens.take()
                if pin in pins:
                    tokens.stop(tokens.position, f'pin {pin} of {name} is connected twice')
                tokens.expect('(')
                pins[pin] = read_nets(tokens) if tokens.word != ')' else []
                tokens.expect(')')
                if tokens.word == ',':
                    tokens.advance()
            tokens.advance()
            tokens.expect(';')
            if name in instances:
                tokens.stop(start, f'{name} is placed twice')
            instances[name] = (cell, pins)
    if modules != 1:
        fail(f'{path} holds no module')

    # fold assigned nets onto one name
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    # keep the port name where a port is assigned
    for left, right in aliases:
        left, right = root(left), root(right)
        if left != right:
            if is_port(right, ports):
                left, right = right, left
            parent[right] = left

    pins_on = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            nets[:] = [root(net) for net in nets]
            for net in nets:
                pins_on[net].append((name, pin))
    return instances, pins_on, ports


def is_port(net, ports):
    return net in ports or net.split('[')[0] in ports


def clock_tree(instances, pins_on, ports):
    def is_clock_pin(name, pin):
        cell = instances[name][0]
        return pin == 'CLK' and (REGISTER.match(cell) or GATE.match(cell)) or pin == 'clk' and SRAM.match(cell)

    by_name = {name for name in instances if CLOCK_NAME.match(name)}
    tree = {name for name, (cell, pins) in instances.items()
            if BUFFER.match(cell) and len(pins.get('Y', [])) == 1}

    # drop buffers with any load other than a clock pin or a tree buffer
    changed = True
    while changed:
        changed = False
        for name in list(tree):
            net = instances[name][1]['Y'][0]
            loads = [(other, pin) for other, pin in pins_on[net] if (other, pin) != (name, 'Y')]
            if not loads or is_port(net, ports) or not all(
                    is_clock_pin(other, pin) or pin == 'A' and other in tree for other, pin in loads):
                tree.discard(name)
                changed = True
    return by_name, tree - by_name


def gated_registers(instances, pins_on, gate):
    registers = []
    pending = list(instances[gate][1].get('GCLK', []))
    seen = set(pending)
    while pending:
        net = pending.pop()
        for name, pin in pins_on[net]:
            cell, pins = instances[name]
            if pin == 'CLK' and REGISTER.match(cell):
                registers.append(name)
            elif pin == 'A' and BUFFER.match(cell):
                for output in pins.get('Y', []):
                    if output not in seen:
                        seen.add(output)
                        pending.append(output)
    return registers


def read_activity(path):
    activity = {}
    with open_input(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.lstrip().startswith('set') or '::so::activity(' not in line:
                continue
            match = ACTIVITY.match(line.strip())
            try:
                density, duty = float(match.group(2)), float(match.group(3))
                if density < 0 or not 0 <= duty <= 1:
                    raise ValueError
            except (AttributeError, ValueError):
                fail(f'{path} line {number} does not parse ({line.strip()[:100]})')
            name = clean(re.sub(r'\\(.)', r'\1', match.group(1))).replace('/', '.')
            activity[name] = (density, duty)
    if not activity:
        fail(f'{path} holds no activity')
    return activity


def unit_of(name):
    return name.split('.')[0] if '.' in name else 'top level'


def gate_unit(name, bits):
    # A gate that synthesis inserted sits at the top level: it counts in the
    # unit that holds most of its registers.
    if '.' in name or not bits:
        return unit_of(name)
    return collections.Counter(unit_of(bit) for bit in bits).most_common(1)[0][0]


def read_run(folder, netlist):
    run = {'folder': folder, 'netlist': netlist}
    table_path = os.path.join(folder, 'power', 'instances.tsv')
    report_path = os.path.join(folder, 'report.json')
    activity_path = os.path.join(folder, 'activity', 'activity.tcl')

    # read sign-off figures
    with open_input(report_path) as handle:
        try:
            report = json.load(handle)
            figures = report['figures']
        except (ValueError, KeyError, TypeError):
            fail(f'{report_path} is not a sign-off report')
    run['name'] = report.get('name') or os.path.basename(folder.rstrip('/'))
    for key in ('power_mw', 'macro_power_mw', 'clock_power_mw', 'sequential_power_mw', 'combinational_power_mw'):
        if not isinstance(figures.get(key), (int, float)):
            fail(f'{report_path} has no figure {key}')
    run['figures'] = figures

    say(f'{run["name"]}: reading {table_path}')
    rows = read_table(table_path)
    say(f'{run["name"]}: reading {netlist}')
    instances, pins_on, ports = read_netlist(netlist)

    # check that the netlist is the one the table was computed on
    # Fillers, decaps and taps are left out because sign-off's own netlist omits them.
    placed = {name: cell for name, cell, *_ in rows if not PHYSICAL.match(cell)}
    logical = {name: cell for name, (cell, pins) in instances.items() if not PHYSICAL.match(cell)}
    differ = sorted(name for name in placed.keys() | logical.keys() if placed.get(name) != logical.get(name))
    if differ:
        examples = ', '.join(f'{name} ({placed.get(name, "none")} in the table, '
                             f'{logical.get(name, "none")} in the netlist)' for name in differ[:3])
        fail(f'{netlist} does not match {table_path}: {len(differ)} instances differ, for example {examples}')

    # sum power by kind
    by_name, by_net = clock_tree(instances, pins_on, ports)
    run['clock_rule'] = (len(by_name), len(by_net))
    kinds = {kind: [0, 0.0, 0.0, 0.0] for kind in KINDS}
    for name, cell, internal, switching, leakage, total in rows:
        if REGISTER.match(cell):
            kind = 'registers'
        elif GATE.match(cell):
            kind = 'clock gates'
        elif SRAM.match(cell):
            kind = 'SRAMs'
        elif name in by_name or name in by_net:
            kind = 'clock tree'
        else:
            kind = 'other logic'
        entry = kinds[kind]
        entry[0] += 1
        entry[1] += 1e3 * internal
        entry[2] += 1e3 * switching
        entry[3] += 1e3 * leakage
    run['kinds'] = kinds

    # trace each gate to its registers
    registers = collections.Counter(unit_of(name) for name, (cell, pins) in instances.items() if REGISTER.match(cell))
    gates = []
    for name, (cell, pins) in instances.items():
        if GATE.match(cell):
            if len(pins.get('GCLK', [])) != 1 or len(pins.get('ENA', [])) != 1:
                fail(f'{netlist}: clock gate {name} lacks a GCLK or ENA connection')
            bits = gated_registers(instances, pins_on, name)
            gates.append({'name': name, 'rtl': bool(RTL_GATE.search(name)), 'bits': bits,
                          'unit': gate_unit(name, bits)})
    run['registers'] = registers
    run['gates'] = sorted(gates, key=lambda gate: (-len(gate['bits']), gate['name']))

    # look up each gate's enable activity
    say(f'{run["name"]}: reading {activity_path}')
    activity = read_activity(activity_path)
    for gate in gates:
        name = gate['name']
        if f'{name}.ENA' not in activity:
            fail(f'{activity_path} has no activity for {name}.ENA')
        gate['ena'] = activity[f'{name}.ENA'][1]
        gate['se'] = activity.get(f'{name}.SE')
        clock = activity.get(f'{name}.CLK')
        gated = activity.get(f'{name}.GCLK')
        gate['by_gclk'] = 1 - gated[1] / clock[1] if clock and gated and clock[1] > 0 else None
    return run


def print_kinds(runs):
    say()
    say('power by kind in mW (dynamic is internal plus switching)')
    say(f'  {"":<12}' + ''.join(f'  {run["name"]:>33}' for run in runs))
    say(f'  {"kind":<12}' + '  insts  dynamic  leakage    total' * len(runs))
    for kind in KINDS + ('all',):
        line = f'  {kind:<12}'
        for run in runs:
            rows = run['kinds'].values() if kind == 'all' else [run['kinds'][kind]]
            count = sum(row[0] for row in rows)
            dynamic = sum(row[1] + row[2] for row in rows)
            leakage = sum(row[3] for row in rows)
            line += f'  {count:6d} {dynamic:8.3f} {leakage:8.3f} {dynamic + leakage:8.3f}'
        say(line)
    for run in runs:
        by_name, by_net = run['clock_rule']
        figures = run['figures']
        sram = sum(run['kinds']['SRAMs'][1:])
        cells = sum(sum(row[1:]) for row in run['kinds'].values())
        added = figures['macro_power_mw'] - sram
        say(f'{run["name"]}: clock tree is the {by_name} cells named clkbuf* or clkinv* and {by_net} more '
            f'buffers or inverters whose output drives clock pins only (register and gate CLK, SRAM clk)')
        say(f'{run["name"]}: SRAMs in the table {sram:.3f} mW, report.json macro_power_mw {figures["macro_power_mw"]:.3f} mW '
            f'(the table\'s own plus {added:.3f} mW of sign-off\'s SRAM estimates)')
        say(f'{run["name"]}: table total {cells:.3f} mW, report.json power_mw {figures["power_mw"]:.3f} mW '
            f'(difference {figures["power_mw"] - cells:.3f} mW)')
        say(f'{run["name"]}: report.json clock_power_mw {figures["clock_power_mw"]:.3f}, '
            f'sequential_power_mw {figures["sequential_power_mw"]:.3f}, '
            f'combinational_power_mw {figures["combinational_power_mw"]:.3f} mW (sign-off\'s own split)')


def write_csv(runs, path):
    with open(path, 'w', newline='') as handle:
        writer = csv.writer(handle)
        writer.writerow(['run', 'kind', 'instances', 'internal_mw', 'switching_mw', 'leakage_mw', 'total_mw'])
        for run in runs:
            for kind in KINDS:
                count, internal, switching, leakage = run['kinds'][kind]
                writer.writerow([run['name'], kind, count, f'{internal:.6f}', f'{switching:.6f}',
                                 f'{leakage:.6f}', f'{internal + switching + leakage:.6f}'])
    say(f'wrote {path}')


def print_units(runs):
    say()
    say('clock gates and gated register bits by unit (RTL gates end in _gate.u_icg, the rest were inserted)')
    say(f'  {"":<16}' + ''.join(f'  {run["name"]:>49}' for run in runs))
    say(f'  {"unit":<16}' + '   regs  RTL gates  RTL bits  ins. gates  ins. bits' * len(runs))
    units = set()
    for run in runs:
        units |= set(run['registers']) | {gate['unit'] for gate in run['gates']}
    for unit in sorted(units) + ['all']:
        line = f'  {unit:<16}'
        for run in runs:
            counts = []
            for rtl in (True, False):
                chosen = [gate for gate in run['gates'] if gate['rtl'] == rtl and unit in ('all', gate['unit'])]
                bits = sum(1 for gate in run['gates'] if gate['rtl'] == rtl
                           for name in gate['bits'] if unit in ('all', unit_of(name)))
                counts += [len(chosen), bits]
            registers = sum(run['registers'].values()) if unit == 'all' else run['registers'][unit]
            line += f'  {registers:5d}  {counts[0]:9d}  {counts[1]:8d}  {counts[2]:10d}  {counts[3]:9d}'
        say(line)


def print_closure(runs, top):
    for run in runs:
        gates = run['gates'][:top]
        say()
        say(f'{run["name"]}: closed share of the {len(gates)} largest of {len(run["gates"])} clock gates '
            f'on the workload (1 - duty of ENA, and from GCLK against CLK as a check)')
        say(f'  {"gate":<48} {"kind":<8} {"bits":>5} {"ENA duty":>9} {"closed":>7} {"by GCLK":>8}')
        for gate in gates:
            by_gclk = 'n/a' if gate['by_gclk'] is None else f'{gate["by_gclk"]:.3f}'
            say(f'  {gate["name"]:<48} {"RTL" if gate["rtl"] else "inserted":<8} {len(gate["bits"]):5d} '
                f'{gate["ena"]:9.3f} {1 - gate["ena"]:7.3f} {by_gclk:>8}')
        bits = sum(len(gate['bits']) for gate in run['gates'])
        if bits:
            closed = sum(len(gate['bits']) * (1 - gate['ena']) for gate in run['gates']) / bits
            say(f'{run["name"]}: closed share over all {bits} gated bits, weighted by bits: {closed:.3f}')

        # check that scan enable stays low in the workload
        missing = [gate['name'] for gate in run['gates'] if gate['se'] is None]
        active = [gate['name'] for gate in run['gates'] if gate['se'] and gate['se'][1] > 0]
        if missing:
            say(f'{run["name"]}: SE has no activity line on {len(missing)} gates (for example {missing[0]}), '
                f'so scan enable was not checked there')
        if active:
            say(f'{run["name"]}: SE is at 1 for part of the workload on {len(active)} gates (for example {active[0]}), '
                f'so their closed share is overstated')
        if not missing and not active:
            say(f'{run["name"]}: SE is 0 throughout the workload on every gate')


def main():
    parser = argparse.ArgumentParser(description='Power split of sign-off runs.', epilog=USAGE,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('table', nargs='*', help='power/instances.tsv of a sign-off run, for the Vt split')
    parser.add_argument('--run', action='append', default=[], metavar='SIGNOFF', help='sign-off folder, at most two')
    parser.add_argument('--netlist', action='append', default=[], metavar='VERILOG',
                        help='final netlist of the matching --run (default SIGNOFF/layout/final.v)')
    parser.add_argument('--top', type=int, default=15, help='gates listed with their closed share (default 15)')
    parser.add_argument('--csv', metavar='FILE', help='also write the power by kind as CSV')
    args = parser.parse_args()
    if bool(args.table) == bool(args.run):
        parser.error('give either tables for the Vt split or --run folders')
    if len(args.run) > 2 or len(args.netlist) > len(args.run):
        parser.error('give at most two --run folders and at most one --netlist for each')

    for path in args.table:
        vt_split(path)
    if not args.run:
        return

    netlists = args.netlist + [os.path.join(folder, 'layout', 'final.v') for folder in args.run[len(args.netlist):]]
    runs = [read_run(folder, netlist) for folder, netlist in zip(args.run, netlists)]
    print_kinds(runs)
    if args.csv:
        write_csv(runs, args.csv)
    print_units(runs)
    print_closure(runs, args.top)


if __name__ == '__main__':
    main()
