#!/usr/bin/env python3
# Mask changes between two GDS files of one top cell, layer by layer

import argparse
import math
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as db

# M1 to M9 and V1 to V9 with their pin and label purposes. V0 is the
# contact layer and belongs to the base.
METAL = re.compile(r"[MV][1-9]\b")


def layer_names(properties, technology):
    names = {}
    tree = ElementTree.parse(properties)
    for entry in tree.iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        # Names are written as "19 / 0 M1 drawing".
        name = re.sub(r"^\d+\s*/\s*\d+\s+", "", " ".join((entry.findtext("name") or "").split()))
        if source and name:
            key = (int(source.group(1)), int(source.group(2)))
            names.setdefault(key, re.sub(r" drawing$", "", name))

    # The technology's layer map of the LEF and DEF reader names a few
    # layers that the properties leave out, such as the die area.
    with open(technology) as source:
        text = source.read()
    for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", text):
        names.setdefault((int(layer), int(datatype)), name)
    if not names:
        sys.exit(f"FAIL: no layer names in {properties} or {technology}")
    return names


def kind_of(name):
    return "metal" if name and METAL.match(name) else "base"


def instance_counts(layout, top):
    counts = defaultdict(int)
    counts[top.cell_index()] = 1
    for index in layout.each_cell_top_down():
        if not counts[index]:
            continue
        for instance in layout.cell(index).each_inst():
            members = instance.na * instance.nb if instance.is_regular_array() else 1
            counts[instance.cell_index] += counts[index] * members
    return {index: count for index, count in counts.items() if count}


def flat_counts(layout, counts):
    shapes = Counter()
    texts = Counter()
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        key = (info.layer, info.datatype)
        for index, count in counts.items():
            cell_shapes = layout.cell(index).shapes(layer)
            if cell_shapes.is_empty():
                continue
            shapes[key] += count * cell_shapes.size()
            texts[key] += count * sum(1 for _ in cell_shapes.each(db.Shapes.STexts))
    return shapes, texts


def flat_texts(layout, top, layer):
    if layer is None:
        return Counter()
    shapes = top.begin_shapes_rec(layer)
    shapes.shape_flags = db.Shapes.STexts
    return Counter((text.string, text.x, text.y) for text in db.Texts(shapes).each())


