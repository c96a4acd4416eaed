#!/usr/bin/env python3
# An empty outline at 1.503:1, just past the compact derivative's 1.5:1 cap

import sys

# Core of whole sites and rows (178.146 by 118.530 um) inside a 2.16 um margin. The die stays under
# the derivative's 22,500 um2, so that the aspect is the only outline target missed.
MARGIN = 2160
SITE_WIDTH = 54
ROW_HEIGHT = 270
SITE_COUNT = 3299
ROW_COUNT = 439


def main():
    if len(sys.argv) != 2:
        print("usage: compact_outline_1503.py OUTPUT")
        return 2
    die_width = SITE_COUNT * SITE_WIDTH + 2 * MARGIN
    die_height = ROW_COUNT * ROW_HEIGHT + 2 * MARGIN
    top_row = MARGIN + (ROW_COUNT - 1) * ROW_HEIGHT
    with open(sys.argv[1], "w") as out:
        out.write('VERSION 5.8 ;\nDIVIDERCHAR "/" ;\nBUSBITCHARS "[]" ;\nDESIGN orpiment_gob ;\n')
        out.write("UNITS DISTANCE MICRONS 1000 ;\n")
        out.write(f"DIEAREA ( 0 0 ) ( {die_width} {die_height} ) ;\n")

        # The bottom and top rows set the core
        for name, y in (("ROW_0", MARGIN), (f"ROW_{ROW_COUNT - 1}", top_row)):
            out.write(f"ROW {name} asap7sc7p5t {MARGIN} {y} N DO {SITE_COUNT} BY 1 STEP {SITE_WIDTH} 0 ;\n")
        out.write("END DESIGN\n")
    print(f"{sys.argv[1]}: core {SITE_COUNT * SITE_WIDTH / 1000} by {ROW_COUNT * ROW_HEIGHT / 1000} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
