#!/usr/bin/env python3
# =============================================================================
# findings.py    Holds the messages of lint or synthesis to the accepted list
# =============================================================================
# Usage: findings.py [--closing REGEX] [--strip PREFIX] ACCEPTED LOG [LIST ...]
#
# LOG is the output of a lint or synthesis run. Every "Warning:" and "ERROR:"
# line must match an entry of ACCEPTED by code, place and text. A note that
# more messages of a code were not shown is accepted only for a code whose
# entry covers every place (*), and the count of unshown messages is printed,
# since they were not read. Each LIST (lint's cases and unlike lists) must
# exist and be empty. The check fails on a missing file, a log without its
# closing line (by default the tool's closing note BASE-009; a synthesis
# script's log gives the line that the flow writes when the stage ends), and
# a message line that it cannot parse. --strip takes PREFIX off each place,
# for sources that were copied and patched under another folder.
import re
import sys

MESSAGE = re.compile(r'^(Warning|ERROR): \[([A-Z]+-[0-9]+)(?:/[a-z0-9]+)?\] (?:(\S+?:\d+): )?(.*)$')
MORE = re.compile(r'^Note: \[([A-Z]+-[0-9]+)(?:/[a-z0-9]+)?\] (\d+) more like these$')
CLOSING = r'^Note: \[BASE-009\]'


def read_accepted(path):
    entries = []
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith('#'):
            continue
        head, sep, reason = line.partition(' -- ')
        fields = head.split()
        if not sep or len(fields) != 3 or not reason.strip():
            sys.exit(f'{path}:{number}: not "CODE PLACE TEXT -- REASON": {line}')
        entries.append((fields[0], fields[1], fields[2]))
    return entries


def main(argv):
    closing = re.compile(CLOSING)
    strip = None
    while len(argv) > 2 and argv[1] in ('--closing', '--strip'):
        if argv[1] == '--closing':
            closing = re.compile(argv[2])
        else:
            strip = argv[2]
        argv = argv[:1] + argv[3:]
    if len(argv) < 3:
        sys.exit('usage: findings.py [--closing REGEX] [--strip PREFIX] ACCEPTED LOG [LIST ...]')
    accepted = read_accepted(argv[1])
    failures = []
    try:
        lines = open(argv[2]).read().splitlines()
    except OSError as error:
        sys.exit(f'findings: {error}')
    if not any(closing.match(line) for line in lines):
        failures.append(f'{argv[2]}: no closing line, so the run did not end')
    shown = 0
    unshown = {}
    for line in lines:
        if line.startswith(('Warning', 'ERROR')):
            match = MESSAGE.match(line)
            if not match:
                failures.append(f'unparsed: {line}')
                continue
            kind, code, place, text = match.groups()
            place = place or '-'
            if strip and place.startswith(strip):
                place = place[len(strip):]
            if kind == 'ERROR' or not any(
                    code == c and (p == '*' or p == place) and t in text
                    for c, p, t in accepted):
                failures.append(line)
            shown += 1
            continue
        match = MORE.match(line)
        if match:
            code, count = match.group(1), int(match.group(2))
            if any(code == c and p == '*' for c, p, t in accepted):
                unshown[code] = unshown.get(code, 0) + count
            else:
                failures.append(f'{line} (not shown, so not read)')
    for path in argv[3:]:
        try:
            entries = [line for line in open(path).read().splitlines() if line.strip()]
        except OSError as error:
            failures.append(f'{path}: {error}')
            continue
        failures += [f'{path}: {entry}' for entry in entries]
    for code, count in sorted(unshown.items()):
        print(f'findings: {count} more {code} messages were not shown by the tool and not read')
    if failures:
        print('\n'.join(failures))
        print(f'findings: FAIL, {len(failures)} findings not accepted ({argv[2]})')
        return 1
    print(f'findings: PASS, {shown} shown messages accepted ({argv[2]})')
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv))
