#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# base_record.py
# Record of a released base layout, and its comparison
# ----------------------------------------------------------------------------

import argparse
import hashlib
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

# Layers the wafer sees before Metal1, by the kit's names: wells and buried
# layers, active, gate poly and oxide, implants and extensions, the salicide
# block, the bipolar windows and the contacts. Marker layers (DigiBnd, SRAM,
# Recog, prBoundary, TEXT) make no mask and stay out.
FRONT_END = [
    "NWell", "PWell", "isoNWell", "nBuLay", "nBuLayCut", "RedBuLay",
    "Activ", "GatPoly", "ThickGateOx",
    "pSD", "nSD", "NLDB", "PLDB", "NLDD", "PLDD", "NExt", "PExt", "NExtHV", "PExtHV", "INLDPWL",
    "SalBlock",
    "BiWind", "BasPoly", "EmWind", "EmWind3", "EmWiHV", "EmWiHV3", "EmPoly", "ColOpen", "ColWind",
    "DeepCo",
    "Cont",
]

# Always listed, with 0 shapes where the base draws none
FRONT_END_ALWAYS = ["Activ", "GatPoly", "pSD", "nSD", "NWell", "PWell", "Cont",
                    "ThickGateOx", "SalBlock", "nBuLay"]

KIT_LAYERS = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"

EMPTY = hashlib.sha256(b"").hexdigest()


class RecordError(Exception):
    pass


# ----------------------------------------------------------------------------
# Kit layer map
# ----------------------------------------------------------------------------
class LayerMap:
    def __init__(self, path):
        self.names = {}
        self.numbers = {}
        try:
            root = ElementTree.parse(path).getroot()
        except (OSError, ElementTree.ParseError) as error:
            raise RecordError(f"cannot read the kit's layer map {path}: {error}")
        for entry in root.iter("properties"):
            name = entry.findtext("name")
            source = entry.findtext("source")
            found = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (source or "").strip())
            if not name or not found:
                continue
            family = name.split(".")[0]
            number, datatype = int(found.group(1)), int(found.group(2))
            self.names[(number, datatype)] = name
            self.numbers.setdefault(family, number)
        missing = [family for family in FRONT_END if family not in self.numbers]
        if missing:
            raise RecordError(f"the kit's layer map {path} has no {', '.join(missing)}")
        self.front_end_numbers = {self.numbers[family] for family in FRONT_END}

    def name(self, number, datatype):
        if (number, datatype) in self.names:
            return self.names[(number, datatype)]
        family = [name for name, value in self.numbers.items() if value == number]
        return f"{family[0]}.{datatype}" if family else "unknown"

    def is_front_end(self, number):
        return number in self.front_end_numbers

    def always(self):
        return [(self.numbers[family], 0) for family in FRONT_END_ALWAYS]


def kit_layer_map(path=None):
    if path is None:
        root = os.environ.get("PDK_ROOT")
        if not root:
            raise RecordError("PDK_ROOT is not set and no --layer-map was given")
        path = os.path.join(root, KIT_LAYERS)
    return LayerMap(path)


# ----------------------------------------------------------------------------
# DEF components
# ----------------------------------------------------------------------------
PLACEMENTS = {"PLACED", "FIXED", "COVER"}


