#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# shift_slack.py
# Flow slack file with one endpoint moved off the sign-off's
# ----------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Set the flow's slack at the sign-off's worst endpoint "
                                     "a given amount above the sign-off's")
    parser.add_argument("flow")
    parser.add_argument("output")
    parser.add_argument("--signoff", required=True, help="sign-off sta.tsv of the same mode and corner")
    parser.add_argument("--side", choices=("max", "min"), required=True)
    parser.add_argument("--above", type=float, required=True, help="ns")
    args = parser.parse_args()

    # Worst endpoint as the comparison orders them: least slack, then name
    signoff = {}
    for line in Path(args.signoff).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and len(fields) == 7 and fields[1] == args.side:
            pin = fields[5].replace("\\", "")
            signoff[pin] = min(float(fields[4]), signoff.get(pin, float("inf")))
    if not signoff:
        sys.exit(f"{args.signoff}: no {args.side} slack")
    pin = min(signoff, key=lambda name: (signoff[name], name))
    planted = signoff[pin] + args.above

    lines = Path(args.flow).read_text().splitlines()
    found = 0
    for index, line in enumerate(lines):
        fields = line.split("\t")
        if fields[0] == "slack" and len(fields) == 4 and fields[1] == args.side \
                and fields[3].replace("\\", "") == pin:
            print(f"flow slack {fields[2]} set to {planted:.4f}, sign-off {signoff[pin]:.4f}")
            fields[2] = f"{planted:.4f}"
            lines[index] = "\t".join(fields)
            found += 1
    if found != 1:
        sys.exit(f"{args.flow}: {found} {args.side} lines for {pin}, one expected")
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"planted {pin}")


if __name__ == "__main__":
    main()
