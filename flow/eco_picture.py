#!/usr/bin/env python3
# Release 1.1's new cells and nets over release 1.0's routed layout

import argparse
import glob
import os
import re
import sys
from collections import Counter

import klayout.db as db
import klayout.lay as lay

# New cells by group, in legend order
GROUPS = [
    ("Sorter flops sort_power", 0xD62728, re.compile(r"u_sorter\.sort_power\\\[\d+\\\]\$_DFF_P_$")),
    ("Gather flops index_power", 0x1F77B4, re.compile(r"u_gather\.index_power\\\[\d+\\\]\$_DFF_P_$")),
    ("ECO logic cells", 0xFF7F0E, re.compile(r"eco_")),
]
OLD_COLOUR = 0xC8C8C8
MACRO_COLOUR = 0x8C8C8C
WIRE_COLOUR = 0x7FC97F
PORT_COLOUR = 0x000000
GUIDE_COLOUR = 0x606060
TEXT_COLOUR = 0x202020
HATCH_PATTERN = 5

PORT_NAME = "m_index_tdata"
PORT_BITS = range(102, 124)
SKIPPED_MASTERS = ("FILLER", "TAPCELL")


def read_lef(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None and words[1] == "BLOCK":
                    blocks.add(macro)
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = pin = None
    return sizes, blocks


def def_section(text, name):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    if not match:
        sys.exit(f"no {name} section in the DEF")
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip().startswith("-")]


def route_segments(statement, scale):
    # Manhattan wire segments of one net, vias and patches left out
    routed = statement.find("+ ROUTED")
    if routed < 0:
        return []
    segments = []
    for piece in re.split(r"\bNEW\b", statement[routed + len("+ ROUTED"):]):
        piece = re.sub(r"RECT\s*\([^)]*\)", "", piece)
        points = []
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+-?\d+)?\s*\)", piece):
            last_x, last_y = points[-1] if points else (None, None)
            points.append((last_x if x == "*" else int(x) * scale, last_y if y == "*" else int(y) * scale))
        segments.extend(zip(points, points[1:]))
    return segments


