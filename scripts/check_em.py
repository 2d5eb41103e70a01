#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_em.py
# DC current density of the supply grid
# ----------------------------------------------------------------------------

import argparse
import csv
import re
import sys


# Technology limits
def read_limits(lef_path):
    layers = []
    limits = {}
    name = None
    kind = None
    width = None
    density = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split('#')[0].split()
            if not words:
                continue
            if words[0] == 'LAYER' and len(words) == 2 and name is None:
                name = words[1]
                kind = None
                width = None
                density = None
            elif name is not None and words[0] == 'TYPE':
                kind = words[1].rstrip(';')
            elif name is not None and words[0] == 'WIDTH' and width is None:
                width = float(words[1].rstrip(';'))
            elif name is not None and words[0] == 'DCCURRENTDENSITY':
                density = float(words[2].rstrip(';'))
            elif name is not None and words[0] == 'END' and len(words) > 1 and words[1] == name:
                if kind in ('ROUTING', 'CUT'):
                    layers.append((name, kind))
                    if density is not None:
                        limits[name] = (kind, width, density)
                name = None
    return layers, limits


# Cut layer between two routing layers
def cut_between(layers, lower, upper):
    names = [layer for layer, _ in layers]
    if lower not in names or upper not in names:
        return None
    first, last = sorted((names.index(lower), names.index(upper)))
    cuts = [names[index] for index in range(first + 1, last) if layers[index][1] == 'CUT']
    return cuts[0] if len(cuts) == 1 else None


def check_file(path, layers, limits):
    failures = 0
    worst = {}
    rows = 0
    with open(path) as table:
        reader = csv.reader(table)
        header = next(reader, None)
        if header is None or len(header) != 7 or header[-1].strip() != 'Current':
            print(f'FAIL  em  {path}: unexpected header {header}')
            return 1, 0
        for number, row in enumerate(reader, start=2):
            if len(row) != 7:
                print(f'FAIL  em  {path}:{number}: unparsed line')
                failures += 1
                continue
            lower = row[0].strip()
            upper = row[3].strip()
            try:
                current_ma = abs(float(row[6])) * 1e3
            except ValueError:
                print(f'FAIL  em  {path}:{number}: unparsed current {row[6]!r}')
                failures += 1
                continue
            rows += 1

            # A wire segment is held at the layer's minimum width and a via
            # at a single cut, so the figure is an upper bound.
            if lower == upper:
                layer = lower
            else:
                layer = cut_between(layers, lower, upper)
            if layer is None or layer not in limits:
                print(f'FAIL  em  {path}:{number}: no current limit for {lower} to {upper}')
                failures += 1
                continue
            kind, width, density = limits[layer]
            if kind == 'ROUTING':
                if not width:
                    print(f'FAIL  em  {path}:{number}: no width for {layer}')
                    failures += 1
                    continue
                allowed = density * width
            else:
                allowed = density
            ratio = current_ma / allowed
            if ratio > worst.get(layer, (0.0, 0.0, 0))[0]:
                worst[layer] = (ratio, current_ma, number)
            if ratio > 1.0:
                print(f'FAIL  em  {path}:{number}: {layer} carries {current_ma:.4f} mA, '
                      f'limit {allowed:.4f} mA')
                failures += 1
    for layer, (ratio, current_ma, number) in sorted(worst.items()):
        print(f'      em  {path}: {layer:10s} worst {current_ma:.4f} mA, {100 * ratio:.1f}% of its limit')
    return failures, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--lef', required=True)
    parser.add_argument('currents', nargs='+')
    arguments = parser.parse_args()

    layers, limits = read_limits(arguments.lef)
    if not limits:
        print(f'FAIL  em  no DCCURRENTDENSITY in {arguments.lef}')
        return 1

    failures = 0
    for path in arguments.currents:
        try:
            file_failures, rows = check_file(path, layers, limits)
        except OSError as error:
            print(f'FAIL  em  {path}: {error}')
            failures += 1
            continue
        if rows == 0:
            print(f'FAIL  em  {path}: no segment read')
            failures += 1
        failures += file_failures
        if file_failures == 0 and rows:
            print(f'PASS  em  {path}: {rows} segments within the DC current limits')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
