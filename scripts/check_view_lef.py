#!/usr/bin/env python3
# The abstract's pins, outline and obstructions against the final DEF

import argparse
import re
import sys

EDGE_BAND_UM = 1.0


def statements(text, section):
    found = re.search(r"^%s\b.*?;(.*?)^END %s\b" % (section, section), text, re.S | re.M)
    if not found:
        raise RuntimeError(f"the DEF has no {section} section")
    return [part.strip() for part in found.group(1).split(";") if part.strip()]


def transform(x, y, orientation):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orientation]


def read_def(path, reserved_layer):
    with open(path) as source:
        text = source.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    tracks = re.search(r"TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER %s ;" % reserved_layer, text)
    if not tracks:
        raise RuntimeError(f"the DEF has no vertical tracks on {reserved_layer}")
    pins = {}
    for statement in statements(text, "PINS"):
        name = re.match(r"-\s+(\S+)", statement).group(1)
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        shapes = []
        ports = re.split(r"\+ PORT\b", statement)
        for port in ports if len(ports) > 1 else [statement]:
            location = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            layers = re.findall(r"\+ LAYER (\S+)(?: MASK \d+| SPACING \d+| DESIGNRULEWIDTH \d+)* "
                                r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if layers and not location:
                raise RuntimeError(f"DEF pin {name} has a shape without a location")
            for layer, *corners in layers:
                x0, y0, x1, y1 = (int(value) for value in corners)
                px, py, orientation = int(location.group(1)), int(location.group(2)), location.group(3)
                ax, ay = transform(x0, y0, orientation)
                bx, by = transform(x1, y1, orientation)
                shapes.append((layer, min(ax, bx) + px, min(ay, by) + py, max(ax, bx) + px, max(ay, by) + py))
        if not shapes:
            raise RuntimeError(f"DEF pin {name} has no shape")
        pins[name] = {
            "direction": direction.group(1) if direction else "INOUT",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": sorted(set(shapes)),
        }
    blockages = []
    for statement in statements(text, "BLOCKAGES"):
        found = re.match(r"- LAYER (\S+).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement, re.S)
        if found:
            blockages.append((found.group(1),) + tuple(int(value) for value in found.groups()[1:]))
    track_start, track_count, track_step = (int(value) for value in tracks.groups())
    return units, die, (track_start, track_count, track_step), pins, blockages


def read_lef(path, units):
    def dbu(value):
        return int(round(float(value) * units))

    pins = {}
    obstructions = []
    size = None
    current = None
    layer = None
    in_obstructions = False
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words or words[0] == "#":
                continue
            if words[0] == "SIZE":
                size = (dbu(words[1]), dbu(words[3]))
            elif words[0] == "PIN":
                current = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                pins[words[1]] = current
            elif words[0] == "DIRECTION" and current:
                current["direction"] = words[1]
            elif words[0] == "USE" and current:
                current["use"] = words[1]
            elif words[0] == "OBS":
                in_obstructions = True
                current = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = tuple(dbu(value) for value in words[1:5])
                if in_obstructions:
                    obstructions.append((layer,) + box)
                elif current:
                    current["shapes"].append((layer,) + box)
                else:
                    raise RuntimeError(f"{path}:{number}: a rectangle outside a pin or the obstructions")
            elif words[0] == "END" and len(words) > 1 and current and words[1] == current["name"]:
                current = None
            elif words[0] == "END" and in_obstructions and len(words) == 1:
                in_obstructions = False
    if size is None:
        raise RuntimeError(f"{path} has no SIZE")
    for pin in pins.values():
        pin["shapes"] = sorted(set(pin["shapes"]))
    return size, pins, obstructions


def layer_rules(path, layer):
    with open(path) as source:
        text = source.read()
    found = re.search(r"^LAYER %s\b(.*?)^END %s\b" % (layer, layer), text, re.S | re.M)
    if not found:
        raise RuntimeError(f"{path} has no layer {layer}")
    rules = {}
    for key in ("PITCH", "WIDTH", "SPACING"):
        value = re.search(r"^\s*%s\s+([0-9.]+)" % key, found.group(1), re.M)
        if not value:
            raise RuntimeError(f"{path} gives no {key} for {layer}")
        rules[key] = float(value.group(1))
    return rules


def edge_of(box, die):
    _, x0, y0, x1, y1 = box
    edges = [name for name, touches in (("west", x0 == die[0]), ("east", x1 == die[2]),
                                        ("south", y0 == die[1]), ("north", y1 == die[3])) if touches]
    return "/".join(edges) or "inside"


def merged(intervals):
    result = []
    for low, high in sorted(intervals):
        if result and low <= result[-1][1]:
            result[-1][1] = max(result[-1][1], high)
        else:
            result.append([low, high])
    return result


def settings_value(path, name):
    with open(path) as source:
        found = re.search(r"^set %s (\S+)" % name, source.read(), re.M)
    if not found:
        raise RuntimeError(f"{path} does not set {name}")
    return found.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--closed-layers", nargs="+", default=["M1", "M2", "M3", "M4", "M5", "M6"])
    parser.add_argument("--supply-layer", default="M9")
    arguments = parser.parse_args()

    failures = []
    figures = []
    try:
        reserved_layer = settings_value(arguments.settings, "reserved_layer")
        reserved_step = int(settings_value(arguments.settings, "reserved_track_step"))
        units, die, tracks, def_pins, blockages = read_def(arguments.def_path, reserved_layer)
        size, lef_pins, obstructions = read_lef(arguments.lef, units)
        rules = layer_rules(arguments.tech_lef, reserved_layer)
    except (OSError, RuntimeError, AttributeError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    # Outline
    if die[0] != 0 or die[1] != 0:
        failures.append(f"the DEF's die does not start at the origin: {die}")
    if size != (die[2] - die[0], die[3] - die[1]):
        failures.append(f"outline: the LEF is {size[0] / units} by {size[1] / units} um, "
                        f"the DEF {(die[2] - die[0]) / units} by {(die[3] - die[1]) / units} um")

    # Pins
    for name in sorted(set(def_pins) - set(lef_pins)):
        failures.append(f"pins: {name} is in the DEF only")
    for name in sorted(set(lef_pins) - set(def_pins)):
        failures.append(f"pins: {name} is in the LEF only")
    edges = {}
    for name in sorted(set(def_pins) & set(lef_pins)):
        wanted, given = def_pins[name], lef_pins[name]
        if given["direction"] != wanted["direction"]:
            failures.append(f"pins: {name} is {given['direction']} in the LEF, {wanted['direction']} in the DEF")
        supply = wanted["use"] in ("POWER", "GROUND")
        if given["use"] != wanted["use"]:
            failures.append(f"pins: {name} has use {given['use']} in the LEF, {wanted['use']} in the DEF")
        expected = [shape for shape in wanted["shapes"] if shape[0] == arguments.supply_layer] if supply else wanted["shapes"]
        if supply and not expected:
            failures.append(f"pins: supply {name} has no {arguments.supply_layer} shape in the DEF")
        if supply and any(shape[0] != arguments.supply_layer for shape in given["shapes"]):
            failures.append(f"pins: supply {name} has shapes off {arguments.supply_layer} in the LEF")
        if given["shapes"] != expected:
            lef_edges = sorted({edge_of(shape, die) for shape in given["shapes"]})
            def_edges = sorted({edge_of(shape, die) for shape in expected})
            lef_layers = sorted({shape[0] for shape in given["shapes"]})
            def_layers = sorted({shape[0] for shape in expected})
            if lef_edges != def_edges:
                failures.append(f"pins: {name} on the {'+'.join(lef_edges)} edge in the LEF, "
                                f"{'+'.join(def_edges)} in the DEF")
            elif lef_layers != def_layers:
                failures.append(f"pins: {name} on {'+'.join(lef_layers)} in the LEF, {'+'.join(def_layers)} in the DEF")
            else:
                moved = [shape for shape in given["shapes"] if shape not in expected]
                failures.append(f"pins: {name} has {len(moved)} shape(s) placed otherwise than in the DEF, "
                                f"first at {tuple(value / units for value in moved[0][1:]) if moved else '-'} um")
        if not supply:
            for shape in given["shapes"]:
                edge = edge_of(shape, die)
                if edge == "inside":
                    failures.append(f"pins: {name} does not reach the block's edge in the LEF")
                edges[(edge, shape[0])] = edges.get((edge, shape[0]), 0) + 1
    for (edge, layer), count in sorted(edges.items()):
        figures.append(f"{count} signal pin shapes on the {edge} edge, {layer}")

    # Reserved tracks
    # The block keeps its own wires off each reserved track by an
    # obstruction in the DEF. Wherever it does, the LEF must leave the
    # track open, with room for a wire at the layer's spacing.
    start, count, step = tracks
    pitch = step
    width = int(round(rules["WIDTH"] * units))
    spacing = int(round(rules["SPACING"] * units))
    band = width // 2 + spacing
    lef_reserved = [box for box in obstructions if box[0] == reserved_layer]
    def_reserved = [box for box in blockages if box[0] == reserved_layer]
    open_length = 0
    reserved_count = 0
    for index in range(0, count, reserved_step):
        x = start + index * pitch
        reserved_count += 1
        kept = merged([(box[2], box[4]) for box in def_reserved if box[1] <= x <= box[3]])
        if not kept:
            failures.append(f"reserved tracks: the DEF keeps no stretch of the {reserved_layer} track at "
                            f"{x / units:.3f} um")
            continue
        covered = merged([(box[2], box[4]) for box in lef_reserved if box[1] < x + band and box[3] > x - band])
        for low, high in kept:
            open_length += high - low
            for covered_low, covered_high in covered:
                if covered_low < high and covered_high > low:
                    failures.append(f"reserved tracks: the LEF obstructs the {reserved_layer} track at {x / units:.3f} um "
                                    f"from {max(low, covered_low) / units:.3f} to {min(high, covered_high) / units:.3f} um")
                    break
    figures.append(f"{reserved_count} reserved {reserved_layer} tracks, {100.0 * open_length / (reserved_count * (die[3] - die[1])):.2f}% "
                   f"of their length open")

    # Closed layers
    # Rows across the block, every half micron, must be covered except
    # near the edges, where the pins keep their windows, and on M7 except
    # over the reserved tracks.
    edge_band = int(EDGE_BAND_UM * units)
    reserved_xs = [start + index * pitch for index in range(0, count, reserved_step)]
    for layer in arguments.closed_layers + [reserved_layer]:
        boxes = [box for box in obstructions if box[0] == layer]
        if not boxes:
            failures.append(f"obstructions: the LEF has none on {layer}")
            continue
        gaps = 0
        y = die[1] + units // 4
        while y < die[3]:
            near_edge = y - die[1] < edge_band or die[3] - y < edge_band
            covered = merged([(box[1], box[3]) for box in boxes if box[2] <= y < box[4]])
            position = die[0]
            for low, high in covered + [[die[2], die[2]]]:
                if low > position:
                    allowed = near_edge or position - die[0] < edge_band or die[2] - low < edge_band
                    if layer == reserved_layer and not allowed:
                        allowed = low - position <= 2 * pitch - width and any(position < x < low for x in reserved_xs)
                    if not allowed:
                        gaps += 1
                        if gaps <= 3:
                            failures.append(f"obstructions: {layer} is open from {position / units:.3f} to "
                                            f"{low / units:.3f} um at y {y / units:.3f} um")
                position = max(position, high)
            y += units // 2
        if gaps > 3:
            failures.append(f"obstructions: {layer} has {gaps - 3} more open stretches")

    for figure in figures:
        print(figure)
    for failure in failures[:30]:
        print(f"FAIL {failure}")
    if len(failures) > 30:
        print(f"FAIL and {len(failures) - 30} more")
    if failures:
        return 1
    print(f"PASS: {len(def_pins)} pins, the outline and the {reserved_layer} reservation agree with the DEF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
