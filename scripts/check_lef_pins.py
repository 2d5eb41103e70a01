#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_lef_pins.py
# LEF pins of each abstract against its GDS
# ----------------------------------------------------------------------------

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as kdb

# Datatype purposes that carry a pin's shape, and those that carry its name
SHAPE_PURPOSES = ("pin", "drawing")
LABEL_PURPOSES = ("text", "label", "pin")

# First record of a GDS stream, HEADER of length 6
GDS_HEADER = b"\x00\x06\x00\x02"

# Faults printed for each level; the report lists them all
SHOWN_FAULTS = 20


class LefError(Exception):
    pass


# ----------------------------------------------------------------------------
# Layer map
# ----------------------------------------------------------------------------
def read_layer_map(path):
    """{layer: {purpose: (layer number, datatype)}} from the kit's .lyp"""
    layers = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name") or ""
        source = entry.findtext("source") or ""
        found = re.match(r"\s*(\d+)/(\d+)", source)
        if "." not in name or not found:
            continue
        layer, purpose = name.rsplit(".", 1)
        layers.setdefault(layer, {})[purpose] = (int(found.group(1)), int(found.group(2)))
    if not layers:
        raise LefError(f"{path}: no layer read")
    return layers


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def statements(text):
    """Tokens of the LEF, comments removed"""
    text = re.sub(r"#[^\n]*", "", text)
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


def skip_statement(tokens, index):
    while tokens[index] != ";":
        index += 1
    return index + 1


def read_port(tokens, index, pin):
    """Shapes of one PORT up to its END as (layer, polygon in microns)"""
    shapes = []
    layer = None
    while tokens[index] != "END":
        keyword = tokens[index]
        if keyword == "LAYER":
            layer = tokens[index + 1]
            index = skip_statement(tokens, index)
        elif keyword in ("RECT", "POLYGON"):
            end = tokens.index(";", index)
            values = tokens[index + 1:end]
            if values[:1] == ["MASK"]:
                values = values[2:]
            points = [float(value) for value in values]
            if layer is None or len(points) % 2 or len(points) < 4:
                raise LefError(f"pin {pin}: {keyword} without a layer or with odd coordinates")
            pairs = list(zip(points[0::2], points[1::2]))
            if keyword == "RECT":
                if len(pairs) != 2:
                    raise LefError(f"pin {pin}: RECT of {len(pairs)} points")
                (x1, y1), (x2, y2) = pairs
                pairs = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
            shapes.append((layer, pairs))
            index = end + 1
        elif keyword == "VIA":
            raise LefError(f"pin {pin}: VIA in a port is not read")
        else:
            index = skip_statement(tokens, index)
    return shapes, index + 1


def read_lef(path):
    """Macro name, FOREIGN offset and {pin: [(layer, points)]} of the one macro"""
    tokens = statements(Path(path).read_text())
    macros = []
    index = 0
    while index < len(tokens):
        if tokens[index] != "MACRO":
            index += 1
            continue
        name = tokens[index + 1]
        index += 2
        offset = (0.0, 0.0)
        pins = {}
        while not (tokens[index] == "END" and tokens[index + 1] == name):
            keyword = tokens[index]
            if keyword == "PIN":
                pin = tokens[index + 1]
                index += 2
                shapes = []
                while not (tokens[index] == "END" and tokens[index + 1] == pin):
                    if tokens[index] == "PORT":
                        found, index = read_port(tokens, index + 1, pin)
                        shapes.extend(found)
                    else:
                        index = skip_statement(tokens, index)
                if pin in pins:
                    raise LefError(f"pin {pin} given twice")
                pins[pin] = shapes
                index += 2
            elif keyword == "OBS":
                while tokens[index] != "END":
                    index += 1
                index += 1
            elif keyword == "FOREIGN":
                end = tokens.index(";", index)
                values = tokens[index + 2:end]
                if len(values) >= 2:
                    offset = (float(values[0]), float(values[1]))
                index = end + 1
            elif keyword == "ORIGIN":
                end = tokens.index(";", index)
                if any(float(value) != 0.0 for value in tokens[index + 1:end]):
                    raise LefError(f"macro {name}: ORIGIN {' '.join(tokens[index + 1:end])} is not read")
                index = end + 1
            else:
                index = skip_statement(tokens, index)
        macros.append((name, offset, pins))
        index += 2
    if len(macros) != 1:
        raise LefError(f"{len(macros)} macros, one expected")
    return macros[0]


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def layer_index(layout, numbers):
    return layout.find_layer(kdb.LayerInfo(*numbers))


def own_region(cell, layout, numbers, box):
    """Shapes of the cell itself (not of its children) on one layer near a box"""
    region = kdb.Region()
    index = layer_index(layout, numbers)
    if index is None:
        return region
    for shape in cell.shapes(index).each_touching(box):
        if shape.is_polygon() or shape.is_box() or shape.is_path():
            region.insert(shape.polygon)
    return region


