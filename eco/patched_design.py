#!/usr/bin/env python3
"""Write the design description of the patched copy of the sources."""

import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument('--design', required=True)
parser.add_argument('--prefix', required=True)
parser.add_argument('--out', required=True)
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

with open(args.out, 'w') as handle:
    json.dump(design, handle, indent=2)
    handle.write('\n')
print(f'patched_design: wrote {args.out}, {len(design["files"])} RTL files from {args.prefix}')
