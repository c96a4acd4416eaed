#!/usr/bin/env python3
# Release 2.1's spare cells over its own routed layout

import argparse
import glob
import math
import os
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

from eco_picture import def_section, read_lef, text_region

# Spare classes, in legend order
CLASSES = [
    ("Cluster gates and tie cells", 0xFF7F0E),
    ("Cluster flops", 0xD62728),
    ("Register groups on clk", 0x1F77B4),
    ("Register group on pclk", 0x2CA02C),
]
CLUSTER_GATES, CLUSTER_FLOPS, CLK_GROUPS, PCLK_GROUP = range(len(CLASSES))
OLD_COLOUR = 0xC8C8C8
MACRO_COLOUR = 0x8C8C8C
LABEL_BACK_COLOUR = 0xFFFFFF
GUIDE_COLOUR = 0x606060
TEXT_COLOUR = 0x202020
HATCH_PATTERN = 5

SKIPPED_MASTERS = ("FILLER", "TAPCELL")
CLUSTER_NAME = re.compile(r"spare_c(\d+)_([a-z0-9]+)_\d+$")
GROUP_NAME = re.compile(r"spare_([a-z]+)_(?:tie\d+_)?([a-z0-9]+)_\d+$")


def read_def(path):
    with open(path) as handle:
        text = handle.read()

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        sys.exit("no UNITS or DIEAREA in the DEF")
    scale = 1.0 / int(units.group(1))

    rows = []
    for match in re.finditer(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        rows.append((x * scale, (x + count * step) * scale, y * scale))
    if not rows:
        sys.exit("no ROW statements in the DEF")

    placement = re.compile(r"^-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
    components = {}
    for statement in def_section(text, "COMPONENTS"):
        match = placement.match(statement)
        if not match:
            sys.exit(f"no placement in the DEF statement {statement.split(None, 2)[1]}")
        name, master, x, y, orient = match.groups()
        components[name] = (master, int(x) * scale, int(y) * scale, orient)

    die_box = db.DBox(*[int(value) * scale for value in die.groups()])
    return die_box, rows, components


def read_report(path):
    clusters = total = None
    groups = {}
    with open(path) as report:
        for line in report:
            match = re.match(r"^clusters\s+(\d+)\b", line)
            if match:
                clusters = int(match.group(1))
            match = re.match(r"^group\s+(\S+)\s+(\S+)\s+(\d+) cells at \((\S+), (\S+)\)", line)
            if match:
                name, clock, count, x, y = match.groups()
                groups[name] = (clock, int(count), float(x), float(y))
            match = re.match(r"^cells\s+(\d+),", line)
            if match:
                total = int(match.group(1))
    if clusters is None or total is None or not groups:
        sys.exit(f"no 'clusters', 'group' and 'cells' lines in {path}")
    return clusters, groups, total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("spare_report")
    parser.add_argument("output")
    parser.add_argument("--zoom", default="142,38,172,70", help="window of the zoom panel in um: left,bottom,right,top")
    parser.add_argument("--magnification", type=float, default=4.0)
    parser.add_argument("--width", type=int, default=1600, help="image width in pixels")
    args = parser.parse_args()

    platform_dir = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    lef_files = sorted(glob.glob(os.path.join(platform_dir, "lef", "*.lef")))
    if not lef_files:
        sys.exit(f"no LEF files in {platform_dir}/lef")
    sizes, blocks = read_lef(lef_files)
    cluster_total, groups, spare_total = read_report(args.spare_report)
    die, rows, components = read_def(args.def_file)
    missing = sorted({master for master, *_ in components.values()} - set(sizes))
    if missing:
        sys.exit(f"no LEF size for {', '.join(missing)}")

    # Cell boxes by kind
    old_cells = []
    macros = []
    spare_cells = [[] for _ in CLASSES]
    clusters = defaultdict(list)
    group_cells = defaultdict(list)
    kinds = Counter()
    for name, (master, x, y, orient) in components.items():
        if master.startswith(SKIPPED_MASTERS):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        if master in blocks:
            macros.append(box)
            continue
        if not name.startswith("spare_"):
            old_cells.append(box)
            continue

        cluster = CLUSTER_NAME.match(name)
        group = GROUP_NAME.match(name)
        if not cluster and not (group and group.group(1) in groups):
            sys.exit(f"spare cell {name} is in no cluster or group of {args.spare_report}")
        kind = (cluster or group).group(2)
        part = "flops" if kind.startswith("sdfh") else "tie cells" if kind.startswith("tie") else "gates"
        if cluster:
            spare_class = CLUSTER_FLOPS if part == "flops" else CLUSTER_GATES
            clusters[int(cluster.group(1))].append((box, part))
            kinds["cluster " + part] += 1
        else:
            spare_class = PCLK_GROUP if groups[group.group(1)][0] == "pclk" else CLK_GROUPS
            group_cells[group.group(1)].append((box, part))
            kinds["group " + part] += 1
        spare_cells[spare_class].append(box)

    # The report and the DEF must agree on the spares
    found = sum(len(boxes) for boxes in spare_cells)
    if found != spare_total or len(clusters) != cluster_total:
        sys.exit(f"DEF has {found} spare cells in {len(clusters)} clusters, the report says {spare_total} in {cluster_total}")
    group_extents = {}
    for name, (_, count, aim_x, aim_y) in groups.items():
        placed = sum(1 for _, part in group_cells[name] if part != "tie cells")
        if placed != count:
            sys.exit(f"DEF has {placed} cells of group {name} besides tie cells, the report says {count}")
        extent = db.DBox()
        for box, _ in group_cells[name]:
            extent += box
        group_extents[name] = extent

        # A group's cells are set out eastwards from its reported place, so
        # a place away from them means a report of another run.
        if not extent.enlarged(5.0, 5.0).contains(db.DPoint(aim_x, aim_y)):
            sys.exit(f"group {name} lies at {extent} in the DEF, away from ({aim_x}, {aim_y}) in the report")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("spares")
    old_layer = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)
    class_layers = [layout.layer(10 + index, 0) for index in range(len(CLASSES))]
    outline_layer = layout.layer(100, 0)
    guide_layer = layout.layer(101, 0)
    text_layer = layout.layer(102, 0)
    label_back_layer = layout.layer(103, 0)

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

    # Whole die
    for box in old_cells:
        top.shapes(old_layer).insert(box)
    for box in macros:
        top.shapes(macro_layer).insert(box)
        top.shapes(outline_layer).insert(box)
    top.shapes(outline_layer).insert(die)

    # A spare cell is a fraction of a micron wide, so it is drawn at least
    # 1.4 um across on the die and 0.2 um in the zoom.
    for layer, boxes in zip(class_layers, spare_cells):
        for box in boxes:
            top.shapes(layer).insert(least_size(box, 0.7))

    # Group names
    # Each name goes above its group, or below, left or right of it when
    # that would cover another group or name, on a white patch.
    def name_groups(extents, bounds):
        taken = list(extents.values())
        for name, extent in extents.items():
            size = text_region(name, 3.0).bbox().to_dtype(layout.dbu)
            corners = [
                (extent.center().x - size.width() / 2, extent.top + 1.5),
                (extent.center().x - size.width() / 2, extent.bottom - 1.5 - size.height()),
                (extent.left - 1.5 - size.width(), extent.center().y - size.height() / 2),
                (extent.right + 1.5, extent.center().y - size.height() / 2),
            ]
            for x, y in corners:
                label = db.DBox(x, y, x + size.width(), y + size.height()).enlarged(0.4, 0.4)
                if bounds.contains(label.p1) and bounds.contains(label.p2) and not any(label.overlaps(box) for box in taken):
                    break
            else:
                sys.exit(f"no free place for the name of group {name}")
            put_text(name, 3.0, x, y)
            top.shapes(label_back_layer).insert(label)
            taken.append(label)

    name_groups(group_extents, die)

    # Zoom panel
    left, bottom, right, upper = (float(value) for value in args.zoom.split(","))
    window = db.DBox(left, bottom, right, upper)
    gap = 12.0
    zoom = db.DCplxTrans(args.magnification, 0, False, die.right + gap - left * args.magnification, die.bottom - bottom * args.magnification)
    for layer, boxes in [(old_layer, old_cells), (macro_layer, macros)]:
        for box in boxes:
            if box.overlaps(window):
                top.shapes(layer).insert(zoom * (box & window))
    for layer, boxes in zip(class_layers, spare_cells):
        for box in boxes:
            if box.overlaps(window):
                top.shapes(layer).insert(zoom * (least_size(box, 0.1) & window))
    panel = zoom * window
    top.shapes(outline_layer).insert(panel)
    top.shapes(guide_layer).insert(window)
    for start, end in [(window.p2, panel.p1 + db.DVector(0, panel.height())), (db.DPoint(window.right, window.bottom), panel.p1)]:
        top.shapes(guide_layer).insert(db.DPath([start, end], 0.2))
    zoom_groups = [name for name, extent in group_extents.items() if window.contains(extent.center())]
    name_groups({name: zoom * (group_extents[name] & window) for name in zoom_groups}, panel)
    zoom_clusters = sum(1 for cells in clusters.values() if any(box.overlaps(window) for box, _ in cells))
    caption = [" and ".join(zoom_groups) + (" groups" if len(zoom_groups) > 1 else " group")] if zoom_groups else []
    caption.append(f"{zoom_clusters} clusters, {args.magnification:g}x")
    put_text(", ".join(caption), 3.0, panel.center().x, die.bottom - 5.5, "centre")
    put_text(f"x {left:.0f}-{right:.0f}, y {bottom:.0f}-{upper:.0f} um", 3.0, panel.center().x, die.bottom - 10.5, "centre")

    # Title and legend
    heading = f"{found} spare cells in the routed layout of release 2.1"
    put_text(heading, 4.5, die.left, max(die.top, panel.top) + 4)
    entries = [(f"{name} ({len(boxes)})", layer) for (name, _), layer, boxes in zip(CLASSES, class_layers, spare_cells)]
    entries += [(f"Other cells ({len(old_cells)})", old_layer), (f"Macros ({len(macros)})", macro_layer)]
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
    for layer, (_, colour) in zip(class_layers, CLASSES):
        add_layer(layer, colour, colour, 0)
    add_layer(outline_layer, 0, 0x000000, 1, 2)
    add_layer(guide_layer, 0, GUIDE_COLOUR, 1)
    add_layer(label_back_layer, LABEL_BACK_COLOUR, LABEL_BACK_COLOUR, 0)
    add_layer(text_layer, TEXT_COLOUR, TEXT_COLOUR, 0)

    view.max_hier()
    bbox = top.dbbox().enlarged(4, 4)
    view.zoom_box(bbox)
    width = args.width
    height = round(bbox.height() * width / bbox.width())
    view.save_image_with_options(args.output, width, height, 1, 1, 0, bbox, False)

    # Cluster reach
    # Row sites every micron on every row, each measured to the nearest
    # cluster centre, the distance the spare step spaces clusters by. A
    # centre is that of the gates and tie cells, because the flops are
    # left free for repair and some of them moved.
    centres = {}
    for index, cells in clusters.items():
        extent = db.DBox()
        for box, part in cells:
            if part != "flops":
                extent += box
        centres[index] = extent.center()
    flop_drift, drift_cluster = max((box.center().distance(centres[index]), index)
                                    for index, cells in clusters.items() for box, part in cells if part == "flops")
    furthest, furthest_site = 0.0, None
    for row_left, row_right, row_y in rows:
        x = row_left + 0.5
        while x < row_right:
            nearest = min(math.hypot(x - centre.x, row_y - centre.y) for centre in centres.values())
            if nearest > furthest:
                furthest, furthest_site = nearest, (x, row_y)
            x += 1.0

    # Summary
    print(f"{len(old_cells)} other standard cells and {len(macros)} macros, fillers and taps left out")
    print(f"{'spare cells':26} {'count':>6} {'in zoom':>8}")
    for (title, _), boxes in zip(CLASSES, spare_cells):
        inside = sum(1 for box in boxes if box.overlaps(window))
        print(f"{title:26} {len(boxes):6d} {inside:8d}")
    print(", ".join(f"{name} {count}" for name, count in sorted(kinds.items())))
    sizes_per_cluster = Counter(len(cells) for cells in clusters.values())
    print(f"{len(clusters)} clusters, " + ", ".join(f"{number} of {size} cells" for size, number in sorted(sizes_per_cluster.items()))
          + f", every row site within {furthest:.1f} um of a cluster centre (furthest at {furthest_site[0]:.1f}, {furthest_site[1]:.1f})")
    print(f"cluster flops up to {flop_drift:.1f} um from their cluster's centre (c{drift_cluster:02d})")
    print(f"{'group':10} {'clock':5} {'cells':>5}  {'centre (um)':>14}  {'extent (um)':>11}  {'registers at':>14}")
    for name, (clock, _, aim_x, aim_y) in groups.items():
        extent = group_extents[name]
        centre = extent.center()
        print(f"{name:10} {clock:5} {len(group_cells[name]):5d}  ({centre.x:5.1f}, {centre.y:5.1f})  "
              f"{extent.width():4.1f} x {extent.height():3.1f}  ({aim_x:5.1f}, {aim_y:5.1f})")
    print(f"wrote {args.output}, {width} x {height} pixels, {os.path.getsize(args.output)} bytes")


if __name__ == "__main__":
    main()
