#!/usr/bin/env python3
"""Compare two DEF files of one block: cells, pins and the wiring of each net."""

import argparse
import collections
import re
import sys


def sections(path):
    """Return the DEF's COMPONENTS, PINS, SPECIALNETS and NETS as dicts of statements."""
    found = {}
    current = None
    name = None
    with open(path) as handle:
        for line in handle:
            head = re.match(r'^(COMPONENTS|PINS|SPECIALNETS|NETS)\s+\d+\s*;', line)
            if head:
                current = head.group(1)
                found[current] = collections.OrderedDict()
                continue
            if current and line.startswith('END ' + current):
                current = None
                continue
            if current is None:
                continue
            start = re.match(r'^\s*-\s+(\S+)', line)
            if start:
                name = start.group(1)
                found[current][name] = []
            if name is not None:
                found[current][name].append(line.strip())
    for kind in ('COMPONENTS', 'PINS', 'SPECIALNETS', 'NETS'):
        if kind not in found:
            sys.exit(f'compare: {path} has no {kind} section')
    return found


def split_net(lines):
    """Split a net statement into its pins and its wiring."""
    text = ' '.join(lines)
    head, _, wiring = text.partition('+ ROUTED')
    pins = sorted(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head))
    return pins, wiring


def wiring_layers(wiring):
    """Return the routing and via layers that a net's wiring uses."""
    layers = set(re.findall(r'(?:^|NEW)\s+(M\d+)\b', wiring))
    for via in re.findall(r'\)\s+(VIA\d\d|M\d+_M\d+\w*|\w*via\w*)', wiring):
        layers.add(via)
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True)
    parser.add_argument('--final', required=True)
    parser.add_argument('--report', help='write every changed net here')
    args = parser.parse_args()

    print(f'compare: reading {args.start}')
    start = sections(args.start)
    print(f'compare: reading {args.final}')
    final = sections(args.final)

    # Cells: master, place and orientation
    cells_start = {name: ' '.join(lines) for name, lines in start['COMPONENTS'].items()}
    cells_final = {name: ' '.join(lines) for name, lines in final['COMPONENTS'].items()}
    added = sorted(set(cells_final) - set(cells_start))
    removed = sorted(set(cells_start) - set(cells_final))
    changed = sorted(name for name in set(cells_start) & set(cells_final)
                     if cells_start[name] != cells_final[name])
    print(f'compare: cells {len(cells_start)} and {len(cells_final)}, '
          f'added {len(added)}, removed {len(removed)}, moved or resized {len(changed)}')

    # Pins and supply wiring
    pins_changed = sorted(name for name in set(start['PINS']) | set(final['PINS'])
                          if start['PINS'].get(name) != final['PINS'].get(name))
    special_changed = sorted(name for name in set(start['SPECIALNETS']) | set(final['SPECIALNETS'])
                             if start['SPECIALNETS'].get(name) != final['SPECIALNETS'].get(name))
    print(f'compare: pins changed {len(pins_changed)}, supply nets changed {len(special_changed)}')

    # Signal nets: pins and wiring
    rewired = []
    rerouted = []
    layers = collections.Counter()
    names = list(start['NETS']) + [name for name in final['NETS'] if name not in start['NETS']]
    for name in names:
        pins_a, wiring_a = split_net(start['NETS'].get(name, []))
        pins_b, wiring_b = split_net(final['NETS'].get(name, []))
        if pins_a != pins_b:
            rewired.append(name)
        if wiring_a != wiring_b:
            rerouted.append(name)
            for layer in wiring_layers(wiring_a) | wiring_layers(wiring_b):
                layers[layer] += 1
    print(f'compare: nets {len(start["NETS"])} and {len(final["NETS"])}, '
          f'{len(rewired)} with other pins, {len(rerouted)} with other wiring')
    for name in rerouted:
        tag = 'pins and wiring' if name in rewired else 'wiring only'
        print(f'compare: rerouted {name} ({tag})')
    for name in rewired:
        if name not in rerouted:
            print(f'compare: rewired without new wiring {name}')
    print('compare: layers in changed wiring: ' +
          (', '.join(f'{layer} {count}' for layer, count in sorted(layers.items())) or 'none'))

    if args.report:
        with open(args.report, 'w') as handle:
            for name in rerouted:
                handle.write(f'--- {name} in {args.start}\n')
                handle.write('\n'.join(start['NETS'].get(name, [])) + '\n')
                handle.write(f'+++ {name} in {args.final}\n')
                handle.write('\n'.join(final['NETS'].get(name, [])) + '\n')
        print(f'compare: wrote {args.report}')


if __name__ == '__main__':
    main()
