#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_groups.py
# Workload power of a level by group
# ----------------------------------------------------------------------------

import argparse
import json
import math
import os
import re
import sys
from collections import defaultdict

POWER_HEADER = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']
CELLS_HEADER = ['instance', 'cell', 'class', 'leaf', 'sinks']
DUTY_HEADER = ['kind', 'level', 'path', 'group', 'domain', 'instances', 'enabled', 'cycles',
               'duty', 'duty_min', 'duty_max']
CLASSES = ('clock', 'register', 'logic', 'macro', 'physical')


class InputError(Exception):
    pass


def read_rows(path, header, what):
    if not os.path.isfile(path):
        raise InputError(f'{path}: no {what}')
    with open(path) as handle:
        text = handle.read()
    lines = text.split('\n')
    if lines and lines[-1] == '':
        lines.pop()
    elif lines:
        raise InputError(f'{path}:{len(lines)}: last line is cut short, the {what} is truncated')
    if not lines:
        raise InputError(f'{path}: empty {what}')
    if lines[0].split('\t') != header:
        raise InputError(f'{path}:1: header is not {" ".join(header)}')
    if len(lines) == 1:
        raise InputError(f'{path}: {what} has a header and no rows')
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split('\t')
        if len(fields) != len(header):
            raise InputError(f'{path}:{number}: {len(fields)} fields where {len(header)} are wanted')
        rows.append((number, fields))
    return rows


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_power(path):
    table = {}
    for number, fields in read_rows(path, POWER_HEADER, 'power table'):
        name, cell = fields[0], fields[1]
        try:
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            raise InputError(f'{path}:{number}: unparsed power value in {" ".join(fields[2:])}')
        values = (internal, switching, leakage, total)
        # Internal power can be slightly negative, as in the tables of antenna diodes.
        if not all(math.isfinite(value) for value in values):
            raise InputError(f'{path}:{number}: power value that is not a number')
        if not math.isclose(total, internal + switching + leakage, rel_tol=1e-6, abs_tol=1e-15):
            raise InputError(f'{path}:{number}: total {total} is not the sum of its parts')
        if name in table:
            raise InputError(f'{path}:{number}: {name} appears twice')
        table[name] = {'cell': cell, 'internal': internal, 'switching': switching, 'leakage': leakage,
                       'total': total}
    return table


def read_cells(path):
    cells = {}
    for number, fields in read_rows(path, CELLS_HEADER, 'cell class table'):
        name, cell, kind, leaf, sinks = fields
        if kind not in CLASSES:
            raise InputError(f'{path}:{number}: unknown class {kind}')
        if not sinks.isdigit():
            raise InputError(f'{path}:{number}: sink count {sinks} is not a number')
        if name in cells:
            raise InputError(f'{path}:{number}: {name} appears twice')
        cells[name] = {'cell': cell, 'class': kind, 'leaf': leaf, 'sinks': int(sinks)}
    return cells


def read_duty(path, level):
    rows = []
    for number, fields in read_rows(path, DUTY_HEADER, 'duty table'):
        kind, row_level, row_path, group, domain, instances, enabled, cycles = fields[:8]
        if row_level != level:
            continue
        try:
            rows.append({'kind': kind, 'path': row_path, 'group': group, 'domain': domain,
                         'instances': int(instances), 'enabled': int(enabled), 'cycles': int(cycles)})
        except ValueError:
            raise InputError(f'{path}:{number}: unparsed count')
    if not rows:
        raise InputError(f'{path}: no groups of {level}')
    return rows


def join(level, cells, power, cells_path, power_path):
    strangers = [name for name in power if name not in cells]
    if strangers:
        raise InputError(f'{power_path}: {len(strangers)} instances that the database of {level} lacks, '
                         f'first {", ".join(strangers[:5])}')
    missing = [name for name in cells if name not in power]
    if missing:
        raise InputError(f'{power_path}: {len(missing)} instances of the database missing, '
                         f'first {", ".join(missing[:5])}')
    renamed = [name for name in cells if cells[name]['cell'] != power[name]['cell']]
    if renamed:
        name = renamed[0]
        raise InputError(f'{power_path}: {len(renamed)} instances of another cell than in {cells_path}, '
                         f'first {name} ({power[name]["cell"]}, database {cells[name]["cell"]})')


# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
def dynamic(entry):
    return entry['internal'] + entry['switching']


