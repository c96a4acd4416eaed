#!/usr/bin/env python3
# Placed layout with every unit in its own colour

import argparse
import glob
import os
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

# Units in data-flow order
UNITS = [
    ("IQ input", 0x1F77B4, ["u_iq_input"]),
    ("Ring", 0x17BECF, ["u_ring"]),
    ("Scheduler", 0xBCBD22, ["u_scheduler"]),
    ("Row stage", 0x2CA02C, ["u_row_stage"]),
    ("Column stage", 0xFF7F0E, ["u_column_stage"]),
    ("Power unit", 0xD62728, ["u_power"]),
    ("Accumulator", 0x9467BD, ["u_accumulator"]),
    ("Sorter", 0x8C564B, ["u_sorter"]),
    ("Gather", 0xE377C2, ["u_gather"]),
    ("Registers", 0x7F7F7F, ["u_apb_regs", "u_config_sync"]),
    ("Reset synchronizers", 0x000000, ["u_core_reset", "u_apb_reset"]),
]
OTHER = ("Not assigned", 0xD9D9D9)
TEXT_COLOUR = 0x202020
HATCH_PATTERN = 5


def read_lef(paths):
    sizes = {}
    outputs = defaultdict(set)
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
                elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = pin = None
    return sizes, outputs, blocks


