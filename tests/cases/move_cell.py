#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# move_cell.py
# Copy of a DEF with one placed cell moved along its row
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--instance", required=True)
    parser.add_argument("--sites", type=int, default=1)
    arguments = parser.parse_args()

    text = Path(arguments.source).read_text()
    place = re.compile(r"^(\s*-\s+" + re.escape(arguments.instance)
                       + r"\s+\S+.*?\+\s+PLACED\s+\(\s*)(-?\d+)(\s+)(-?\d+)(\s*\))", re.M)
    found = place.findall(text)
    if len(found) != 1:
        sys.exit(f"{arguments.source}: {len(found)} placed components named {arguments.instance}, want 1")
    x, y = int(found[0][1]), int(found[0][3])

    # Site width of the row the cell sits on
    steps = {int(step) for step in re.findall(rf"^ROW\s+\S+\s+\S+\s+-?\d+\s+{y}\s+\S+\s+DO\s+\d+\s+BY\s+\d+"
                                                r"\s+STEP\s+(\d+)\s+\d+", text, re.M)}
    if len(steps) != 1:
        sys.exit(f"{arguments.source}: no single row step at y {y}")
    moved = x + arguments.sites * steps.pop()

    text = place.sub(lambda match: f"{match.group(1)}{moved}{match.group(3)}{match.group(4)}{match.group(5)}", text)
    Path(arguments.target).write_text(text)
    print(f"{arguments.instance}: x {x} -> {moved} at y {y}")


if __name__ == "__main__":
    main()
