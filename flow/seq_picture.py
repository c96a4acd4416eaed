#!/usr/bin/env python3
# Spare cells used by a metal-only change and its rewired nets, over release 2.1's cells

import argparse
import glob
import os
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

from eco_picture import def_section, read_lef, route_segments, text_region

# Used spares by kind, flops first, then gates in order of name. The
# colours of the cells keep clear of those of the nets.
FLOP_COLOUR = 0xD62728
KIND_COLOURS = [0x1F77B4, 0xFF7F0E, 0x9467BD, 0xBCBD22, 0x393B79, 0xE7BA52, 0x7B4173]
SCAN_COLOUR = 0x8C564B
HOLD_COLOUR = 0x525252
FREED_COLOUR = 0x000000
# Rewired nets by class
NET_CLASSES = [
    ("signal", "Rewired signal nets", 0x74C476),
    ("clock", "Rewired clock nets", 0x41B6C4),
    ("tie", "Rewired tie nets", 0xF768A1),
]
OLD_COLOUR = 0xD9D9D9
MACRO_COLOUR = 0x8C8C8C
GUIDE_COLOUR = 0x606060
TEXT_COLOUR = 0x202020
HATCH_PATTERN = 5

SKIPPED_MASTERS = ("FILLER", "TAPCELL")
CLOCK_PINS = ("CLK", "GCLK")
MASTER_KIND = re.compile(r"_ASAP7_75t_[A-Z]+$")


def plain(name):
    return name.replace("\\", "")


def tcl_word(text, index):
    while index < len(text) and text[index].isspace():
        index += 1
    if index >= len(text):
        return None, index
    if text[index] != "{":
        end = index
        while end < len(text) and not text[end].isspace():
            end += 1
        return text[index:end], end
    depth, end = 1, index + 1
    while depth:
        if end >= len(text):
            sys.exit("unbalanced braces in the map")
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        end += 1
    return text[index + 1:end - 1], end


def tcl_list(text):
    words, index = [], 0
    while True:
        word, index = tcl_word(text, index)
        if word is None:
            return words
        words.append(word)


def read_map(path):
    with open(path) as source:
        text = source.read()
    tables = {}
    for match in re.finditer(r"^set\s+(\w+)\s+", text, re.M):
        value, _ = tcl_word(text, match.end())
        tables[match.group(1)] = [tcl_list(entry) for entry in tcl_list(value or "")]
    if "spare_cells" not in tables:
        sys.exit(f"no spare_cells in {path}")
    return tables


