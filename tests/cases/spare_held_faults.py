#!/usr/bin/env python3
"""Copies of a routed DEF with one wire shifted by a track and one cell moved by a site."""

import re
import sys

source, folder = sys.argv[1], sys.argv[2]
with open(source) as text:
    lines = text.readlines()

section = None
wire_line = cell_line = None
for index, line in enumerate(lines):
    if line.startswith(("COMPONENTS ", "NETS ")):
        section = line.split()[0]
    elif line.startswith("END "):
        section = None
    elif section == "COMPONENTS" and cell_line is None and "+ PLACED (" in line and "FILLER" not in line:
        cell_line = index
    elif section == "NETS" and wire_line is None and re.search(r"NEW M3 \( \d+ \d+ \) \( \* \d+ \)", line):
        wire_line = index
if wire_line is None or cell_line is None:
    sys.exit(f"{source} has no M3 segment or no placed cell to move")

moved_wire = list(lines)
moved_wire[wire_line] = re.sub(r"NEW M3 \( (\d+) ", lambda match: f"NEW M3 ( {int(match.group(1)) + 36} ", lines[wire_line], count=1)
with open(f"{folder}/moved_wire.def", "w") as output:
    output.writelines(moved_wire)

moved_cell = list(lines)
moved_cell[cell_line] = re.sub(r"\+ PLACED \( (\d+) ", lambda match: f"+ PLACED ( {int(match.group(1)) + 54} ", lines[cell_line], count=1)
with open(f"{folder}/moved_cell.def", "w") as output:
    output.writelines(moved_cell)
print(f"moved a wire on line {wire_line + 1} and a cell on line {cell_line + 1} of {source}")
