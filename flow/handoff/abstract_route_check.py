#!/usr/bin/env python3
# =============================================================================
# abstract_route_check.py    Routes of the abstract's test top judged
# =============================================================================
import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import abstract_check as abstract  # noqa: E402

Unparsed = abstract.Unparsed

DRC_TYPE = re.compile(r'^violation type:\s*(.+?)\s*$')
DRC_SOURCES = re.compile(r'^\s+srcs:\s*(.*?)\s*$')
DRC_BOX = re.compile(r'^\s+bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)'
                     r' on Layer (\S+)\s*$')


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
class NetShapes:
    """The layout's shapes by net, for the net that the reader is in."""

    def __init__(self):
        self.current = None
        self.by_net = {}

    def add(self, layer, rect):
        if self.current is not None:
            self.by_net.setdefault(self.current, []).append((layer, rect))


class RoutedTop(abstract.Def):
    def __init__(self, path, lef, shapes):
        super().__init__(path, lef, shapes)
        self.placements = {}
        self.connections = {}

    def read_component(self, words):
        name, master = words[1], words[2]
        for option in self.options(words[3:]):
            if option[0] in ('PLACED', 'FIXED', 'FIRM', 'COVER'):
                (x, y), = self.points(option[1:5])
                self.placements[name] = (master, x, y, option[5])
        if name not in self.placements:
            self.fail(f'component {name} is not placed')

    def read_net(self, words, special):
        end = words.index('+') if '+' in words else len(words)
        self.connections[words[1]] = {(words[index + 1], words[index + 2]) for index in range(2, end - 3)
                                      if words[index] == '(' and words[index + 3] == ')'}
        self.coverage.current = words[1]
        super().read_net(words, special)
        self.coverage.current = None


def read_table(path):
    nets = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 4:
                raise Unparsed(f'{path}:{number}: four fields expected')
            net, pin, edge, layer = fields
            nets[net] = (pin, edge, layer)
    if not nets:
        raise Unparsed(f'{path} lists no net')
    return nets


def read_violations(path):
    violations = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip():
                continue
            match = DRC_TYPE.match(line)
            if match:
                violations.append({'type': match.group(1), 'nets': [], 'layer': None})
                continue
            if not violations:
                raise Unparsed(f'{path}:{number}: a line before the first violation')
            match = DRC_SOURCES.match(line)
            if match:
                violations[-1]['nets'] = [word[4:] for word in match.group(1).split() if word.startswith('net:')]
                continue
            match = DRC_BOX.match(line)
            if match:
                violations[-1]['layer'] = match.group(5)
                continue
            raise Unparsed(f'{path}:{number}: unparsed line: {line.strip()}')
    return violations


# -----------------------------------------------------------------------------
# Connectivity
# -----------------------------------------------------------------------------
def joined(a, b, cuts):
    """Whether two shapes join: on one layer by a shared edge or area, and a
    cut with a metal of the layers it joins by area."""
    (layer_a, rect_a), (layer_b, rect_b) = a, b
    dx = min(rect_a[2], rect_b[2]) - max(rect_a[0], rect_b[0])
    dy = min(rect_a[3], rect_b[3]) - max(rect_a[1], rect_b[1])
    if dx < 0 or dy < 0:
        return False
    if layer_a == layer_b:
        return dx > 0 or dy > 0
    if layer_b in cuts.get(layer_a, ()) or layer_a in cuts.get(layer_b, ()):
        return dx > 0 and dy > 0
    return False


def reaches(shapes, start, goal, cuts):
    nodes = list(start) + list(shapes) + list(goal)
    reached = set(range(len(start)))
    frontier = list(reached)
    while frontier:
        index = frontier.pop()
        for other, shape in enumerate(nodes):
            if other not in reached and joined(nodes[index], shape, cuts):
                reached.add(other)
                frontier.append(other)
    first_goal = len(start) + len(shapes)
    return any(index >= first_goal for index in reached)


def cut_layers(lef):
    """Each cut layer with the two routing layers that it joins."""
    order = [(name, layer['type']) for name, layer in lef.layers.items()]
    cuts = {}
    for index, (name, kind) in enumerate(order):
        if kind != 'CUT':
            continue
        below = next((other for other, other_kind in reversed(order[:index]) if other_kind == 'ROUTING'), None)
        above = next((other for other, other_kind in order[index + 1:] if other_kind == 'ROUTING'), None)
        cuts[name] = tuple(layer for layer in (below, above) if layer)
    return cuts


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
def approach(rect, obstructions, die):
    """The pin and the strip in front of it, out to the far end of its layer's
    obstructions."""
    x1, y1, x2, y2 = rect
    far = (min(hole[0] for hole in obstructions), min(hole[1] for hole in obstructions),
           max(hole[2] for hole in obstructions), max(hole[3] for hole in obstructions))
    if x1 == die[0]:
        return (min(x1, far[0]), y1, x2, y2)
    if x2 == die[2]:
        return (x1, y1, max(x2, far[2]), y2)
    if y1 == die[1]:
        return (x1, min(y1, far[1]), x2, y2)
    return (x1, y1, x2, max(y2, far[3]))


