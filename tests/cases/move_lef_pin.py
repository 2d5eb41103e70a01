#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# move_lef_pin.py
# Copy of a LEF with one pin moved
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--dx", type=float, default=0.0, help="um")
    parser.add_argument("--dy", type=float, default=0.0, help="um")
    arguments = parser.parse_args()

    lines = Path(arguments.source).read_text().splitlines(keepends=True)
    inside = False
    moved = 0
    for number, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", arguments.pin]:
            inside = True
        elif words[:2] == ["END", arguments.pin]:
            inside = False
        elif inside and words[:1] == ["RECT"]:
            found = re.match(r"(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)", line, re.S)
            if not found:
                sys.exit(f"unread RECT of pin {arguments.pin}: {line.strip()}")
            x1, y1, x2, y2 = (float(value) for value in found.group(2, 3, 4, 5))
            lines[number] = (f"{found.group(1)}{x1 + arguments.dx:.3f} {y1 + arguments.dy:.3f} "
                             f"{x2 + arguments.dx:.3f} {y2 + arguments.dy:.3f}{found.group(6)}")
            moved += 1
    if not moved:
        sys.exit(f"no RECT of pin {arguments.pin} in {arguments.source}")

    Path(arguments.target).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.target).write_text("".join(lines))
    print(f"{arguments.target}: {moved} shapes of {arguments.pin} moved by "
          f"({arguments.dx} {arguments.dy}) um")


if __name__ == "__main__":
    main()
