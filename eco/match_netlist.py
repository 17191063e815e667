#!/usr/bin/env python3
# =============================================================================
# match_netlist.py    Patched netlist named and clocked as released
# =============================================================================
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)')
OUTPUTS = ('Y', 'GCLK', 'QN', 'Q', 'CON', 'SN', 'H', 'L')


def parse(path):
    text = open(path).read()
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        instances[name.lstrip('\\')] = (cell, dict(PIN.findall(body)), match.span())
    if not instances:
        sys.exit(f'match_netlist: no instance read from {path}')
    return text, instances


def drivers(instances):
    table = {}
    for name, (cell, pins, _) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                table[net] = name
    return table


def is_repeater(cell):
    return re.match(r'(BUF|INV|CKINV|HB)\w*_ASAP7', cell) is not None


def gate_of(net, instances, driven_by):
    # Clock gate behind a clock pin, through the tree's repeaters
    for _ in range(64):
        name = driven_by.get(net)
        if name is None:
            return None
        cell, pins, _ = instances[name]
        if cell.startswith('ICG'):
            return name
        if not is_repeater(cell):
            return None
        net = pins.get('A')
    return None


def escaped(name):
    return '\\' + name + ' ' if re.search(r'[^\w]', name) else name


# -----------------------------------------------------------------------------
# Arguments
# -----------------------------------------------------------------------------
parser = argparse.ArgumentParser()
parser.add_argument('--release', required=True, help='netlist of the released layout')
parser.add_argument('--patched', required=True, help='patched netlist with scan')
parser.add_argument('--out', required=True)
parser.add_argument('--report', required=True)
args = parser.parse_args()

_, released = parse(args.release)
text, patched = parse(args.patched)
released_drivers = drivers(released)
patched_drivers = drivers(patched)
report = []

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------
# Synthesis numbers the clock gates that it infers, so the patched netlist
# gives a gate the name of another one. Each gate takes the released name of
# the gate that clocks the same registers.
released_gate = {}
for name, (cell, pins, _) in released.items():
    if 'CLK' in pins and not cell.startswith('ICG'):
        gate = gate_of(pins['CLK'], released, released_drivers)
        if gate is not None:
            released_gate[name] = gate

votes = collections.defaultdict(collections.Counter)
for name, (cell, pins, _) in patched.items():
    if 'CLK' in pins and not cell.startswith('ICG'):
        gate = gate_of(pins['CLK'], patched, patched_drivers)
        if gate is not None and name in released_gate:
            votes[gate][released_gate[name]] += 1

renames = {}
taken = set()
for gate in sorted(votes):
    target, count = votes[gate].most_common(1)[0]
    total = sum(votes[gate].values())
    if count != total:
        sys.exit(f'match_netlist: {gate} clocks registers of {len(votes[gate])} released gates')
    if target in taken:
        sys.exit(f'match_netlist: two patched gates map to {target}')
    taken.add(target)
    if target != gate:
        renames[gate] = target
report.append(f'clock gates renamed: {len(renames)} of {len(votes)}')

# -----------------------------------------------------------------------------
# Scan clock delay cells
# -----------------------------------------------------------------------------
# The layout put delay cells between scan_clk and each clock multiplexer,
# which the patched netlist lacks. They are copied with their names.
added = []
rewired = {}
for name, (cell, pins, _) in sorted(released.items()):
    if not name.startswith('scan_delay_'):
        continue
    source = pins['A']
    if source in released_drivers and not released_drivers[source].startswith('scan_delay_'):
        source = 'scan_clk'
    elif not source.startswith('scan_delay_'):
        source = 'scan_clk'
    added.append(f'  {cell} {escaped(name)}(.A({source}), .Y({pins["Y"]}));')
for name, (cell, pins, _) in released.items():
    if cell.startswith('AO22') and pins.get('B1', '').startswith('scan_delay_'):
        rewired[name] = pins['B1']
if not added or not rewired:
    sys.exit('match_netlist: no scan clock delay cells found in the released netlist')
report.append(f'scan clock delay cells copied: {len(added)}, multiplexers rewired: {len(rewired)}')

# -----------------------------------------------------------------------------
# Rewrite
# -----------------------------------------------------------------------------
edits = []
for name, (cell, pins, span) in patched.items():
    body = text[span[0]:span[1]]
    if name in renames:
        body = body.replace(escaped(name).strip(), escaped('eco_temporary.' + renames[name]).strip(), 1)
    if name in rewired:
        body, count = re.subn(r'\.B1\(\s*scan_clk\s*\)', f'.B1({rewired[name]})', body)
        if count != 1:
            sys.exit(f'match_netlist: B1 of {name} is not scan_clk in the patched netlist')
    if body != text[span[0]:span[1]]:
        edits.append((span, body))
for span, body in sorted(edits, reverse=True):
    text = text[:span[0]] + body + text[span[1]:]
text = text.replace('\\eco_temporary.', '\\')

wires = sorted({net for net in rewired.values()} |
               {re.search(r'\.Y\(([^()\s]+)\)', line).group(1) for line in added})
declarations = ''.join(f'  wire {net};\n' for net in wires)
position = text.index('\n', text.index(' wire ')) + 1
text = text[:position] + declarations + text[position:]
position = text.rindex('endmodule')
text = text[:position] + '\n'.join(added) + '\n' + text[position:]

open(args.out, 'w').write(text)
open(args.report, 'w').write('\n'.join(report) + '\n')
print('\n'.join(report))
