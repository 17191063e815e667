#!/usr/bin/env python3
# =============================================================================
# spoil_abstract.py    Spoiled copy of the block abstract
# =============================================================================
import argparse
import re
import sys


def layer_pitch(tech, layer):
    """The pitch across the layer's preferred direction, in microns."""
    text = open(tech).read()
    block = re.search(rf'^LAYER {re.escape(layer)}\s*\n(.*?)^END {re.escape(layer)}\b', text, re.M | re.S)
    if not block:
        sys.exit(f'spoil_abstract: no layer {layer} in {tech}')
    direction = re.search(r'^\s*DIRECTION\s+(\w+)', block.group(1), re.M)
    pitch = re.search(r'^\s*PITCH\s+([\d.]+)(?:\s+([\d.]+))?\s*;', block.group(1), re.M)
    if not direction or not pitch:
        sys.exit(f'spoil_abstract: layer {layer} has no DIRECTION or PITCH')
    vertical = direction.group(1) == 'VERTICAL'
    if pitch.group(2) is None:
        return vertical, float(pitch.group(1))
    return vertical, float(pitch.group(1) if vertical else pitch.group(2))


def main():
    parser = argparse.ArgumentParser(description='Writes a spoiled copy of a block abstract.')
    parser.add_argument('--abstract', required=True)
    parser.add_argument('--tech', required=True, help='technology LEF, for the pitch of the moved pin')
    parser.add_argument('--pin', required=True, help='pin whose first shape moves by one track')
    parser.add_argument('--drop', required=True, help='layer whose obstructions are dropped')
    parser.add_argument('--grow', type=float, required=True, help='microns added to the width')
    parser.add_argument('--out', required=True)
    options = parser.parse_args()

    lines = open(options.abstract).read().split('\n')

    # Size
    for index, line in enumerate(lines):
        match = re.match(r'^(\s*SIZE\s+)([\d.]+)(\s+BY\s+[\d.]+\s*;.*)$', line)
        if match:
            width = float(match.group(2)) + options.grow
            lines[index] = f'{match.group(1)}{width:.3f}{match.group(3)}'
            break
    else:
        sys.exit('spoil_abstract: no SIZE in the abstract')

    # Pin
    start = next((index for index, line in enumerate(lines) if line.strip() == f'PIN {options.pin}'), None)
    if start is None:
        sys.exit(f'spoil_abstract: no pin {options.pin} in the abstract')
    layer = None
    for index in range(start + 1, len(lines)):
        words = lines[index].split()
        if words[:1] == ['END'] and words[1:2] == [options.pin]:
            sys.exit(f'spoil_abstract: pin {options.pin} has no RECT')
        if words[:1] == ['LAYER']:
            layer = words[1]
        if words[:1] == ['RECT'] and len(words) == 6:
            vertical, pitch = layer_pitch(options.tech, layer)
            x1, y1, x2, y2 = (float(word) for word in words[1:5])
            if vertical:
                x1, x2 = x1 + pitch, x2 + pitch
            else:
                y1, y2 = y1 + pitch, y2 + pitch
            indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
            lines[index] = f'{indent}RECT  {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;'
            break
    else:
        sys.exit(f'spoil_abstract: pin {options.pin} is not closed')

    # Obstruction layer
    start = next((index for index, line in enumerate(lines) if line.strip() == 'OBS'), None)
    if start is None:
        sys.exit('spoil_abstract: no OBS in the abstract')
    kept = lines[:start + 1]
    dropped = 0
    skipping = False
    for line in lines[start + 1:]:
        words = line.split()
        if words[:1] == ['LAYER']:
            skipping = words[1] == options.drop
        elif words[:1] == ['END']:
            skipping = False
        if skipping:
            dropped += 1
            continue
        kept.append(line)
    if not dropped:
        sys.exit(f'spoil_abstract: no obstruction on {options.drop} in the abstract')

    open(options.out, 'w').write('\n'.join(kept))
    print(f'spoil_abstract: width +{options.grow} um, pin {options.pin} one {layer} track over,'
          f' obstructions of {options.drop} dropped ({dropped - 1} rectangles), in {options.out}')


if __name__ == '__main__':
    main()