def def_section(text, name):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    if not match:
        sys.exit(f"no {name} section in the DEF")
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip().startswith("-")]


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

    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    nets = []
    for statement in def_section(text, "NETS"):
        head = statement.split(" + ")[0]
        nets.append(connection.findall(head))

    pin_place = re.compile(r"^-\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.S)
    pins = []
    for statement in def_section(text, "PINS"):
        match = pin_place.match(statement)
        if match and "+ SPECIAL" not in statement:
            pins.append((match.group(1), int(match.group(2)) * scale, int(match.group(3)) * scale))

    die_box = [int(value) * scale for value in die.groups()]
    return die_box, components, nets, pins


def assign_units(components, nets, outputs):
    unit_of_instance = {instance: index for index, (_, _, instances) in enumerate(UNITS) for instance in instances}
    label = {}
    for name in components:
        instance = name.split(".", 1)[0]
        if "." in name and instance in unit_of_instance:
            label[name] = unit_of_instance[instance]
    named = set(label)

    # Driver and sink lists
    sinks_of = defaultdict(list)
    drivers_of = defaultdict(list)
    for net in nets:
        drivers = [c for c, pin in net if c in components and pin in outputs[components[c][0]]]
        sinks = [c for c, pin in net if c in components and pin not in outputs[components[c][0]] and pin != "CLK"]
        for driver in drivers:
            sinks_of[driver].extend(sinks)
        for sink in sinks:
            drivers_of[sink].extend(drivers)

    # Logic takes the unit of the cells it drives, then of the cells that drive it
    for neighbours in (sinks_of, drivers_of):
        while True:
            found = {}
            for name in components:
                if name in label:
                    continue
                votes = Counter(label[n] for n in neighbours[name] if n in label)
                if votes:
                    found[name] = votes.most_common(1)[0][0]
            if not found:
                break
            label.update(found)
    return label, named


def text_region(string, height):
    region = db.TextGenerator.default_generator().text(string.upper(), 0.001, 1.0)
    box = region.bbox()
    return region.moved(-box.left, -box.bottom).transformed(db.ICplxTrans(height * 1000.0 / box.height()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--pixels-per-micron", type=float, default=5.0)
    args = parser.parse_args()

    platform_dir = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    lef_files = sorted(glob.glob(os.path.join(platform_dir, "lef", "*.lef")))
    if not lef_files:
        sys.exit(f"no LEF files in {platform_dir}/lef")
    sizes, outputs, blocks = read_lef(lef_files)
    die, components, nets, pins = read_def(args.def_file)
    missing = sorted({master for master, *_ in components.values()} - set(sizes))
    if missing:
        sys.exit(f"no LEF size for {', '.join(missing)}")
    label, named = assign_units(components, nets, outputs)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    unit_layers = [layout.layer(index, 0) for index in range(len(UNITS) + 1)]
    macro_layers = [layout.layer(index, 1) for index in range(len(UNITS))]
    outline_layer = layout.layer(100, 0)
    pin_layer = layout.layer(101, 0)
    text_layer = layout.layer(102, 0)

    # Cells
    count = Counter()
    area = Counter()
    for name, (master, x, y, orient) in components.items():
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if master.startswith("TAPCELL"):
            continue

        box = db.DBox(x, y, x + width, y + height)
        unit = label.get(name, len(UNITS))
        if master in blocks:
            top.shapes(macro_layers[unit]).insert(box)
            top.shapes(outline_layer).insert(box)
            continue
        top.shapes(unit_layers[unit]).insert(box)
        count[unit] += 1
        area[unit] += width * height

    # Die and pins
    left, bottom, right, top_edge = die
    top.shapes(outline_layer).insert(db.DBox(left, bottom, right, top_edge))
    for name, x, y in pins:
        top.shapes(pin_layer).insert(db.DBox(x - 0.6, y - 0.6, x + 0.6, y + 0.6))

    # Edge names
    def put_text(string, height, x, y, angle=0, centred=False):
        region = text_region(string, height)
        if centred:
            region.move(-region.bbox().width() // 2, 0)
        top.shapes(text_layer).insert(region.transformed(db.DCplxTrans(1, angle, False, x, y).to_itrans(layout.dbu)))

    def pin_centre(prefix, axis):
        values = sorted(pin[axis] for pin in pins if pin[0].startswith(prefix))
        return values[len(values) // 2]

    put_text("IQ in", 3.5, left - 2, pin_centre("s_iq", 2), 90, True)
    put_text("Beams, indices out", 3.5, right + 2, pin_centre("m_", 2), 270, True)
    put_text("APB, clocks, resets", 3.5, pin_centre("apb_", 1), bottom - 5.5, 0, True)

    # Legend
    entries = [(name, colour) for name, colour, _ in UNITS] + [OTHER]
    columns = 3
    column_width = (right - left) / columns
    row_height = 7.0
    legend_top = bottom - 12
    for index, (name, _) in enumerate(entries):
        x = left + (index % columns) * column_width
        y = legend_top - (index // columns + 1) * row_height
        top.shapes(unit_layers[index]).insert(db.DBox(x, y, x + 7, y + 4.5))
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

    colours = [colour for _, colour, _ in UNITS] + [OTHER[1]]
    for layer, colour in zip(unit_layers, colours):
        add_layer(layer, colour, colour, 0)
    for layer, colour in zip(macro_layers, colours):
        add_layer(layer, colour, colour, HATCH_PATTERN)
    add_layer(outline_layer, 0, 0x000000, 1, 2)
    add_layer(pin_layer, 0x000000, 0x000000, 0)
    add_layer(text_layer, TEXT_COLOUR, TEXT_COLOUR, 0)

    view.max_hier()
    bbox = top.dbbox().enlarged(4, 4)
    view.zoom_box(bbox)
    width = round(bbox.width() * args.pixels_per_micron)
    height = round(bbox.height() * args.pixels_per_micron)
    view.save_image_with_options(args.output, width, height, 1, 1, 0, bbox, False)

    # Summary
    cells = sum(count.values())
    named_cells = sum(1 for name in named if components[name][0] not in blocks)
    print(f"{cells} standard cells, {named_cells} named after their unit, {cells - named_cells - count[len(UNITS)]} assigned through their nets")
    print(f"{'unit':22} {'cells':>7} {'area um2':>10}  (standard cells, without taps)")
    for index, (name, _) in enumerate(entries):
        print(f"{name:22} {count[index]:7d} {area[index]:10.1f}")
    print(f"wrote {args.output}, {width} x {height} pixels")


if __name__ == "__main__":
    main()
