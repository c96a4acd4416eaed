#!/usr/bin/env python3
# Two faulty copies of the abstract: a pin moved along its edge, and a reserved M7 track obstructed

import os
import re
import sys

MOVED_PIN = "s_iq_tvalid"
MOVE_UM = 0.96
# Reserved track 500, at 0.016 + 1500 x 0.064 um, closed over 10 um
BLOCKED_RECT = "      RECT 95.968 60.000 96.064 70.000 ;"


def main():
    if len(sys.argv) != 3:
        print("usage: view_lef_faults.py LEF FOLDER")
        return 2
    with open(sys.argv[1]) as source:
        text = source.read()

    # Moved pin
    pin = re.search(r"  PIN %s\n.*?  END %s\n" % (MOVED_PIN, MOVED_PIN), text, re.S)
    if not pin:
        print(f"{sys.argv[1]} has no pin {MOVED_PIN}")
        return 1

    def move(rect):
        x0, y0, x1, y1 = (float(value) for value in rect.groups())
        return f"RECT {x0:.3f} {y0 + MOVE_UM:.3f} {x1:.3f} {y1 + MOVE_UM:.3f} ;"

    moved = re.sub(r"RECT ([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+) ;", move, pin.group(0))
    with open(os.path.join(sys.argv[2], "moved_pin.lef"), "w") as output:
        output.write(text[:pin.start()] + moved + text[pin.end():])

    # Obstructed track
    layer = re.search(r"^  OBS\n(?:.*\n)*?    LAYER M7 ;\n", text, re.M)
    if not layer:
        print(f"{sys.argv[1]} has no M7 obstructions")
        return 1
    with open(os.path.join(sys.argv[2], "blocked_track.lef"), "w") as output:
        output.write(text[:layer.end()] + BLOCKED_RECT + "\n" + text[layer.end():])
    print(f"moved_pin.lef and blocked_track.lef in {sys.argv[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