def read_def(path):
    with open(path) as handle:
        text = handle.read()

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        sys.exit("no UNITS or DIEAREA in the DEF")
    scale = 1.0 / int(units.group(1))

    placement = re.compile(r"^-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
    components = {}
    for statement in def_section(text, "COMPONENTS"):
        match = placement.match(statement)
        if match:
            name, master, x, y, orient = match.groups()
            components[name] = (master, int(x) * scale, int(y) * scale, orient)

    wires = {}
    for statement in def_section(text, "NETS"):
        name = statement.split(None, 2)[1]
        if name.startswith("eco_"):
            wires[name] = route_segments(statement, scale)

    pin_place = re.compile(r"^-\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.S)
    pins = {}
    for statement in def_section(text, "PINS"):
        match = pin_place.match(statement)
        if match and "+ SPECIAL" not in statement:
            pins[match.group(1)] = (int(match.group(2)) * scale, int(match.group(3)) * scale)

    die_box = db.DBox(*[int(value) * scale for value in die.groups()])
    return die_box, components, wires, pins


def report_counts(path):
    counts = {}
    with open(path) as report:
        for line in report:
            match = re.match(r"^(new cells|new registers)\s+(\d+)\s*$", line)
            if match:
                counts[match.group(1)] = int(match.group(2))
    if len(counts) != 2:
        sys.exit(f"no 'new cells' and 'new registers' lines in {path}")
    return counts


def group_of(name):
    for index, (_, _, pattern) in enumerate(GROUPS):
        if pattern.match(name):
            return index
    return None


def text_region(string, height):
    region = db.TextGenerator.default_generator().text(string.upper(), 0.001, 1.0)
    box = region.bbox()
    return region.moved(-box.left, -box.bottom).transformed(db.ICplxTrans(height * 1000.0 / box.height()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("eco_report")
    parser.add_argument("output")
    parser.add_argument("--zoom", default="176,53,207.2,99.8", help="window of the zoom panel in um: left,bottom,right,top")
    parser.add_argument("--magnification", type=float, default=3.0)
    parser.add_argument("--width", type=int, default=1600, help="image width in pixels")
    args = parser.parse_args()

    platform_dir = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    lef_files = sorted(glob.glob(os.path.join(platform_dir, "lef", "*.lef")))
    if not lef_files:
        sys.exit(f"no LEF files in {platform_dir}/lef")
    sizes, blocks = read_lef(lef_files)
    expected = report_counts(args.eco_report)
    die, components, wires, pins = read_def(args.def_file)
    missing = sorted({master for master, *_ in components.values()} - set(sizes))
    if missing:
        sys.exit(f"no LEF size for {', '.join(missing)}")

    # Cell boxes by kind
    old_cells = []
    macros = []
    new_cells = [[] for _ in GROUPS]
    for name, (master, x, y, orient) in components.items():
        if master.startswith(SKIPPED_MASTERS):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        group = group_of(name)
        if master in blocks:
            macros.append(box)
        elif group is None:
            old_cells.append(box)
        else:
            new_cells[group].append(box)

    # The report and the DEF must agree on what is new
    found = [len(boxes) for boxes in new_cells]
    if sum(found) != expected["new cells"] or found[0] + found[1] != expected["new registers"]:
        sys.exit(f"DEF has {found[0]} + {found[1]} new flops and {found[2]} ECO cells, "
                 f"the report says {expected['new registers']} flops and {expected['new cells']} cells")
    port_names = [f"{PORT_NAME}[{bit}]" for bit in PORT_BITS]
    absent = [name for name in port_names if name not in pins]
    if absent:
        sys.exit(f"no placed pin for {', '.join(absent)}")
    if not wires or not all(wires.values()):
        sys.exit("an ECO net has no routed wire in the DEF")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    old_layer = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)
    group_layers = [layout.layer(10 + index, 0) for index in range(len(GROUPS))]
    wire_layer = layout.layer(20, 0)
    port_layer = layout.layer(21, 0)
    outline_layer = layout.layer(100, 0)
    guide_layer = layout.layer(101, 0)
    text_layer = layout.layer(102, 0)

    def put_text(string, height, x, y, align="left"):
        region = text_region(string, height)
        shift = {"left": 0, "centre": region.bbox().width() // 2, "right": region.bbox().width()}[align]
        region.move(-shift, 0)
        top.shapes(text_layer).insert(region.transformed(db.DCplxTrans(1, 0, False, x, y).to_itrans(layout.dbu)))

    def least_size(box, half):
        centre = box.center()
        half_width = max(box.width() / 2, half)
        half_height = max(box.height() / 2, half)
        return db.DBox(centre.x - half_width, centre.y - half_height, centre.x + half_width, centre.y + half_height)

    def segment_box(segment, width):
        (x1, y1), (x2, y2) = segment
        return db.DBox(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)).enlarged(width / 2, width / 2)

    # Whole die
    for box in old_cells:
        top.shapes(old_layer).insert(box)
    for box in macros:
        top.shapes(macro_layer).insert(box)
        top.shapes(outline_layer).insert(box)
    top.shapes(outline_layer).insert(die)

    # New cells are a fraction of a micron wide, so both panels draw each
    # one at least a few pixels across, 1.4 um here and 0.4 um in the zoom.
    for layer, boxes in zip(group_layers, new_cells):
        for box in boxes:
            top.shapes(layer).insert(least_size(box, 0.7))
    segments = [segment for net in wires.values() for segment in net]
    for segment in segments:
        top.shapes(wire_layer).insert(segment_box(segment, 0.15))

    # Changed ports
    port_ys = [pins[name][1] for name in port_names]
    port_bar = db.DBox(die.right + 0.8, min(port_ys) - 0.4, die.right + 3.0, max(port_ys) + 0.4)
    top.shapes(port_layer).insert(port_bar)
    top.shapes(guide_layer).insert(db.DPath([db.DPoint(port_bar.center().x, port_bar.bottom), db.DPoint(port_bar.center().x, die.bottom - 2.0)], 0.2))
    put_text(f"{PORT_NAME}[{PORT_BITS[-1]}:{PORT_BITS[0]}]", 3.0, port_bar.right, die.bottom - 5.5, "right")

    # Zoom panel
    left, bottom, right, upper = (float(value) for value in args.zoom.split(","))
    window = db.DBox(left, bottom, right, upper)
    gap = 12.0
    zoom = db.DCplxTrans(args.magnification, 0, False, die.right + gap - left * args.magnification, die.bottom - bottom * args.magnification)
    for layer, boxes in [(old_layer, old_cells), (macro_layer, macros)]:
        for box in boxes:
            if box.overlaps(window):
                top.shapes(layer).insert(zoom * (box & window))
    for layer, boxes in zip(group_layers, new_cells):
        for box in boxes:
            if box.overlaps(window):
                top.shapes(layer).insert(zoom * (least_size(box, 0.2) & window))
    for segment in segments:
        box = segment_box(segment, 0.1)
        if box.overlaps(window):
            top.shapes(wire_layer).insert(zoom * (box & window))
    panel = zoom * window
    top.shapes(outline_layer).insert(panel)
    top.shapes(guide_layer).insert(window)
    for start, end in [(window.p2, panel.p1 + db.DVector(0, panel.height())), (db.DPoint(window.right, window.bottom), panel.p1)]:
        top.shapes(guide_layer).insert(db.DPath([start, end], 0.2))
    put_text(f"East side, {args.magnification:g}x", 3.0, panel.center().x, die.bottom - 5.5, "centre")
    put_text(f"x {left:.0f}-{right:.0f}, y {bottom:.0f}-{upper:.0f} um", 3.0, panel.center().x, die.bottom - 10.5, "centre")

    # Title and legend
    heading = f"{sum(found)} new cells of release 1.1 in the routed layout of release 1.0"
    put_text(heading, 4.5, die.left, max(die.top, panel.top) + 4)
    entries = [(f"{name} ({len(boxes)})", layer) for (name, _, _), layer, boxes in zip(GROUPS, group_layers, new_cells)]
    entries += [(f"ECO nets routed ({len(wires)})", wire_layer), (f"Changed ports ({len(port_names)})", port_layer)]
    entries += [(f"Release 1.0 cells ({len(old_cells)})", old_layer), (f"Macros ({len(macros)})", macro_layer)]
    columns = 3
    column_width = (panel.right - die.left) / columns
    row_height = 7.0
    legend_top = die.bottom - 15
    for index, (name, layer) in enumerate(entries):
        x = die.left + (index % columns) * column_width
        y = legend_top - (index // columns + 1) * row_height
        top.shapes(layer).insert(db.DBox(x, y, x + 7, y + 4.5))
        put_text(name, 3.0, x + 9, y + 0.7)

    # View
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.show_layout(layout, False)
    view.clear_layers()

    def add_layer(layer, fill, frame, dither, width=1):
        properties = lay.LayerProperties()
        info = layout.get_info(layer)
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    add_layer(old_layer, OLD_COLOUR, OLD_COLOUR, 0)
    add_layer(macro_layer, MACRO_COLOUR, MACRO_COLOUR, HATCH_PATTERN)
    add_layer(wire_layer, WIRE_COLOUR, WIRE_COLOUR, 0)
    for layer, (_, colour, _) in zip(group_layers, GROUPS):
        add_layer(layer, colour, colour, 0)
    add_layer(port_layer, PORT_COLOUR, PORT_COLOUR, 0)
    add_layer(outline_layer, 0, 0x000000, 1, 2)
    add_layer(guide_layer, 0, GUIDE_COLOUR, 1)
    add_layer(text_layer, TEXT_COLOUR, TEXT_COLOUR, 0)

    view.max_hier()
    bbox = top.dbbox().enlarged(4, 4)
    view.zoom_box(bbox)
    width = args.width
    height = round(bbox.height() * width / bbox.width())
    view.save_image_with_options(args.output, width, height, 1, 1, 0, bbox, False)

    # Summary
    inside = [sum(1 for box in boxes if box.overlaps(window)) for boxes in new_cells]
    print(f"{len(old_cells)} release 1.0 standard cells and {len(macros)} macros, fillers and taps left out")
    print(f"{'new cells':26} {'count':>6} {'in zoom':>8}")
    for (title, _, _), boxes, count in zip(GROUPS, new_cells, inside):
        print(f"{title:26} {len(boxes):6d} {count:8d}")
    print(f"{len(wires)} ECO nets, {len(segments)} wire segments")
    print(f"wrote {args.output}, {width} x {height} pixels, {os.path.getsize(args.output)} bytes")


if __name__ == "__main__":
    main()
