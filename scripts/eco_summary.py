#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_summary.py
# Before-and-after figures of the slot ECO
# ----------------------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path

CHAIN_LINE = re.compile(r"chain scan_in\[(\d+)\] to scan_out\[(\d+)\]: (\d+) flops")
CHANGE_LINE = re.compile(r"against release 1\.2: (\d+) cells added, (\d+) removed, (\d+) moved, (\d+) resized")

# Grid layers of the slot and their via layers, with their GDS layer numbers
GRID_LAYERS = {"Metal5": 67, "Via4": 66, "TopMetal1": 126, "TopVia1": 125}


def read_figures(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        name, _, value = line.partition("\t")
        figures[name] = value
    return figures


def chain_lengths(log):
    lengths = {}
    for line in Path(log).read_text().splitlines():
        match = CHAIN_LINE.search(line)
        if match:
            lengths[int(match.group(1))] = int(match.group(3))
    return lengths


def def_sections(path):
    """Wiring of each net and each special net of a DEF, as text."""
    nets, special = {}, {}
    section = None
    name = None
    lines = []
    for line in Path(path).read_text().splitlines():
        if line.startswith("NETS "):
            section = nets
            continue
        if line.startswith("SPECIALNETS "):
            section = special
            continue
        if line.startswith("END NETS") or line.startswith("END SPECIALNETS"):
            section = None
            continue
        if section is None:
            continue
        stripped = line.strip()
        if stripped.startswith("- "):
            name = stripped.split()[1]
            lines = []
        elif name is not None:
            lines.append(stripped)
        if stripped.endswith(";") and name is not None:
            section[name] = "\n".join(lines)
            name = None
    return nets, special


def wiring(text):
    """Wiring statements of one net, without its connection list."""
    keep = []
    for line in text.splitlines():
        if re.match(r"^(\+ (ROUTED|FIXED|COVER|SHIELD)|NEW )", line) or (keep and not line.startswith("+")):
            keep.append(line)
    return keep


def grid_lines(special, layers):
    """Special wiring statements on the grid layers, or through their vias."""
    found = []
    for name in sorted(special):
        for line in wiring(special[name]):
            words = re.findall(r"[A-Za-z_][A-Za-z0-9_]*", line)
            if any(layer in words for layer in layers) or re.search(r"\b(via4|topvia1)\w*", line, re.I):
                found.append(f"{name} {line}")
    return found


def gds_layer_difference(before, after):
    """Area of the XOR of each grid layer, all datatypes, between two GDS files."""
    import klayout.db as db

    layouts = []
    for path in (before, after):
        layout = db.Layout()
        layout.read(str(path))
        layouts.append(layout)
    result = {}
    for name, number in GRID_LAYERS.items():
        regions = []
        for layout in layouts:
            region = db.Region()
            top = layout.top_cell()
            for index in layout.layer_indexes():
                info = layout.get_info(index)
                if info.layer == number:
                    region += db.Region(top.begin_shapes_rec(index))
            regions.append(region)
        difference = regions[0] ^ regions[1]
        result[name] = (regions[0].count(), regions[1].count(), difference.area() * layouts[0].dbu ** 2)
    return result


def drc_count(path):
    if not Path(path).is_file():
        return "no report"
    return str(sum(1 for line in Path(path).read_text().splitlines() if line.startswith("violation type")))


def table(rows, widths):
    lines = []
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser(description="run record figures of the slot ECO")
    parser.add_argument("--before", required=True, help="figures of release 1.2")
    parser.add_argument("--after", required=True, help="figures of the ECO")
    parser.add_argument("--before-def", required=True)
    parser.add_argument("--after-def", required=True)
    parser.add_argument("--before-gds", required=True)
    parser.add_argument("--after-gds", required=True)
    parser.add_argument("--before-scan", required=True, help="stitch log of release 1.2")
    parser.add_argument("--after-scan", required=True, help="scan step log of the ECO")
    parser.add_argument("--before-drc", required=True)
    parser.add_argument("--after-drc", required=True)
    parser.add_argument("--final-log", required=True, help="log of the ECO's final step")
    parser.add_argument("--equivalence", required=True, help="report of the ECO's proof")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    before = read_figures(args.before)
    after = read_figures(args.after)
    out = []

    # Changes
    match = None
    for line in Path(args.final_log).read_text().splitlines():
        match = CHANGE_LINE.search(line) or match
    if match is None:
        sys.exit(f"no change counts in {args.final_log}")
    added, removed, moved, resized = (int(value) for value in match.groups())
    nets_before, special_before = def_sections(args.before_def)
    nets_after, special_after = def_sections(args.after_def)
    rerouted = sorted(name for name, text in nets_after.items()
                      if wiring(text) != wiring(nets_before.get(name, "")))
    new_nets = [name for name in rerouted if name not in nets_before]
    report = json.loads(Path(args.equivalence).read_text()) if Path(args.equivalence).is_file() else {}

    out.append("Slot ECO, saturation flag (release 1.3), against release 1.2")
    out.append("")
    out.append("Changes of the slot")
    out.extend(table([
        ["cells added", added],
        ["cells removed", removed],
        ["cells moved", moved],
        ["cells resized", resized],
        ["nets rerouted", f"{len(rerouted)} ({len(new_nets)} of them new)"],
        ["cells without fillers", f"{before['cells']} before, {after['cells']} after"],
        ["fillers", f"{before['fillers']} before, {after['fillers']} after"],
        ["equivalence to patched RTL", f"{report.get('verdict', 'no report')}, exit {report.get('exit_code', '-')}"],
    ], [30, 40]))
    out.append("")

    # Timing
    out.append("Worst slack per corner and mode, ns (flow extraction and timer)")
    rows = [["figure", "release 1.2", "ECO", "change"]]
    for name in ["setup_slow", "setup_fast", "hold_slow", "hold_fast",
                 "setup_shift_slow", "setup_shift_fast", "hold_shift_slow", "hold_shift_fast",
                 "setup_slow_to_b_data"]:
        old, new = before.get(name, "-"), after.get(name, "-")
        try:
            change = f"{float(new) - float(old):+.3f}"
        except ValueError:
            change = "-"
        rows.append([name, old, new, change])
    rows.append(["setup_slow_to_flags", "-", after.get("setup_slow_to_flags", "-"), "-"])
    rows.append(["hold_fast_to_flags", "-", after.get("hold_fast_to_flags", "-"), "-"])
    out.extend(table(rows, [24, 12, 12, 8]))
    out.append("")

    # Loads
    out.append("Loads on the read-modify-write nets")
    rows = [["nets", "release 1.2", "ECO"]]
    for group in ["capture", "addend"]:
        rows.append([f"{group} ({before[group + '_nets']} nets), total loads",
                     before[group + "_loads_total"], after[group + "_loads_total"]])
        rows.append([f"{group}, most loads on a net", before[group + "_loads_max"], after[group + "_loads_max"]])
    out.extend(table(rows, [40, 14, 14]))
    out.append("")
    out.append("Select nets tapped by the ECO: loads and slow-corner setup slack of the worst path through each")
    rows = [["lane", "net", "release 1.2", "ECO"]]
    for name in sorted(key for key in after if key.startswith("tap ")):
        _, lane, net = name.split()
        rows.append([lane, net, before.get(name, "-"), after[name]])
    out.extend(table(rows, [10, 10, 32, 32]))
    out.append("")

    # Trees
    out.append("Clock and reset trees, ns")
    rows = [["figure", "release 1.2", "ECO"]]
    for name in ["clock_insertion_slow", "clock_skew_slow", "clock_insertion_fast", "clock_skew_fast",
                 "reset_sinks", "reset_release_slow", "reset_skew_slow", "reset_release_fast", "reset_skew_fast",
                 "recovery_slow", "removal_slow", "recovery_fast", "removal_fast"]:
        rows.append([name, before.get(name, "-"), after.get(name, "-")])
    out.extend(table(rows, [24, 16, 16]))
    out.append("")

    # Scan
    chains_before = chain_lengths(args.before_scan)
    chains_after = chain_lengths(args.after_scan)
    out.append("Scan chains, flops")
    rows = [["chain", "release 1.2", "ECO"]]
    for chain in sorted(chains_after):
        rows.append([chain, chains_before.get(chain, "-"), chains_after[chain]])
    rows.append(["all", sum(chains_before.values()), sum(chains_after.values())])
    out.extend(table(rows, [8, 12, 12]))
    out.append("")

    # Wiring
    out.append("Wiring")
    out.extend(table([
        ["unrouted nets", f"{before['unrouted_nets']} before, {after['unrouted_nets']} after"],
        ["router DRC violations", f"{drc_count(args.before_drc)} before, {drc_count(args.after_drc)} after"],
    ], [30, 40]))
    grid_before = grid_lines(special_before, GRID_LAYERS)
    grid_after = grid_lines(special_after, GRID_LAYERS)
    signal_on_grid = [name for name, text in nets_after.items()
                      if any(re.search(rf"\b{layer}\b", line) for line in wiring(text) for layer in ("Metal5", "TopMetal1"))]
    out.append(f"  DEF special wiring on Metal5, Via4, TopMetal1 and TopVia1: {len(grid_before)} statements before, "
               f"{len(grid_after)} after, {'identical' if grid_before == grid_after else 'DIFFERENT'}")
    out.append(f"  DEF special nets as a whole: {'identical' if special_before == special_after else 'different'}")
    out.append(f"  signal nets with wire on Metal5 or TopMetal1 in the ECO: {len(signal_on_grid)}")
    for name, (count_before, count_after, area) in gds_layer_difference(args.before_gds, args.after_gds).items():
        out.append(f"  GDS {name} ({GRID_LAYERS[name]}/*): {count_before} shapes before, {count_after} after, "
                   f"XOR area {area:.3f} um2")
    out.append("")

    Path(args.out).write_text("\n".join(out) + "\n")
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
