#!/usr/bin/env python3
# =============================================================================
# compare.py    Holds a timing view's port slacks to the block's
# =============================================================================
# Usage: compare.py PROBE_SDC BLOCK_TSV VIEW_TSV LABEL TOLERANCE_PS
#
# The two tables come from flow/views/port_slacks.tcl on the routed block and
# on the view, with the same probe constraints. Every port of the view must
# be in the block's table, and each setup and hold slack must agree within
# TOLERANCE_PS, or be "none" on both sides. Ports that PROBE_SDC budgets with
# set_max_delay or set_min_delay -ignore_clock_latency are not judged: the
# view's arcs hold the block's clock latency, which such a budget leaves out
# inside the block, so the two differ by about that latency; and where such
# a port has no load inside the block, the view still ends a path at its
# pin. The spread of their numeric differences is printed. The check fails on a missing or empty table, or an unparsed line.
import re
import sys


def table(path):
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f'compare: {error}')
    for line in lines:
        fields = line.split('\t')
        if len(fields) != 4 or fields[1] not in ('input', 'output', 'power', 'ground'):
            sys.exit(f'compare: {path}: unparsed line: {line}')
        rows[fields[0]] = fields
    if not rows:
        sys.exit(f'compare: {path} is empty')
    return rows


def latency_free_ports(probe):
    text = open(probe).read()
    ports = set()
    for command in text.splitlines():
        if re.match(r'set_(max|min)_delay .*-ignore_clock_latency', command):
            ports.update(re.findall(r'get_ports \{([^}]*)\}', command))
    return ports


def main(probe, block_path, view_path, label, tolerance):
    tolerance = float(tolerance)
    block, view = table(block_path), table(view_path)
    exempt = latency_free_ports(probe)
    failures, judged, spread = [], [], []
    for port, row in sorted(view.items()):
        if port not in block:
            failures.append(f'{port}: in the view, not in the block')
            continue
        for column, kind in ((2, 'setup'), (3, 'hold')):
            ours, theirs = block[port][column], row[column]
            if port in exempt:
                if 'none' not in (ours, theirs):
                    spread.append(float(theirs) - float(ours))
                continue
            if ours == 'none' or theirs == 'none':
                if ours != theirs:
                    failures.append(f'{port} {kind}: block {ours}, view {theirs}')
                continue
            difference = float(theirs) - float(ours)
            judged.append((abs(difference), port, kind, ours, theirs))
            if abs(difference) > tolerance:
                failures.append(f'{port} {kind}: block {ours} ps, view {theirs} ps')
    signal_ports = [port for port, row in block.items() if row[1] in ('input', 'output')]
    unmatched = sorted(set(signal_ports) - set(view))
    failures += [f'{port}: in the block, not in the view' for port in unmatched]
    if not judged:
        failures.append('no port slack was compared')
    note = ''
    if spread:
        note = (f'; {len(spread)} checks at ports budgeted without clock latency not judged'
                f' (view minus block {min(spread):+.1f} to {max(spread):+.1f} ps)')
    if failures:
        for line in failures[:20]:
            print(f'  {line}')
        print(f'FAIL  view:{label}  {len(failures)} of {len(judged)} port checks off by more than'
              f' {tolerance} ps{note}')
        return 1
    worst = max(judged)
    print(f'PASS  view:{label}  {len(judged)} port checks within {tolerance} ps of the block'
          f' (worst {worst[0]:.1f} ps, {worst[2]} at {worst[1]}){note}')
    return 0


if __name__ == '__main__':
    if len(sys.argv) != 6:
        sys.exit('usage: compare.py PROBE_SDC BLOCK_TSV VIEW_TSV LABEL TOLERANCE_PS')
    sys.exit(main(*sys.argv[1:]))
