#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scope_report.py
# Release and scoped clk_core timing side by side
# ----------------------------------------------------------------------------

import argparse
import json
import math
import re
import sys
from pathlib import Path

LEVELS = {'roc_slot': 'Slot', 'caerleon_roc': 'Top', 'flat': 'Flat'}
SLOTS = ('u_slot0', 'u_slot1', 'u_slot2', 'u_slot3')
TOP_DOMAINS = ('core', 'adc', 'apb', 'sys')

# Domains and kinds of reset pins that each level must report
RESETS = {
    'roc_slot': [('slot', 'released'), ('slot', 'raw')],
    'caerleon_roc': [(domain, kind) for domain in TOP_DOMAINS for kind in ('released', 'raw')]
    + [(slot, 'view') for slot in SLOTS],
    'flat': [(domain, kind) for domain in TOP_DOMAINS + SLOTS for kind in ('released', 'raw')],
}

# Record kind, number of fields after it, and the fields that are numbers;
# a number field may hold '-' where it names no check.
RECORDS = {
    'constraint': (5, (), ()),
    'clock': (2, (1,), ()),
    'group': (5, (1, 2, 3, 4), ()),
    'summary': (5, (1, 2, 3, 4), ()),
    'reset': (6, (3, 4, 5), (4, 5)),
    'gate': (4, (2, 3), (2, 3)),
}

# Cells that only drive: buffers, inverters and delay cells
REPEATER = re.compile(r'^sg13g2_(buf|inv|dly)')

TOLERANCE = 0.003


class BadInput(Exception):
    pass


def number(text, where, blank=False):
    if blank and text == '-':
        return None
    try:
        value = float(text)
    except ValueError:
        raise BadInput(f'{where}: {text!r} is no number')
    if not math.isfinite(value):
        raise BadInput(f'{where}: {text!r} is not finite')
    return value


# ----------------------------------------------------------------------------
# One level at one period
# ----------------------------------------------------------------------------
def read_run(folder, level, period, problems):
    where = f'{level} at {period:g} ns'
    path = folder / level / 'run.tsv'
    if not path.is_file():
        problems.append(f'{where}: no report {path}')
        return None
    run = {'where': where, 'folder': folder / level, 'info': {}, 'spef': [], 'liberty': [],
           'constraint': [], 'clock': {}, 'group': {}, 'summary': [], 'period': [],
           'reset': {}, 'gate': []}
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != 'end':
        problems.append(f'{where}: {path} does not end with its end line')
    for line_number, line in enumerate(lines[:-1], 1):
        at = f'{path}:{line_number}'
        fields = line.split('\t')
        kind, values = fields[0], fields[1:]
        try:
            if kind == 'run':
                if len(values) < 2:
                    raise BadInput(f'{at}: run line without a value')
                if values[0] in ('spef', 'liberty'):
                    run[values[0]].append(' '.join(value for value in values[1:] if value))
                else:
                    run['info'][values[0]] = values[1]
            elif kind == 'period':
                if values == ['none']:
                    run['period'].append(None)
                elif len(values) == 4:
                    run['period'].append([values[0]] + [number(value, at) for value in values[1:]])
                else:
                    raise BadInput(f'{at}: period line with {len(values)} fields')
            elif kind in RECORDS:
                count, numeric, blank = RECORDS[kind]
                if len(values) != count:
                    raise BadInput(f'{at}: {kind} line with {len(values)} fields, {count} expected')
                values = [number(value, at, index in blank) if index in numeric else value
                          for index, value in enumerate(values)]
                if kind == 'clock':
                    run['clock'][values[0]] = values[1]
                elif kind == 'group':
                    run['group'][values[0]] = values[1:]
                elif kind == 'reset':
                    run['reset'][(values[0], values[1])] = values[2:]
                else:
                    run[kind].append(values)
            else:
                raise BadInput(f'{at}: unknown line {kind!r}')
        except BadInput as fault:
            problems.append(f'{where}: {fault}')

    for key in ('level', 'period', 'setup_uncertainty', 'hold_uncertainty', 'corner', 'design'):
        if key not in run['info']:
            problems.append(f'{where}: no run {key}')
    for section in ('spef', 'liberty', 'constraint', 'clock', 'group'):
        if not run[section]:
            problems.append(f'{where}: no {section} section')
    for section in ('summary', 'period'):
        if len(run[section]) != 1:
            problems.append(f'{where}: {len(run[section])} {section} lines, one expected')
    if run['info'].get('level') not in (None, level):
        problems.append(f'{where}: the report is of {run["info"]["level"]}')
    try:
        if abs(number(run['info'].get('period', 'none'), where) - period) > 1e-6:
            problems.append(f'{where}: the report is at {run["info"]["period"]} ns')
    except BadInput as fault:
        problems.append(f'{where}: run period {fault}')
    if 'clk_core' in run['clock'] and abs(run['clock']['clk_core'] - period) > 1e-4:
        problems.append(f'{where}: clk_core timed at {run["clock"]["clk_core"]} ns')
    elif 'clk_core' not in run['clock']:
        problems.append(f'{where}: clk_core is not among the clocks')
    for key in RESETS[level] + [('tied', '-'), ('other', '-')]:
        if key not in run['reset']:
            problems.append(f'{where}: no reset line for {" ".join(key)}')
        elif key[0] not in ('tied', 'other') and (not run['reset'][key][1] or run['reset'][key][2] is None):
            problems.append(f'{where}: reset {" ".join(key)} has no pins or no recovery check')
    if level != 'roc_slot':
        roots = [gate for gate in run['gate'] if gate[0] == 'root']
        stores = [gate for gate in run['gate'] if gate[0] == 'coef_store']
        if len(roots) != len(SLOTS):
            problems.append(f'{where}: {len(roots)} slot root gates, {len(SLOTS)} expected')
        if not stores:
            problems.append(f'{where}: no clock gate of the coefficient store')
        for gate in roots + stores:
            if gate[2] is None or gate[3] is None:
                problems.append(f'{where}: gate {gate[1]} has no setup or no hold check')

    run['uncertainty'] = {}
    for command, target, read, used, rule in run['constraint']:
        parts = target.split()
        if command == 'set_clock_uncertainty' and len(parts) == 2 and parts[1] == '-setup':
            try:
                run['uncertainty'][parts[0]] = number(used, f'{where}: uncertainty of {parts[0]}')
            except BadInput as fault:
                problems.append(str(fault))
    run['endpoints'] = read_endpoints(folder / level / 'endpoints.tsv', where, problems)
    run['checks'] = read_paths(folder / level / 'paths.json', where, problems)
    return run