# Spare cells for metal-only ECOs (spare_gNN_*) form a group of their own.
# Their inputs are tied and outputs open, so they switch nothing but the
# spare flops' clock pins, and the flops belong to no register path or
# enable group of the design.
def is_spare(name):
    return name.startswith('spare_g')


def power_groups(cells, power, blocks):
    groups = {name: {'cells': 0, 'internal': 0.0, 'switching': 0.0}
              for name in ('clock tree', 'registers', 'combinational logic', 'SRAMs',
                           'fill, taps and diodes', 'spare cells')}
    label = {'clock': 'clock tree', 'register': 'registers', 'logic': 'combinational logic',
             'macro': 'SRAMs', 'physical': 'fill, taps and diodes'}
    leakage = 0.0
    block_rows = defaultdict(lambda: {'cells': 0, 'total': 0.0})
    for name, cell in cells.items():
        entry = power[name]
        if cell['class'] == 'macro' and cell['cell'] in blocks:
            if entry['total'] != 0.0:
                raise InputError(f'{name} of {cell["cell"]} has power of its own and a table of its own')
            row = block_rows[cell['cell']]
            row['cells'] += 1
            row['total'] += blocks[cell['cell']]
            continue
        if cell['class'] == 'macro' and entry['total'] == 0.0:
            raise InputError(f'{name} of {cell["cell"]} has no power in the table and no block table')
        group = groups['spare cells' if is_spare(name) else label[cell['class']]]
        group['cells'] += 1
        group['internal'] += entry['internal']
        group['switching'] += entry['switching']
        leakage += entry['leakage']
    return groups, leakage, dict(block_rows)


def module_path(name, depth=None):
    scope = name.split('$')[0].split('.')[:-1]
    if depth is not None:
        scope = scope[:depth]
    return '.'.join(scope) or '(level)'


def register_paths(cells, power):
    paths = defaultdict(lambda: {'flops': 0, 'power': 0.0})
    for name, cell in cells.items():
        if cell['class'] == 'register' and not is_spare(name):
            row = paths[module_path(name, 2)]
            row['flops'] += 1
            row['power'] += dynamic(power[name])
    return paths


# ----------------------------------------------------------------------------
# Register groups by enable
# ----------------------------------------------------------------------------
# A register cell is named after its RTL register, behind the instance path
# of its module and any generate scopes in it (u_cic.g_channel[0].comb1_prev[3]).
def register_key(name):
    parts = name.split('$')[0].split('.')
    register = re.match(r'[A-Za-z_]\w*', parts[-1])
    if not register:
        raise InputError(f'register {name} has no RTL register name')
    scope = parts[:-1]
    while scope and scope[-1].startswith('g_'):
        scope.pop()
    return '.'.join(scope), register.group(0)


def group_base(group):
    return re.sub(r'\[[^\]]*\]', '', group)


