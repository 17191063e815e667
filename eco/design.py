#!/usr/bin/env python3
# =============================================================================
# design.py    Design description of the patched sources
# =============================================================================
import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument('--design', required=True, help='design description of the release')
parser.add_argument('--src', required=True, help='folder of the patched rtl/ and tb/')
parser.add_argument('--runs', nargs='*', default=[], help='testbench runs that the change adds')
parser.add_argument('--drop', nargs='*', default=[], help='testbench runs that do not apply to the change')
parser.add_argument('--out', required=True)
args = parser.parse_args()

design = json.load(open(args.design))


def moved(path):
    if path in ('rtl', 'tb') or path.startswith(('rtl/', 'tb/')):
        path = os.path.join(args.src, path)
    if not os.path.exists(path):
        sys.exit(f'design.py: {path} does not exist')
    return path


design['files'] = [moved(path) for path in design['files']]
bench = design['bench']
bench['files'] = [moved(path) for path in bench['files']]
bench['inc'] = [moved(path) for path in bench['inc']]
for run in args.drop or []:
    plusarg = f'+test={run}'
    if plusarg not in bench['plusargs']:
        sys.exit(f'design.py: no run {run} to drop')
    bench['plusargs'].remove(plusarg)
for run in args.runs:
    plusarg = f'+test={run}'
    if plusarg not in bench['plusargs']:
        bench['plusargs'].append(plusarg)

with open(args.out, 'w') as out:
    json.dump(design, out, indent=1)
    out.write('\n')
