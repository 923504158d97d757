#!/usr/bin/env python3
"""Vt mix of a layout by unit, from its DEF."""

import argparse
import collections
import re
import sys

# Units by instance name, first match wins
UNITS = [
    ('lane0', 'u_sched.g_lane[0].'),
    ('lane1', 'u_sched.g_lane[1].'),
    ('lane2', 'u_sched.g_lane[2].'),
    ('lane3', 'u_sched.g_lane[3].'),
    ('key_expand', 'u_sched.u_key_expand.'),
    ('key_expand', 'u_sched.round_key'),
    ('scheduler', 'u_sched.'),
    ('ghash', 'u_ghash.'),
    ('ingress', 'u_ingress.'),
    ('counter_ram', 'u_ctr_ram'),
    ('holding', 'u_hold.'),
    ('holding', 'u_gate.'),
    ('core_regs', 'u_core_regs.'),
    ('core_regs', 'u_core_rst_sync.'),
    ('ahb_regs', 'u_ahb_regs.'),
    ('ahb_regs', 'u_fab_rst_sync.'),
    ('spares', 'spare_'),
]
OUTPUT_PINS = {'Y', 'Q', 'QN', 'CON', 'SN', 'GCLK', 'H', 'L'}
SKIP = re.compile(r'^(TAPCELL|FILLER|DECAP)')
VT = re.compile(r'_ASAP7_75t_(SL|L|R)$')


def fail(message):
    sys.exit(f'vt_units: {message}')


def unit_of(name):
    clean = name.replace('\\', '')
    for unit, prefix in UNITS:
        if clean.startswith(prefix):
            return unit
    return None


def read_def(path):
    text = open(path).read()
    try:
        components = text[text.index('\nCOMPONENTS'):text.index('\nEND COMPONENTS')]
        nets = text[text.index('\nNETS'):text.index('\nEND NETS')]
    except ValueError:
        fail(f'{path} has no COMPONENTS or NETS section')
    cells = {}
    for name, master in re.findall(r'^\s*- (\S+) (\S+)', components, re.MULTILINE):
        cells[name] = master
    drives = collections.defaultdict(list)
    for block in nets.split('\n    - ')[1:]:
        head = block.split(';')[0]
        pins = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head)
        drivers = [inst for inst, pin in pins if inst != 'PIN' and pin in OUTPUT_PINS]
        sinks = [inst if inst != 'PIN' else 'PIN' for inst, pin in pins if inst == 'PIN' or pin not in OUTPUT_PINS]
        for driver in drivers:
            drives[driver].extend(sinks)
    if not cells:
        fail(f'{path} lists no cells')
    return cells, drives


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    cells, drives = read_def(args.def_file)
    memo = {}

    def traced_unit(start):
        # Breadth first through what the cell drives, to the nearest named cell
        # Flat synthesis and the repairs name cells anew, so such a cell takes
        # the unit of the first named cell it drives; one reaching only ports
        # counts as "ports".
        if start in memo:
            return memo[start]
        seen = {start}
        frontier = [start]
        found = None
        while frontier and found is None:
            following = []
            for inst in frontier:
                for sink in drives.get(inst, ()):
                    if sink == 'PIN':
                        found = found or 'ports'
                        continue
                    if sink in seen:
                        continue
                    seen.add(sink)
                    unit = unit_of(sink)
                    if unit and found in (None, 'ports'):
                        found = unit
                        break
                    following.append(sink)
                if found not in (None, 'ports'):
                    break
            frontier = following
        memo[start] = found or 'none'
        return memo[start]

    table = collections.defaultdict(collections.Counter)
    traced = collections.Counter()
    for name, master in cells.items():
        if SKIP.match(master) or master.startswith('fakeram'):
            continue
        match = VT.search(master)
        if not match:
            fail(f'cell {name} of master {master} has no known Vt')
        unit = unit_of(name)
        if unit is None:
            unit = traced_unit(name)
            traced[match.group(1)] += 1
        table[unit][match.group(1)] += 1

    lines = [f'Written by scripts/vt_units.py from {args.def_file}',
             'unit         cells    LVT    RVT   SLVT  SLVT%  share of all SLVT']
    total = collections.Counter()
    for counts in table.values():
        total.update(counts)
    all_cells = sum(total.values())
    for unit in sorted(table, key=lambda u: -table[u]['SL']):
        counts = table[unit]
        n = sum(counts.values())
        lines.append(f'{unit:<12}{n:6d} {counts["L"]:6d} {counts["R"]:6d} {counts["SL"]:6d} '
                     f'{100.0 * counts["SL"] / n:5.1f}% {100.0 * counts["SL"] / max(total["SL"], 1):6.1f}%')
    lines.append(f'{"total":<12}{all_cells:6d} {total["L"]:6d} {total["R"]:6d} {total["SL"]:6d} '
                 f'{100.0 * total["SL"] / all_cells:5.1f}%')
    lines.append(f'cells without a unit in their name, given one by what they drive: '
                 f'{sum(traced.values())} ({traced["SL"]} SLVT)')
    with open(args.out, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('\n'.join(f'vt_units: {line}' for line in lines))


if __name__ == '__main__':
    main()
