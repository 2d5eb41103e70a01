#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_slacks.py
# Flow against sign-off slack at the worst endpoints
# ----------------------------------------------------------------------------

import argparse
import os
import statistics
import sys


class BadInput(Exception):
    pass


# Sign-off endpoints of one corner: the least slack of each pin and side,
# over every check at that pin. The file ends with an end line, so a cut
# file is refused.
def read_signoff(path):
    slacks = {'max': {}, 'min': {}}
    ended = False
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'end':
                ended = True
            if fields[0] != 'slack':
                continue
            if len(fields) != 7 or fields[1] not in slacks:
                raise BadInput(f'{path}:{number}: unreadable slack line')
            try:
                slack = float(fields[4])
            except ValueError:
                raise BadInput(f'{path}:{number}: slack {fields[4]!r} is no number')
            pin = fields[5]
            side = slacks[fields[1]]
            side[pin] = min(slack, side.get(pin, slack))
    if not ended:
        raise BadInput(f'{path}: no end line, the file is cut short')
    if not slacks['max'] or not slacks['min']:
        raise BadInput(f'{path}: no setup or no hold slack')
    return slacks


# Flow endpoints: side, scene, slack, pin on each line
def read_flow(path):
    slacks = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 4 or fields[0] not in ('max', 'min'):
                raise BadInput(f'{path}:{number}: unreadable line')
            try:
                slack = float(fields[2])
            except ValueError:
                raise BadInput(f'{path}:{number}: slack {fields[2]!r} is no number')
            slacks.setdefault((fields[0], fields[1]), {})[fields[3].replace('\\', '')] = slack
    if not slacks:
        raise BadInput(f'{path}: empty')
    return slacks


def corner_folder(mode_dir, scene):
    found = [name for name in sorted(os.listdir(mode_dir)) if name.startswith(scene + '_')]
    if len(found) != 1:
        raise BadInput(f'{mode_dir}: {len(found)} corner folders for {scene}, one expected')
    return os.path.join(mode_dir, found[0])


def compare(flow, signoff, side, scene, count, label):
    reference = signoff[side]
    if len(reference) < count:
        raise BadInput(f'{label}: {len(reference)} sign-off endpoints, {count} wanted')
    ours = flow.get((side, scene))
    if ours is None:
        raise BadInput(f'{label}: no flow slack for {side} at {scene}')
    worst = sorted(reference, key=lambda pin: (reference[pin], pin))[:count]
    missing = [pin for pin in worst if pin not in ours]
    if missing:
        raise BadInput(f'{label}: the flow has no slack at {", ".join(missing)}')

    print(f'{label}: the {count} worst sign-off endpoints')
    print(f'  {"flow":>8s} {"sign-off":>9s} {"diff":>7s}  endpoint')
    for pin in worst:
        print(f'  {ours[pin]:8.3f} {reference[pin]:9.3f} {ours[pin] - reference[pin]:+7.3f}  {pin}')
    differences = [ours[pin] - reference[pin] for pin in worst]
    print(f'  diff mean {statistics.mean(differences):+.3f}, from {min(differences):+.3f} '
          f'to {max(differences):+.3f} ns')
    print(f'  worst: flow {min(ours.values()):.3f}, sign-off {reference[worst[0]]:.3f} ns')
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--flow', required=True, help='endpoint slacks written by the flow')
    parser.add_argument('--signoff', required=True, help='sign-off timing folder of one mode')
    parser.add_argument('--count', type=int, default=10)
    arguments = parser.parse_args()

    try:
        flow = read_flow(arguments.flow)
        slow = read_signoff(os.path.join(corner_folder(arguments.signoff, 'slow'), 'sta.tsv'))
        fast = read_signoff(os.path.join(corner_folder(arguments.signoff, 'fast'), 'sta.tsv'))
        compare(flow, slow, 'max', 'slow', arguments.count, 'setup, slow')
        compare(flow, slow, 'min', 'slow', arguments.count, 'hold, slow')
        compare(flow, fast, 'min', 'fast', arguments.count, 'hold, fast')
    except (OSError, BadInput) as error:
        print(f'FAIL  compare_slacks  {error}')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