def read_endpoints(path, where, problems):
    slacks = {}
    if not path.is_file():
        problems.append(f'{where}: no endpoint list {path}')
        return slacks
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split('\t')
        try:
            if len(fields) != 4:
                raise BadInput(f'{path}:{line_number}: {len(fields)} fields, 4 expected')
            slacks[(fields[0], fields[2])] = number(fields[1], f'{path}:{line_number}')
        except BadInput as fault:
            problems.append(f'{where}: {fault}')
    if not slacks:
        problems.append(f'{where}: the endpoint list {path} is empty')
    return slacks


def read_paths(path, where, problems):
    try:
        checks = json.loads(path.read_text())['checks']
    except (OSError, ValueError, KeyError, TypeError) as fault:
        problems.append(f'{where}: paths {path}: {fault}')
        return []
    return checks


# ----------------------------------------------------------------------------
# Split of a path's delay
# ----------------------------------------------------------------------------
# Arrivals are in seconds. The launch clock arrives at the last pin of the
# source clock path, or at 0 where the path has none or its latency is
# ignored. A step within one instance is a cell delay and a step between
# two instances a wire delay. The first step from the launch clock is the
# launching cell's own (clock to output, or an SRAM's access), and at a port
# it is the delay outside the block. The budget is the time that the
# capture side leaves for the data: period less setup and uncertainty, with
# the skew and reconvergence credit apart.
def split_path(check, run):
    ns = 1e9
    name = f'{check.get("startpoint")} -> {check.get("endpoint")}'
    try:
        kind = check['type']
        points = check['source_path']
        launch_path = check.get('source_clock_path') or []
        launch = launch_path[-1]['arrival'] * ns if launch_path else 0.0
        if launch_path and points and points[0]['pin'] == launch_path[-1]['pin']:
            points = points[1:]
        if not points:
            raise BadInput(f'path {name}: no data points')
        outside = 0.0
        first = 0.0
        if points[0]['instance']:
            first = points[0]['arrival'] * ns - launch
        else:
            outside = points[0]['arrival'] * ns - launch
        cell = first
        wire = 0.0
        repeated = 0.0
        depth = 0
        repeaters = 0
        for before, after in zip(points, points[1:]):
            step = (after['arrival'] - before['arrival']) * ns
            if after['instance'] and after['instance'] == before['instance']:
                cell += step
                depth += 1
                if REPEATER.match(after['cell']):
                    repeated += step
                    repeaters += 1
            else:
                wire += step
        arrival = check['data_arrival_time'] * ns
        required = check['required_time'] * ns
        margin = check['margin'] * ns
        crpr = check['crpr'] * ns
        slack = check['slack'] * ns
    except (KeyError, TypeError, IndexError) as fault:
        raise BadInput(f'path {name}: field {fault} missing')

    capture_path = check.get('target_clock_path') or []
    skew = None
    if kind == 'path_delay':
        budget = required
    elif capture_path:
        capture = capture_path[-1]['arrival'] * ns
        skew = capture - launch
        budget = required - capture - crpr
        clock = check.get('target_clock')
        if kind == 'check' and clock == check.get('source_clock') and clock in run['uncertainty'] \
                and clock in run['clock']:
            expected = run['clock'][clock] - margin - run['uncertainty'][clock]
            if abs(budget - expected) > TOLERANCE:
                raise BadInput(f'path {name}: the required time leaves {budget:.4f} ns, '
                               f'not {expected:.4f} ns of a {run["clock"][clock]:g} ns period')
    elif kind == 'output_delay':
        clock = check.get('target_clock')
        if clock not in run['clock'] or clock not in run['uncertainty']:
            raise BadInput(f'path {name}: no period or uncertainty of {clock}')
        budget = run['clock'][clock] - margin - run['uncertainty'][clock]
        skew = required - budget - crpr - launch
    else:
        raise BadInput(f'path {name}: no capture clock')
    if abs(launch + outside + cell + wire - arrival) > TOLERANCE:
        raise BadInput(f'path {name}: its steps add up to {launch + outside + cell + wire:.4f} ns, '
                       f'the arrival is {arrival:.4f} ns')
    if abs(required - arrival - slack) > TOLERANCE:
        raise BadInput(f'path {name}: slack {slack:.4f} ns against {required - arrival:.4f} ns')

    floor = outside + cell - repeated
    verdict = 'met' if slack >= 0 else ('RTL' if floor > budget else 'layout')
    return {'group': check.get('path_group', '?'), 'kind': kind, 'start': check['startpoint'],
            'end': check['endpoint'], 'slack': slack, 'depth': depth, 'repeaters': repeaters,
            'outside': outside, 'first': first, 'cell': cell, 'wire': wire, 'skew': skew,
            'crpr': crpr, 'margin': margin, 'budget': budget, 'floor': floor, 'verdict': verdict}


