#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# invert_port.py
# Netlist copy with an inverter added at one output port
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

OUTPUT_PINS = ("Q", "Q_N", "X", "Y")


def main():
    parser = argparse.ArgumentParser(description="Add an inverter in front of one output port")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", default="drn_data[10]")
    parser.add_argument("--inverter", default="sg13g2_inv_1")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    end = text.find("\nendmodule")
    if end < 0:
        sys.exit(f"{args.netlist}: no endmodule")

    # The one cell output that drives the port
    port = re.escape(args.port)
    pins = "|".join(OUTPUT_PINS)
    driver = re.compile(rf"\.({pins})\(\s*{port}\s*\)")
    found = list(driver.finditer(text, 0, end))
    if len(found) != 1:
        sys.exit(f"{args.netlist}: {len(found)} cell outputs drive {args.port}")
    match = found[0]

    # New wire ahead of the first wire, inverter at the end of the module
    wires = re.search(r"^\s*wire\b", text, re.M)
    if not wires or wires.start() > match.start():
        sys.exit(f"{args.netlist}: no wire declared ahead of the cells")
    feed = "planted_inverter_in"
    cell = (f" {args.inverter} planted_inverter (.A({feed}),\n"
            f"    .Y({args.port}));\n")
    text = (text[:wires.start()] + f"\n wire {feed};" + text[wires.start():match.start()]
            + f".{match.group(1)}({feed})" + text[match.end():end + 1] + cell + text[end + 1:])
    Path(args.output).write_text(text)
    print(f"inverted {args.port} after .{match.group(1)} of its driver")


if __name__ == "__main__":
    main()
