#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tie_instance_pin.py
# Netlist copy with one cell pin tied to a constant
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Tie one pin of one cell instance to a constant")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--instance", default="u_clk_rst.g_slot[3].u_root_gate.u_icg")
    parser.add_argument("--pin", default="SCE")
    parser.add_argument("--value", choices=("0", "1"), default="0")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()

    # The instance, escaped or plain, up to the end of its connections
    name = re.escape(args.instance)
    header = re.compile(rf"^\s*\w+\s+(?:\\{name}\s|{name}\s*\()", re.M)
    found = list(header.finditer(text))
    if len(found) != 1:
        sys.exit(f"{args.netlist}: {len(found)} instances named {args.instance}")
    start = found[0].start()
    end = text.find(");", start)
    if end < 0:
        sys.exit(f"{args.netlist}: instance {args.instance} has no end")

    pin = re.compile(rf"\.{re.escape(args.pin)}\(\s*([^()]*?)\s*\)")
    connections = list(pin.finditer(text, start, end + 1))
    if len(connections) != 1:
        sys.exit(f"{args.netlist}: {args.instance} has {len(connections)} connections of pin {args.pin}")
    match = connections[0]
    constant = f"1'b{args.value}"
    if match.group(1) == constant:
        sys.exit(f"{args.netlist}: {args.instance} pin {args.pin} is already {constant}")

    Path(args.output).write_text(f"{text[:match.start()]}.{args.pin}({constant}){text[match.end():]}")
    print(f"tied {args.instance} pin {args.pin} to {constant}, was {match.group(1)}")


if __name__ == "__main__":
    main()
