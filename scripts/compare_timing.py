#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_timing.py
# Final flow timing against the sign-off's
# ----------------------------------------------------------------------------

import argparse
import hashlib
import os
import re
import sys

SIDES = (('max', 'setup'), ('min', 'hold'))


class BadInput(Exception):
    pass


def bare(pin):
    return pin.replace('\\', '')


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise BadInput(f'{where}: {text!r} is no number')
    if value != value or value in (float('inf'), float('-inf')):
        raise BadInput(f'{where}: slack {text!r} is not finite')
    return value


# ----------------------------------------------------------------------------
# Sign-off side
# ----------------------------------------------------------------------------
# sta.tsv holds many kinds of facts. Only slack, worst and end lines are read
# here, and each must parse. The least slack of a pin over its checks stands
# for the pin, with the check that gave it.
def read_signoff(path):
    if not os.path.isfile(path):
        raise BadInput(f'{path}: missing')
    slacks = {'max': {}, 'min': {}}
    worst = {}
    ended = False
    with open(path) as source:
        for line_number, line in enumerate(source, 1):
            fields = line.rstrip('\n').split('\t')
            where = f'{path}:{line_number}'
            if ended:
                raise BadInput(f'{where}: text after the end line')
            if fields[0] == 'end':
                ended = True
            elif fields[0] == 'slack':
                if len(fields) != 7 or fields[1] not in slacks:
                    raise BadInput(f'{where}: unparsed slack line')
                slack = number(fields[4], where)
                pin = bare(fields[5])
                side = slacks[fields[1]]
                if pin not in side or slack < side[pin][0]:
                    side[pin] = (slack, fields[2])
            elif fields[0] == 'worst':
                if len(fields) != 3 or fields[1] not in slacks:
                    raise BadInput(f'{where}: unparsed worst line')
                worst[fields[1]] = number(fields[2], where)
    if not ended:
        raise BadInput(f'{path}: no end line, the file is cut short')
    for side, _ in SIDES:
        if not slacks[side]:
            raise BadInput(f'{path}: no {side} slack lines')
        if side not in worst:
            raise BadInput(f'{path}: no worst {side} line')
        least = min(slack for slack, _ in slacks[side].values())
        if abs(least - worst[side]) > 1e-5:
            raise BadInput(f'{path}: worst {side} {worst[side]:.6f} is not the least slack listed, {least:.6f}')
    return slacks


def signoff_corner(timing_dir, mode, corner):
    mode_dir = os.path.join(timing_dir, mode)
    if not os.path.isdir(mode_dir):
        raise BadInput(f'{mode_dir}: missing')
    found = [name for name in sorted(os.listdir(mode_dir)) if name.startswith(corner + '_')]
    if len(found) != 1:
        raise BadInput(f'{mode_dir}: {len(found)} folders for corner {corner}, one expected')
    return os.path.join(mode_dir, found[0])


# Liberty files that the sign-off's timing script names, for the table's head
def signoff_liberty(corner_dir):
    path = os.path.join(corner_dir, 'sta.tcl')
    if not os.path.isfile(path):
        return ['(no sta.tcl)']
    with open(path) as source:
        for line in source:
            if line.startswith('set ::so::libs '):
                return re.findall(r'"([^"]+)"', line)
    return ['(no Liberty named in sta.tcl)']


