#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# toggle_coverage.py
# Toggle coverage of the RTL over the bench's runs
# ----------------------------------------------------------------------------
"""Builds the design's bench with toggle coverage, runs every run of the
design description, and counts the RTL's bits that rose and fell.

Exit status 0 only when every run printed BENCH PASS and each figure is at
least its floor.
"""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
from pathlib import Path

WARNINGS = ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
            "-Wno-TIMESCALEMOD", "-Wno-ZERODLY"]
POINT = re.compile(r"^C '(.*)' (\d+)$")


def fail(text):
    print(f"FAIL  toggles  {text}")
    sys.exit(1)


def parse_key(key):
    fields = {}
    for part in key.split("\x01")[1:]:
        name, _, value = part.partition("\x02")
        fields[name] = value
    return fields


def build(args, design, work):
    sources = list(dict.fromkeys(design["files"] + design["bench"]["files"]))
    files = [str(Path(f).resolve()) for f in args.models + sources]
    include = sorted({str(Path(f).resolve().parent) for f in sources})
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", *WARNINGS,
               "--coverage-toggle", "--x-initial", "unique", "--x-assign", "unique",
               "--Mdir", str(work / "obj"), "--top-module", design["bench"]["top"], "-o", "bench",
               "-j", str(args.jobs), "-O1", *[f"-I{d}" for d in include], *files]
    with open(work / "build.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail(f"the bench did not build; see {work / 'build.log'}")


def run_one(work, binary, plusargs, period):
    name = plusargs.replace("+", "").replace(" ", ",")
    data = work / f"{name}.dat"
    log = work / f"{name}.log"
    command = [str(binary), "+verilator+seed+1", *plusargs.split(),
               f"+period_ns={period}", f"+verilator+coverage+file+{data}"]
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                timeout=600).returncode
    lines = log.read_text(errors="replace").splitlines()
    passed = status == 0 and any(line.strip() == "BENCH PASS" for line in lines) \
        and not any("BENCH FAIL" in line for line in lines)
    return name, passed, data


def count(data_files, rtl_root, scope):
    seen = {}
    for data in data_files:
        for line in data.read_text(errors="replace").splitlines():
            match = POINT.match(line)
            if not match:
                if line.startswith("C "):
                    fail(f"unparsed line in {data.name}: {line[:80]}")
                continue
            fields = parse_key(match.group(1))
            if not fields.get("page", "").startswith("v_toggle"):
                continue
            source = fields.get("f", "")
            if not source.startswith(rtl_root):
                continue
            hierarchy = fields.get("h", "")
            if scope and not (hierarchy == scope or hierarchy.startswith(scope + ".")):
                continue
            module = fields["page"].split("/", 1)[1] if "/" in fields["page"] else "?"
            point = (module, fields.get("o", ""), fields.get("l", ""))
            seen[point] = seen.get(point, 0) + int(match.group(2))
    return seen


def report(title, seen, floor):
    if not seen:
        fail(f"{title}: no toggle point of the RTL was found")
    modules = {}
    for (module, _, _), hits in seen.items():
        total, covered = modules.get(module, (0, 0))
        modules[module] = (total + 1, covered + (hits > 0))
    print(f"{title}")
    print(f"  {'module':28s} {'points':>8s} {'toggled':>8s} {'percent':>8s}")
    for module in sorted(modules):
        total, covered = modules[module]
        print(f"  {module:28s} {total:8d} {covered:8d} {100.0 * covered / total:8.2f}")
    total = len(seen)
    covered = sum(1 for hits in seen.values() if hits > 0)
    percent = 100.0 * covered / total
    verdict = "PASS" if percent >= floor else "FAIL"
    print(f"{verdict}  toggles  {title}: {percent:.2f} % ({covered} of {total} points), "
          f"at least {floor:.2f}")
    return percent >= floor


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--floor-top", type=float, required=True)
    parser.add_argument("--floor-slot", type=float, required=True)
    parser.add_argument("--bench-binary", help="a bench built by an earlier call, instead of a new build")
    parser.add_argument("--slot-scope", default="caerleon_roc_tb.dut.u_slot*")
    parser.add_argument("--rtl-root", default="rtl", help="folder of the RTL whose toggles count")
    args = parser.parse_args()

    design = json.load(open(args.design))
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for old in work.glob("*.dat"):
        old.unlink()
    if args.bench_binary:
        binary = Path(args.bench_binary)
        if not binary.is_file():
            fail(f"no bench at {binary}")
    else:
        build(args, design, work)
        binary = work / "obj" / "bench"

    runs = design["bench"]["plusargs"]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda p: run_one(work, binary, p, args.period), runs))
    broken = [name for name, passed, _ in results if not passed]
    missing = [name for name, _, data in results if not data.is_file()]
    if broken or missing:
        fail(f"runs without BENCH PASS: {broken}; runs without coverage data: {missing}")
    print(f"PASS  toggles  {len(results)} of {len(runs)} runs passed")

    rtl_root = str(Path(args.rtl_root).resolve()) + os.sep
    data_files = [data for _, _, data in results]
    top = report("caerleon_roc", count(data_files, rtl_root, ""), args.floor_top)
    slot = report(f"roc_slot ({args.slot_scope})", count(data_files, rtl_root, args.slot_scope),
                  args.floor_slot)
    sys.exit(0 if top and slot else 1)


if __name__ == "__main__":
    main()
