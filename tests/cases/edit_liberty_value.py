#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# edit_liberty_value.py
# Copy of a Liberty view with one table value changed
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
    parser.add_argument("--type", required=True, help="timing_type of the arc, such as setup_rising")
    parser.add_argument("--table", required=True, help="table group, such as rise_constraint")
    parser.add_argument("--add", type=float, required=True, help="ns added to the table's first value")
    arguments = parser.parse_args()

    text = Path(arguments.source).read_text()
    pin = re.search(rf'\bpin\s*\(\s*"?{re.escape(arguments.pin)}"?\s*\)\s*\{{', text)
    if not pin:
        sys.exit(f"no pin {arguments.pin} in {arguments.source}")

    # The arc of that type within this pin, before the next pin begins
    following = re.compile(r'\bpin\s*\(').search(text, pin.end())
    limit = following.start() if following else len(text)
    arc = re.compile(rf'timing_type\s*:\s*{re.escape(arguments.type)}\s*;').search(text, pin.end(), limit)
    if not arc:
        sys.exit(f"pin {arguments.pin} has no {arguments.type} arc")
    group_end = re.compile(r'\btiming\s*\(\s*\)').search(text, arc.end(), limit)
    limit = group_end.start() if group_end else limit
    table = re.compile(rf'\b{re.escape(arguments.table)}\s*\([^)]*\)\s*\{{\s*values\s*\(\s*"\s*([-+0-9.eE]+)') \
        .search(text, arc.end(), limit)
    if not table:
        sys.exit(f"the {arguments.type} arc of {arguments.pin} has no {arguments.table} table")

    old = float(table.group(1))
    new = f"{old + arguments.add:.5f}"
    text = text[:table.start(1)] + new + text[table.end(1):]
    Path(arguments.target).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.target).write_text(text)
    print(f"{arguments.target}: {arguments.pin} {arguments.type} {arguments.table} "
          f"first value {old} -> {new}")


if __name__ == "__main__":
    main()
