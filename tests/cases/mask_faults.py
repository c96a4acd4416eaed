#!/usr/bin/env python3
"""Copies of a GDS with one standard cell moved by a site and with the M9 pin layer taken out."""

import re
import sys

import klayout.db as db

SITE = 0.054
MOVED_CELL = re.compile(r"INVx1_ASAP7_75t_[LRS]+$")
DROPPED_LAYER = (90, 251)

source, folder = sys.argv[1], sys.argv[2]
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False

# The lowest, then leftmost inverter moves right by one site.
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
inverters = [instance for instance in top.each_inst() if MOVED_CELL.match(instance.cell.name)]
if not inverters:
    sys.exit(f"{source} has no INVx1 instance in its top cell")
instance = min(inverters, key=lambda instance: (instance.dcplx_trans.disp.y, instance.dcplx_trans.disp.x))
place = instance.dcplx_trans.disp
instance.transform(db.DTrans(SITE, 0))
layout.write(f"{folder}/moved_cell.gds", save_options)
print(f"moved_cell.gds: {instance.cell.name} at ({place.x:.3f}, {place.y:.3f}) moved right by {SITE} um")

layout = db.Layout()
layout.read(source)
index = layout.find_layer(*DROPPED_LAYER)
if index is None or index < 0:
    sys.exit(f"{source} has no layer {DROPPED_LAYER[0]}/{DROPPED_LAYER[1]}")
for cell in layout.each_cell():
    cell.shapes(index).clear()
layout.write(f"{folder}/missing_layer.gds", save_options)
print(f"missing_layer.gds: layer {DROPPED_LAYER[0]}/{DROPPED_LAYER[1]} taken out")
