#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_xor.py
# Layer-by-layer XOR of two merged GDS files
# ----------------------------------------------------------------------------

import argparse
import sys
import time
from collections import Counter
from pathlib import Path

import pya

sys.path.insert(0, str(Path(__file__).resolve().parent))
from base_record import RecordError, cell_placements, kit_layer_map, layer_digest, read_gds  # noqa: E402

TILE_UM = 200.0


class Side:
    def __init__(self, path):
        self.layout, self.top = read_gds(path)
        self.placements = cell_placements(self.layout)

    def text_digest(self, index):
        return layer_digest(self.layout, self.top, index, self.placements, texts=True)

    def texts(self, index):
        found = Counter()
        shapes = self.top.begin_shapes_rec(index)
        shapes.shape_flags = pya.Shapes.STexts
        while not shapes.at_end():
            text = shapes.shape().text.transformed(shapes.trans())
            found[(text.string, str(text.trans))] += 1
            shapes.next()
        return found


# Texts make no mask, but a moved label is listed. Equal digests settle the
# usual case without flattening the memories' millions of labels.
def text_changes(before, after, before_index, after_index):
    if before.text_digest(before_index) == after.text_digest(after_index):
        return 0
    old, new = before.texts(before_index), after.texts(after_index)
    return sum(((old - new) + (new - old)).values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report", help="also write the table here")
    parser.add_argument("--layer-map", help="the kit's .lyp, by default under PDK_ROOT")
    arguments = parser.parse_args()

    start = time.time()
    try:
        layer_map = kit_layer_map(arguments.layer_map)
        before = Side(arguments.before)
        after = Side(arguments.after)
    except RecordError as error:
        print(f"FAIL  mask xor  {error}")
        return 1
    dbu = before.layout.dbu
    if abs(dbu - after.layout.dbu) > 1e-12:
        print(f"FAIL  mask xor  database units differ: {dbu:g} and {after.layout.dbu:g} um")
        return 1

    # Every layer of either file, made in both
    layers = sorted({(info.layer, info.datatype) for side in (before, after)
                     for info in (side.layout.get_info(index) for index in side.layout.layer_indexes())})
    pairs = [(before.layout.layer(number, datatype), after.layout.layer(number, datatype))
             for number, datatype in layers]

    # One tiled pass for all layers
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.tile_size(TILE_UM, TILE_UM)
    processor.threads = arguments.threads
    differences = []
    script = []
    for position, (before_index, after_index) in enumerate(pairs):
        processor.input(f"a{position}", before.layout, before.top.cell_index(), before_index)
        processor.input(f"b{position}", after.layout, after.top.cell_index(), after_index)
        region = pya.Region()
        differences.append(region)
        processor.output(f"x{position}", region)
        script.append(f"_output(x{position}, a{position} ^ b{position})")
    processor.queue("; ".join(script) + ";")
    processor.execute("mask xor")

    rows = []
    changed = []
    front_end_changed = []
    for (number, datatype), (before_index, after_index), region in zip(layers, pairs, differences):
        merged = region.merged()
        texts = text_changes(before, after, before_index, after_index)
        name = f"{layer_map.name(number, datatype)} {number}/{datatype}"
        front_end = layer_map.is_front_end(number)
        area = merged.area() * dbu * dbu
        rows.append((layer_map.name(number, datatype), f"{number}/{datatype}", "yes" if front_end else "no",
                     merged.count(), f"{area:.3f}", texts))
        if merged.count() or texts:
            changed.append(name)
            if front_end:
                front_end_changed.append(name)

    header = ("layer", "gds", "front end", "shapes", "area um2", "texts")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    table = [f"XOR of {arguments.before} and {arguments.after}, differences by layer"]
    table += ["  ".join(f"{str(value):<{width}}" for value, width in zip(row, widths)).rstrip()
              for row in [header] + rows]
    table.append(f"{len(rows)} layers, {len(changed)} differ, {time.time() - start:.0f} s "
                 f"with {arguments.threads} threads")

    if front_end_changed:
        table.append(f"FAIL  mask xor  front-end layers differ: {', '.join(front_end_changed)}")
    else:
        table.append(f"PASS  mask xor  no front-end layer differs; {len(changed)} layers differ"
                     + (f": {', '.join(changed)}" if changed else ""))
    print("\n".join(table))
    if arguments.report:
        Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.report).write_text("\n".join(table) + "\n")
    return 1 if front_end_changed else 0


if __name__ == "__main__":
    sys.exit(main())
