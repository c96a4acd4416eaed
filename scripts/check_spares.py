#!/usr/bin/env python3
# Spare cells of release 2.1 against their plan, from the final DEF

import argparse
import math
import re
import statistics
import sys
import tomllib
from collections import Counter, defaultdict

CLUSTER_NAME = re.compile(r"spare_c(\d+)_([a-z0-9]+)_(\d+)$")
GROUP_TIE_NAME = re.compile(r"spare_([a-z_]+?)_tie(\d+)_([a-z0-9]+)_(\d+)$")
GROUP_NAME = re.compile(r"spare_([a-z_]+?)_([a-z0-9]+)_(\d+)$")
BUFFER_MASTER = re.compile(r"(BUF|INV|CKINV|CKBUF|HB)")
GATE_MASTER = re.compile(r"ICG")
SCAN_FLOP_MASTER = re.compile(r"SDFH")
SCAN_OUT_GATE = re.compile(r"scan_out_gate_(\d+)$")
SCAN_OUT_PORT = re.compile(r"scan_out\[(\d+)\]$")
DETAIL_LIMIT = 12


def read_lef(paths):
    masters = {}
    for path in paths:
        master = pin = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"class": None, "size": None, "pins": {}}
                    masters[words[1]] = master
                    master_name = words[1]
                    pin = None
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"direction": None, "use": "SIGNAL"}
                    master["pins"][words[1]] = pin
                    pin_name = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    pin["use"] = words[1]
                elif words[0] == "OBS":
                    pin = None
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin_name:
                        pin = None
                    elif words[1] == master_name:
                        master = pin = None
    if not masters:
        raise RuntimeError(f"no macros in {' '.join(paths)}")
    return masters


def def_statements(path, sections):
    # Only the head of a net, up to its first "+", is kept, which skips the
    # routing and keeps a 70 MB DEF to a few seconds.
    section = None
    declared = 0
    count = 0
    head = []
    complete = False
    units = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words and words[0] in sections and len(words) >= 2:
                    section = words[0]
                    declared = int(words[1])
                    count = 0
                continue
            if words[:2] == ["END", section]:
                if head:
                    raise RuntimeError(f"{path}:{number}: {section} ends inside a statement")
                if count != declared:
                    raise RuntimeError(f"{path}: {section} declares {declared} statements and holds {count}")
                section = None
                continue
            if not words:
                continue
            if words[0] == "-" and not head:
                complete = False
            elif not head:
                raise RuntimeError(f"{path}:{number}: cannot read {line.strip()[:60]}")
            if not complete:
                for word in words:
                    if word == "+" and section == "NETS":
                        complete = True
                        break
                    head.append(word)
            if words[-1] == ";":
                if head[-1] == ";":
                    head.pop()
                yield section, head
                count += 1
                head = []
    if section is not None:
        raise RuntimeError(f"{path} ends inside {section}")
    if units is None:
        raise RuntimeError(f"{path} gives no units")
    yield "UNITS", [units]


def read_def(path):
    design = {"units": None, "components": {}, "ports": {}, "nets": {}}
    for section, words in def_statements(path, ("COMPONENTS", "PINS", "NETS")):
        if section == "UNITS":
            design["units"] = words[0]
        elif section == "COMPONENTS":
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    if words[index + 1] != "(" or words[index + 4] != ")":
                        raise RuntimeError(f"cannot read the place of component {words[1]}")
                    place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            design["components"][words[1]] = (words[2], place)
        elif section == "PINS":
            net = words[words.index("NET") + 1] if "NET" in words else None
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INOUT"
            design["ports"][words[1]] = (net, direction)
        else:
            connections = []
            index = 2
            while index < len(words):
                if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
                    raise RuntimeError(f"cannot read the connections of net {words[1]}")
                connections.append((words[index + 1], words[index + 2]))
                index += 4
            design["nets"][words[1]] = connections
    return design


