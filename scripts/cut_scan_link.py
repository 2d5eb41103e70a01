#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cut_scan_link.py
# Netlist copy with one scan flop bypassed
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

STATEMENT = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def main():
    parser = argparse.ArgumentParser(description="bypass one flop of a scan chain")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, required=True, help="flop to bypass, from scan_in")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    by_scan_input = {}
    by_buffer_input = {}
    offset = 0
    for statement in text.split(";"):
        match = STATEMENT.match(statement)
        if match:
            master, name, body = match.groups()
            pins = dict(PIN.findall(body))
            if "SCD" in pins:
                by_scan_input.setdefault(pins["SCD"], []).append((name, pins, offset, statement))
            elif master.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
                by_buffer_input.setdefault(pins.get("A"), []).append((pins.get("X"), 0))
            elif master.startswith("sg13g2_inv_"):
                by_buffer_input.setdefault(pins.get("A"), []).append((pins.get("Y"), 1))
        offset += len(statement) + 1

    # Trace the chain from its scan input, through buffers, delay cells and
    # pairs of inverters that repair put on it.
    def next_flop(net):
        reached = [(net, 0)]
        for reach, inverted in reached:
            flops = by_scan_input.get(reach, [])
            if len(flops) == 1 and not inverted:
                return flops[0]
            if len(reached) < 64:
                reached.extend((out, inverted ^ flip) for out, flip in by_buffer_input.get(reach, []))
        return None

    chain = []
    flop = next_flop(f"scan_in[{args.chain}]")
    while flop is not None:
        chain.append(flop)
        flop = next_flop(flop[1]["Q"])
    if len(chain) <= args.position:
        sys.exit(f"chain {args.chain} traced to {len(chain)} flops, too short to cut at {args.position}")

    bypassed = chain[args.position - 1]
    follower = chain[args.position]
    _, _, start, statement = follower
    edited = re.sub(r"\.SCD\([^()]*\)", lambda _: f".SCD({bypassed[1]['SCD']} )", statement, count=1)
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text[:start] + edited + text[start + len(statement):])
    print(f"chain {args.chain}: {bypassed[0]} bypassed, {follower[0]} now shifts from {bypassed[1]['SCD']}")


if __name__ == "__main__":
    main()