# ----------------------------------------------------------------------------
# Flow side
# ----------------------------------------------------------------------------
# Written by scripts/final_slacks.tcl: a head of level, mode, liberty, spef
# and database lines, slack lines, the count of each side's lines, and an
# end line. An endpoint that several clocks capture has a line for each,
# and its least slack stands for it.
def read_flow(path, level, mode):
    if not os.path.isfile(path):
        raise BadInput(f'{path}: missing')
    slacks = {'max': {}, 'min': {}}
    listed = {'max': 0, 'min': 0}
    counts = {}
    head = {'liberty': [], 'spef': [], 'database': []}
    ended = False
    with open(path) as source:
        for line_number, line in enumerate(source, 1):
            fields = line.rstrip('\n').split('\t')
            where = f'{path}:{line_number}'
            kind = fields[0]
            if ended:
                raise BadInput(f'{where}: text after the end line')
            if kind == 'end' and len(fields) == 1:
                ended = True
            elif kind == 'slack' and len(fields) == 4 and fields[1] in slacks:
                slack = number(fields[2], where)
                pin = bare(fields[3])
                side = slacks[fields[1]]
                if pin not in side or slack < side[pin][0]:
                    side[pin] = (slack, '')
                listed[fields[1]] += 1
            elif kind == 'count' and len(fields) == 3 and fields[1] in slacks and fields[2].isdigit():
                counts[fields[1]] = int(fields[2])
            elif kind == 'level' and len(fields) == 2:
                if fields[1] != level:
                    raise BadInput(f'{where}: level {fields[1]}, {level} expected')
            elif kind == 'mode' and len(fields) == 3:
                if fields[1] != mode:
                    raise BadInput(f'{where}: mode {fields[1]}, {mode} expected')
            elif kind in head and len(fields) == 2:
                head[kind].append(fields[1])
            else:
                raise BadInput(f'{where}: unparsed line')
    if not ended:
        raise BadInput(f'{path}: no end line, the file is cut short')
    for side, _ in SIDES:
        if side not in counts:
            raise BadInput(f'{path}: no count line for {side}')
        if counts[side] != listed[side]:
            raise BadInput(f'{path}: {listed[side]} {side} lines listed, {counts[side]} counted')
        if not slacks[side]:
            raise BadInput(f'{path}: no {side} endpoints')
    for kind, files in head.items():
        if not files:
            raise BadInput(f'{path}: no {kind} line in the head')
    return slacks, head


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
# Each Liberty file of the sign-off's timing must be read by the flow too,
# by content, since the sign-off times from run-time copies of some views.
def content(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as source:
        for block in iter(lambda: source.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


# A sign-off file that the flow leaves out must have no cell in the level's
# netlist (the slot's sign-off reads the coefficient SRAM's view for its
# bench, and the slot has no such macro).
def liberty_cells(path):
    with open(path) as source:
        return set(re.findall(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', source.read(), re.M))


def compare_liberty(table, flow_files, signoff_files, netlist):
    try:
        flow = {content(path): path for path in flow_files}
        signoff = {content(path): path for path in signoff_files}
        masters = set(re.findall(r'^\s*([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\(', open(netlist).read(), re.M))
    except OSError as error:
        table.fault(f'Liberty: {error}')
        return
    for digest, path in flow.items():
        if digest not in signoff:
            table.fault(f'Liberty: the sign-off reads no file equal to the flow\'s {path}')
    for digest, path in signoff.items():
        if digest in flow:
            continue
        used = liberty_cells(path) & masters
        if used:
            table.fault(f'Liberty: the flow reads no file equal to the sign-off\'s {path}, '
                        f'which holds {len(used)} cells of the netlist')
        else:
            table.say(f'  not read by the flow, no cell of it in the netlist: {path}')


def totals(side):
    slacks = [slack for slack, _ in side.values()]
    return min(slacks), sum(slack for slack in slacks if slack < 0)


class Table:
    def __init__(self, level, mode, corner, output):
        self.label = f'{level}  {mode:<5s}  {corner:<4s}'
        self.output = output
        self.faults = []
        self.differences = {}

    def say(self, text=''):
        self.output.append(text)

    def fault(self, text):
        self.faults.append(f'FAIL  compare  {self.label}  {text}')


# A port's budget is taken against a register's clock pin (the reference
# pin of its input or output delay). The layout tool's timer times the
# reference's clock with the early derate and credits reconvergence
# pessimism, where the sign-off's timer takes its late arrival, so the flow
# reads a port's setup slack lower than the sign-off by up to the derate
# span of that latency, 10% of it (5% late and 5% early). The largest
# insertion of either level is 2.8 ns, at the top's slow corner, so at a
# port the flow may be lower by up to PORT_SPAN, never higher than the
# tolerance.
PORT_SPAN = 0.300


def is_port(pin):
    return '/' not in pin


def judge(difference, tolerance, port, word):
    if abs(difference) <= tolerance:
        return ''
    if port and word == 'setup' and -PORT_SPAN <= difference < 0:
        return 'port'
    return 'over'


def compare_side(table, flow, signoff, side, word, count, tolerance):
    flow_side = flow[side]
    signoff_side = signoff[side]
    flow_wns, flow_tns = totals(flow_side)
    signoff_wns, signoff_tns = totals(signoff_side)
    flow_worst = min(flow_side, key=lambda pin: flow_side[pin][0])
    signoff_worst = min(signoff_side, key=lambda pin: signoff_side[pin][0])
    wns_port = is_port(flow_worst) or is_port(signoff_worst)
    tns_port = flow_tns == signoff_tns == 0
    for name, ours, theirs, port in ((f'{word} WNS', flow_wns, signoff_wns, wns_port),
                                     (f'{word} TNS', flow_tns, signoff_tns, tns_port)):
        difference = ours - theirs
        mark = judge(difference, tolerance, port, word)
        table.say(f'  {name:<18s} {ours:9.3f} {theirs:9.3f} {difference:+8.3f}  {mark}')
        if mark == 'over':
            table.fault(f'{name}: flow {ours:.3f}, sign-off {theirs:.3f}, difference {difference:+.3f} ns')

    worst = sorted(signoff_side, key=lambda pin: (signoff_side[pin][0], pin))[:count]
    if len(worst) < count:
        table.fault(f'{word}: {len(worst)} sign-off endpoints, {count} expected')
    rows = []
    for pin in worst:
        theirs, check = signoff_side[pin]
        if pin not in flow_side:
            rows.append(f'  {"-":>9s} {theirs:9.3f} {"-":>8s}  {"missing":<7s} {check:<13s} {pin}')
            table.fault(f'{word} {pin}: no flow slack, sign-off {theirs:.4f} ns')
            continue
        ours = flow_side[pin][0]
        difference = ours - theirs
        mark = judge(difference, tolerance, is_port(pin), word)
        table.differences.setdefault(word if mark != 'port' else f'{word} at ports', []).append(difference)
        rows.append(f'  {ours:9.3f} {theirs:9.3f} {difference:+8.3f}  {mark:<7s} {check:<13s} {pin}')
        if mark == 'over':
            table.fault(f'{word} {pin}: flow {ours:.4f}, sign-off {theirs:.4f}, difference {difference:+.3f} ns')
    return rows


def compare_corner(arguments, mode, corner, output):
    table = Table(arguments.level, mode, corner, output)
    table.say(f'{arguments.level}, {mode} mode, {corner} corner')
    flow_path = os.path.join(arguments.flow, f'{mode}_{corner}.tsv')
    try:
        corner_dir = signoff_corner(arguments.signoff, mode, corner)
        signoff_path = os.path.join(corner_dir, 'sta.tsv')
        table.say(f'  flow      {flow_path}')
        table.say(f'  sign-off  {signoff_path}')
        signoff = read_signoff(signoff_path)
        flow, head = read_flow(flow_path, arguments.level, mode)
    except (OSError, BadInput) as error:
        table.say(f'  input: {error}')
        table.fault(f'input: {error}')
        return table

    for file in head['liberty']:
        table.say(f'  flow Liberty      {file}')
    for file in signoff_liberty(corner_dir):
        table.say(f'  sign-off Liberty  {file}')
    compare_liberty(table, head['liberty'], signoff_liberty(corner_dir), arguments.netlist)
    table.say(f'  flow SPEF         {head["spef"][0]}')
    table.say(f'  flow database     {head["database"][0]}')
    table.say()
    table.say(f'  {"ns":<18s} {"flow":>9s} {"sign-off":>9s} {"diff":>8s}')
    sections = []
    for side, word in SIDES:
        rows = compare_side(table, flow, signoff, side, word, arguments.count, arguments.tolerance)
        sections.append((word, rows))
    for word, rows in sections:
        table.say()
        table.say(f'  {word.capitalize()}, the {arguments.count} worst sign-off endpoints')
        table.say(f'  {"flow":>9s} {"sign-off":>9s} {"diff":>8s}  {"":<7s} {"check":<13s} endpoint')
        for row in rows:
            table.say(row)
    table.say()
    table.say('  Flow minus sign-off at these endpoints: ' + ', '.join(
        f'{word} {min(values):+.3f} to {max(values):+.3f} ns' for word, values in table.differences.items()))
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--level', required=True)
    parser.add_argument('--flow', required=True, help='folder of the flow side, MODE_CORNER.tsv')
    parser.add_argument('--signoff', required=True, help='sign-off timing folder of the level')
    parser.add_argument('--modes', nargs='+', default=['func', 'shift'])
    parser.add_argument('--corners', nargs='+', default=['slow', 'typ', 'fast'])
    parser.add_argument('--count', type=int, default=20)
    parser.add_argument('--tolerance', type=float, default=0.020, help='ns')
    parser.add_argument('--netlist', required=True, help='final netlist of the level')
    parser.add_argument('--report', required=True)
    arguments = parser.parse_args()

    output = []
    tables = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            table = compare_corner(arguments, mode, corner, output)
            tables.append(table)
            if table.faults:
                output.extend(table.faults)
            else:
                inner = [value for word, side in table.differences.items() if 'ports' not in word for value in side]
                ports = [value for word, side in table.differences.items() if 'ports' in word for value in side]
                line = (f'PASS  compare  {table.label}  {len(inner)} endpoints within {arguments.tolerance * 1000:.0f} ps, '
                        f'flow minus sign-off {min(inner):+.3f} to {max(inner):+.3f} ns')
                if ports:
                    line += (f'; {len(ports)} port endpoints lower in the flow by the reference pin\'s derate, '
                             f'{min(ports):+.3f} to {max(ports):+.3f} ns')
                output.append(line)
            output.append('')

    faults = sum(len(table.faults) for table in tables)
    failed = sum(1 for table in tables if table.faults)
    tolerance_ps = round(arguments.tolerance * 1000)
    if faults:
        output.append(f'FAIL  compare  {arguments.level}: {faults} faults in {failed} of {len(tables)} tables, '
                      f'tolerance {tolerance_ps} ps')
    else:
        output.append(f'PASS  compare  {arguments.level}: {len(tables)} tables within {tolerance_ps} ps, '
                      f'ports within the reference pin\'s derate')

    text = '\n'.join(output) + '\n'
    sys.stdout.write(text)
    os.makedirs(os.path.dirname(arguments.report) or '.', exist_ok=True)
    with open(arguments.report, 'w') as target:
        target.write(text)
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