def main():
    parser = argparse.ArgumentParser(description='Judges the routes of the abstract test top.')
    parser.add_argument('--abstract', required=True, help='the block abstract (LEF)')
    parser.add_argument('--tech', required=True, help='technology LEF')
    parser.add_argument('--top', required=True)
    parser.add_argument('--def', dest='layout', required=True, help='the routed test top (DEF)')
    parser.add_argument('--nets', required=True, help='table of the test nets and their block pins')
    parser.add_argument('--drc', required=True, help="the router's report of violations")
    parser.add_argument('--status', type=int, required=True, help="exit status of the router's session")
    options = parser.parse_args()

    verdicts = abstract.Verdicts()
    if options.status != 0:
        verdicts.report('route:router', False, f'the routing session ended with status {options.status}')
    else:
        verdicts.report('route:router', True, 'the routing session ended with status 0')

    try:
        lef = abstract.read_lef([options.tech, options.abstract])
        macro, dbu = abstract.abstract_rects(lef, options.abstract, options.top)
        shapes = NetShapes()
        layout = RoutedTop(options.layout, lef, shapes)
        layout.read()
        nets = read_table(options.nets)
        violations = read_violations(options.drc)
    except (Unparsed, OSError, ValueError, IndexError, KeyError) as error:
        verdicts.report('route:read', False, str(error))
        print(f'{verdicts.passed} passed, {verdicts.failed} failed')
        return 1

    cuts = cut_layers(lef)
    blocks = [(name, place) for name, place in layout.placements.items() if place[0] == options.top]
    if len(blocks) != 1:
        verdicts.report('route:read', False, f'{len(blocks)} instances of {options.top} in {options.layout}')
        print(f'{verdicts.passed} passed, {verdicts.failed} failed')
        return 1
    instance, (_, block_x, block_y, orientation) = blocks[0]
    width, height = macro['size']
    die = (0, 0, width, height)
    obstructions = {}
    for layer, rect in macro['obstructions']:
        obstructions.setdefault(layer, []).append(rect)

    # Pins and their nets
    signal = {name: pin for name, pin in macro['pins'].items() if pin['use'] not in ('POWER', 'GROUND')}
    by_pin = {pin: net for net, (pin, _, _) in nets.items()}
    problems = {}
    for name in sorted(set(signal) - set(by_pin)):
        problems.setdefault(name, []).append('no test net')
    for net, (pin, edge, layer) in sorted(nets.items()):
        if pin not in signal:
            problems.setdefault(pin, []).append(f'{net} names no signal pin of the abstract')
            continue
        top_pin = layout.pins.get(net)
        routed = shapes.by_net.get(net, [])
        if top_pin is None:
            problems.setdefault(pin, []).append(f'{net} has no top pin')
            continue
        if (instance, pin) not in layout.connections.get(net, ()):
            problems.setdefault(pin, []).append(f'{net} does not connect {instance} {pin}')
            continue
        if not routed:
            problems.setdefault(pin, []).append(f'{net} is not routed')
            continue
        goal = [(layer, abstract.place_in_box(rect, width, height, orientation, block_x, block_y))
                for layer, rect in signal[pin]['shapes']]
        if not reaches(routed, top_pin['shapes'], goal, cuts):
            problems.setdefault(pin, []).append(f'{net} is open between the top pin and the block pin')

    # Violations
    types = Counter()
    for violation in violations:
        types[f'{violation["type"]} on {violation["layer"]}'] += 1
        for net in violation['nets']:
            if net in nets:
                problems.setdefault(nets[net][0], []).append(f'{violation["type"]} on {violation["layer"]}')
    summary = ', '.join(f'{count} {kind}' for kind, count in sorted(types.items()))

    # Access
    covered = []
    for name, pin in sorted(signal.items()):
        for layer, rect in pin['shapes']:
            holes = obstructions.get(layer)
            if not holes:
                continue
            front = approach(rect, holes, die)
            if any(abstract.subtract(front, hole) != [front] for hole in holes):
                covered.append(name)
                problems.setdefault(name, []).append(f'an obstruction of {layer} lies over the pin or in front of it')

    edges = Counter(f'{edge} {layer}' for _, edge, layer in nets.values())
    lines = []
    for name, reasons in sorted(problems.items()):
        net = by_pin.get(name)
        place = f'{nets[net][1]} {nets[net][2]}, {net}' if net else 'no net'
        lines.append(f'{name} ({place}): {"; ".join(reasons)}')
    verdicts.report('route:pins', not problems,
                    f'{len(nets)} test nets to {len(signal)} signal pins ('
                    + ', '.join(f'{count} {key}' for key, count in sorted(edges.items())) + ')'
                    + (', each routed from its top pin to its block pin' if not problems
                       else f', {len(problems)} of the pins not reached cleanly'), lines)
    verdicts.report('route:drc', not violations,
                    'no violation in the router\'s report' if not violations
                    else f'{len(violations)} violations in the router\'s report: {summary}')
    verdicts.report('route:access', not covered,
                    f'no obstruction over a signal pin or in front of it, {instance} as {options.top}'
                    if not covered else f'{len(covered)} signal pins under an obstruction of their layer')
    print(f'{verdicts.passed} passed, {verdicts.failed} failed')
    return 1 if verdicts.failed else 0


if __name__ == '__main__':
    sys.exit(main())
