#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# enable_duty.py
# Enable duty of register groups from the probe lines
# ----------------------------------------------------------------------------

import argparse
import json
import re
import sys
from collections import defaultdict

PROBE_LINE = re.compile(r'^(ENABLE|GATE) (\S+) (\S+) (\d+) (\d+) (\d+) (\d+\.\d+)$')
PERIOD_TOLERANCE = 0.005


def fail(text):
    print(f'FAIL  duty   {text}')
    sys.exit(1)


def read_clocks(path):
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f'{path}: {error}')
    return {clock['port']: float(clock['period_ns']) for clock in design['clocks']}


def domain_of(period, clocks):
    if period == 0.0:
        return 'stopped'
    for port, nominal in clocks.items():
        if abs(period - nominal) <= PERIOD_TOLERANCE * nominal:
            return port
    return None


# Probe lines
def read_probe(path, prefix, blocks):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f'{path}: {error}')
    if 'BENCH PASS' not in lines:
        fail(f'{path}: the testbench did not end with BENCH PASS')

    rows = []
    for number, line in enumerate(lines, 1):
        if not line.startswith(('ENABLE ', 'GATE ')):
            continue
        match = PROBE_LINE.match(line)
        if not match:
            fail(f'{path}:{number}: unparsed probe line: {line}')
        kind, scope, group, enabled, unknown, cycles, period = match.groups()
        if not scope.startswith(prefix + '.'):
            fail(f'{path}:{number}: {scope} lies outside {prefix}')
        parts = scope[len(prefix) + 1:].split('.')[:-1]
        level, instance = 'top', ''
        if parts and parts[0] in blocks:
            level, instance = 'block', parts.pop(0)
        rows.append({
            'kind': kind.lower(), 'level': level, 'instance': instance, 'path': '.'.join(parts),
            'group': group, 'enabled': int(enabled), 'unknown': int(unknown), 'cycles': int(cycles),
            'period': float(period), 'line': number})
    if not rows:
        fail(f'{path}: no probe lines')
    return rows


def main():
    parser = argparse.ArgumentParser(description='Enable duty of register groups from the probe lines')
    parser.add_argument('log', help='simulation log with the probe lines')
    parser.add_argument('--status', type=int, required=True, help='exit status of the simulation')
    parser.add_argument('--clocks', required=True, help='design JSON with the clock periods')
    parser.add_argument('--prefix', default='caerleon_roc_tb.dut', help='scope of the top level')
    parser.add_argument('--top', default='caerleon_roc', help='name of the top level')
    parser.add_argument('--block', default='roc_slot', help='name of the hardened block')
    parser.add_argument('--block-instances', nargs='+', required=True, help='instances of the block')
    parser.add_argument('--out', required=True, help='duty table to write')
    args = parser.parse_args()

    if args.status != 0:
        fail(f'the simulation ended with status {args.status}, log {args.log}')
    clocks = read_clocks(args.clocks)
    rows = read_probe(args.log, args.prefix, set(args.block_instances))

    # Checks on every line
    for row in rows:
        where = f'{args.log}:{row["line"]}'
        if row['unknown']:
            fail(f'{where}: {row["path"]} {row["group"]} unknown in {row["unknown"]} cycles after reset')
        row['domain'] = domain_of(row['period'], clocks)
        if row['domain'] is None:
            fail(f'{where}: clock period {row["period"]} ns is none of {", ".join(clocks)}')

    # Every block instance carries the same groups
    block_groups = defaultdict(set)
    for row in rows:
        if row['level'] == 'block':
            block_groups[row['instance']].add((row['kind'], row['path'], row['group']))
    missing = [name for name in args.block_instances if name not in block_groups]
    if missing:
        fail(f'no probe lines from {", ".join(missing)}')
    reference = block_groups[args.block_instances[0]]
    for name in args.block_instances[1:]:
        if block_groups[name] != reference:
            fail(f'{name} and {args.block_instances[0]} differ in their groups')

    # Block rows are merged over the instances, top rows kept apart
    merged = {}
    for row in rows:
        level = args.block if row['level'] == 'block' else args.top
        key = (row['kind'], level, row['path'], row['group'])
        entry = merged.setdefault(key, {'domains': set(), 'instances': 0, 'enabled': 0, 'cycles': 0,
                                        'duties': []})
        entry['domains'].add(row['domain'])
        entry['instances'] += 1
        entry['enabled'] += row['enabled']
        entry['cycles'] += row['cycles']
        if row['cycles']:
            entry['duties'].append(row['enabled'] / row['cycles'])

    table = []
    for (kind, level, path, group), entry in merged.items():
        domains = entry['domains'] - {'stopped'}
        if len(domains) > 1:
            fail(f'{level} {path} {group} is clocked by {", ".join(sorted(domains))}')
        domain = domains.pop() if domains else 'stopped'
        duties = entry['duties']
        duty = entry['enabled'] / entry['cycles'] if entry['cycles'] else None
        table.append([kind, level, path, group, domain, entry['instances'], entry['enabled'], entry['cycles'],
                      duty, min(duties) if duties else None, max(duties) if duties else None])

    def number(value):
        return '-' if value is None else f'{value:.6f}'

    with open(args.out, 'w') as handle:
        handle.write('\t'.join(['kind', 'level', 'path', 'group', 'domain', 'instances', 'enabled', 'cycles',
                                'duty', 'duty_min', 'duty_max']) + '\n')
        for row in table:
            handle.write('\t'.join(str(value) for value in row[:8]) + '\t'
                         + '\t'.join(number(value) for value in row[8:]) + '\n')

    # Summary
    print(f'Enable duty on the workload, from {args.log}')
    print(f'{"level":<13} {"path":<40} {"group":<44} {"domain":<9} {"inst":>4} {"duty":>7} {"range":>15}')
    for kind, level, path, group, domain, instances, enabled, cycles, duty, low, high in table:
        label = group if kind == 'enable' else f'{group} (clock gate)'
        spread = '' if low is None or instances == 1 else f'{low:.4f}-{high:.4f}'
        duty_text = 'stopped' if duty is None else f'{duty:.4f}'
        print(f'{level:<13} {path or "(level)":<40} {label[:44]:<44} {domain:<9} {instances:>4} '
              f'{duty_text:>7} {spread:>15}')
    print(f'PASS  duty   {len(rows)} probe lines, {len(table)} groups written to {args.out}')


if __name__ == '__main__':
    main()
