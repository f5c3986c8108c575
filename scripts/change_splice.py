#!/usr/bin/env python3
"""Splice the change's new wiring into the cut DEF.

Usage: change_splice.py CUT_DEF CONNECTIONS_DEF PLAN SPLICED_DEF

CONNECTIONS_DEF is the scratch session's DEF, in which each connection of PLAN was routed as a net of its own (a
joined net's connection as NET__join_K). Every routing statement of those nets is added to the net that it belongs
to in CUT_DEF. A statement above Metal3 or Via2 fails the splice.
"""
import re
import sys
from collections import defaultdict

ROUTING = re.compile(r'^\s*(\+ ROUTED|NEW) ')
ALLOWED = re.compile(r'^\s*(\+ ROUTED|NEW) Metal[123]\b( TAPER)? \( [^)]*\)\s*(\( [^)]*\)|RECT \( [^)]*\)|(?i:via[12]\w*))?\s*;?\s*$')


def unescape(name):
    return name.replace('\\', '')


def entries(lines):
    found = {}
    inside = False
    start = None
    name = None
    for number, line in enumerate(lines):
        if line.startswith('NETS '):
            inside = True
            continue
        if line.startswith('END NETS'):
            break
        if not inside:
            continue
        if start is None:
            match = re.match(r'^\s*- (\S+)', line)
            if not match:
                raise SystemExit(f'splice: FAIL unparsed line in NETS: {line.strip()}')
            start, name = number, unescape(match.group(1))
        if line.rstrip().endswith(';'):
            found[name] = (start, number)
            start = None
    return found


def main():
    cut_def, connections_def, plan_file, spliced_def = sys.argv[1:5]
    with open(cut_def) as channel:
        lines = channel.read().split('\n')
    with open(connections_def) as channel:
        connection_lines = channel.read().split('\n')
    wanted = {}
    with open(plan_file) as channel:
        joins = 0
        for line in channel:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == 'route':
                wanted[unescape(fields[1])] = unescape(fields[1])
            else:
                joins += 1
                wanted[f'{unescape(fields[1])}__join_{joins}'] = unescape(fields[1])

    added = defaultdict(list)
    found = entries(connection_lines)
    for name, target in wanted.items():
        if name not in found:
            raise SystemExit(f'splice: FAIL connection {name} is not in {connections_def}')
        start, end = found[name]
        statements = [line for line in connection_lines[start:end + 1] if ROUTING.match(line)]
        if not statements:
            raise SystemExit(f'splice: FAIL connection {name} has no wiring')
        for statement in statements:
            if not ALLOWED.match(statement):
                raise SystemExit(f'splice: FAIL connection {name} has wiring above Metal3: {statement.strip()}')
            added[target].append(re.sub(r'^\s*(\+ ROUTED|NEW) ', '', statement).rstrip().rstrip(';').rstrip())

    targets = entries(lines)
    replacements = {}
    for target, statements in added.items():
        if target not in targets:
            raise SystemExit(f'splice: FAIL net {target} is not in {cut_def}')
        start, end = targets[target]
        entry = lines[start:end + 1]
        entry[-1] = entry[-1].rstrip()
        entry[-1] = entry[-1][:-1].rstrip() if entry[-1].endswith(';') else entry[-1]
        routed = any(ROUTING.match(line) for line in entry)
        # a statement that the net already has, such as the via on the pin that a connection starts from, is
        # written once
        present = {re.sub(r'^\s*(\+ ROUTED|NEW) ', '', line).rstrip().rstrip(';').rstrip()
                   for line in entry if ROUTING.match(line)}
        statements = [statement for statement in dict.fromkeys(statements) if statement not in present]
        for number, statement in enumerate(statements):
            lead = '      NEW ' if routed or number > 0 else '      + ROUTED '
            entry.append(lead + statement)
        entry[-1] += ' ;'
        replacements[start] = (end, entry)

    output = []
    number = 0
    while number < len(lines):
        if number in replacements:
            end, entry = replacements[number]
            output.extend(entry)
            number = end + 1
        else:
            output.append(lines[number])
            number += 1
    with open(spliced_def, 'w') as channel:
        channel.write('\n'.join(output))
    total = sum(len(statements) for statements in added.values())
    print(f'splice: {len(wanted)} connections, {total} routing statements added to {len(added)} nets')


if __name__ == '__main__':
    main()
