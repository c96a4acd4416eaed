#!/usr/bin/env python3
# A copy of a timing model with the setup arcs of one pin moved by a number of ps

import re
import sys


def main():
    if len(sys.argv) != 5:
        print("usage: view_changed_arc.py LIBERTY PIN PS OUTPUT")
        return 2
    source, pin, change, output = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
    with open(source) as model:
        text = model.read()

    start = text.find(f'pin("{pin}")')
    if start < 0:
        print(f"{source} has no pin {pin}")
        return 1
    end = text.find('pin("', start + 1)
    end = len(text) if end < 0 else end
    body = text[start:end]

    # Each setup group's rise and fall tables
    def shift_values(values):
        return re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) + change:.2f}", values.group(0))

    def shift_group(group):
        return re.sub(r'values\([^)]*\)', shift_values, group.group(0))

    body, count = re.subn(r"timing_type : setup_rising;.*?\n      \}", shift_group, body, flags=re.S)
    if count == 0:
        print(f"{pin} has no setup arc in {source}")
        return 1
    with open(output, "w") as model:
        model.write(text[:start] + body + text[end:])
    print(f"{output}: {count} setup arc(s) of {pin} moved by {change:+g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
