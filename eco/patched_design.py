#!/usr/bin/env python3
"""Write the design description of the patched copy of the sources."""

import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument('--design', required=True)
parser.add_argument('--prefix', required=True)
parser.add_argument('--out', required=True)
parser.add_argument('--clock', action='append', default=[], metavar='PORT=NS',
                    help='set a clock period, for a speed grade')
parser.add_argument('--plusarg', action='append', default=[], metavar='TEST=PLUSARGS',
                    help='add plusargs to the bench run of one test, for a speed grade')
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)

# Point the RTL and the testbench at the copy
# The vector file stays where it is: the testbench opens it by a path from
# the folder that it runs in, and the patch does not change it.
design['files'] = [os.path.join(args.prefix, name) for name in design['files']]
design['bench']['files'] = [os.path.join(args.prefix, name) for name in design['bench']['files']]
for name in design['files'] + design['bench']['files']:
    if not os.path.exists(name):
        raise SystemExit(f'patched_design: {name} is missing')

# A speed grade's clocks, and plusargs of its own for some runs
for setting in args.clock:
    port, _, period = setting.partition('=')
    clocks = [clock for clock in design['clocks'] if clock['port'] == port]
    if len(clocks) != 1 or not period:
        raise SystemExit(f'patched_design: no clock {setting!r}')
    clocks[0]['period_ns'] = clocks[0]['target_ns'] = float(period)
for setting in args.plusarg:
    test, _, extra = setting.partition('=')
    runs = [index for index, run in enumerate(design['bench']['plusargs']) if run == f'+test={test}']
    if len(runs) != 1 or not extra:
        raise SystemExit(f'patched_design: no single bench run +test={test} for {setting!r}')
    design['bench']['plusargs'][runs[0]] += ' ' + extra

with open(args.out, 'w') as handle:
    json.dump(design, handle, indent=2)
    handle.write('\n')
print(f'patched_design: wrote {args.out}, {len(design["files"])} RTL files from {args.prefix}')
