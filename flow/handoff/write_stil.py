#!/usr/bin/env python3
# =============================================================================
# write_stil.py    STIL file of the scan chains and shift mode
# =============================================================================
import argparse
import re
import sys

MASTER_EDGE = re.compile(r'^SDF([HL])x\d+_')


def fail(message):
    sys.exit(f'write_stil: {message}')


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
def read_trace(path):
    """Chains traced through the routed database, by index."""
    chains = {}
    chain = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if words[:1] == ['chain']:
                fields = dict(zip(words[2::2], words[3::2]))
                chain = {'index': int(words[1]), 'in': fields['in'], 'out': fields['out'],
                         'length': int(fields['length']), 'inverted': int(fields['inverted']),
                         'enable': fields['enable'], 'enable_inverted': int(fields['enable_inverted']),
                         'cells': []}
                chains[chain['index']] = chain
            elif len(words) == 3 and chain is not None and words[0] in ('0', '1'):
                chain['cells'].append((int(words[0]), words[1], words[2]))
            else:
                fail(f'{path}:{number}: unparsed line')
    for chain in chains.values():
        if len(chain['cells']) != chain['length']:
            fail(f'{path}: chain {chain["index"]} announces {chain["length"]} cells and holds {len(chain["cells"])}')
    return chains


def read_record(path):
    """The chain list written when the chains were stitched."""
    chains = {}
    chain = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if words[:1] == ['chain'] and len(words) == 8:
                chain = {'clock': words[3], 'edge': words[5], 'length': int(words[7]), 'cells': []}
                chains[int(words[1])] = chain
            elif len(words) == 1 and chain is not None:
                chain['cells'].append(words[0])
            else:
                fail(f'{path}:{number}: unparsed line')
    return chains


def read_shift_constraints(path, scan_in, scan_out):
    """Shift clock, constants and the tester's windows at the scan ports."""
    text = open(path).read()
    clock = re.search(r'^create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)\s+\[get_ports\s+(\S+)\]', text, re.M)
    if not clock:
        fail(f'{path}: no create_clock with a period and a port')
    constants = re.findall(r'^set_case_analysis\s+([01])\s+\[get_ports\s+(\S+)\]', text, re.M)
    if not constants:
        fail(f'{path}: no set_case_analysis on a port')

    def window(command, prefix):
        match = re.search(rf'^{command}\s+.*-max\s+([\d.]+)\s+\[get_ports\s+{re.escape(prefix)}\*\]', text, re.M)
        if not match:
            fail(f'{path}: no {command} -max on {prefix}*')
        return float(match.group(1))

    return {'clock': clock.group(3), 'period': float(clock.group(2)),
            'constants': [(port, int(value)) for value, port in constants],
            'input_window': window('set_input_delay', scan_in),
            'output_window': window('set_output_delay', scan_out)}


# -----------------------------------------------------------------------------
# STIL
# -----------------------------------------------------------------------------
def quoted(name):
    return f'"{name}"'


def group(names):
    return "'" + ' + '.join(quoted(name) for name in names) + "'"


def ps(value):
    return f"'{value:g}ps'"


def netlist_name(name):
    """The database escapes brackets that are not bus indices; the netlist's
    escaped identifier holds them plain."""
    return name.replace('\\', '')