# RTL unit of a pin: the first u_ scope of its instance, under the slot that
# holds it in flat timing
def unit(pin):
    parts = pin.split('/')
    if len(parts) == 1:
        return 'ports'
    instances = parts[:-1]
    leaf = instances[-1].lstrip('\\')
    scopes = leaf.split('.')
    name = next((scope for scope in scopes if scope.startswith('u_')), None)
    if name is None:
        name = 'glue' if len(scopes) == 1 else scopes[0]
    if len(instances) > 1 and instances[0] in SLOTS:
        return f'u_slot*/{name}'
    return name


def worst_paths(run, count, problems):
    ranked = sorted(run['checks'], key=lambda check: check.get('slack', 0.0))[:count]
    if len(ranked) < count:
        problems.append(f'{run["where"]}: {len(ranked)} paths reported, {count} wanted')
    paths = []
    for check in ranked:
        try:
            paths.append(split_path(check, run))
        except BadInput as fault:
            problems.append(f'{run["where"]}: {fault}')
    return paths


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def figure(value, digits=3):
    return '-' if value is None else f'{value:.{digits}f}'


def table(rows, header, right=()):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = '  '.join('=' * width for width in widths)
    def line(row):
        return '  '.join(str(cell).rjust(widths[i]) if i in right else str(cell).ljust(widths[i])
                         for i, cell in enumerate(row)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule, '']