def read_def(path, wanted_nets):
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
        if not match:
            sys.exit(f"no placement in the DEF statement {statement.split(None, 2)[1]}")
        name, master, x, y, orient = match.groups()
        components[plain(name)] = (master, int(x) * scale, int(y) * scale, orient)

    pin_place = re.compile(r"^-\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.S)
    pins = {}
    for statement in def_section(text, "PINS"):
        match = pin_place.match(statement)
        if match:
            pins[plain(match.group(1))] = (int(match.group(2)) * scale, int(match.group(3)) * scale)

    nets = {}
    for statement in def_section(text, "NETS"):
        name = plain(statement.split(None, 2)[1])
        if name in wanted_nets:
            head = statement.split("+", 1)[0]
            connections = [(plain(cell), pin) for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            nets[name] = (connections, route_segments(statement, scale))

    die_box = db.DBox(*[int(value) * scale for value in die.groups()])
    return die_box, components, pins, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="final DEF of the change")
    parser.add_argument("map_file", help="the change's map.tcl")
    parser.add_argument("nets_file", help="the change's changed nets, one a line")
    parser.add_argument("output")
    parser.add_argument("--renamed", help="names exchanged by the layout step, by default renamed.txt beside the map")
    parser.add_argument("--used-spares", help="the timing step's used_spares.txt, for the hold buffers that it added")
    parser.add_argument("--title", default="Metal-only change on the spare cells of release 2.1")
    parser.add_argument("--zoom", help="window of the zoom panel in um: left,bottom,right,top; "
                        "by default the square of --zoom-size that holds the most used spares and freed cells")
    parser.add_argument("--zoom-size", type=float, default=24.0)
    parser.add_argument("--width", type=int, default=1600, help="image width in pixels")
    args = parser.parse_args()

    platform_dir = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    lef_files = sorted(glob.glob(os.path.join(platform_dir, "lef", "*.lef")))
    if not lef_files:
        sys.exit(f"no LEF files in {platform_dir}/lef")
    sizes, blocks = read_lef(lef_files)

    tables = read_map(args.map_file)
    renamed_path = args.renamed or os.path.join(os.path.dirname(args.map_file), "renamed.txt")
    if not os.path.isfile(renamed_path):
        sys.exit(f"no {renamed_path}, which the layout step writes beside the map")
    # A freed register and the spare flop that took it over exchange names,
    # so in the final DEF the spare has the register's name and the freed
    # flop the spare's.
    exchanged = {}
    with open(renamed_path) as source:
        for line in source:
            if line.split():
                register, spare = line.split()
                exchanged[plain(register)] = plain(spare)
                exchanged[plain(spare)] = plain(register)

    def final_name(name):
        return exchanged.get(plain(name), plain(name))

    # Used spares
    used = {}
    for new_cell, spare, *_ in tables["spare_cells"]:
        used[final_name(spare)] = ("cell", plain(new_cell))
    for register, buffers in tables.get("spare_scan_buffers", []):
        for buffer in buffers.split():
            used[final_name(buffer)] = ("scan", plain(register))
    if args.used_spares:
        with open(args.used_spares) as source:
            for line in source:
                words = line.split()
                if len(words) == 3 and words[1] == "hold":
                    used[final_name(words[0])] = ("hold", plain(words[2]))
    freed = sorted({final_name(cell) for cell, *_ in tables.get("spare_ties", [])})

    with open(args.nets_file) as source:
        changed = [plain(line.strip()) for line in source if line.strip()]
    if not changed:
        sys.exit(f"no nets in {args.nets_file}")
    die, components, pins, nets = read_def(args.def_file, set(changed))
    missing = sorted(set(changed) - set(nets))
    if missing:
        sys.exit(f"changed nets not in the DEF: {', '.join(missing[:5])}")
    missing = sorted(name for name in list(used) + freed if name not in components)
    if missing:
        sys.exit(f"cells of the map not in the DEF: {', '.join(missing[:5])}")
    missing = sorted({master for master, *_ in components.values()} - set(sizes))
    if missing:
        sys.exit(f"no LEF size for {', '.join(missing)}")

    def cell_box(name):
        master, x, y, orient = components[name]
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return db.DBox(x, y, x + width, y + height)

    # Classes of the used spares
    def kind_of(name):
        return MASTER_KIND.sub("", components[name][0])

    kinds = sorted({kind_of(name) for name, (role, _) in used.items() if role == "cell"},
                   key=lambda kind: (not kind.startswith("SDF"), kind))
    classes = []
    gate_colours = iter(KIND_COLOURS)
    for kind in kinds:
        colour = FLOP_COLOUR if kind.startswith("SDF") else next(gate_colours, HOLD_COLOUR)
        classes.append((f"{kind} spares", colour, [name for name, (role, _) in used.items() if role == "cell" and kind_of(name) == kind]))
    for role, title, colour in [("scan", "Scan input buffers", SCAN_COLOUR), ("hold", "Hold buffers", HOLD_COLOUR)]:
        names = [name for name, (entry_role, _) in used.items() if entry_role == role]
        if names:
            classes.append((title, colour, names))

    # Nets by class
    masters = {name: master for name, (master, *_) in components.items()}
    net_class = {}
    for name, (connections, _) in nets.items():
        if any(masters.get(cell, "").startswith(("TIEHI", "TIELO")) for cell, _ in connections):
            net_class[name] = "tie"
        elif any(pin in CLOCK_PINS for _, pin in connections):
            net_class[name] = "clock"
        else:
            net_class[name] = "signal"

    # A changed net without wires, one whose pins lie under a single
    # cell's M1 for example, is drawn as flight lines from its first pin.
    def pin_point(cell, pin):
        if cell == "PIN":
            return db.DPoint(*pins[plain(pin)]) if plain(pin) in pins else None
        return cell_box(cell).center() if cell in components else None

    flights = []
    for name, (connections, segments) in nets.items():
        if segments:
            continue
        points = [point for point in (pin_point(cell, pin) for cell, pin in connections) if point]
        flights.extend((name, points[0], point) for point in points[1:])

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("change")
    old_layer = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)
    net_layers = {key: layout.layer(20 + index, 0) for index, (key, _, _) in enumerate(NET_CLASSES)}
    flight_layer = layout.layer(25, 0)
    class_layers = [layout.layer(30 + index, 0) for index in range(len(classes))]
    freed_layer = layout.layer(40, 0)
    outline_layer = layout.layer(100, 0)
    guide_layer = layout.layer(101, 0)
    text_layer = layout.layer(102, 0)

    def put_text(string, height, x, y):
        region = text_region(string, height)
        top.shapes(text_layer).insert(region.transformed(db.DCplxTrans(1, 0, False, x, y).to_itrans(layout.dbu)))

    def least_size(box, half):
        centre = box.center()
        half_width = max(box.width() / 2, half)
        half_height = max(box.height() / 2, half)
        return db.DBox(centre.x - half_width, centre.y - half_height, centre.x + half_width, centre.y + half_height)

    # Cells
    special = set(used) | set(freed)
    old_count = macro_count = 0
    for name, (master, *_) in components.items():
        if master.startswith(SKIPPED_MASTERS) or name in special:
            continue
        if master in blocks:
            top.shapes(macro_layer).insert(cell_box(name))
            top.shapes(outline_layer).insert(cell_box(name))
            macro_count += 1
        else:
            top.shapes(old_layer).insert(cell_box(name))
            old_count += 1
    top.shapes(outline_layer).insert(die)

    # Wires
    lengths = Counter()
    for name, (_, segments) in nets.items():
        for (x1, y1), (x2, y2) in segments:
            box = db.DBox(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)).enlarged(0.15, 0.15)
            top.shapes(net_layers[net_class[name]]).insert(box)
            lengths[name] += abs(x2 - x1) + abs(y2 - y1)
    for _, start, end in flights:
        top.shapes(flight_layer).insert(db.DPath([start, end], 0.2))

    # Used spares and freed cells are a fraction of a micron wide, so each
    # is drawn 1.6 um across on the die, and a freed cell as a frame 2.4 um
    # across.
    for layer, (_, _, names) in zip(class_layers, classes):
        for name in names:
            top.shapes(layer).insert(least_size(cell_box(name), 0.8))
    for name in freed:
        top.shapes(freed_layer).insert(least_size(cell_box(name), 1.2))

    # Zoom panel
    # Its window is the square that holds the most marked cells, each
    # tried as its centre, moved inside the die.
    marked = sorted(special)
    if args.zoom:
        window = db.DBox(*(float(value) for value in args.zoom.split(",")))
    else:
        half = args.zoom_size / 2

        def square(name):
            centre = cell_box(name).center()
            left = min(max(centre.x - half, die.left), die.right - args.zoom_size)
            bottom = min(max(centre.y - half, die.bottom), die.top - args.zoom_size)
            return db.DBox(left, bottom, left + args.zoom_size, bottom + args.zoom_size)

        window = max((square(name) for name in marked),
                     key=lambda box: sum(1 for name in marked if box.contains(cell_box(name).center())))
    magnification = die.height() / window.height()
    gap = 12.0
    zoom = db.DCplxTrans(magnification, 0, False, die.right + gap - window.left * magnification, die.bottom - window.bottom * magnification)
    for name, (master, *_) in components.items():
        if master.startswith(SKIPPED_MASTERS) or name in special:
            continue
        box = cell_box(name)
        if box.overlaps(window):
            top.shapes(macro_layer if master in blocks else old_layer).insert(zoom * (box & window))
    for name, (_, segments) in nets.items():
        for (x1, y1), (x2, y2) in segments:
            box = db.DBox(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)).enlarged(0.04, 0.04)
            if box.overlaps(window):
                top.shapes(net_layers[net_class[name]]).insert(zoom * (box & window))
    for layer, (_, _, names) in zip(class_layers, classes):
        for name in names:
            box = cell_box(name)
            if box.overlaps(window):
                top.shapes(layer).insert(zoom * (box & window))
    for name in freed:
        box = cell_box(name)
        if box.overlaps(window):
            top.shapes(freed_layer).insert(zoom * (box & window))
    panel = zoom * window
    top.shapes(outline_layer).insert(panel)
    top.shapes(guide_layer).insert(window)
    for start, end in [(window.p2, panel.p1 + db.DVector(0, panel.height())), (db.DPoint(window.right, window.bottom), panel.p1)]:
        top.shapes(guide_layer).insert(db.DPath([start, end], 0.2))
    zoomed = sum(1 for name in marked if window.contains(cell_box(name).center()))
    put_text(f"x {window.left:.0f}-{window.right:.0f}, y {window.bottom:.0f}-{window.top:.0f} um, {magnification:.1f}x, "
             f"{zoomed} of {len(marked)} marked cells", 3.0, panel.left, die.bottom - 5.5)

    # Title and legend
    put_text(args.title, 4.5, die.left, die.top + 4)
    entries = [(f"{title} ({len(names)})", layer) for (title, _, names), layer in zip(classes, class_layers)]
    if freed:
        entries.append((f"Freed cells ({len(freed)})", freed_layer))
    for key, title, _ in NET_CLASSES:
        count = sum(1 for name in nets if net_class[name] == key)
        if count:
            entries.append((f"{title} ({count})", net_layers[key]))
    if flights:
        entries.append((f"Flight lines of unrouted nets ({len({name for name, _, _ in flights})})", flight_layer))
    entries += [(f"Other cells ({old_count})", old_layer), (f"Macros ({macro_count})", macro_layer)]
    columns = 3
    column_width = (panel.right - die.left) / columns
    row_height = 7.0
    legend_top = die.bottom - 10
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
    for key, _, colour in NET_CLASSES:
        add_layer(net_layers[key], colour, colour, 0)
    add_layer(flight_layer, 0, GUIDE_COLOUR, 1)
    # Flops go last, over the buffers ahead of their scan inputs.
    for layer, (_, colour, _) in reversed(list(zip(class_layers, classes))):
        add_layer(layer, colour, colour, 0)
    add_layer(freed_layer, 0, FREED_COLOUR, 1, 2)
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
    print(f"{old_count} other standard cells and {macro_count} macros, fillers and taps left out")
    print(f"{'used spare':28} {'master':20} {'place (um)':>14}  role")
    for title, _, names in classes:
        for name in sorted(names):
            role, owner = used[name]
            centre = cell_box(name).center()
            print(f"{name:28} {components[name][0]:20} ({centre.x:5.1f}, {centre.y:5.1f})  {role} {owner}")
    for name in freed:
        centre = cell_box(name).center()
        print(f"{name:28} {components[name][0]:20} ({centre.x:5.1f}, {centre.y:5.1f})  freed")
    print(f"{'changed net':32} {'class':6} {'pins':>4} {'wire um':>8}")
    for name in sorted(nets):
        print(f"{name:32} {net_class[name]:6} {len(nets[name][0]):4d} {lengths[name]:8.1f}")
    print(f"{len(nets)} changed nets, {sum(lengths.values()):.0f} um of wire, {len({name for name, _, _ in flights})} drawn as flight lines")
    print(f"wrote {args.output}, {width} x {height} pixels, {os.path.getsize(args.output)} bytes")


if __name__ == "__main__":
    main()