def write(options, chains, record, shift):
    ordered = [chains[index] for index in sorted(chains)]
    scan_ins = [chain['in'] for chain in ordered]
    scan_outs = [chain['out'] for chain in ordered]
    constants = dict(shift['constants'])
    resets = options.resets.split()
    clocks = options.clocks.split()
    count = len(ordered)

    # The clock rises half the input window before the end of the period,
    # so scan_in, applied at 0, changes half that window after the edge
    # before; scan_out is strobed half the output window ahead of the edge.
    period = shift['period']
    rise = period - shift['input_window'] / 2
    strobe = rise - shift['output_window'] / 2
    if not 0 < strobe < rise < period:
        fail(f'no room in a period of {period:g} ps for the clock at {rise:g} ps and the strobe at {strobe:g} ps')

    lines = [
        'STIL 1.0 { Design 2005; }',
        '',
        'Header {',
        f'    Title "{options.top} scan chains, shift mode";',
        '    Ann {* Written by flow/handoff/write_stil.py from the chains of the routed database. *}',
        f'    Ann {{* Cell names are the instance names of {options.top}.v. A cell after "!" receives the *}}',
        '    Ann {* inverse of what the element before it holds (scan-in or the cell before). *}',
        '    Ann {* Every scan flop captures on the rising edge of its clock. *}',
        '}',
        '',
        'Signals {',
    ]
    inputs = clocks + [shift['clock']] + resets + [port for port in constants if port not in resets]
    for name in inputs:
        lines.append(f'    {quoted(name)} In;')
    for name in scan_ins:
        lines.append(f'    {quoted(name)} In;')
    for name in scan_outs:
        lines.append(f'    {quoted(name)} Out;')
    lines += [
        '}',
        '',
        'SignalGroups {',
        f'    "_si" = {group(scan_ins)} {{ ScanIn; }}',
        f'    "_so" = {group(scan_outs)} {{ ScanOut; }}',
        f'    "_resets" = {group(resets)};',
        f'    "_clocks" = {group(clocks)};',
        '}',
        '',
        'ScanStructures {',
    ]
    for chain in ordered:
        stitched = record[chain['index']]
        lines += [
            f'    Ann {{* chain{chain["index"]}: {stitched["clock"]} flops in the functional mode *}}',
            f'    ScanChain "chain{chain["index"]}" {{',
            f'        ScanLength {chain["length"]};',
            f'        ScanIn {quoted(chain["in"])};',
            f'        ScanOut {quoted(chain["out"])};',
            f'        ScanInversion {chain["inverted"]};',
            f'        ScanEnable {quoted(chain["enable"])};',
            f'        ScanMasterClock {quoted(shift["clock"])};',
            '        ScanCells',
        ]
        for mark, name, _ in chain['cells']:
            lines.append(f'            {"! " if mark else ""}{quoted(netlist_name(name))}')
        lines[-1] += ';'
        lines.append('    }')
    lines += [
        '}',
        '',
        'Timing {',
        '    WaveformTable "shift" {',
        f'        Period {ps(period)};',
        '        Waveforms {',
        f'            {quoted(shift["clock"])} {{ 0 {{ {ps(0)} D; }} P {{ {ps(0)} D; {ps(rise)} U; }} }}',
        f'            "_clocks" {{ 01 {{ {ps(0)} D/U; }} }}',
        f'            "_resets" {{ 01 {{ {ps(0)} D/U; }} }}',
    ]
    for port in constants:
        if port not in resets:
            lines.append(f'            {quoted(port)} {{ 01 {{ {ps(0)} D/U; }} }}')
    lines += [
        f'            "_si" {{ 01 {{ {ps(0)} D/U; }} }}',
        f'            "_so" {{ LHX {{ {ps(0)} X; {ps(strobe)} L/H/X; }} }}',
        '        }',
        '    }',
        '}',
        '',
    ]

    # Test setup: the mode changes only while the resets are low, and the
    # resets stay low with the clocks running for their longest minimum. The
    # scan enable stays low meanwhile, because the resets act through D.
    enables = {chain['enable'] for chain in ordered}
    modes = [port for port in constants if port not in resets and port not in enables]
    idle = ' '.join(f'{quoted(port)} = 0;' for port in constants if port not in resets)
    mode = ' '.join(f'{quoted(port)} = {constants[port]};' for port in modes)
    active = ' '.join(f'{quoted(port)} = {value};' for port, value in constants.items() if port not in resets)
    lines += [
        'MacroDefs {',
        '    "test_setup" {',
        '        W "shift";',
        f'        V {{ "_clocks" = {"0" * len(clocks)}; "_resets" = {"0" * len(resets)}; {idle}'
        f' {quoted(shift["clock"])} = 0; "_si" = {"0" * count}; "_so" = {"X" * count}; }}',
        f'        V {{ {mode} }}',
        f'        Loop {options.setup_cycles} {{ V {{ {quoted(shift["clock"])} = P; }} }}',
        f'        V {{ "_resets" = {"1" * len(resets)}; {quoted(shift["clock"])} = 0; }}',
        '    }',
        '}',
        '',
        'Procedures {',
        '    "load_unload" {',
        '        W "shift";',
        f'        C {{ "_clocks" = {"0" * len(clocks)}; "_resets" = {"1" * len(resets)}; {active}'
        f' {quoted(shift["clock"])} = 0; "_so" = {"X" * count}; }}',
        f'        Shift {{ V {{ "_si" = {"#" * count}; "_so" = {"#" * count}; {quoted(shift["clock"])} = P; }} }}',
        '    }',
        '}',
    ]
    with open(options.out, 'w') as stream:
        stream.write('\n'.join(lines) + '\n')
    cells = sum(chain['length'] for chain in ordered)
    print(f'write_stil: {count} chains, {cells} cells, clock at {rise:g} ps and strobe at {strobe:g} ps'
          f' of {period:g} ps, in {options.out}')


def main():
    parser = argparse.ArgumentParser(description='Writes the scan chains and the shift mode as STIL.')
    parser.add_argument('--trace', required=True, help='chains traced through the routed database')
    parser.add_argument('--record', required=True, help='chain list of the stitch at placement')
    parser.add_argument('--sdc', required=True, help='constraints of the shift mode')
    parser.add_argument('--top', required=True)
    parser.add_argument('--resets', required=True, help='reset ports, held at 1 in the shift')
    parser.add_argument('--clocks', required=True, help='functional clock ports, held at 0 in the shift')
    parser.add_argument('--setup-cycles', type=int, required=True, help='shift clock cycles with the resets low')
    parser.add_argument('--out', required=True)
    options = parser.parse_args()

    chains = read_trace(options.trace)
    record = read_record(options.record)
    shift = read_shift_constraints(options.sdc, 'scan_in', 'scan_out')

    # Database against the stitch record
    problems = []
    if sorted(chains) != sorted(record):
        problems.append(f'chains {sorted(chains)} in the database, {sorted(record)} in the record')
    for index in sorted(set(chains) & set(record)):
        traced = [name for _, name, _ in chains[index]['cells']]
        stitched = record[index]['cells']
        if traced != stitched:
            first = next((position for position, (a, b) in enumerate(zip(traced, stitched)) if a != b),
                         min(len(traced), len(stitched)))
            problems.append(f'chain {index}: {len(traced)} cells in the database, {len(stitched)} in the record,'
                            f' first difference at position {first}')
        edges = {MASTER_EDGE.match(master).group(1) if MASTER_EDGE.match(master) else master
                 for _, _, master in chains[index]['cells']}
        if edges != {record[index]['edge']}:
            problems.append(f'chain {index}: edges {sorted(edges)} in the database, {record[index]["edge"]} in the record')
        if chains[index]['enable_inverted']:
            problems.append(f'chain {index}: the scan enable reaches the cells inverted')
    if problems:
        fail('the routed database and the stitch record differ:\n  ' + '\n  '.join(problems))

    write(options, chains, record, shift)


if __name__ == '__main__':
    main()
