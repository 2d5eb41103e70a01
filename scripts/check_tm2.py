#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_tm2.py
# TopMetal2 wide-line spacing on a DEF
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

# The kit's TM2.bR
LAYER    = "TopMetal2"
WIDE_UM  = 5.0
SPACE_UM = 5.0
RUN_UM   = 50.0

# Options of a special net that carry no shape
PLAIN_OPTIONS = {"SOURCE", "USE", "PATTERN", "ESTCAP", "WEIGHT", "ORIGINAL", "PROPERTY",
                 "FIXEDBUMP", "VOLTAGE"}
ROUTE_KINDS   = {"ROUTED", "FIXED", "COVER", "SHIELD"}


class ParseError(Exception):
    pass


def sections(text, name):
    return re.findall(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)


def read_points(tokens, index, last):
    """One ( x y [ext] ) at tokens[index]; '*' repeats the last value."""
    if tokens[index] != "(":
        raise ParseError(f"expected '(' near {' '.join(tokens[index:index + 6])}")
    close = tokens.index(")", index)
    values = tokens[index + 1:close]
    if len(values) not in (2, 3):
        raise ParseError(f"bad point ( {' '.join(values)} )")
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    return (x, y), close + 1


def layer_vias(text):
    """Names of the DEF's own vias that hold TopMetal2."""
    names = set()
    for section in sections(text, "VIAS"):
        for statement in section.split(";"):
            match = re.match(r"\s*-\s+(\S+)", statement)
            if match and re.search(rf"\b{LAYER}\b", statement):
                names.add(match.group(1))
    return names


def special_rects(text):
    """TopMetal2 rectangles of every special net as (net, x1, y1, x2, y2) in DEF units."""
    rects = []
    ignored_vias = 0
    tm2_vias = layer_vias(text)
    for section in sections(text, "SPECIALNETS"):
        for statement in section.split(";"):
            tokens = re.findall(r"\(|\)|[^\s()]+", statement)
            if not tokens:
                continue
            if tokens[0] != "-" or len(tokens) < 2:
                raise ParseError(f"unexpected text in SPECIALNETS: {' '.join(tokens[:8])}")
            net = tokens[1]
            index = 2
            # connections ( inst pin ) up to the first option
            while index < len(tokens) and tokens[index] != "+":
                index += 1
            while index < len(tokens):
                if tokens[index] != "+":
                    raise ParseError(f"net {net}: unexpected '{tokens[index]}'")
                keyword = tokens[index + 1]
                index += 2
                if keyword in ROUTE_KINDS:
                    if keyword == "SHIELD":
                        index += 1
                    index, found, vias = read_route(tokens, index, net)
                    rects.extend(found)
                    ignored_vias += sum(1 for name in vias if name in tm2_vias)
                elif keyword == "RECT":
                    layer = tokens[index]
                    index += 1
                    if tokens[index] == "+":
                        raise ParseError(f"net {net}: RECT with options is not read")
                    first, index = read_points(tokens, index, (0, 0))
                    second, index = read_points(tokens, index, first)
                    if layer == LAYER:
                        rects.append(box(net, first, second))
                elif keyword == "POLYGON":
                    if tokens[index] == LAYER:
                        raise ParseError(f"net {net}: TopMetal2 polygon is not read")
                    index += 1
                    while index < len(tokens) and tokens[index] == "(":
                        _, index = read_points(tokens, index, (0, 0))
                elif keyword in PLAIN_OPTIONS:
                    while index < len(tokens) and tokens[index] != "+":
                        index += 1
                else:
                    raise ParseError(f"net {net}: option + {keyword} is not read")
    return rects, ignored_vias


def box(net, first, second):
    return (net, min(first[0], second[0]), min(first[1], second[1]),
            max(first[0], second[0]), max(first[1], second[1]))


def read_route(tokens, index, net):
    """Wires of one routed statement up to the next option that is not a wire's."""
    rects = []
    vias = []
    while True:
        layer = tokens[index]
        width = int(tokens[index + 1])
        index += 2
        while index < len(tokens) and tokens[index] == "+":
            option = tokens[index + 1]
            if option == "SHAPE" or option == "MASK":
                index += 3
            elif option == "STYLE":
                raise ParseError(f"net {net}: styled wire on {layer} is not read")
            else:
                break
        last = None
        while index < len(tokens) and tokens[index] not in ("+", "NEW"):
            if tokens[index] == "(":
                point, index = read_points(tokens, index, last or (0, 0))
                if last is not None and layer == LAYER:
                    if last[0] != point[0] and last[1] != point[1]:
                        raise ParseError(f"net {net}: diagonal wire on {layer}")
                    rects.append(segment(net, last, point, width))
                last = point
            elif tokens[index] == "MASK":
                index += 2
            else:
                # a via at the last point
                vias.append(tokens[index])
                index += 1
                if tokens[index:index + 1] == ["DO"]:
                    index += 7
        if index < len(tokens) and tokens[index] == "NEW":
            index += 1
            continue
        return index, rects, vias


