#!/usr/bin/env python3
# A copy of a placed DEF with its PINS section emptied and the nets' pin references dropped

import re
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: pins_removed.py DEF OUTPUT")
        return 2
    source, output = sys.argv[1], sys.argv[2]
    removed = 0
    in_pins = False
    with open(source) as layout, open(output, "w") as out:
        for line in layout:
            if re.match(r"\s*PINS \d+ ;", line):
                in_pins = True
                out.write("PINS 0 ;\n")
                continue
            if in_pins:
                removed += line.lstrip().startswith("- ")
                if line.strip() == "END PINS":
                    in_pins = False
                    out.write(line)
                continue
            out.write(re.sub(r" \( PIN \S+ \)", "", line))
    if removed == 0:
        print(f"{source} has no pins to remove")
        return 1
    print(f"{output}: {removed} pins removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