class Netlist:
    def __init__(self, design, masters):
        self.units = design["units"]
        self.components = design["components"]
        self.ports = design["ports"]
        self.masters = masters
        self.net_of = {}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                if inst == "*":
                    raise RuntimeError(f"net {net} has a wildcard connection")
                if inst == "PIN":
                    if pin not in self.ports:
                        raise RuntimeError(f"net {net} names port {pin}, which the DEF does not declare")
                    direction = self.ports[pin][1]
                    if direction == "INPUT":
                        self.drivers[net].append((inst, pin))
                    elif direction == "OUTPUT":
                        self.loads[net].append((inst, pin))
                    continue
                direction = self.pin(inst, pin)["direction"]
                self.net_of[(inst, pin)] = net
                if direction == "OUTPUT":
                    self.drivers[net].append((inst, pin))
                elif direction == "INPUT":
                    self.loads[net].append((inst, pin))

    def master(self, inst):
        if inst not in self.components:
            raise RuntimeError(f"the nets name component {inst}, which the DEF does not hold")
        name = self.components[inst][0]
        if name not in self.masters:
            raise RuntimeError(f"no LEF describes {name}, the master of {inst}")
        return name

    def pin(self, inst, pin):
        pins = self.masters[self.master(inst)]["pins"]
        if pin not in pins:
            raise RuntimeError(f"{self.master(inst)} has no pin {pin} ({inst})")
        return pins[pin]

    def signal_pins(self, inst, direction):
        pins = self.masters[self.master(inst)]["pins"]
        return [name for name, pin in pins.items()
                if pin["direction"] == direction and pin["use"] not in ("POWER", "GROUND")]

    def centre(self, inst):
        master, place = self.components[inst]
        if place is None:
            return None
        width, height = self.masters[master]["size"]
        if place[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (place[0] / self.units + width / 2, place[1] / self.units + height / 2)

    def is_buffer(self, inst):
        return inst != "PIN" and BUFFER_MASTER.match(self.master(inst)) and \
            len(self.signal_pins(inst, "INPUT")) == 1 and len(self.signal_pins(inst, "OUTPUT")) == 1

    def trace_back(self, net, through_gates):
        # Port at the root of a net, through buffers, inverters and, if
        # allowed, clock gates. Returns the port (or None), the cells on the
        # way and what stopped the walk.
        path = []
        while len(path) < 100:
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None, path, f"{net} has {len(drivers)} drivers"
            inst, pin = drivers[0]
            if inst == "PIN":
                return pin, path, None
            path.append(inst)
            if self.is_buffer(inst):
                source = self.signal_pins(inst, "INPUT")[0]
            elif GATE_MASTER.match(self.master(inst)) and through_gates:
                source = "CLK"
            else:
                return None, path, f"{inst} ({self.master(inst)})"
            net = self.net_of.get((inst, source))
            if net is None:
                return None, path, f"{inst} {source} is open"
        return None, path, "a loop"

    def scan_targets(self, net):
        # Scan inputs, scan-out gates and ports a net reaches through
        # buffers, and every other load on the way
        targets = []
        others = []
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in self.loads.get(net, []):
                if inst == "PIN":
                    (targets if SCAN_OUT_PORT.match(pin) else others).append((inst, pin))
                elif SCAN_FLOP_MASTER.match(self.master(inst)) and pin == "SI":
                    targets.append((inst, pin))
                elif SCAN_OUT_GATE.match(inst) and pin == "A":
                    targets.append((inst, pin))
                elif self.is_buffer(inst):
                    output = self.net_of.get((inst, self.signal_pins(inst, "OUTPUT")[0]))
                    if output is not None:
                        pending.append(output)
                else:
                    others.append((inst, pin))
        return targets, others


class Item:
    def __init__(self, name):
        self.name = name
        self.problems = []
        self.lines = []

    def fail(self, text):
        self.problems.append(text)

    def report(self, figure):
        print(f"{'FAIL' if self.problems else 'PASS'} {self.name}: {figure}"
              + (f", {len(self.problems)} problem(s)" if self.problems else ""))
        for problem in self.problems[:DETAIL_LIMIT]:
            print(f"  {problem}")
        if len(self.problems) > DETAIL_LIMIT:
            print(f"  and {len(self.problems) - DETAIL_LIMIT} more")
        for line in self.lines:
            print(f"  {line}")
        return not self.problems


def in_reach(bins, place, reach):
    x, y = place
    column, row = int(x // reach), int(y // reach)
    return any((cx - x) ** 2 + (cy - y) ** 2 <= reach * reach
               for dx in (-1, 0, 1) for dy in (-1, 0, 1)
               for cx, cy in bins.get((column + dx, row + dy), []))


def stem(master):
    return master.split("_")[0].lower()


def short(master):
    return master.split("_")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", default="build/flow/final.def")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--targets", default="scripts/spare_targets.toml")
    parser.add_argument("--listing", help="file for every spare cell's place and distance")
    parser.add_argument("--used", help="spares that a metal-only change used, one a line, the name first")
    arguments = parser.parse_args()

    try:
        with open(arguments.targets, "rb") as source:
            targets = tomllib.load(source)
        clusters = targets["clusters"]
        groups = targets["groups"]
        ties = targets["ties"]
        limits = targets["limits"]
        scan_enable = targets["scan"]["enable"]
        masters = read_lef(arguments.lef)
        netlist = Netlist(read_def(arguments.def_path), masters)
        used = set()
        if arguments.used:
            with open(arguments.used) as source:
                used = {line.split()[0] for line in source if line.split() and not line.startswith("#")}
            if not used:
                raise RuntimeError(f"{arguments.used} lists no spare")
    except (OSError, RuntimeError, KeyError, ValueError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL cannot read the inputs: {error}")
        return 1
    components = netlist.components
    results = []

    # Planned cells
    planned = {}
    for index in range(clusters["count"]):
        planned[f"c{index:02d}"] = Counter(clusters["cells"]) + Counter(clusters["ties"])
    for group, setting in groups.items():
        planned[group] = Counter(setting["cells"]) + Counter(setting["ties"])
    kind_master = {}
    for counts in planned.values():
        for master in counts:
            kind_master[stem(master)] = master
    tie_masters = {ties["low"]: "low", ties["high"]: "high"}
    clock_of = {group: setting["clock"] for group, setting in groups.items()}

    # Spares by owner
    item = Item("kinds")
    owner_of = {}
    found = defaultdict(Counter)
    for inst in sorted(components):
        if not inst.startswith("spare_"):
            continue
        master = components[inst][0]
        named = CLUSTER_NAME.match(inst)
        if named:
            owner, kind = f"c{int(named.group(1)):02d}", named.group(2)
        else:
            named = GROUP_TIE_NAME.match(inst) or GROUP_NAME.match(inst)
            if not named:
                item.fail(f"{inst} ({master}) is no spare of the plan")
                continue
            owner, kind = named.group(1), named.groups()[-2]
        if owner not in planned:
            item.fail(f"{inst} ({master}) belongs to no planned cluster or group")
            continue
        if kind not in kind_master or kind_master[kind] not in planned[owner]:
            item.fail(f"{inst} ({master}): no {kind} is planned in {owner}")
            continue
        if master != kind_master[kind]:
            item.fail(f"{inst} is {master}, planned {kind_master[kind]}")
        owner_of[inst] = owner
        found[owner][kind_master[kind]] += 1
    for owner, counts in planned.items():
        if not found[owner]:
            item.fail(f"{'cluster' if owner not in groups else 'group'} {owner} is missing")
            continue
        for master in sorted(set(counts) | set(found[owner])):
            if found[owner][master] != counts[master]:
                item.fail(f"{owner} has {found[owner][master]} {master}, planned {counts[master]}")
    totals = Counter()
    for counts in found.values():
        totals.update(counts)
    planned_total = sum(sum(counts.values()) for counts in planned.values())
    cluster_count = sum(1 for owner in found if owner not in groups and found[owner])
    group_count = sum(1 for owner in found if owner in groups and found[owner])
    results.append(item.report(
        f"{sum(totals.values())} spare cells (planned {planned_total}) in {cluster_count} clusters "
        f"(planned {clusters['count']}) and {group_count} groups (planned {len(groups)}): "
        + ", ".join(f"{short(master)} {count}" for master, count in sorted(totals.items()))))

    # Compactness
    # The centre is the median place of the cells, which a single cell
    # moved far away does not drag along.
    item = Item("clusters")
    members = defaultdict(list)
    for inst, owner in owner_of.items():
        place = netlist.centre(inst)
        if place is None:
            item.fail(f"{inst} is not placed")
            continue
        members[owner].append((inst, place))
    centres = {}
    worst = {"cluster": (0.0, None, None), "group": (0.0, None, None)}
    listing = []
    for owner, cells in sorted(members.items()):
        x = statistics.median(place[0] for _, place in cells)
        y = statistics.median(place[1] for _, place in cells)
        centres[owner] = (x, y)
        family = "group" if owner in groups else "cluster"
        limit = limits["group_radius" if family == "group" else "cluster_radius"]
        listing.append(f"{owner} centre ({x:.2f}, {y:.2f})")
        for inst, place in sorted(cells):
            distance = math.hypot(place[0] - x, place[1] - y)
            listing.append(f"  {inst:32s} {components[inst][0]:24s} ({place[0]:7.2f}, {place[1]:7.2f}) {distance:5.2f} um")
            if distance > worst[family][0]:
                worst[family] = (distance, inst, owner)
            if distance > limit:
                item.fail(f"{inst} is {distance:.2f} um from the centre of {owner} at ({x:.1f}, {y:.1f}), "
                          f"limit {limit} um")
    if arguments.listing:
        try:
            with open(arguments.listing, "w") as output:
                output.write("\n".join(listing) + "\n")
        except OSError as error:
            item.fail(f"cannot write {arguments.listing}: {error}")
    figure = []
    for family, limit in (("cluster", limits["cluster_radius"]), ("group", limits["group_radius"])):
        distance, inst, owner = worst[family]
        figure.append(f"{family} cells within {distance:.2f} um of their centre (limit {limit} um"
                      + (f", farthest {inst})" if inst else ")"))
    results.append(item.report(", ".join(figure)))

    # Tie nets
    # A tie net has one driver, a tie cell of the same cluster or group,
    # and loads only spare inputs.
    item = Item("ties")
    tie_nets = {}

    def tie_problem(net, level, owner):
        if net not in tie_nets:
            problem = None
            drivers = netlist.drivers.get(net, [])
            wrong = [inst for inst, pin in netlist.loads.get(net, [])
                     if inst not in owner_of or (SCAN_FLOP_MASTER.match(components[inst][0]) and pin != "D")]
            if len(drivers) != 1 or drivers[0][0] == "PIN":
                problem = f"driven by {' '.join(' '.join(driver) for driver in drivers) or 'nothing'}"
            elif drivers[0][0] not in owner_of or components[drivers[0][0]][0] not in tie_masters:
                problem = f"driven by {drivers[0][0]} {drivers[0][1]}"
            elif wrong:
                problem = f"loading {wrong[0]}" + (f" and {len(wrong) - 1} more" if len(wrong) > 1 else "")
            tie_nets[net] = (problem, drivers[0][0] if len(drivers) == 1 else None)
        problem, tie = tie_nets[net]
        if problem:
            return f"{problem}, not a tie net"
        if tie_masters[components[tie][0]] != level:
            return f"held {tie_masters[components[tie][0]]}, planned {level}"
        if owner_of[tie] != owner:
            return f"tied by {tie} of {owner_of[tie]}"
        return None

    gates = inputs = open_outputs = 0
    levels = Counter()
    reported = set()
    for inst, owner in sorted(owner_of.items()):
        master = components[inst][0]
        if master in tie_masters:
            output = netlist.net_of.get((inst, netlist.signal_pins(inst, "OUTPUT")[0]))
            if output is not None:
                problem = tie_problem(output, tie_masters[master], owner)
                if problem:
                    item.fail(f"{inst} drives {output}, {problem}")
            continue
        if SCAN_FLOP_MASTER.match(master) or inst in used:
            continue
        gates += 1
        level = "high" if master in ties["held_high"] else "low"
        for pin in netlist.signal_pins(inst, "INPUT"):
            net = netlist.net_of.get((inst, pin))
            inputs += 1
            if net is None:
                item.fail(f"{inst} {pin} is open")
                continue
            problem = tie_problem(net, level, owner)
            if problem and net not in reported:
                item.fail(f"{inst} {pin} is on {net}, {problem}")
                reported.add(net)
            elif not problem:
                levels[level] += 1
        for pin in netlist.signal_pins(inst, "OUTPUT"):
            net = netlist.net_of.get((inst, pin))
            if net is None or not netlist.loads.get(net):
                open_outputs += 1
            else:
                load = netlist.loads[net][0]
                item.fail(f"{inst} {pin} drives {net}, which loads {' '.join(load)}"
                          + (f" and {len(netlist.loads[net]) - 1} more" if len(netlist.loads[net]) > 1 else ""))
    used_nets = sum(1 for problem, _ in tie_nets.values() if problem is None)
    results.append(item.report(
        f"{inputs} inputs of {gates} spare gates, {levels['high']} held high and {levels['low']} low "
        f"on {used_nets} tie nets, {open_outputs} outputs open"))

    # Spare flops
    item = Item("spare flops")
    flop_clock = {}
    depths = []
    stitched = 0
    used_flops = 0
    for inst, owner in sorted(owner_of.items()):
        master = components[inst][0]
        if not SCAN_FLOP_MASTER.match(master):
            continue
        in_use = inst in used
        net = netlist.net_of.get((inst, "D"))
        problem = tie_problem(net, "low", owner) if net else None
        if net is None:
            item.fail(f"{inst} D is open")
        elif problem and not in_use:
            item.fail(f"{inst} D is on {net}, {problem}")

        # Clock
        # A used flop has moved onto its register's gated leaf, so its clock
        # is traced through the clock gate.
        wanted = clock_of.get(owner, clusters["clock"])
        net = netlist.net_of.get((inst, "CLK"))
        port, path, stop = netlist.trace_back(net, in_use) if net else (None, [], "CLK is open")
        if port and not in_use:
            flop_clock[inst] = port
            depths.append(len(path))
        used_flops += in_use
        if port != wanted:
            item.fail(f"{inst} CLK reaches {port or stop}, {len(path)} cell(s) back, not the {'' if in_use else 'ungated '}{wanted} tree")
        net = netlist.net_of.get((inst, "SE"))
        port, path, stop = netlist.trace_back(net, False) if net else (None, [], "SE is open")
        if port != scan_enable:
            item.fail(f"{inst} SE reaches {port or stop}, not {scan_enable}")

        # Scan output
        net = netlist.net_of.get((inst, "QN"))
        if net is None:
            item.fail(f"{inst} QN is open, not on a scan chain")
            continue
        reached, others = netlist.scan_targets(net)
        for load in others if not in_use else []:
            item.fail(f"{inst} QN loads {' '.join(load)}"
                      + (f" ({components[load[0]][0]})" if load[0] != "PIN" else "") + ", which is no scan input")
        if len(reached) != 1:
            item.fail(f"{inst} QN reaches {len(reached)} scan inputs or scan-out gates")
        elif reached[0][0] == "PIN":
            item.fail(f"{inst} QN drives port {reached[0][1]} without its scan-out gate")
        elif not others:
            stitched += 1
    counts = Counter(flop_clock.values())
    results.append(item.report(
        f"{sum(1 for inst in owner_of if SCAN_FLOP_MASTER.match(components[inst][0]))} spare flops, "
        + ", ".join(f"{count} on the ungated {clock} tree" for clock, count in sorted(counts.items()))
        + (f" through {min(depths)} to {max(depths)} buffers" if depths else "")
        + (f", {used_flops} used on a gated leaf" if used_flops else "")
        + f", {stitched} with QN on the next scan input or a scan-out gate only"))

    # Used spares
    # Each spare on the list must really serve the change: a gate with an
    # input off the tie nets and a loaded output, a flop with D off the tie
    # nets and QN loading more than its scan chain.
    item = Item("used spares")

    def on_tie(net):
        drivers = netlist.drivers.get(net, [])
        return len(drivers) == 1 and drivers[0][0] in owner_of and components[drivers[0][0]][0] in tie_masters

    for inst in sorted(used):
        if inst not in owner_of:
            item.fail(f"{inst} is listed as used, but it is no spare of the plan")
            continue
        master = components[inst][0]
        if master in tie_masters:
            item.fail(f"{inst} is listed as used, but it is a tie cell")
        elif SCAN_FLOP_MASTER.match(master):
            net = netlist.net_of.get((inst, "D"))
            if net is None or on_tie(net):
                item.fail(f"{inst} is listed as used, but its D is {'open' if net is None else f'still on tie net {net}'}")
            output = netlist.net_of.get((inst, "QN"))
            if output is None or not netlist.scan_targets(output)[1]:
                item.fail(f"{inst} is listed as used, but its QN loads nothing beside its scan chain")
        else:
            nets = [netlist.net_of.get((inst, pin)) for pin in netlist.signal_pins(inst, "INPUT")]
            if all(net is None or on_tie(net) for net in nets):
                item.fail(f"{inst} is listed as used, but every input is open or still on a tie net")
            for pin in netlist.signal_pins(inst, "OUTPUT"):
                net = netlist.net_of.get((inst, pin))
                if net is None or not netlist.loads.get(net):
                    item.fail(f"{inst} is listed as used, but its output {pin} drives nothing")
    kinds = Counter(short(components[inst][0]) for inst in used if inst in components)
    if used:
        results.append(item.report(
            f"{len(used)} spares listed as used: " + ", ".join(f"{master} {count}" for master, count in sorted(kinds.items()))))

    # Scan chains
    item = Item("scan chains")
    chain_of = {}
    clock_cache = {}
    chains = []
    scan_inputs = sorted((int(re.match(r"scan_in\[(\d+)\]$", port).group(1)), port)
                         for port in netlist.ports if re.match(r"scan_in\[\d+\]$", port))
    if not scan_inputs:
        item.fail("the DEF has no scan_in ports")
    for index, port in scan_inputs:
        net = netlist.ports[port][0]
        flops = []
        end = None
        while net is not None:
            reached, _ = netlist.scan_targets(net)
            if len(reached) != 1:
                end = f"{net} reaches {len(reached)} scan inputs" + (
                    f" ({', '.join(' '.join(target) for target in reached[:3])})" if reached else "")
                break
            inst, pin = reached[0]
            if inst == "PIN":
                end = f"{net} reaches port {pin} without a scan-out gate"
                break
            gate = SCAN_OUT_GATE.match(inst)
            if gate:
                output = netlist.net_of.get((inst, "Y"))
                ports = netlist.scan_targets(output)[0] if output else []
                if [target[1] for target in ports] != [f"scan_out[{index}]"]:
                    end = f"{inst} reaches {' '.join(target[1] for target in ports) or 'no port'}"
                else:
                    end = "done"
                break
            if inst in chain_of:
                end = f"{inst} is on chain {chain_of[inst]} already"
                break
            chain_of[inst] = index
            flops.append(inst)
            net = netlist.net_of.get((inst, "QN"))
            if net is None:
                end = f"{inst} QN is open"
        if end != "done":
            item.fail(f"chain {index} from {port} is broken after {len(flops)} flops: {end}")
        clocks = Counter()
        for inst in flops:
            net = netlist.net_of.get((inst, "CLK"))
            if net not in clock_cache:
                clock_cache[net] = netlist.trace_back(net, True) if net else (None, [], "CLK is open")
            source, _, stop = clock_cache[net]
            clocks[source or "none"] += 1
            if source is None:
                item.fail(f"chain {index}: {inst} CLK reaches no port, stopped at {stop}")
        if len(clocks) > 1:
            item.fail(f"chain {index} mixes clocks: "
                      + ", ".join(f"{count} flops on {clock}" for clock, count in sorted(clocks.items())))
        spares = sum(1 for inst in flops if inst in owner_of)
        chains.append((index, "+".join(sorted(clocks)) or "-", len(flops), spares))
    scan_flops = [inst for inst, (master, _) in components.items() if SCAN_FLOP_MASTER.match(master)]
    unchained = [inst for inst in scan_flops if inst not in chain_of]
    for inst in sorted(unchained)[:DETAIL_LIMIT]:
        item.fail(f"{inst} is on no chain")
    if len(unchained) > DETAIL_LIMIT:
        item.fail(f"{len(unchained) - DETAIL_LIMIT} more scan flops are on no chain")
    for index, clock, length, spares in chains:
        item.lines.append(f"chain {index:2d}  {clock:5s} {length:5d} flops, {spares:3d} spare")
    results.append(item.report(
        f"{len(chains)} chains hold {len(chain_of)} of {len(scan_flops)} scan flops, "
        f"{sum(spares for *_, spares in chains)} of them spare, lengths {min(chain[2] for chain in chains) if chains else 0} "
        f"to {max(chain[2] for chain in chains) if chains else 0}"))

    # Coverage
    item = Item("coverage")
    cluster_centres = [(owner, place) for owner, place in centres.items() if owner not in groups]
    cells = []
    for inst, (master, place) in components.items():
        if inst in owner_of or inst.startswith("spare_") or netlist.masters.get(master, {}).get("class") != "CORE":
            continue
        centre = netlist.centre(inst)
        if centre is not None:
            cells.append((inst, centre))
    worst = (-1.0, None, None, None)
    if not cluster_centres:
        item.fail("no clusters found")
    else:
        for inst, (x, y) in cells:
            best = min(((x - cx) ** 2 + (y - cy) ** 2, owner) for owner, (cx, cy) in cluster_centres)
            if best[0] > worst[0]:
                worst = (best[0], inst, (x, y), best[1])
        distance = math.sqrt(worst[0])
        if distance > limits["coverage"]:
            item.fail(f"{worst[1]} at ({worst[2][0]:.1f}, {worst[2][1]:.1f}) is {distance:.2f} um from the "
                      f"nearest cluster, {worst[3]}")
    results.append(item.report(
        f"{len(cells)} standard cells, the farthest {math.sqrt(max(worst[0], 0.0)):.2f} um from a cluster centre "
        f"(limit {limits['coverage']} um)"
        + (f": {worst[1]} at ({worst[2][0]:.1f}, {worst[2][1]:.1f}) um, nearest {worst[3]}" if worst[1] else "")))

    # Reach
    # A spare is in reach of a unit when one of the unit's cells lies
    # within the reach distance. The cells are binned on a grid of that
    # size, so only the 3 x 3 bins around a spare are searched.
    item = Item("reach")
    reach = limits["reach"]
    bins = defaultdict(lambda: defaultdict(list))
    for inst, (x, y) in cells:
        if inst.startswith("u_"):
            bins[inst.split(".")[0]][(int(x // reach), int(y // reach))].append((x, y))
    cluster_kinds = [stem(master) for master in clusters["cells"]]
    columns = [kind for kind in cluster_kinds if not SCAN_FLOP_MASTER.match(kind_master[kind])]
    flop_columns = sorted(set(flop_clock.values()) | {clusters["clock"]} | set(clock_of.values()))
    table = defaultdict(Counter)
    for inst, owner in owner_of.items():
        master = components[inst][0]
        if master in tie_masters or inst in used:
            continue
        place = netlist.centre(inst)
        if place is None:
            continue
        column = f"sdfh {flop_clock.get(inst, 'none')}" if SCAN_FLOP_MASTER.match(master) else stem(master)
        for unit, unit_bins in bins.items():
            if in_reach(unit_bins, place, reach):
                table[unit][column] += 1
                if SCAN_FLOP_MASTER.match(master):
                    table[unit]["sdfh"] += 1
    header = ["unit".ljust(14)] + [kind.rjust(9) for kind in columns] + [f"sdfh {clock}".rjust(9) for clock in flop_columns]
    item.lines.append(" ".join(header))
    for unit in sorted(bins):
        row = [unit.ljust(14)] + [str(table[unit][kind]).rjust(9) for kind in columns] + \
            [str(table[unit][f"sdfh {clock}"]).rjust(9) for clock in flop_columns]
        item.lines.append(" ".join(row))
        for kind in cluster_kinds:
            count = table[unit]["sdfh" if SCAN_FLOP_MASTER.match(kind_master[kind]) else kind]
            if count < 1:
                item.fail(f"{unit} has no {kind} within {reach} um")
    flop_figures = []
    for group, setting in groups.items():
        wanted = sum(count for master, count in setting["cells"].items() if SCAN_FLOP_MASTER.match(master))
        count = table[setting["unit"]][f"sdfh {setting['clock']}"]
        flop_figures.append(f"{setting['unit']} {count} on {setting['clock']} (at least {wanted})")
        if setting["unit"] not in bins:
            item.fail(f"unit {setting['unit']} of group {group} has no cells")
        elif count < wanted:
            item.fail(f"{setting['unit']} has {count} {setting['clock']} spare flops within {reach} um, "
                      f"at least {wanted} wanted")
    results.append(item.report(
        f"{len(bins)} units, {'free ' if used else ''}spares within {reach} um, spare flops in reach: " + ", ".join(flop_figures)))

    return 0 if all(results) else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (RuntimeError, KeyError) as error:
        print(f"FAIL the check stopped: {error!r}")
        sys.exit(1)