def check_level(lef_path, gds_path, layer_map, report):
    faults = []
    name, offset, pins = read_lef(lef_path)
    if not pins:
        raise LefError(f"macro {name} has no pin")

    with open(gds_path, "rb") as stream:
        if stream.read(4) != GDS_HEADER:
            raise LefError(f"{gds_path} is no GDS file")
    layout = kdb.Layout()
    layout.read(str(gds_path))
    cell = layout.cell(name)
    if cell is None:
        raise LefError(f"{gds_path} has no cell {name}")
    dbu = layout.dbu

    def to_gds(points):
        return kdb.Polygon([kdb.Point(round((x - offset[0]) / dbu), round((y - offset[1]) / dbu))
                            for x, y in points])

    # Labels of the top cell by layer, name and position
    label_layers = {}
    for layer, purposes in layer_map.items():
        for purpose in LABEL_PURPOSES:
            if purpose in purposes:
                label_layers[purposes[purpose]] = layer
    labels = []
    other_texts = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each(kdb.Shapes.STexts):
            text = shape.text
            layer = label_layers.get((info.layer, info.datatype))
            if layer is None:
                if text.string in pins:
                    faults.append(f"label {text.string} on {info.layer}/{info.datatype}, "
                                  f"which is no label layer of the map")
                else:
                    other_texts += 1
                continue
            labels.append((layer, text.string, kdb.Point(text.x, text.y)))

    # Every LEF pin: each shape covered, and its name inside one of them
    pin_shapes = {}
    for pin, shapes in sorted(pins.items()):
        if not shapes:
            faults.append(f"pin {pin} has no shape in the LEF")
            continue
        for layer, points in shapes:
            purposes = [purpose for purpose in SHAPE_PURPOSES if purpose in layer_map.get(layer, {})]
            if not purposes:
                raise LefError(f"pin {pin}: layer {layer} has no drawing or pin purpose in the map")
            polygon = to_gds(points)
            pin_shapes.setdefault(pin, []).append((layer, polygon))
            cover = kdb.Region()
            for purpose in purposes:
                cover += own_region(cell, layout, layer_map[layer][purpose], polygon.bbox())
            uncovered = kdb.Region(polygon) - cover
            if not uncovered.is_empty():
                box = polygon.bbox()
                faults.append(f"pin {pin}: {layer} ({box.left * dbu:.3f} {box.bottom * dbu:.3f} "
                              f"{box.right * dbu:.3f} {box.top * dbu:.3f}) has "
                              f"{uncovered.area() * dbu * dbu:.4f} um2 without a GDS shape")
        named = [point for layer, text, point in labels if text == pin
                 and any(shape_layer == layer and polygon.inside(point)
                         for shape_layer, polygon in pin_shapes[pin])]
        report.append(f"      {pin:<20} {len(shapes):3d} shapes, "
                      f"{'labelled' if named else 'no label inside'}")
        if not named:
            faults.append(f"pin {pin}: no label {pin} inside its shapes in the GDS")

    # Every label of the GDS: a LEF pin, and inside that pin's shapes
    for layer, text, point in labels:
        if text not in pins:
            faults.append(f"label {text} on {layer} at ({point.x * dbu:.3f} {point.y * dbu:.3f}) "
                          f"is no LEF pin")
        elif not any(shape_layer == layer and polygon.inside(point)
                     for shape_layer, polygon in pin_shapes.get(text, [])):
            faults.append(f"label {text} on {layer} at ({point.x * dbu:.3f} {point.y * dbu:.3f}) "
                          f"lies outside the LEF pin")

    shape_count = sum(len(shapes) for shapes in pins.values())
    return name, len(pins), shape_count, len(labels), other_texts, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--report", help="file for the per-pin lines and the verdicts")
    parser.add_argument("views", nargs="+", metavar="LEF GDS", help="LEF and GDS of each level")
    arguments = parser.parse_args()

    lines = []

    def verdict(ok, text, shown=True):
        line = f"{'PASS' if ok else 'FAIL'}  pins   {text}"
        if shown:
            print(line)
        lines.append(line)

    failed = False
    if len(arguments.views) % 2:
        verdict(False, "views must come as LEF and GDS pairs")
        failed = True
    try:
        layer_map = read_layer_map(arguments.layers)
    except (OSError, ElementTree.ParseError, LefError) as error:
        verdict(False, f"layer map: {error}")
        layer_map = None
        failed = True

    for lef_path, gds_path in zip(arguments.views[0::2], arguments.views[1::2]):
        if layer_map is None:
            break
        report = []
        try:
            name, pin_count, shape_count, label_count, other_texts, faults = \
                check_level(lef_path, gds_path, layer_map, report)
        except (OSError, RuntimeError, ValueError, IndexError, LefError) as error:
            verdict(False, f"{lef_path}, {gds_path}: {error}")
            failed = True
            continue
        lines.extend(report)
        for number, fault in enumerate(faults):
            verdict(False, f"{name}: {fault}", number < SHOWN_FAULTS)
        if len(faults) > SHOWN_FAULTS:
            print(f"FAIL  pins   {name}: {len(faults) - SHOWN_FAULTS} more faults in the report")
        failed = failed or bool(faults)
        verdict(not faults, f"{name}: {pin_count} LEF pins of {shape_count} shapes, "
                f"{label_count} GDS labels, {len(faults)} faults"
                + (f", {other_texts} other texts" if other_texts else ""))

    if arguments.report:
        Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.report).write_text("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
