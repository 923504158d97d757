#!/usr/bin/env python3
"""Split a sign-off power run into leakage and switching, by Vt.

Reads the per-instance table that sign-off's power check writes
(power/instances.tsv) and sums internal, switching and leakage power of the
standard cells by Vt and of the SRAMs.
"""

import argparse
import collections
import csv
import re
import sys

VT = re.compile(r'_ASAP7_75t_(SL|L|R)$')
NAMES = {'SL': 'SLVT', 'L': 'LVT', 'R': 'RVT'}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('table', nargs='+', help='power/instances.tsv of one or more sign-off runs')
    args = parser.parse_args()
    for path in args.table:
        sums = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0])
        clock = 0.0
        with open(path) as handle:
            reader = csv.DictReader(handle, delimiter='\t')
            needed = {'instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w'}
            if not reader.fieldnames or not needed <= set(reader.fieldnames):
                sys.exit(f'power_split: {path} lacks the columns {sorted(needed)}')
            for row in reader:
                match = VT.search(row['cell'])
                kind = NAMES[match.group(1)] if match else ('SRAM' if row['cell'].startswith('fakeram') else 'other')
                entry = sums[kind]
                entry[0] += float(row['internal_w'])
                entry[1] += float(row['switching_w'])
                entry[2] += float(row['leakage_w'])
                entry[3] += 1
                if row['instance'].startswith('clkbuf') or row['cell'].startswith('ICG'):
                    clock += float(row['total_w'])
        if not sums:
            sys.exit(f'power_split: {path} has no rows')
        print(f'power_split: {path}')
        print('power_split:   kind   insts  internal mW  switching mW  leakage mW  total mW')
        total = [0.0, 0.0, 0.0, 0]
        for kind in ('LVT', 'RVT', 'SLVT', 'SRAM', 'other'):
            if kind not in sums:
                continue
            internal, switching, leakage, count = sums[kind]
            total = [a + b for a, b in zip(total, sums[kind])]
            print(f'power_split:   {kind:<6} {count:6d} {1e3 * internal:12.3f} {1e3 * switching:13.3f} '
                  f'{1e3 * leakage:11.3f} {1e3 * (internal + switching + leakage):9.3f}')
        internal, switching, leakage, count = total
        print(f'power_split:   {"all":<6} {count:6d} {1e3 * internal:12.3f} {1e3 * switching:13.3f} '
              f'{1e3 * leakage:11.3f} {1e3 * (internal + switching + leakage):9.3f}')
        print(f'power_split:   clock tree (clock buffers and clock gates, in the rows above): {1e3 * clock:.3f} mW')


if __name__ == '__main__':
    main()
