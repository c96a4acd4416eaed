#!/usr/bin/env python3
# Three faulty copies of release 2.1's final DEF for the spare check

import os
import re
import sys

MOVED_INPUT = ("spare_c20_nand2xp5_6", "A")
LOOSE_FLOP = "spare_c10_sdfhx1_14"
MISSING_CLUSTER = "c17"


def statements(lines):
    # (section, name, first line, line after the last) of every statement
    section = None
    start = None
    for number, line in enumerate(lines):
        words = line.split()
        if section is None:
            if words and words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            continue
        if words[:2] == ["END", section]:
            section = None
            continue
        if start is None and words and words[0] == "-":
            start = number
            name = words[1]
        if start is not None and words and words[-1] == ";":
            yield section, name, start, number + 1
            start = None


def connections(lines, start, end):
    words = []
    for line in lines[start:end]:
        for word in line.split():
            if word in ("+", ";"):
                return list(zip(words[3::4], words[4::4]))
            words.append(word)
    return list(zip(words[3::4], words[4::4]))


def write(lines, path, dropped_components, dropped_nets, changed_nets, places):
    # Changed nets are written without their routing, which the check does
    # not read.
    with open(path, "w") as output:
        skip_until = 0
        for number, line in enumerate(lines):
            if number < skip_until:
                continue
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                line = f"COMPONENTS {int(words[1]) - len(dropped_components)} ;\n"
            elif words[:1] == ["NETS"]:
                line = f"NETS {int(words[1]) - len(dropped_nets)} ;\n"
            elif number in places:
                section, name, end = places[number]
                if (section == "COMPONENTS" and name in dropped_components) or (section == "NETS" and name in dropped_nets):
                    skip_until = end
                    continue
                if section == "NETS" and name in changed_nets:
                    pins = " ".join(f"( {inst} {pin} )" for inst, pin in changed_nets[name])
                    output.write(f"    - {name} {pins} + USE SIGNAL ;\n")
                    skip_until = end
                    continue
            output.write(line)


def main():
    if len(sys.argv) != 3:
        print("usage: spare_faults.py DEF FOLDER")
        return 2
    with open(sys.argv[1]) as source:
        lines = source.readlines()
    places = {}
    masters = {}
    nets = {}
    net_of = {}
    for section, name, start, end in statements(lines):
        places[start] = (section, name, end)
        if section == "COMPONENTS":
            masters[name] = lines[start].split()[2]
        else:
            nets[name] = connections(lines, start, end)
            for pin in nets[name]:
                net_of[pin] = name
    for inst in (MOVED_INPUT[0], LOOSE_FLOP, f"spare_{MISSING_CLUSTER}_sdfhx1_14"):
        if inst not in masters:
            print(f"{sys.argv[1]} has no {inst}")
            return 1

    # Spare input on a functional net, the first functional flop's output
    functional = sorted(inst for inst, master in masters.items()
                        if inst.startswith("u_") and master.startswith("SDFH") and (inst, "QN") in net_of)
    if not functional:
        print(f"{sys.argv[1]} has no functional flops")
        return 1
    tie_net = net_of[MOVED_INPUT]
    target = net_of[(functional[0], "QN")]
    changed = {
        tie_net: [pin for pin in nets[tie_net] if pin != MOVED_INPUT],
        target: nets[target] + [MOVED_INPUT],
    }
    write(lines, os.path.join(sys.argv[2], "tie_moved.def"), set(), set(), changed, places)

    # Spare QN on another flop's D
    victim = next(((inst, "D") for inst in functional[1:] if (inst, "D") in net_of), None)
    if victim is None:
        print(f"{sys.argv[1]} has no second functional flop with a D net")
        return 1
    scan_net = net_of[(LOOSE_FLOP, "QN")]
    data_net = net_of[victim]
    changed = {
        scan_net: nets[scan_net] + [victim],
        data_net: [pin for pin in nets[data_net] if pin != victim],
    }
    write(lines, os.path.join(sys.argv[2], "qn_to_d.def"), set(), set(), changed, places)

    # Missing cluster
    # The cluster's flop is taken out of its chain and the chain closed
    # over the gap, as if the cluster had never been built.
    prefix = re.compile(r"spare_%s_" % MISSING_CLUSTER)
    gone = {inst for inst in masters if prefix.match(inst)}
    flop = f"spare_{MISSING_CLUSTER}_sdfhx1_14"
    scan_in, scan_out = net_of[(flop, "SI")], net_of[(flop, "QN")]
    dropped_nets = {f"spare_{MISSING_CLUSTER}_low", f"spare_{MISSING_CLUSTER}_high", scan_out}
    changed = {}
    for net, pins in nets.items():
        if net in dropped_nets:
            continue
        kept = [pin for pin in pins if pin[0] not in gone]
        if net == scan_in:
            kept += [pin for pin in nets[scan_out] if pin[0] not in gone]
        if kept != pins:
            changed[net] = kept
    write(lines, os.path.join(sys.argv[2], "missing_cluster.def"), gone, dropped_nets, changed, places)
    print(f"tie_moved.def, qn_to_d.def and missing_cluster.def in {sys.argv[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
