#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scale_spef_cap.py
# SPEF copy with its capacitance unit scaled
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

UNIT = re.compile(r"^\*C_UNIT\s+(\S+)\s+(PF|FF)[ \t]*$", re.M)


def main():
    parser = argparse.ArgumentParser(description="Scale every capacitance of a SPEF through its unit")
    parser.add_argument("spef")
    parser.add_argument("output")
    parser.add_argument("--factor", type=float, required=True)
    args = parser.parse_args()

    text = Path(args.spef).read_text()
    header = text[:max(text.find("\n*NAME_MAP"), text.find("\n*D_NET"))]
    match = UNIT.search(header)
    if not match:
        sys.exit(f"{args.spef}: no *C_UNIT line in the header")
    value = float(match.group(1)) * args.factor
    Path(args.output).write_text(f"{text[:match.start()]}*C_UNIT {value:g} {match.group(2)}{text[match.end():]}")
    print(f"{args.output}: *C_UNIT {match.group(1)} {match.group(2)} scaled to {value:g} {match.group(2)}")


if __name__ == "__main__":
    main()