def write_report(arguments, runs, paths, output):
    release, scoped = arguments.release_period, arguments.scoped_period
    rp, sp = f'{release:g}', f'{scoped:g}'
    first = runs[arguments.levels[0]]
    out = [f'clk_core at {sp} ns against {rp} ns, {first[1]["info"]["corner"]} corner, func mode', '']
    out.append(f'Setup uncertainty {first[0]["info"]["setup_uncertainty"]} ns at {rp} ns and '
               f'{first[1]["info"]["setup_uncertainty"]} ns at {sp} ns, hold uncertainty '
               f'{first[1]["info"]["hold_uncertainty"]} ns.')
    for level in arguments.levels:
        run = runs[level][1]
        out.append(f'{LEVELS[level]}: {run["info"]["design"]}')
        out += [f'  SPEF {spef}' for spef in run['spef']] + [f'  Liberty {lib}' for lib in run['liberty']]
    out.append('')

    out += ['1. Constraints', '==============', '']
    seen = set()
    rows = []
    for level in arguments.levels:
        for record_release, record_scoped in zip(runs[level][0]['constraint'], runs[level][1]['constraint']):
            key = (record_scoped[0], record_scoped[1], record_scoped[2])
            if key in seen:
                continue
            seen.add(key)
            rows.append([LEVELS[level] if level != 'flat' else 'Top', record_scoped[0], record_scoped[1],
                         record_scoped[2], record_release[3], record_scoped[3], record_scoped[4]])
    out += table(rows, ['Level', 'Command', 'Target', 'As read', f'At {rp}', f'At {sp}', 'Rule'])

    out += ['2. Setup Slack', '==============', '']
    rows = []
    for level in arguments.levels:
        low, high = runs[level]
        a, b = low['summary'][0], high['summary'][0]
        rows.append([LEVELS[level], 'all', figure(a[1]), figure(b[1]), figure(a[2]), figure(b[2]),
                     f'{a[3]:.0f}', f'{b[3]:.0f}', f'{b[4]:.0f}'])
        for group, values in high['group'].items():
            before = low['group'].get(group)
            rows.append(['', group, figure(before[0]) if before else '-', figure(values[0]),
                         figure(before[1]) if before else '-', figure(values[1]),
                         f'{before[2]:.0f}' if before else '-', f'{values[2]:.0f}', f'{values[3]:.0f}'])
        period_low, period_high = low['period'][0], high['period'][0]
        if period_high:
            rows.append(['', f'min period {period_high[0]}', figure(period_low[3]) if period_low else '-',
                         figure(period_high[3]), '', '', '', '', f'view {period_high[2]:.3f}'])
    out += table(rows, ['Level', 'Group', f'WNS {rp}', f'WNS {sp}', f'TNS {rp}', f'TNS {sp}',
                        f'Failing {rp}', f'Failing {sp}', 'Endpoints'], right=range(2, 9))

    out += [f'3. Worst {arguments.count} Setup Paths at {sp} ns', '=' * (len(str(arguments.count)) + 31), '']
    out += [
        f'Slack at {rp} ns is that of the same endpoint. Depth counts the cells between start',
        'and end, with the buffers and inverters among them after the slash. Cell is the delay of',
        'every cell, the launching one (launch: clock to output, or an SRAM read) included. Wire is',
        'the delay of the nets alone, whose load shows in the delay of the cell that drives them.',
        'Port is the delay outside the block at an input port. Skew is the capture minus the launch',
        'clock arrival, CRPR the credit for their common part, and Setup the capture\'s setup time',
        'or the output delay. Budget is the period less setup and uncertainty (at a path delay',
        'bound, the bound less setup), so that slack = budget + skew + CRPR - port - cell - wire.',
        'Floor is port, launch and the cells other than buffers and inverters. A failing path',
        'whose floor exceeds its budget must be cut in the RTL. Any other failing path can be',
        'closed in the layout, by its buffers, wires and skew.',
    ]
    out.append('')
    for level in arguments.levels:
        out += [f'{LEVELS[level]}', '-' * len(LEVELS[level]), '']
        low = runs[level][0]
        units = {}
        for path in paths[level]:
            units.setdefault(unit(path['end']), []).append(path)
        for name, members in sorted(units.items(), key=lambda item: item[1][0]['slack']):
            out.append(f'{name}: {len(members)} of {arguments.count}')
            rows = []
            for path in members:
                key = (path['group'], path['end'])
                if key not in low['endpoints']:
                    output.append(f'FAIL  scope  {level} at {rp} ns: endpoint {path["end"]} not timed')
                    before = None
                else:
                    before = low['endpoints'][key]
                rows.append([figure(path['slack']), figure(before), f'{path["depth"]}/{path["repeaters"]}',
                             figure(path['cell']), figure(path['first']), figure(path['wire']),
                             figure(path['skew']), figure(path['crpr']), figure(path['outside'] or None),
                             figure(path['margin']),
                             figure(path['floor']), figure(path['budget']), path['verdict'],
                             f'{path["start"]} -> {path["end"]}'])
            out += table(rows, [f'Slack {sp}', f'Slack {rp}', 'Depth', 'Cell', 'Launch', 'Wire', 'Skew',
                                'CRPR', 'Port', 'Setup', 'Floor', 'Budget', 'Verdict', 'Start -> end'],
                         right=range(0, 12))

    out += ['4. Reset Recovery and Removal', '=============================', '']
    rows = []
    for level in arguments.levels:
        low, high = runs[level]
        for key, values in high['reset'].items():
            before = low['reset'].get(key)
            rows.append([LEVELS[level], key[0], key[1], values[0], f'{values[1]:.0f}',
                         figure(before[2]) if before else '-', figure(values[2]),
                         figure(before[3]) if before else '-', figure(values[3])])
    out += table(rows, ['Level', 'Domain', 'Pins', 'Source', 'Count', f'Recovery {rp}', f'Recovery {sp}',
                        f'Removal {rp}', f'Removal {sp}'], right=range(4, 9))

    out += ['5. Clock Gate Enables', '=====================', '']
    rows = []
    for level in arguments.levels:
        low, high = runs[level]
        before = {gate[1]: gate for gate in low['gate']}
        others = []
        for gate in high['gate']:
            old = before.get(gate[1])
            if old is None:
                output.append(f'FAIL  scope  {level} at {rp} ns: no gate {gate[1]}')
                old = [None] * 4
            if gate[0] == 'other':
                others.append((gate, old))
                continue
            rows.append([LEVELS[level], gate[0], gate[1], figure(old[2]), figure(gate[2]),
                         figure(old[3]), figure(gate[3])])
        if others:
            for side, label in ((2, 'setup'), (3, 'hold')):
                timed = [pair for pair in others if pair[0][side] is not None]
                if not timed:
                    continue
                gate, old = min(timed, key=lambda pair: pair[0][side])
                rows.append([LEVELS[level], f'other {len(others)}, worst {label}', gate[1],
                             figure(old[2]), figure(gate[2]), figure(old[3]), figure(gate[3])])
    out += table(rows, ['Level', 'Class', 'Gate', f'Setup {rp}', f'Setup {sp}', f'Hold {rp}', f'Hold {sp}'],
                 right=range(3, 7))
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--release', nargs=2, required=True, metavar=('PERIOD', 'FOLDER'))
    parser.add_argument('--scoped', nargs=2, required=True, metavar=('PERIOD', 'FOLDER'))
    parser.add_argument('--levels', nargs='+', default=list(LEVELS))
    parser.add_argument('--count', type=int, default=20)
    parser.add_argument('--report', required=True)
    arguments = parser.parse_args()
    arguments.release_period = float(arguments.release[0])
    arguments.scoped_period = float(arguments.scoped[0])

    problems = []
    runs = {}
    paths = {}
    for level in arguments.levels:
        if level not in LEVELS:
            problems.append(f'{level}: no such level')
            continue
        pair = [read_run(Path(folder), level, float(period), problems)
                for period, folder in (arguments.release, arguments.scoped)]
        if None in pair:
            continue
        runs[level] = pair
        if [record[:3] for record in pair[0]['constraint']] != [record[:3] for record in pair[1]['constraint']]:
            problems.append(f'{level}: the two runs read different constraints')
        worst_paths(pair[0], arguments.count, problems)
        paths[level] = worst_paths(pair[1], arguments.count, problems)

    late = []
    if not problems:
        text = write_report(arguments, runs, paths, late)
        problems += late
    for problem in problems:
        print(f'FAIL  scope  {problem}' if not problem.startswith('FAIL') else problem)
    if problems:
        return 1
    Path(arguments.report).write_text('\n'.join(text))
    print(f'PASS  scope  {len(arguments.levels)} levels at {arguments.release_period:g} and '
          f'{arguments.scoped_period:g} ns, report {arguments.report}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