def read(path, top_name):
    if not os.path.isfile(path):
        sys.exit(f"FAIL: no GDS file {path}")
    layout = db.Layout()
    layout.read(path)
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            sys.exit(f"FAIL: {path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            sys.exit(f"FAIL: {path} has {len(tops)} top cells, name one with --top")
        top = tops[0]
    return layout, top


def simple_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="GDS before the change")
    parser.add_argument("after", help="GDS after the change")
    parser.add_argument("--top", help="top cell, by default the single top cell of each file")
    parser.add_argument("--layer-properties", required=True, help="the kit's KLayout .lyp")
    parser.add_argument("--technology", required=True, help="the kit's KLayout .lyt, for its layer map")
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=20.0, help="tile size of the XOR in um")
    args = parser.parse_args()

    start = time.time()
    names = layer_names(args.layer_properties, args.technology)
    before, before_top = read(args.before, args.top)
    after, after_top = read(args.after, args.top or before_top.name)
    if before_top.name != after_top.name:
        sys.exit(f"FAIL: top cells differ, {before_top.name} and {after_top.name}")
    if before.dbu != after.dbu:
        sys.exit(f"FAIL: database units differ, {before.dbu} and {after.dbu} um")
    read_time = time.time() - start

    # Flat shape counts
    # Each cell's shapes are counted once and weighted by the number of its
    # placements under the top cell, which is far quicker than a flat walk.
    before_shapes, before_texts = flat_counts(before, instance_counts(before, before_top))
    after_shapes, after_texts = flat_counts(after, instance_counts(after, after_top))
    layers = sorted(key for key in set(before_shapes) | set(after_shapes) if before_shapes[key] or after_shapes[key])

    def layer_index(layout, key):
        index = layout.find_layer(*key)
        return index if index is not None and index >= 0 else None

    # XOR by tiles
    # Every layer goes through one tiling run, so that each tile is read
    # once. A changed region that crosses a tile edge is cut there, and
    # the pieces are merged again afterwards.
    xor_start = time.time()
    processor = db.TilingProcessor()
    processor.threads = args.threads
    processor.dbu = before.dbu
    processor.tile_size(args.tile, args.tile)
    frame = before_top.dbbox() + after_top.dbbox()
    processor.frame = frame
    differences = {}
    script = []
    for number, key in enumerate(layers):
        for prefix, layout, top in (("before", before, before_top), ("after", after, after_top)):
            index = layer_index(layout, key)
            if index is None:
                processor.input(f"{prefix}{number}", db.Region())
            else:
                processor.input(f"{prefix}{number}", layout, top.cell_index(), index)
        differences[key] = db.Region()
        processor.output(f"xor{number}", differences[key])
        script.append(f"_output(xor{number}, _tile & (before{number} ^ after{number}))")
    processor.queue(";\n".join(script))
    processor.execute("mask XOR")
    tiles = math.ceil(frame.width() / args.tile) * math.ceil(frame.height() / args.tile)
    xor_time = time.time() - xor_start

    # Texts
    # A region holds no texts, so labels are compared as sets of string
    # and place. A text on one side only counts as a changed region of no
    # area.
    text_start = time.time()
    text_changes = {}
    for key in layers:
        if before_texts[key] or after_texts[key]:
            first = flat_texts(before, before_top, layer_index(before, key))
            second = flat_texts(after, after_top, layer_index(after, key))
            text_changes[key] = sum(((first - second) + (second - first)).values())
    text_time = time.time() - text_start

    # Table
    rows = []
    failures = []
    area_scale = before.dbu * before.dbu
    order = sorted(layers, key=lambda key: (kind_of(names.get(key)) != "base", key))
    for key in order:
        name = names.get(key, "unnamed")
        kind = kind_of(names.get(key))
        merged = differences[key].merged()
        area = merged.area() * area_scale
        regions = merged.count() + text_changes.get(key, 0)
        gds = f"{key[0]}/{key[1]}"
        if not before_shapes[key] or not after_shapes[key]:
            side = "before" if not before_shapes[key] else "after"
            result = f"missing {side}"
            failures.append(f"FAIL: layer {name} ({gds}) has {before_shapes[key]} shapes before and {after_shapes[key]} after")
        elif not regions:
            result = "same"
        elif kind == "base":
            result = "FAIL"
            failures.append(f"FAIL: base layer {name} ({gds}) differs, {area:.4f} um2 in {regions} region{'s' if regions > 1 else ''}")
        else:
            result = "changed"
        rows.append([name, gds, kind, before_shapes[key], after_shapes[key], f"{area:.4f}", regions, result])

    metal_changed = sum(1 for row in rows if row[2] == "metal" and row[6])
    total = time.time() - start
    header = ["layer", "GDS", "kind", "shapes before", "shapes after", "XOR area (um2)", "changed regions", "result"]
    lines = [
        f":before: {args.before}",
        f":after: {args.after}",
        f":top cell: {before_top.name}",
        f":comparison: flat XOR in {tiles} tiles of {args.tile:g} um on {args.threads} threads, "
        f"{total:.0f} s (read {read_time:.0f} s, XOR {xor_time:.0f} s, texts {text_time:.0f} s)",
        ":shapes: flat counts of polygons, boxes, paths and texts",
        ":kind: metal is M1 to M9 and V1 to V9 with their pins and labels, base is every other layer and must not change",
        "",
    ]
    lines += simple_table(header, rows)
    lines.append("")
    if failures:
        lines += failures
        lines.append(f"FAIL: {len(failures)} of {len(rows)} layers differ where they must not")
    else:
        lines.append(f"PASS: {len(rows)} layers in both files, {metal_changed} metal and via layers changed, "
                     f"{len(rows) - metal_changed} the same")

    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