def enable_groups(cells, power, rows):
    # Leaf power shared out over the sinks of each leaf cell
    share = {}
    for name, cell in cells.items():
        if cell['class'] == 'clock' and cell['sinks']:
            share[name] = dynamic(power[name]) / cell['sinks']

    owner = {}
    groups = {}
    for row in rows:
        if row['kind'] != 'enable':
            continue
        key = (row['path'], group_base(row['group']))
        group = groups.setdefault(key, {'tokens': set(), 'domain': row['domain'], 'enabled': 0,
                                        'cycles': 0, 'flops': 0, 'register': 0.0, 'leaf': 0.0})
        if group['domain'] != row['domain']:
            raise InputError(f'{row["path"]} {key[1]}: parts in {group["domain"]} and {row["domain"]}')
        group['tokens'].add(row['group'])
        group['enabled'] += row['enabled']
        group['cycles'] += row['cycles']
        for register in key[1].split('+'):
            other = owner.setdefault((row['path'], register), key)
            if other != key:
                raise InputError(f'{row["path"]}.{register} is in two groups, {other[1]} and {key[1]}')

    strays = []
    for name, cell in cells.items():
        if cell['class'] != 'register' or is_spare(name):
            continue
        key = owner.get(register_key(name))
        if key is None:
            strays.append(name)
            continue
        group = groups[key]
        group['flops'] += 1
        group['register'] += dynamic(power[name])
        group['leaf'] += share.get(cell['leaf'], 0.0)
    if strays:
        raise InputError(f'{len(strays)} registers in no enable group, first {", ".join(strays[:5])}')
    empty = [f'{path} {base}' for (path, base), group in groups.items() if not group['flops']]
    if empty:
        raise InputError(f'{len(empty)} enable groups without a register, first {", ".join(empty[:5])}')

    # Instances of one module in a generate loop are shown as one row
    shown = {}
    for (path, base), group in groups.items():
        key = (re.sub(r'\[\d+\]', '[*]', path) or '(level)', base)
        row = shown.setdefault(key, {'paths': set(), 'entries': len(group['tokens']), 'domain': group['domain'],
                                     'enabled': 0, 'cycles': 0, 'flops': 0, 'register': 0.0, 'leaf': 0.0})
        row['paths'].add(path)
        for field in ('enabled', 'cycles', 'flops', 'register', 'leaf'):
            row[field] += group[field]
    for row in shown.values():
        row['copies'] = len(row['paths'])
        row['duty'] = row['enabled'] / row['cycles'] if row['cycles'] else None
        row['carried'] = row['register'] + row['leaf']
        row['saving'] = row['carried'] * (1.0 - row['duty']) if row['duty'] is not None else 0.0
    return shown


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description='Workload power of a level by group')
    parser.add_argument('--level', required=True, help='name of the level')
    parser.add_argument('--cells', required=True, help='cell classes written from the level database')
    parser.add_argument('--power', required=True, help="sign-off's power instance table of the level")
    parser.add_argument('--block', action='append', default=[], metavar='CELL=TABLE',
                        help='power instance table of a hardened block, counted for each instance')
    parser.add_argument('--block-estimate', action='append', default=[], metavar='CELL=JSON',
                        help='figures of a hardened block with its groups gated')
    parser.add_argument('--duty', help='enable duty table, for the register groups and the gating estimate')
    parser.add_argument('--gate-below', type=float, default=0.5,
                        help='a group is gated in the estimate when its duty is below this')
    parser.add_argument('--report', required=True, help='report to write')
    parser.add_argument('--figures', help='figures to write as JSON')
    args = parser.parse_args()

    lines = []

    def say(text=''):
        lines.append(text)

    try:
        cells = read_cells(args.cells)
        power = read_power(args.power)
        join(args.level, cells, power, args.cells, args.power)
        blocks = {}
        for item in args.block:
            cell, _, path = item.partition('=')
            blocks[cell] = sum(entry['total'] for entry in read_power(path).values())
        estimates = {}
        for item in args.block_estimate:
            cell, _, path = item.partition('=')
            try:
                with open(path) as handle:
                    estimates[cell] = json.load(handle)
            except (OSError, ValueError) as error:
                raise InputError(f'{path}: {error}')
        groups, leakage, block_rows = power_groups(cells, power, blocks)
        paths = register_paths(cells, power)
        shown = enable_groups(cells, power, read_duty(args.duty, args.level)) if args.duty else None
    except InputError as error:
        print(f'FAIL  power  {error}')
        sys.exit(1)

    own = sum(group['internal'] + group['switching'] for group in groups.values()) + leakage
    total = own + sum(row['total'] for row in block_rows.values())
    mw = 1e3

    say(f'Workload power of {args.level} by group, typical corner')
    say(f'  cells  {args.cells}')
    say(f'  power  {args.power}')
    say()
    say(f'  {"group":<30} {"cells":>7} {"internal":>10} {"switching":>10} {"power":>10} {"share":>7}')
    say(f'  {"":<30} {"":>7} {"mW":>10} {"mW":>10} {"mW":>10} {"%":>7}')
    for name, group in groups.items():
        value = group['internal'] + group['switching']
        say(f'  {name:<30} {group["cells"]:>7} {group["internal"] * mw:>10.3f} {group["switching"] * mw:>10.3f} '
            f'{value * mw:>10.3f} {100 * value / total:>7.2f}')
    say(f'  {"leakage, all of the above":<30} {"":>7} {"":>10} {"":>10} {leakage * mw:>10.3f} '
        f'{100 * leakage / total:>7.2f}')
    for cell, row in block_rows.items():
        label = f'{cell}, {row["cells"]} at {blocks[cell] * mw:.3f} mW'
        say(f'  {label:<30} {row["cells"]:>7} {"":>10} {"":>10} {row["total"] * mw:>10.3f} '
            f'{100 * row["total"] / total:>7.2f}')
    say(f'  {"total":<30} {len(cells):>7} {"":>10} {"":>10} {total * mw:>10.3f} {100.0:>7.2f}')
    say()

    registers = groups['registers']
    register_power = registers['internal'] + registers['switching']
    say(f'Registers of {args.level} by module path')
    say(f'  {"path":<40} {"flops":>6} {"power mW":>9} {"uW/flop":>8} {"share %":>8}')
    for path, row in sorted(paths.items(), key=lambda item: -item[1]['power']):
        say(f'  {path:<40} {row["flops"]:>6} {row["power"] * mw:>9.3f} {row["power"] * 1e6 / row["flops"]:>8.2f} '
            f'{100 * row["power"] / register_power:>8.2f}')
    say(f'  {"all registers":<40} {registers["cells"]:>6} {register_power * mw:>9.3f}')
    say()

    figures = {'level': args.level, 'total_mw': total * mw, 'own_mw': own * mw, 'leakage_mw': leakage * mw,
               'groups_mw': {name: (group['internal'] + group['switching']) * mw for name, group in groups.items()}}

    if shown is not None:
        say(f'Register groups of {args.level} by enable, from {args.duty}')
        say('  Width, entries and power are for one instance of the module, power for all of its copies.')
        say(f'  {"path":<40} {"group":<42} {"domain":<9} {"copies":>6} {"width":>6} {"entries":>7} '
            f'{"duty":>7} {"reg mW":>8} {"leaf mW":>8} {"saving mW":>10}')
        ordered = sorted(shown.items(), key=lambda item: -item[1]['carried'])
        for (path, base), row in ordered:
            duty = 'stopped' if row['duty'] is None else f'{row["duty"]:.4f}'
            say(f'  {path:<40} {base.replace("+", " ")[:42]:<42} {row["domain"]:<9} {row["copies"]:>6} '
                f'{row["flops"] // row["copies"]:>6} {row["entries"]:>7} {duty:>7} {row["register"] * mw:>8.3f} '
                f'{row["leaf"] * mw:>8.3f} {row["saving"] * mw:>10.3f}')
        gated = [row for row in shown.values() if row['duty'] is not None and row['duty'] < args.gate_below]
        carried = sum(row['carried'] for row in shown.values())
        saving_all = sum(row['saving'] for row in shown.values())
        saving = sum(row['saving'] for row in gated)
        gates = sum(row['entries'] * row['copies'] for row in gated)
        flops = sum(row['flops'] for row in gated)
        leaf_total = sum(row['leaf'] for row in shown.values())
        gated_own = own - saving
        gated_total = gated_own
        for cell, row in block_rows.items():
            if cell in estimates:
                gated_total += row['cells'] * estimates[cell]['gated_mw'] / mw
            else:
                gated_total += row['total']
        say()
        say(f'Gating estimate of {args.level}')
        say(f'  register and leaf clock power carried by the groups  {carried * mw:9.3f} mW '
            f'(leaf share {leaf_total * mw:.3f} mW)')
        say(f'  saving over every group, power x (1 - duty)          {saving_all * mw:9.3f} mW')
        say(f'  saving over groups with duty below {args.gate_below:<4}             {saving * mw:9.3f} mW, '
            f'{len(gated)} groups, {flops} flops, {gates} clock gates')
        say(f'  power of the level itself, now and gated             {own * mw:9.3f} mW  {gated_own * mw:9.3f} mW')
        for cell, row in block_rows.items():
            note = 'gated as its own estimate' if cell in estimates else 'not gated, no estimate given'
            say(f'  {row["cells"]} x {cell}: {note}')
        say(f'  workload power, now and gated                        {total * mw:9.3f} mW  {gated_total * mw:9.3f} mW')
        say()
        figures['enable_groups'] = [
            {'path': path, 'group': base, 'domain': row['domain'], 'copies': row['copies'],
             'width': row['flops'] // row['copies'], 'entries': row['entries'], 'duty': row['duty'],
             'register_mw': row['register'] * mw, 'leaf_mw': row['leaf'] * mw, 'saving_mw': row['saving'] * mw}
            for (path, base), row in ordered]
        figures.update({'carried_mw': carried * mw, 'saving_all_mw': saving_all * mw, 'saving_mw': saving * mw,
                        'gated_groups': len(gated), 'gated_flops': flops, 'clock_gates': gates,
                        'gate_below': args.gate_below, 'gated_own_mw': gated_own * mw,
                        'gated_mw': gated_total * mw})

    say(f'PASS  power  {args.level}: {len(cells)} instances, {total * mw:.3f} mW at the workload')
    text = '\n'.join(lines) + '\n'
    print(text, end='')
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, 'w') as handle:
        handle.write(text)
    if args.figures:
        with open(args.figures, 'w') as handle:
            json.dump(figures, handle, indent=2)
            handle.write('\n')


if __name__ == '__main__':
    main()
