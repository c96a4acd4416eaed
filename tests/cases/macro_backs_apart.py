#!/usr/bin/env python3
# A copy of a placed DEF with ring macros 2 and 3 moved 0.54 um east, off the back of macro 1

import re
import sys

# Both macros of the second pair move, so that its pin channel keeps its width and only the backs
# part. The step is less than the 2 um that the rows are cut back by, so the keep-outs still hold.
SHIFT_UM = 0.54
MACROS = (r"u_ring.g_macro\[2\].u_ram.u_macro", r"u_ring.g_macro\[3\].u_ram.u_macro")


def main():
    if len(sys.argv) != 3:
        print("usage: macro_backs_apart.py DEF OUTPUT")
        return 2
    source, output = sys.argv[1], sys.argv[2]
    shift = None
    moved = []
    placement = re.compile(r"^(\s*- (\S+) \S+ .*\+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \).*)$")
    with open(source) as layout, open(output, "w") as out:
        for line in layout:
            units = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if units:
                shift = round(SHIFT_UM * int(units.group(1)))
            match = placement.match(line)
            if match and match.group(2) in MACROS:
                line = f"{match.group(1)}{int(match.group(3)) + shift}{match.group(4)}\n"
                moved.append(match.group(2))
            out.write(line)
    if sorted(moved) != sorted(MACROS):
        print(f"{source}: moved {len(moved)} of the {len(MACROS)} macros")
        return 1
    print(f"{output}: {', '.join(moved)} moved {SHIFT_UM} um east")
    return 0


if __name__ == "__main__":
    sys.exit(main())
