#!/usr/bin/env python3
# =============================================================================
# timing_excerpts.py    Worst paths by class from a sign-off run
# =============================================================================
# Usage: python3 runs/timing_excerpts.py OUT_FOLDER
#
# Reads the endpoint slacks that the sign-off command's timing check leaves in
# OUT_FOLDER/timing/MODE/CORNER/sta.tsv (one line an endpoint: its worst
# slack and the startpoint of that path) and prints, as reStructuredText
# tables, the worst setup paths at SS in func by class and the worst hold
# paths at FF in func and shift. It picks lines; it judges nothing.
import re
import sys
from collections import OrderedDict

# -----------------------------------------------------------------------------
# Classes
# -----------------------------------------------------------------------------
LOOP = re.compile(r'^u_rate_select\.(table_address_held|take_above|search_budget|loop_|u_table\.u_macro)')
BANK = re.compile(r'^u_pbuf\.(pair_low|pair_high|read_data|u_bank\d\.u_macro)')
MACROS = OrderedDict([
    ('line memories', r'^u_dwt_vert\.u_line\d\.u_macro/'),
    ('precinct buffer', r'^u_pbuf\.u_bank\d\.u_macro/'),
    ('prefetch', r'^u_tpred\.u_prefetch\.u_macro/'),
    ('write-back', r'^u_coder\.u_writeback\.u_macro/'),
    ('bitplane counts', r'^u_rate_cost\.u_counts\.u_macro/'),
    ('rate table', r'^u_rate_select\.u_table\.u_macro/'),
    ('input FIFO', r'^u_vin_fifo\.u_word_(lo|hi)\.u_macro/'),
])
PORTS = OrderedDict([
    ('west video in', r'^vin_'),
    ('east coded stream', r'^cs_'),
    ('north AXI in', r'^axi_(r|b)(data|resp|valid|id|last)|^axi_(aw|ar|w)ready'),
    ('north AXI out', r'^axi_(aw|ar|w)(addr|valid|data|strb|last|id|len|size|burst)|^axi_(r|b)ready'),
    ('south registers', r'^reg_'),
])


def read_slacks(path, kind):
    rows = []
    try:
        text = open(path).read().splitlines()
    except OSError:
        sys.exit(f'timing_excerpts: no {path}')
    for line in text:
        fields = line.split('\t')
        if len(fields) < 7 or fields[0] != 'slack' or fields[1] != kind:
            continue
        if 'setup' not in fields[2] and 'hold' not in fields[2]:
            continue
        rows.append((float(fields[4]) * 1000.0, fields[5], fields[6]))
    if not rows:
        sys.exit(f'timing_excerpts: no {kind} slacks in {path}')
    return sorted(rows)


def table(title, rows):
    header = ('Class', 'Slack (ps)', 'Endpoint', 'Startpoint')
    cells = [header] + [(name, '--' if slack is None else f'{slack:+.1f}', end, start)
                        for name, slack, end, start in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(4)]
    rule = '   ' + '  '.join('=' * width for width in widths)
    print(f'.. table:: {title}\n')
    print(rule)
    print('   ' + '  '.join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in cells[1:]:
        print('   ' + '  '.join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)
    print()


def first(rows, pattern):
    for slack, end, start in rows:
        if re.search(pattern, end) or re.search(pattern, start):
            return slack, end, start
    return None


# -----------------------------------------------------------------------------
# Setup at SS in func
# -----------------------------------------------------------------------------
folder = sys.argv[1]
setup = read_slacks(f'{folder}/timing/func/SS/sta.tsv', 'max')
picked = [(f'worst {index + 1}', *row) for index, row in enumerate(setup[:5])]
for name, regex in [('rate-table loop', LOOP.pattern), ('bank select', BANK.pattern)]:
    found = first(setup, regex)
    if found is None:
        sys.exit(f'timing_excerpts: no setup path of the {name}')
    picked.append((name, *found))
# The report keeps only the worst path of each endpoint, so a macro group
# whose outputs start no endpoint's worst path has no line of its own.
for name, regex in MACROS.items():
    found = next((row for row in setup if re.search(regex, row[2])), None)
    if found is None:
        picked.append((f'out of {name}', None, 'no endpoint\'s worst path', '--'))
    else:
        picked.append((f'out of {name}', *found))
for name, regex in PORTS.items():
    found = first(setup, regex)
    if found is None:
        sys.exit(f'timing_excerpts: no setup path at the {name} ports')
    picked.append((name, *found))
table('Worst setup paths at SS, func', picked)

# -----------------------------------------------------------------------------
# Hold at FF
# -----------------------------------------------------------------------------
for mode in ('func', 'shift'):
    hold = read_slacks(f'{folder}/timing/{mode}/FF/sta.tsv', 'min')
    table(f'Worst hold paths at FF, {mode}', [(f'worst {index + 1}', *row) for index, row in enumerate(hold[:5])])
