#!/usr/bin/env python3
# =============================================================================
# manifest.py    Manifest of the hand-off package
# =============================================================================
import argparse
import datetime
import hashlib
import os
import re
import subprocess
import sys


def fail(message):
    sys.exit(f'manifest: {message}')


def expected_files(top, corners, modes):
    """Each file of the package with its corner, mode and content."""
    every_corner = ' '.join(corners)
    every_mode = ' '.join(modes)
    files = {
        f'{top}.gds': ('-', '-', 'layout, GDS'),
        f'{top}.lef': ('-', '-', 'abstract, LEF'),
        f'{top}.v': ('-', '-', 'netlist of the routed block, Verilog'),
        f'{top}.spef': (every_corner, every_mode, 'parasitics of the routed block, SPEF'),
        'offsets.rst': ('SS FF', 'func', 'scheduled clock offsets'),
        f'{top}.stil': ('-', 'shift', 'scan chains and shift procedure, STIL'),
        'notes.rst': ('-', '-', 'notes on the package'),
    }
    for mode in modes:
        files[f'{top}_{mode}.sdc'] = (every_corner, mode, 'constraints, SDC')
        for corner in corners:
            files[f'{top}_{mode}_{corner}.lib'] = (corner, mode, 'timing view, Liberty')
    return files


def extraction_models(rules):
    """Counts the models of an extraction rules file (DensityModel blocks)."""
    try:
        text = open(rules).read()
    except OSError as error:
        fail(error)
    models = re.findall(r'^DensityModel\s+(\d+)\s*$', text, re.M)
    if not models:
        fail(f'{rules} holds no DensityModel')
    return len(models)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as stream:
        for block in iter(lambda: stream.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    try:
        result = subprocess.run(['git', '--no-optional-locks', *args], capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f'git {" ".join(args)}: {error}')
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description='Writes the manifest of the hand-off package.')
    parser.add_argument('--dir', required=True, help='the package folder')
    parser.add_argument('--top', required=True)
    parser.add_argument('--run', required=True, help='name of the run that built the package')
    parser.add_argument('--corners', required=True)
    parser.add_argument('--modes', required=True)
    parser.add_argument('--rules', required=True, help='the extraction rules of the SPEF')
    parser.add_argument('--offsets', required=True, help='the committed offset table, from the top of the checkout')
    parser.add_argument('--check', nargs=2, action='append', required=True, metavar=('TITLE', 'LOG'),
                        help='title and log of a check of the package, once for each check')
    parser.add_argument('--out', required=True)
    options = parser.parse_args()

    corners = options.corners.split()
    modes = options.modes.split()
    files = expected_files(options.top, corners, modes)
    manifest = os.path.basename(options.out)

    # Files
    present = sorted(name for name in os.listdir(options.dir) if name != manifest)
    missing = sorted(set(files) - set(present))
    unknown = sorted(set(present) - set(files))
    if missing:
        fail(f'missing from {options.dir}: {", ".join(missing)}')
    if unknown:
        fail(f'not part of the package, remove them from {options.dir}: {", ".join(unknown)}')

    # Parasitics
    # One SPEF serves every corner only while the rules hold a single model.
    models = extraction_models(options.rules)
    if models != 1:
        fail(f'the extraction rules hold {models} models, so the package needs one SPEF a corner')

    # Source
    commit = git('rev-parse', 'HEAD').strip()
    changes = [line for line in git('status', '--porcelain').splitlines() if line.strip()]

    # Offset table
    packaged = open(os.path.join(options.dir, 'offsets.rst')).read()
    committed = git('show', f'HEAD:./{options.offsets}')
    offsets = 'is the same as' if packaged == committed else 'differs from'

    # Checks
    checks = []
    for title, log in options.check:
        try:
            check_lines = [line for line in open(log).read().splitlines() if re.match(r'(PASS|FAIL) ', line)]
        except OSError as error:
            fail(error)
        if not check_lines or any(line.startswith('FAIL') for line in check_lines):
            fail(f'{log} holds no passed check, or a failed one')
        checks.append((title, check_lines))

    rows = []
    for name in present:
        path = os.path.join(options.dir, name)
        corner, mode, content = files[name]
        rows.append((name, f'{os.path.getsize(path):,}', corner, mode, content, sha256(path)))
    header = ('File', 'Bytes', 'Corner', 'Mode', 'Content', 'SHA-256')
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]

    def line(cells):
        return '  '.join(cell.ljust(width) if column != 1 else cell.rjust(width)
                         for column, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    written = datetime.datetime.now(datetime.timezone.utc).strftime('%Y-%m-%d %H:%M UTC')
    tree = 'clean' if not changes else f'not clean, {len(changes)} paths differ from the commit (listed below)'
    rule = '=' * 77
    text = [
        f'# {rule}',
        f'# {manifest}    Hand-off package of {options.top}',
        f'# {rule}',
        '# Generated by flow/handoff/manifest.py; edits are lost at the next run.',
        '',
        f'Design         {options.top}',
        f'Run            {options.run}',
        f'Commit         {commit}',
        f'Working tree   {tree}',
        f'Written        {written}',
        f'Corners        {" ".join(corners)}',
        f'Modes          {" ".join(modes)}',
        f'Parasitics     {options.top}.spef serves {" ".join(corners)}. The extraction rules of the',
        '               platform hold one model and no corner rules, so one extraction',
        '               stands for every corner.',
        f'Offset table   offsets.rst, made from the routed database, {offsets}',
        f'               {options.offsets} of the commit.',
        '',
        line(header),
        line(['-' * width for width in widths]),
    ]
    text += [line(row) for row in rows]
    for title, check_lines in checks:
        text += ['', title]
        text += [f'  {check}' for check in check_lines]
    if changes:
        text += ['', 'Paths that differ from the commit']
        text += [f'  {change}' for change in changes]
    open(options.out, 'w').write('\n'.join(text) + '\n')
    print(f'manifest: {len(rows)} files in {options.out}, commit {commit[:12]}, tree {tree.split(",")[0]}')


if __name__ == '__main__':
    main()
