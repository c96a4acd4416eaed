#!/usr/bin/env python3
"""Splice the wires of the rerouted nets from the scratch routing into the patched DEF."""

import argparse
import re
import sys

from spare_def import Design


def via_definitions(design):
    first, last = design.bounds.get("VIAS", (None, None))
    definitions = {}
    if first is None:
        return definitions, None
    start = None
    for index in range(first + 1, last):
        stripped = design.lines[index].strip()
        if stripped.startswith("- "):
            start = index
        if start is not None and stripped.endswith(";"):
            definitions[design.lines[start].split()[1]] = design.lines[start:index + 1]
            start = None
    return definitions, first


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="DEF with the new connections and no wires on changed nets")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session that routed them")
    parser.add_argument("--changed", required=True, help="names of the changed nets, one a line")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.changed) as source:
        changed = [line.strip() for line in source if line.strip()]
    patched = Design(arguments.patched)
    routed = Design(arguments.routed)

    # Wires
    replacement = {}
    for name in changed:
        if name not in patched.net_lines:
            sys.exit(f"FAIL: changed net {name} is missing from {arguments.patched}")
        if name not in routed.net_lines:
            sys.exit(f"FAIL: changed net {name} is missing from {arguments.routed}")
        if sorted(routed.nets[name]) != sorted(patched.nets[name]):
            sys.exit(f"FAIL: net {name} joins other pins in the scratch routing")
        start, end = routed.net_lines[name]
        text = routed.lines[start:end]
        if len(patched.nets[name]) > 1 and not any(re.search(r"\+ (ROUTED|FIXED)", line) for line in text):
            sys.exit(f"FAIL: changed net {name} has no wires in {arguments.routed}")
        replacement[patched.net_lines[name][0]] = (patched.net_lines[name][1], text)

    # Vias that the router defined for the new wires
    patched_vias, vias_line = via_definitions(patched)
    routed_vias, _ = via_definitions(routed)
    used = set()
    for start, (end, text) in replacement.items():
        for line in text:
            used.update(re.findall(r"\)\s+(\S+)", line))
    for name in used & set(routed_vias) & set(patched_vias):
        if [line.strip() for line in patched_vias[name]] != [line.strip() for line in routed_vias[name]]:
            sys.exit(f"FAIL: via {name} differs between the two layouts")
    added = [name for name in sorted(used & set(routed_vias)) if name not in patched_vias]

    lines = []
    index = 0
    while index < len(patched.lines):
        if index in replacement:
            end, text = replacement[index]
            lines += text
            index = end
            continue
        line = patched.lines[index]
        if added and index == vias_line:
            count = int(line.split()[1]) + len(added)
            lines.append(f"VIAS {count} ;\n")
            for name in added:
                lines += routed_vias[name]
        else:
            lines.append(line)
        index += 1
    if added and vias_line is None:
        sys.exit("FAIL: the router defined vias, and the patched layout has no VIAS section for them")
    with open(arguments.output, "w") as output:
        output.writelines(lines)
    print(f"splice: {len(replacement)} nets with new wires, {len(added)} vias added, wrote {arguments.output}")


if __name__ == "__main__":
    main()
