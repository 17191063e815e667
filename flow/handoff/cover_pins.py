#!/usr/bin/env python3
# =============================================================================
# cover_pins.py    Abstract copy with obstructions over named pins
# =============================================================================
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description='Writes a copy of a block abstract with obstructions over pins.')
    parser.add_argument('--abstract', required=True)
    parser.add_argument('--pins', required=True, help='pins to cover, separated by spaces')
    parser.add_argument('--reach', type=float, required=True, help='microns that a cover reaches past the die edge')
    parser.add_argument('--out', required=True)
    options = parser.parse_args()

    text = open(options.abstract).read()
    size = re.search(r'^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;', text, re.M)
    if not size:
        sys.exit('cover_pins: no SIZE in the abstract')
    width, height = float(size.group(1)), float(size.group(2))

    covers = []
    for pin in options.pins.split():
        body = re.search(rf'^\s*PIN {re.escape(pin)}\s*\n(.*?)^\s*END {re.escape(pin)}\s*$', text, re.M | re.S)
        if not body:
            sys.exit(f'cover_pins: no pin {pin} in the abstract')
        shape = re.search(r'LAYER\s+(\S+)\s*;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;', body.group(1))
        if not shape:
            sys.exit(f'cover_pins: pin {pin} has no LAYER and RECT')
        layer = shape.group(1)
        x1, y1, x2, y2 = (float(value) for value in shape.group(2, 3, 4, 5))
        if x1 <= 0:
            x1 -= options.reach
        elif x2 >= width:
            x2 += options.reach
        elif y1 <= 0:
            y1 -= options.reach
        elif y2 >= height:
            y2 += options.reach
        else:
            sys.exit(f'cover_pins: pin {pin} does not touch the die edge')
        covers += [f'    LAYER {layer} ;', f'     RECT  {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;']

    lines = text.split('\n')
    start = next((index for index, line in enumerate(lines) if line.strip() == 'OBS'), None)
    if start is None:
        sys.exit('cover_pins: no OBS in the abstract')
    lines[start + 1:start + 1] = covers
    open(options.out, 'w').write('\n'.join(lines))
    print(f'cover_pins: {len(covers) // 2} pins covered, reaching {options.reach} um past the edge, in {options.out}')


if __name__ == '__main__':
    main()
