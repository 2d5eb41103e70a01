#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_cones.py
# New registers of a resynthesis and their fan-in cones
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


def read_netlist(path):
    """Cells of a netlist as {name: (master, {pin: net})}."""
    cells = {}
    for master, name, body in INSTANCE.findall(Path(path).read_text()):
        cells[name.lstrip("\\").strip()] = (master, {pin: net.strip() for pin, net in PIN.findall(body)})
    return cells


def is_register(master, name):
    return "$_" in name and ("df" in master or "DFF" in name)


def fan_in(cells, register):
    """Combinational cells behind a register's data input, up to registers, macros and ports."""
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS or master.startswith("RM_"):
                drivers.setdefault(net, name)
    cone = set()
    nets = [cells[register][1].get("D")]
    while nets:
        net = nets.pop()
        name = drivers.get(net)
        if name is None or name in cone:
            continue
        master, pins = cells[name]
        if is_register(master, name) or master.startswith("RM_"):
            continue
        cone.add(name)
        nets.extend(value for pin, value in pins.items() if pin not in OUTPUTS)
    return cone


def main():
    parser = argparse.ArgumentParser(description="registers that a resynthesis adds and their fan-in cones")
    parser.add_argument("--before", required=True, help="netlist of the frozen synthesis")
    parser.add_argument("--after", required=True, help="netlist of the resynthesis")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    before = read_netlist(args.before)
    after = read_netlist(args.after)
    old = {name for name, (master, _) in before.items() if is_register(master, name)}
    new = sorted(name for name, (master, _) in after.items() if is_register(master, name) and name not in old)
    gone = sorted(name for name in old if name not in after)

    lines = [f"Cells: {len(before)} in {args.before}, {len(after)} in {args.after}",
             f"Registers: {len(old)} before, {len(old) + len(new) - len(gone)} after, "
             f"{len(new)} new, {len(gone)} gone", ""]
    lines.append("New registers and the cells of their fan-in cones")
    union = set()
    for name in new:
        master, pins = after[name]
        cone = fan_in(after, name)
        union |= cone
        kinds = Counter(after[cell][0] for cell in cone)
        lines.append(f"  {name} ({master}): {len(cone)} cells, "
                     + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    lines.append(f"  all cones together: {len(union)} cells")
    for name in gone:
        lines.append(f"  gone: {name}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