# Special wires end flush with their points; only the width is added.
def segment(net, start, end, width):
    half = width // 2
    if start[1] == end[1]:
        return (net, min(start[0], end[0]), start[1] - half, max(start[0], end[0]), start[1] + half)
    return (net, start[0] - half, min(start[1], end[1]), start[0] + half, max(start[1], end[1]))


def merge(rects):
    """Join collinear pieces of one net that touch, so a strap counts whole."""
    rows = {}
    for net, x1, y1, x2, y2 in rects:
        if x2 - x1 >= y2 - y1:
            rows.setdefault((net, "h", y1, y2), []).append((x1, x2))
        else:
            rows.setdefault((net, "v", x1, x2), []).append((y1, y2))
    merged = []
    for (net, direction, low, high), spans in rows.items():
        spans.sort()
        start, end = spans[0]
        for left, right in spans[1:] + [(None, None)]:
            if left is not None and left <= end:
                end = max(end, right)
                continue
            if direction == "h":
                merged.append((net, start, low, end, high))
            else:
                merged.append((net, low, start, high, end))
            if left is not None:
                start, end = left, right
    return merged


def violations(rects, unit):
    """Pairs closer than the spacing beside a wide line over the run length."""
    wide = WIDE_UM * unit
    space = SPACE_UM * unit
    run = RUN_UM * unit
    found = []
    measured = 0
    ordered = sorted(rects, key=lambda r: r[1])
    for i, a in enumerate(ordered):
        for b in ordered[i + 1:]:
            if b[1] >= a[3] + space:
                break
            a_wide = min(a[3] - a[1], a[4] - a[2]) > wide
            b_wide = min(b[3] - b[1], b[4] - b[2]) > wide
            if not (a_wide or b_wide):
                continue
            gap_x = max(b[1] - a[3], a[1] - b[3])
            gap_y = max(b[2] - a[4], a[2] - b[4])
            if gap_x > 0 and gap_y < 0:
                gap, overlap = gap_x, min(a[4], b[4]) - max(a[2], b[2])
            elif gap_y > 0 and gap_x < 0:
                gap, overlap = gap_y, min(a[3], b[3]) - max(a[1], b[1])
            else:
                continue
            if overlap <= run:
                continue
            measured += 1
            if gap < space:
                found.append((a, b, gap / unit, overlap / unit))
    return found, measured


def check(args, lines):
    def verdict(ok, text):
        lines.append(f"{'PASS' if ok else 'FAIL'}  tm2  {text}")
        print(lines[-1])

    path = Path(args.def_file)
    if not path.is_file():
        verdict(False, f"no DEF {path}")
        return 1
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units or not sections(text, "SPECIALNETS"):
        verdict(False, f"{path}: no units or no SPECIALNETS section")
        return 1
    unit = int(units.group(1))

    try:
        rects, vias = special_rects(text)
    except (ParseError, ValueError, IndexError) as error:
        verdict(False, f"{path}: {error}")
        return 1

    regular = sum(len(re.findall(rf"\b(?:ROUTED|NEW)\s+{LAYER}\b", section))
                  for section in sections(text, "NETS"))
    if regular:
        verdict(False, f"{regular} signal wires on {LAYER}, which this check does not measure")

    shapes = merge(rects)
    wide = sum(1 for r in shapes if min(r[3] - r[1], r[4] - r[2]) > WIDE_UM * unit)
    found, measured = violations(shapes, unit)
    lines.append(f"      {path}: {len(shapes)} {LAYER} shapes, {wide} wider than {WIDE_UM:g} um, "
                 f"{measured} pairs beside a wide line over {RUN_UM:g} um, {vias} via pads not measured")
    print(lines[-1])
    for a, b, gap, overlap in found[:20]:
        lines.append(f"      {a[0]} ({a[1] / unit:.2f} {a[2] / unit:.2f} {a[3] / unit:.2f} {a[4] / unit:.2f})"
                     f" and {b[0]} ({b[1] / unit:.2f} {b[2] / unit:.2f} {b[3] / unit:.2f} {b[4] / unit:.2f}):"
                     f" {gap:.2f} um apart over {overlap:.1f} um")
        print(lines[-1])
    if not shapes:
        verdict(False, f"no {LAYER} shape in the special nets of {path}")
    else:
        verdict(not found, f"TM2.bR: {len(found)} spacings under {SPACE_UM:g} um "
                f"beside lines wider than {WIDE_UM:g} um ({path.name})")

    return 1 if any(line.startswith("FAIL") for line in lines) else 0


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 wide-line spacing (TM2.bR)")
    parser.add_argument("def_file")
    parser.add_argument("--report")
    args = parser.parse_args()

    lines = []
    try:
        status = check(args, lines)
    except Exception as error:
        lines.append(f"FAIL  tm2  {type(error).__name__}: {error}")
        print(lines[-1])
        status = 1
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
