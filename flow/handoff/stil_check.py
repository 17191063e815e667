#!/usr/bin/env python3
# =============================================================================
# stil_check.py    STIL scan chains held to the routed database
# =============================================================================
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from write_stil import netlist_name, read_shift_constraints  # noqa: E402

TOKEN = re.compile(r'\s+|//[^\n]*|/\*.*?\*/|Ann\s*\{\*.*?\*\}|"[^"]*"|\'[^\']*\'|[{};=!]|[^\s{};="\'!]+', re.S)


class Unparsed(Exception):
    pass


# -----------------------------------------------------------------------------
# STIL
# -----------------------------------------------------------------------------
def tokens(text):
    found = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count('\n', 0, position) + 1
            raise Unparsed(f'line {line}: unexpected character {text[position]!r}')
        token = match.group(0)
        position = match.end()
        if token.isspace() or token.startswith(('//', '/*', 'Ann')):
            continue
        found.append(token)
    return found


def parse(items, index=0, depth=0):
    """Statements as (words, block): block is None for a statement closed by
    a semicolon, else the statements inside its braces."""
    nodes = []
    words = []
    while index < len(items):
        item = items[index]
        index += 1
        if item == ';':
            nodes.append((words, None))
            words = []
        elif item == '{':
            block, index = parse(items, index, depth + 1)
            nodes.append((words, block))
            words = []
        elif item == '}':
            if depth == 0 or words:
                raise Unparsed(f'a "}}" out of place after {" ".join(words)}')
            return nodes, index
        else:
            words.append(item)
    if depth or words:
        raise Unparsed('the file ends inside a block or statement')
    return nodes, index


def plain(word):
    return word[1:-1] if len(word) >= 2 and word[0] == word[-1] == '"' else word


def blocks(nodes, keyword):
    return [(words, block) for words, block in nodes if words[:1] == [keyword] and block is not None]


CHAIN_STATEMENTS = ('ScanLength', 'ScanIn', 'ScanOut', 'ScanInversion', 'ScanEnable', 'ScanMasterClock',
                    'ScanCells')


def read_stil(path):
    text = open(path).read()
    nodes, _ = parse(tokens(text))
    if not nodes or nodes[0][0][:2] != ['STIL', '1.0']:
        raise Unparsed(f'{path} does not start with STIL 1.0')

    signals = {}
    for _, block in blocks(nodes, 'Signals'):
        for words, _ in block:
            if len(words) != 2:
                raise Unparsed(f'signal statement {" ".join(words)}')
            signals[plain(words[0])] = words[1]

    chains = {}
    structures = blocks(nodes, 'ScanStructures')
    if not structures:
        raise Unparsed(f'{path} has no ScanStructures')
    for _, block in structures:
        for words, body in block:
            if words[:1] != ['ScanChain'] or len(words) != 2 or body is None:
                raise Unparsed(f'{" ".join(words)} in ScanStructures')
            chain = {'cells': None}
            for statement, inner in body:
                keyword = statement[0] if statement else ''
                if keyword not in CHAIN_STATEMENTS or inner is not None:
                    raise Unparsed(f'{keyword} in ScanChain {words[1]}')
                if keyword == 'ScanCells':
                    cells = []
                    invert = 0
                    for word in statement[1:]:
                        if word == '!':
                            invert = 1
                        else:
                            cells.append((invert, plain(word)))
                            invert = 0
                    chain['cells'] = cells
                elif len(statement) != 2:
                    raise Unparsed(f'{" ".join(statement)} in ScanChain {words[1]}')
                else:
                    chain[keyword] = plain(statement[1])
            chains[plain(words[1])] = chain

    shift = None
    for _, block in blocks(nodes, 'Procedures'):
        for words, body in block:
            if words and plain(words[0]) == 'load_unload' and body is not None:
                for statement, inner in body:
                    if statement == ['Shift'] and inner:
                        shift = {plain(vector[0]): vector[2] for vector_words, vector_block in inner
                                 if vector_words == ['V'] for vector, _ in vector_block if len(vector) == 3}
    periods = [words[1] for _, table in blocks(nodes, 'Timing') for _, body in table if body
               for words, _ in body if words[:1] == ['Period']]
    return signals, chains, shift, periods


def read_trace(path):
    chains = {}
    chain = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if words[:1] == ['chain']:
                fields = dict(zip(words[2::2], words[3::2]))
                chain = {'index': int(words[1]), 'in': fields['in'], 'out': fields['out'],
                         'inverted': fields['inverted'], 'enable': fields['enable'], 'cells': []}
                chains[chain['in']] = chain
            elif len(words) == 3 and chain is not None and words[0] in ('0', '1'):
                chain['cells'].append((int(words[0]), netlist_name(words[1])))
            else:
                raise Unparsed(f'{path}:{number}: unparsed line')
    if not chains:
        raise Unparsed(f'{path} holds no chain')
    return chains


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
def report(name, ok, detail, problems=()):
    for line in list(problems)[:20]:
        print(f'  {line}')
    if len(problems) > 20:
        print(f'  and {len(problems) - 20} more')
    print(f'{"PASS" if ok else "FAIL"}  {name:<14} {detail}')
    return ok


