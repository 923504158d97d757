#!/usr/bin/env python3
"""Compare the fan-in cone of one register in two netlists."""

import argparse
import glob
import gzip
import itertools
import os
import re
import sys

OUTPUTS = {'Y', 'QN', 'Q', 'CON', 'SN', 'GCLK', 'H', 'L'}


def read_functions(lib_dir):
    """Return each combinational cell's output function from the Liberty files."""
    functions = {}
    for path in sorted(glob.glob(os.path.join(lib_dir, 'asap7sc7p5t_*_RVT_SS_nldm_*.lib*'))
                       + glob.glob(os.path.join(lib_dir, 'asap7sc7p5t_*_LVT_SS_nldm_*.lib*'))):
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        starts = list(re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text))
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            for pin, function in re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]+)"', body, re.S):
                functions[(match.group(1), pin)] = function
    if not functions:
        sys.exit(f'cone: no Liberty functions found in {lib_dir}')
    return functions


def evaluate(function, values):
    """Evaluate a Liberty function with the pins' values (0 or 1)."""
    if '^' in function:
        raise ValueError(f'cone: no support for XOR in {function}')
    expression = function.replace('!', ' not ').replace('*', ' and ').replace('&', ' and ')
    expression = expression.replace('+', ' or ').replace('|', ' or ')
    expression = re.sub(r'\b([A-Z]\w*)\b', lambda m: str(bool(values[m.group(1)])), expression)
    return int(eval(expression))


def read_netlist(path):
    """Return instances (cell, pins) and the driver of each net."""
    with open(path) as handle:
        text = handle.read()
    instances = {}
    drivers = {}
    for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ('module', 'input', 'output', 'wire', 'assign', 'inout'):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', body)}
        name = name.lstrip('\\')
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS and net:
                drivers[net] = (name, pin)
    assigns = dict(re.findall(r'^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;', text, re.M))
    return instances, drivers, assigns


def is_register(cell):
    return re.match(r'^(SDFH|DFF|ASYNC_DFF|DHL|DLL)', cell) is not None


def trace(netlist, register):
    """Return the cone of the register's D pin as gates and leaves."""
    instances, drivers, assigns = netlist
    if register not in instances:
        sys.exit(f'cone: register {register} not found')
    gates = {}
    leaves = set()

    def visit(net):
        net = assigns.get(net, net)
        if net in ("1'b0", "1'b1"):
            return
        if net not in drivers:
            leaves.add(('port', net))
            return
        name, pin = drivers[net]
        cell, pins = instances[name]
        if is_register(cell):
            leaves.add(('register', name))
            return
        if name in gates:
            return
        gates[name] = (cell, pins, pin)
        for input_pin, input_net in pins.items():
            if input_pin not in OUTPUTS:
                visit(input_net)

    visit(instances[register][1]['D'])
    return gates, sorted(leaves)


def cone_value(netlist, functions, register, leaf_values):
    """Return the value at the register's D pin for the leaves' values."""
    instances, drivers, assigns = netlist

    def value(net):
        net = assigns.get(net, net)
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return 1
        if net not in drivers:
            return leaf_values[('port', net)]
        name, pin = drivers[net]
        cell, pins = instances[name]
        if is_register(cell):
            state = leaf_values[('register', name)]
            return 1 - state if pin == 'QN' else state
        inputs = {p: value(n) for p, n in pins.items() if p not in OUTPUTS}
        return evaluate(functions[(cell, pin)], inputs)

    return value(instances[register][1]['D'])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--register', required=True)
    parser.add_argument('--reference', required=True, help='netlist of the patched RTL')
    parser.add_argument('--layout', required=True, help='netlist of the layout')
    parser.add_argument('--libs', default=os.path.expandvars('$FLOW_HOME/platforms/asap7/lib/NLDM'))
    parser.add_argument('--report', help='write both cones and the differing rows here')
    parser.add_argument('--expect', choices=('equal', 'differ'), default='equal',
                        help='the outcome that passes: a layout without the change must differ')
    args = parser.parse_args()

    functions = read_functions(args.libs)
    cones = {}
    for label, path in (('reference', args.reference), ('layout', args.layout)):
        netlist = read_netlist(path)
        gates, leaves = trace(netlist, args.register)
        cones[label] = (netlist, gates, leaves)
        print(f'cone: {label} {path}: {len(gates)} gates, leaves ' +
              ', '.join(f'{kind} {name}' for kind, name in leaves))

    # Compare over the union of leaves
    # Gate and net names differ between netlists, so the cones are compared as
    # functions of their named leaves, registers and ports, over every value.
    leaves = sorted(set(cones['reference'][2]) | set(cones['layout'][2]))
    rows = []
    for bits in itertools.product((0, 1), repeat=len(leaves)):
        values = dict(zip(leaves, bits))
        reference = cone_value(cones['reference'][0], functions, args.register, values)
        layout = cone_value(cones['layout'][0], functions, args.register, values)
        rows.append((bits, reference, layout))
    differing = [row for row in rows if row[1] != row[2]]

    lines = []
    for label in ('reference', 'layout'):
        lines.append(f'{label} cone:')
        for name, (cell, pins, pin) in sorted(cones[label][1].items()):
            inputs = ' '.join(f'{p}={n}' for p, n in sorted(pins.items()) if p not in OUTPUTS)
            lines.append(f'  {name} {cell} {pin}={pins[pin]} {inputs}')
    lines.append('leaves: ' + ', '.join(name for _, name in leaves))
    lines.append('differing rows (leaf values, reference, layout):')
    for bits, reference, layout in differing:
        lines.append(f'  {"".join(map(str, bits))} {reference} {layout}')
    if args.report:
        with open(args.report, 'w') as handle:
            handle.write('\n'.join(lines) + '\n')
        print(f'cone: wrote {args.report}')
    for bits, reference, layout in differing[:8]:
        print('cone: differs at ' + ', '.join(f'{name}={bit}' for (_, name), bit in zip(leaves, bits)) +
              f': reference {reference}, layout {layout}')
    if differing:
        found = f'{len(differing)} of {len(rows)} leaf values differ'
    else:
        found = f'equal over all {len(rows)} values of {len(leaves)} leaves'
    passed = bool(differing) == (args.expect == 'differ')
    print(f'cone: {"PASS" if passed else "FAIL"}, expected {"equal cones" if args.expect == "equal" else "the cones to differ"}, found {found}')
    return 0 if passed else 1


if __name__ == '__main__':
    sys.exit(main())
