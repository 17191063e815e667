#!/usr/bin/env python3
# =============================================================================
# spoil_stil.py    Spoiled copy of the STIL scan chains
# =============================================================================
import argparse
import re
import sys

CELL = re.compile(r'^(\s*(?:!\s*)?)("[^"]*")(;?)\s*$')


def main():
    parser = argparse.ArgumentParser(description='Swaps two neighbouring cells of one chain in a STIL copy.')
    parser.add_argument('--stil', required=True)
    parser.add_argument('--scan-in', required=True, help='scan-in port of the chain to spoil')
    parser.add_argument('--position', type=int, required=True, help='first of the two cells, from 0')
    parser.add_argument('--out', required=True)
    options = parser.parse_args()

    lines = open(options.stil).read().split('\n')
    scan_in = next((index for index, line in enumerate(lines)
                    if line.strip() == f'ScanIn "{options.scan_in}";'), None)
    if scan_in is None:
        sys.exit(f'spoil_stil: no chain with ScanIn "{options.scan_in}"')
    start = next((index for index in range(scan_in, len(lines)) if lines[index].strip() == 'ScanCells'), None)
    if start is None:
        sys.exit(f'spoil_stil: the chain of {options.scan_in} has no ScanCells')
    first = start + 1 + options.position
    matches = [CELL.match(lines[index]) for index in (first, first + 1)]
    if not all(matches) or matches[0].group(3):
        sys.exit(f'spoil_stil: cells {options.position} and {options.position + 1} of the chain are not two'
                 ' cell lines')
    lines[first] = matches[0].group(1) + matches[1].group(2) + matches[0].group(3)
    lines[first + 1] = matches[1].group(1) + matches[0].group(2) + matches[1].group(3)

    open(options.out, 'w').write('\n'.join(lines))
    print(f'spoil_stil: cells {options.position} and {options.position + 1} of the chain of {options.scan_in}'
          f' swapped, {matches[0].group(2)} and {matches[1].group(2)}, in {options.out}')


if __name__ == '__main__':
    main()