def def_components(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise RecordError(f"cannot read {path}: {error}")

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not units or not section:
        raise RecordError(f"{path} has no UNITS or COMPONENTS section")
    declared = int(section.group(1))

    entries = {}
    statement = []
    for token in section.group(2).split():
        if token != ";":
            statement.append(token)
            continue
        if len(statement) < 3 or statement[0] != "-":
            raise RecordError(f"{path}: cannot parse component {' '.join(statement[:6])}")
        name, master = statement[1], statement[2]
        place = "UNPLACED"
        for index, word in enumerate(statement):
            if word == "+" and index + 1 < len(statement) and statement[index + 1] in PLACEMENTS:
                fields = statement[index + 1:index + 7]
                if len(fields) != 6 or fields[1] != "(" or fields[4] != ")":
                    raise RecordError(f"{path}: cannot parse the place of {name}")
                place = " ".join([fields[0], fields[2], fields[3], fields[5]])
        if name in entries:
            raise RecordError(f"{path}: component {name} appears twice")
        entries[name] = f"{name} {master} {place}"
        statement = []
    if statement:
        raise RecordError(f"{path}: COMPONENTS ends inside {' '.join(statement[:3])}")
    if len(entries) != declared:
        raise RecordError(f"{path}: COMPONENTS declares {declared}, holds {len(entries)}")

    digest = hashlib.sha256()
    for name in sorted(entries):
        digest.update(entries[name].encode() + b"\n")
    return int(units.group(1)), len(entries), digest.hexdigest()


# ----------------------------------------------------------------------------
# GDS layers
# ----------------------------------------------------------------------------
# Each cell's digest on a layer covers its own shapes as normalized polygons
# (or its texts) and, for every placement of a child that draws on the layer,
# the child's digest and transformation. Arrays are expanded, and cells are
# known only by their digests, so cell names, cell order and array form do
# not count.
def cell_placements(layout):
    return {cell_index: [(instance.cell_index, [str(trans) for trans in instance.cell_inst.each_cplx_trans()])
                         for instance in layout.cell(cell_index).each_inst()]
            for cell_index in layout.each_cell_bottom_up()}


def layer_digest(layout, top, index, placements, texts=False):
    digests = {}
    for cell_index in layout.each_cell_bottom_up():
        items = []
        for shape in layout.cell(cell_index).shapes(index).each():
            if shape.is_text():
                if texts:
                    items.append(f"t {shape.text}")
            elif not texts:
                polygon = shape.polygon
                items.append(f"p {polygon}" if polygon is not None else f"s {shape}")
        for child, transforms in placements[cell_index]:
            child_digest = digests.get(child)
            if child_digest:
                items.extend(f"i {child_digest} {trans}" for trans in transforms)
        if items:
            items.sort()
            digests[cell_index] = hashlib.sha256("\n".join(items).encode()).hexdigest()
    return digests.get(top.cell_index(), EMPTY)


def read_gds(path):
    import pya

    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise RecordError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RecordError(f"{path} has {len(tops)} top cells, want 1")
    return layout, tops[0]


def gds_layers(path, layer_map):
    import pya

    layout, top = read_gds(path)
    present = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if layer_map.is_front_end(info.layer):
            present[(info.layer, info.datatype)] = index
    wanted = sorted(set(present) | set(layer_map.always()))

    placements = cell_placements(layout)
    result = []
    for number, datatype in wanted:
        name = layer_map.name(number, datatype)
        if (number, datatype) not in present:
            result.append((name, number, datatype, 0, EMPTY))
            continue
        index = present[(number, datatype)]
        shapes = pya.Region(top.begin_shapes_rec(index)).count()
        result.append((name, number, datatype, shapes, layer_digest(layout, top, index, placements)))
    return layout.dbu, result


# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
def level_lines(level, def_path, gds_path, layer_map_path):
    layer_map = kit_layer_map(layer_map_path)
    units, count, digest = def_components(def_path)
    dbu, layers = gds_layers(gds_path, layer_map)
    rows = [
        (f"{level}  def units", "microns", str(units)),
        (f"{level}  instances", "count", str(count)),
        (f"{level}  instances", "sha256", digest),
        (f"{level}  gds dbu", "um", f"{dbu:g}"),
    ]
    for name, number, datatype, shapes, sha in layers:
        rows.append((f"{level}  layer {name} {number}/{datatype}", "shapes", str(shapes)))
        rows.append((f"{level}  layer {name} {number}/{datatype}", "sha256", sha))
    return rows


def write_record(arguments):
    jobs = max(1, min(arguments.jobs, len(arguments.level)))
    with ProcessPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(level_lines, level, def_path, gds_path, arguments.layer_map)
                   for level, def_path, gds_path in arguments.level]
        rows = [row for future in futures for row in future.result()]

    width = max(len(key) for key, _, _ in rows) + 2
    command = " ".join(["scripts/base_record.py"] + sys.argv[1:])
    lines = [
        "# Generated by scripts/base_record.py (make base-record); do not edit.",
        f"# {command}",
        "# Components of each final DEF (name, master, status, place, orientation)",
        "# and front-end layers of each final GDS, as SHA-256 digests.",
    ]
    lines += [f"{key:<{width}}{item:<8}{value}" for key, item, value in rows]
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"wrote {arguments.out}: {len(rows)} items")


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
ITEMS = {"microns", "count", "sha256", "um", "shapes"}


def read_record(path, problems):
    try:
        text = Path(path).read_text()
    except OSError as error:
        problems.append(f"cannot read {path}: {error.strerror}")
        return {}
    items = {}
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) < 4 or words[-2] not in ITEMS:
            problems.append(f"{path}:{number}: cannot parse '{line.strip()}'")
            continue
        key = " ".join(words[:-1])
        if key in items:
            problems.append(f"{path}:{number}: '{key}' appears twice")
            continue
        items[key] = words[-1]
    if not items and not problems:
        problems.append(f"{path} holds no items")
    return items


def short(value):
    return value[:16] if len(value) == 64 else value


def compare(arguments):
    problems = []
    recorded = read_record(arguments.recorded, problems)
    rebuilt = read_record(arguments.rebuilt, problems)
    for problem in problems:
        print(f"FAIL  base  {problem}")

    failed = bool(problems)
    for key in list(recorded) + [key for key in rebuilt if key not in recorded]:
        if key not in rebuilt:
            print(f"FAIL  base  {key}  not in the rebuilt base")
        elif key not in recorded:
            print(f"FAIL  base  {key}  not in the record")
        elif recorded[key] != rebuilt[key]:
            print(f"FAIL  base  {key}  recorded {short(recorded[key])}, rebuilt {short(rebuilt[key])}")
        else:
            print(f"PASS  base  {key}  {short(recorded[key])}")
            continue
        failed = True
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    record = commands.add_parser("record")
    record.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "DEF", "GDS"))
    record.add_argument("--out", required=True)
    record.add_argument("--jobs", type=int, default=1)
    record.add_argument("--layer-map", help="the kit's .lyp, by default under PDK_ROOT")

    check = commands.add_parser("compare")
    check.add_argument("recorded")
    check.add_argument("rebuilt")

    arguments = parser.parse_args()
    try:
        if arguments.command == "record":
            write_record(arguments)
            return 0
        return compare(arguments)
    except RecordError as error:
        print(f"FAIL  base  {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
