#!/usr/bin/env python3
"""Held wires and cells of a metal-only ECO against its start layout."""

import argparse
import sys

from spare_def import Design

SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS")


def section_text(design, name):
    first, last = design.bounds[name]
    lines = [line.rstrip() for line in design.lines[first:last + 1]]
    # Cells are compared as a set, since exchanged names change their order.
    return sorted(lines) if name == "COMPONENTS" else lines


def other_text(design, name):
    """A section that the reader does not keep, as text: BLOCKAGES, ROWS and such."""
    lines = [line.rstrip() for line in design.lines]
    if name == "HEADER":
        end = next(index for index, line in enumerate(lines) if line.startswith(("VIAS ", "NONDEFAULTRULES ", "COMPONENTS ")))
        return lines[:end]
    try:
        first = next(index for index, line in enumerate(lines) if line.startswith(f"{name} "))
    except StopIteration:
        return []
    last = lines.index(f"END {name}", first)
    return lines[first:last + 1]


def wiring(design, name):
    start, end = design.net_lines[name]
    text = " ".join(line.strip() for line in design.lines[start:end])
    head, _, rest = text.partition(" + ")
    return rest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the start layout")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--report", required=True)
    parser.add_argument("--renamed", help="pairs of exchanged instance names, one pair a line")
    arguments = parser.parse_args()

    start = Design(arguments.start)
    final = Design(arguments.final)
    faults = []

    # A register and the spare that took it over exchange names. The final
    # layout is read with the names given back, so that each cell is
    # compared with itself.
    exchange = {}
    if arguments.renamed:
        with open(arguments.renamed) as pairs:
            for line in pairs:
                words = line.split()
                if not words:
                    continue
                if len(words) != 2:
                    sys.exit(f"{arguments.renamed}: cannot read '{line.strip()}'")
                exchange[words[0]] = words[1]
                exchange[words[1]] = words[0]
    if exchange:
        final.exchange_names(exchange)

    for name in SECTIONS:
        if section_text(start, name) != section_text(final, name):
            before = set(section_text(start, name))
            after = set(section_text(final, name))
            example = sorted(after - before)[:1] or sorted(before - after)[:1]
            faults.append(f"{name} differ, {len(before ^ after)} lines, such as: {example[0].strip() if example else '?'}")
    for name in ("HEADER", "BLOCKAGES"):
        if other_text(start, name) != other_text(final, name):
            faults.append(f"{name.lower()} differ")

    # A net with the same pins in both layouts is held, and its wires must
    # be exactly as they were. A net whose pins changed was rerouted.
    held = rerouted = unchanged_wires = 0
    changed_wires = []
    removed = sorted(set(start.nets) - set(final.nets))
    added = sorted(set(final.nets) - set(start.nets))
    rerouted_names = []
    for name in start.nets:
        if name not in final.nets:
            continue
        if sorted(start.nets[name]) != sorted(final.nets[name]):
            rerouted += 1
            rerouted_names.append(name)
            continue
        held += 1
        if wiring(start, name) == wiring(final, name):
            unchanged_wires += 1
        else:
            changed_wires.append(name)
    for name in changed_wires:
        faults.append(f"held net {name} has other wires than at the start")

    lines = [f"start    {arguments.start}", f"final    {arguments.final}", "",
             f"cells                 {len(start.master)} at the start, {len(final.master)} after"
             f"{', the same places and masters' if section_text(start, 'COMPONENTS') == section_text(final, 'COMPONENTS') else ''}",
             f"held nets             {held}",
             f"held nets unchanged   {unchanged_wires}",
             f"nets rerouted         {rerouted + len(added)} ({rerouted} with other pins, {len(added)} new)",
             f"nets removed          {len(removed)}",
             f"names exchanged       {len(exchange) // 2}", ""]
    lines.append("rerouted nets:")
    lines += [f"  {name}" for name in sorted(rerouted_names) + [f"{name} (new)" for name in added]]
    lines.append("removed nets:")
    lines += [f"  {name}" for name in removed]
    lines.append("faults:" if faults else "faults: none")
    lines += [f"  {fault}" for fault in faults]
    with open(arguments.report, "w") as output:
        output.write("\n".join(lines) + "\n")

    for fault in faults[:20]:
        print(f"FAIL: {fault}")
    if faults:
        sys.exit(f"held wires: {len(faults)} faults, see {arguments.report}")
    print(f"held wires: {unchanged_wires} of {held} held nets unchanged, {rerouted + len(added)} nets rerouted, "
          f"{len(removed)} removed, cells and supply wires unchanged")


if __name__ == "__main__":
    main()