def compare_chain(name, chain, traced, clock):
    problems = []
    for keyword, expected in (('ScanIn', traced['in']), ('ScanOut', traced['out']),
                              ('ScanInversion', traced['inverted']), ('ScanEnable', traced['enable']),
                              ('ScanMasterClock', clock), ('ScanLength', str(len(traced['cells'])))):
        if chain.get(keyword) != expected:
            problems.append(f'{name}: {keyword} {chain.get(keyword)} in the file, {expected} in the database')
    cells = chain['cells'] or []
    if len(cells) != len(traced['cells']):
        problems.append(f'{name}: {len(cells)} cells in the file, {len(traced["cells"])} in the database')
    for position, (ours, theirs) in enumerate(zip(cells, traced['cells'])):
        if ours != theirs:
            problems.append(f'{name}: cell {position} is {"! " * ours[0]}{ours[1]} in the file,'
                            f' {"! " * theirs[0]}{theirs[1]} in the database')
            break
    return problems


def main():
    parser = argparse.ArgumentParser(description='Holds the STIL scan chains to the routed database.')
    parser.add_argument('--stil', required=True)
    parser.add_argument('--trace', required=True, help='chains traced through the routed database')
    parser.add_argument('--sdc', required=True, help='constraints of the shift mode')
    options = parser.parse_args()

    try:
        signals, chains, shift, periods = read_stil(options.stil)
        traced = read_trace(options.trace)
        constraints = read_shift_constraints(options.sdc, 'scan_in', 'scan_out')
    except (Unparsed, OSError, ValueError, KeyError, IndexError, SystemExit) as error:
        report('stil:read', False, str(error))
        print('0 passed, 1 failed')
        return 1

    results = []

    # Chains
    problems = []
    differing = 0
    by_input = {}
    for name, chain in chains.items():
        by_input.setdefault(chain.get('ScanIn'), []).append(name)
    for scan_in, chain in sorted(traced.items(), key=lambda item: item[1]['index']):
        names = by_input.get(scan_in, [])
        found = [f'{scan_in}: {len(names)} chains of the file start there'] if len(names) != 1 else \
            compare_chain(names[0], chains[names[0]], chain, constraints['clock'])
        differing += bool(found)
        problems += found
    extra = sorted(name for name, chain in chains.items() if chain.get('ScanIn') not in traced)
    problems += [f'{name}: not in the database' for name in extra]
    differing += len(extra)
    cells = sum(len(chain['cells']) for chain in traced.values())
    results.append(report('stil:chains', not problems,
                          f'{len(chains)} chains and {sum(len(c["cells"] or []) for c in chains.values())} cells'
                          f' in the file, {len(traced)} and {cells} in the database'
                          + (', each chain in the order, polarity and ports of the database' if not problems
                             else f', {differing} {"chain differs" if differing == 1 else "chains differ"}'), problems))

    # Signals
    problems = []
    for chain in traced.values():
        for port, direction in ((chain['in'], 'In'), (chain['out'], 'Out'), (chain['enable'], 'In')):
            if signals.get(port) != direction:
                problems.append(f'{port}: {signals.get(port, "not declared")}, not {direction}')
    if signals.get(constraints['clock']) != 'In':
        problems.append(f'{constraints["clock"]}: not declared In')
    results.append(report('stil:signals', not problems,
                          f'{len(signals)} signals, the scan ports, enable and clock with their directions'
                          if not problems else 'ports missing or of the wrong direction', sorted(set(problems))))

    # Shift
    problems = []
    period = f"'{constraints['period']:g}ps'"
    if periods != [period]:
        problems.append(f'periods {periods} in the file, {period} in the shift constraints')
    if shift is None:
        problems.append('no Shift vector in the load_unload procedure')
    else:
        for group in ('_si', '_so'):
            if shift.get(group) != '#' * len(traced):
                problems.append(f'the Shift vector gives {group} {shift.get(group)}, not {len(traced)} "#"')
    results.append(report('stil:shift', not problems,
                          f'load_unload shifts {len(traced)} chains at a period of {period}' if not problems
                          else 'the shift procedure differs from the shift constraints', problems))

    passed = sum(results)
    print(f'{passed} passed, {len(results) - passed} failed')
    return 0 if passed == len(results) else 1


if __name__ == '__main__':
    sys.exit(main())
