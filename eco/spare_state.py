#!/usr/bin/env python3
"""Mark each spare cell used or free, and count the free ones of each group."""

import argparse
import collections
import csv
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument('--spares', required=True, help='spare list written by the finishing step')
parser.add_argument('--used', required=True, help='spares that the ECO wired, with what each serves')
parser.add_argument('--def', dest='def_path', required=True, help='final DEF of the ECO')
parser.add_argument('--out', required=True)
args = parser.parse_args()

# Read the spares and what the ECO says it used
with open(args.spares) as handle:
    spares = list(csv.DictReader(handle))
with open(args.used) as handle:
    serves = {row['name']: row['serves'] for row in csv.DictReader(handle)}
names = {row['name'] for row in spares}
for name in serves:
    if name not in names:
        sys.exit(f'spare_state: {name} is not a spare')

# Find the spares with a pin on a net other than their group's tie nets
connected = collections.defaultdict(set)
in_nets = False
net = None
with open(args.def_path) as handle:
    for line in handle:
        if line.startswith('NETS '):
            in_nets = True
            continue
        if line.startswith('END NETS'):
            break
        if not in_nets:
            continue
        start = re.match(r'^\s*-\s+(\S+)', line)
        if start:
            net = start.group(1)
        for inst, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', line.split('+')[0]):
            if inst in names and not re.match(r'.*_low\d+$', net):
                connected[inst].add(f'{pin}:{net}')
if not in_nets:
    sys.exit(f'spare_state: {args.def_path} has no NETS section')

# The wired spares must be exactly those that the ECO lists
wired = {name for name in connected if not name.rsplit('_', 1)[-1].startswith('tie')}
if wired != set(serves):
    sys.exit(f'spare_state: wired {sorted(wired)}, listed {sorted(serves)}')

# Write the list and count the free spares of each group
free = collections.Counter()
with open(args.out, 'w', newline='') as handle:
    writer = csv.writer(handle)
    writer.writerow(list(spares[0].keys()) + ['state', 'serves'])
    for row in spares:
        used = row['name'] in serves
        writer.writerow(list(row.values()) + ['used' if used else 'free', serves.get(row['name'], '')])
        if not used and not re.search(r'_tie\d+$', row['name']):
            free[row['name'].rsplit('_', 2)[0]] += 1
for name in sorted(serves):
    print(f'spare_state: {name} used, {serves[name]}, pins {" ".join(sorted(connected[name]))}')
counts = collections.Counter(free.values())
print('spare_state: free gates per group: ' + ', '.join(f'{count} groups with {gates}' for gates, count in sorted(counts.items())))
print(f'spare_state: wrote {args.out}, {len(serves)} used, {sum(free.values())} free gates in {len(free)} groups')
