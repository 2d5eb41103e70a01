#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# period_config.py
# Sign-off configuration of one level at another clk_core period
# ----------------------------------------------------------------------------
"""Writes a copy of a level's design description, limits and sign-off
configuration in which clk_core has another period, so that the function
checks (design, bench, faults) run at that period. Nothing else changes:
every other clock, port budget, fault and bench run is the level's own.
The copies are written under the given folder, never over the committed
files, and the run fails if a line that it must change is not found."""

import argparse
import json
import pathlib
import re
import sys


def fail(text):
    print(f"FAIL  period-config  {text}", file=sys.stderr)
    sys.exit(1)


def replace_once(text, pattern, new, what):
    result, count = re.subn(pattern, new, text, count=1, flags=re.MULTILINE)
    if count != 1:
        fail(f"{what}: no line matches {pattern!r}")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="roc_slot or caerleon_roc")
    parser.add_argument("--period", required=True, type=float, help="clk_core period in ns")
    parser.add_argument("--out", required=True, help="folder for the copies")
    parser.add_argument("--bench-make", default="CORE_PERIOD",
                        help="make variable that carries the period to make-run faults")
    args = parser.parse_args()

    level = args.level
    out = pathlib.Path(args.out)
    (out / "designs").mkdir(parents=True, exist_ok=True)
    period = f"{args.period:g}"

    # design description: the first clock is clk_core (the slot's clk)
    design_path = pathlib.Path("designs") / f"{level}.json"
    design = json.loads(design_path.read_text())
    clocks = design.get("clocks") or []
    if not clocks or clocks[0]["port"] not in ("clk_core", "clk"):
        fail(f"{design_path}: the first clock is not clk_core")
    clocks[0]["period_ns"] = args.period
    clocks[0]["target_ns"] = args.period
    design_out = out / "designs" / f"{level}.json"
    design_out.write_text(json.dumps(design, indent=2) + "\n")

    # limits: the period of clk_core in its functional clock entry
    limits_path = pathlib.Path("signoff") / f"{level}.limits.toml"
    limits = limits_path.read_text()
    limits = replace_once(
        limits,
        r'^(name\s*=\s*"clk_core"\s*\nmodes\s*=\s*\["func"\]\s*\nperiod_ns\s*=\s*)[0-9.]+',
        rf"\g<1>{period}", str(limits_path))
    limits_out = out / f"{level}.limits.toml"
    limits_out.write_text(f"# Written by scripts/period_config.py from {limits_path}, clk_core {period} ns\n"
                          + limits)

    # configuration: its include and design, and the period of make-run faults
    config_path = pathlib.Path("signoff") / f"{level}.toml"
    config = config_path.read_text()
    config = replace_once(config, r'^include\s*=\s*".*"', f'include = "{limits_out}"', str(config_path))
    config = replace_once(config, r'^design\s*=\s*".*"', f'design  = "{design_out}"', str(config_path))
    config = re.sub(r'^(command\s*=\s*"make [^"]*)"', rf'\g<1> {args.bench_make}={period}"', config,
                    flags=re.MULTILINE)
    config_out = out / f"{level}.toml"
    config_out.write_text(f"# Written by scripts/period_config.py from {config_path}, clk_core {period} ns\n"
                          + config)
    print(f"PASS  period-config  {level} at {period} ns in {out}")


if __name__ == "__main__":
    main()
