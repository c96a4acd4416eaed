#!/usr/bin/env python3
"""Bad lists of used spares: the first spare left out, and a free inverter added."""

import re
import sys

used_path, def_path, folder = sys.argv[1:4]

with open(used_path) as source:
    lines = [line for line in source if line.split() and not line.startswith("#")]
if not lines:
    sys.exit(f"FAIL: {used_path} lists no spare")
listed = {line.split()[0] for line in lines}
left_out = lines[0].split()[0]

# The first cluster inverter of the layout that is not on the list
free = None
with open(def_path) as source:
    for line in source:
        match = re.match(r"\s*- (spare_c\d+_invx1_\d+) INVx1_", line)
        if match and match.group(1) not in listed:
            free = match.group(1)
            break
        if line.startswith("END COMPONENTS"):
            break
if free is None:
    sys.exit(f"FAIL: {def_path} has no cluster inverter off the list")

with open(f"{folder}/used_missing.txt", "w") as output:
    output.writelines(lines[1:])
with open(f"{folder}/used_extra.txt", "w") as output:
    output.writelines(lines + [f"{free}  cell none\n"])
with open(f"{folder}/used_names.txt", "w") as output:
    output.write(f"{left_out}\n{free}\n")
print(f"used spares: {left_out} left out of used_missing.txt, {free} added to used_extra.txt")
