#!/usr/bin/env python3
"""Mapping of a functional patch onto the free spare cells of a routed layout."""

import argparse
import fnmatch
import heapq
import os
import re
import sys

from spare_def import Design, Library, cell_lefs

# Functions that the spares provide. A register of the patch takes a scan
# flop, whose scan pins stay in their chain.
SPARE_KINDS = {
    "INV": "INV", "BUF": "BUF", "NAND2": "NAND2", "NOR2": "NOR2", "AOI22": "AOI22",
    "OAI22": "OAI22", "XOR2": "XOR2", "AO22": "AO22", "DFFHQN": "SDFH", "SDFH": "SDFH",
}
REGISTER_PINS = {"D", "QN"}
# Inputs of a freed cell go to a tie net of this level, as in the spare step.
HIGH_KINDS = {"NAND2", "AOI22", "OAI22"}
TIE_NET = re.compile(r"^spare_(c\d+|[a-z]+_tie\d+)_(low|high)$")
CLOCK_BUFFERS = re.compile(r"^(BUF|CKINV|INV)")


def function(master):
    name = re.sub(r"_ASAP7_75t_(L|R|SL)$", "", master)
    return re.sub(r"x(p?\d+)(p\d+)?f?$", "", name)


def kind(master):
    return SPARE_KINDS.get(function(master))


# Tcl lists
# The patch is a Tcl file of 'set NAME {...}' lists. Braced words are taken
# as they stand, backslashes included, as Tcl does.
def tcl_words(text):
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            depth = 0
            start = index + 1
            while True:
                character = text[index]
                if character == "\\":
                    index += 2
                    continue
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            words.append(text[start:index])
            index += 1
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 1 if text[index] != "\\" else 2
            words.append(text[start:index])
    return words


def read_patch(path):
    lists = {}
    with open(path) as source:
        text = "\n".join(line for line in source.read().splitlines() if not line.lstrip().startswith("#"))
    for match in re.finditer(r"^set\s+(\w+)\s+", text, re.M):
        body = text[match.end():]
        lists[match.group(1)] = [tcl_words(item) for item in tcl_words(tcl_words(body)[0])]
    for name in ("eco_registers", "eco_cells", "eco_nets", "eco_connections"):
        if name not in lists:
            sys.exit(f"FAIL: {path} has no list {name}")
    for name in ("eco_ports", "eco_loads", "eco_freed"):
        lists.setdefault(name, [])
    return lists


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])



def heap_entries(names, place, free, mapping):
    """Every pair of a cell and a free spare of its function within reach."""
    entries = []
    for name in names:
        for spare in mapping.candidates(name, free):
            gap = distance(place[name], mapping.design.center(spare))
            if gap <= mapping.reach:
                entries.append((gap, name, spare))
    return entries

class Mapping:
    def __init__(self, design, patch, reach, pin_registers, survey, scan_buffer_count, registers_at_leaves=False,
                 register_spares=None, aim_at_new_nets=False):
        self.design = design
        self.library = design.library
        self.patch = patch
        self.reach = reach * design.units
        self.units = design.units
        self.master = {}
        self.registers = {}
        for name, master, gate in patch["eco_registers"]:
            self.master[name] = master
            self.registers[name] = gate
        for name, master in patch["eco_cells"]:
            self.master[name] = master
        self.pin_registers = pin_registers
        self.survey = survey
        self.scan_buffer_count = scan_buffer_count
        self.registers_at_leaves = registers_at_leaves
        self.register_spares = register_spares
        self.aim_at_new_nets = aim_at_new_nets
        self.groups = None
        self.findings = []
        self.spare = {}
        self.place = {}
        self.free = {}
        self.clocks = []
        self.ties = []
        self.scan_buffers = []

    def fail(self, text):
        self.findings.append(text)

    # Where each cell belongs
    # A new cell sits at the mean of the nets it joins, each net at the mean
    # of its other members. Existing cells count at their places, an
    # existing net at its driver, and new cells at their current estimate,
    # repeated until the estimates settle.
    def nets(self):
        members = {}
        for cell, pin, reference, *rest in self.patch["eco_connections"]:
            if reference == "new":
                members.setdefault(("new", rest[0]), []).append(("patch", cell))
            else:
                driver, driver_pin = rest
                if driver not in self.design.location:
                    self.fail(f"{cell}/{pin} reads {driver}/{driver_pin}, which the layout lacks")
                    continue
                if self.aim_at_new_nets:
                    continue
                key = ("existing", self.design.net_of.get((driver, driver_pin), driver))
                members.setdefault(key, [("layout", driver)]).append(("patch", cell))
        for cell, pin, reference, net in self.patch["eco_loads"]:
            if cell not in self.design.location:
                self.fail(f"load {cell}/{pin} is missing from the layout")
                continue
            members.setdefault(("new", net), []).append(("layout", cell))
        for port, net in self.patch["eco_ports"]:
            port_net = self.design.port_net.get(port)
            driver = self.design.driver(port_net) if port_net else None
            if driver is None:
                self.fail(f"port {port} has no driver in the layout")
                continue
            members.setdefault(("new", net), []).append(("layout", driver[0]))
        return [group for group in members.values() if 1 < len(group) <= 40]

    def settle(self, fixed):
        if self.groups is None:
            self.groups = self.nets()
        groups = self.groups
        anchors = [self.design.center(name) for group in groups for side, name in group if side == "layout"]
        anchors += list(fixed.values())
        if not anchors:
            sys.exit("FAIL: no new cell of the patch joins a cell of the layout")
        start = (sum(x for x, y in anchors) / len(anchors), sum(y for x, y in anchors) / len(anchors))
        place = {name: fixed.get(name, start) for name in self.master}
        neighbors = {name: [] for name in self.master}
        for group in groups:
            for side, name in group:
                if side == "patch":
                    neighbors[name].append([member for member in group if member != (side, name)])
        for _ in range(40):
            for name in self.master:
                if name in fixed or not neighbors[name]:
                    continue
                sum_x = sum_y = 0.0
                for others in neighbors[name]:
                    spots = [self.design.center(other) if side == "layout" else place[other] for side, other in others]
                    sum_x += sum(x for x, y in spots) / len(spots)
                    sum_y += sum(y for x, y in spots) / len(spots)
                place[name] = (sum_x / len(neighbors[name]), sum_y / len(neighbors[name]))
        return place

    # Free spares
    # A spare is free while every input is on a spare tie net and its output
    # drives nothing, a flop's output nothing but its scan chain.
    def free_spares(self):
        free = {}
        for name, master in self.design.master.items():
            spare_kind = kind(master)
            if spare_kind is None or master not in self.library.pins:
                continue
            inputs = ["D"] if spare_kind == "SDFH" else self.library.inputs(master)
            if not all(TIE_NET.match(self.design.net_of.get((name, pin), "")) for pin in inputs):
                continue
            output = "QN" if spare_kind == "SDFH" else "Y"
            net = self.design.net_of.get((name, output), "")
            if spare_kind == "SDFH":
                if not self.design.scan_only(net):
                    continue
            elif self.design.loads(net):
                continue
            free.setdefault(spare_kind, []).append(name)
        return free

    def check_functions(self):
        pins = {}
        for cell, pin, *rest in self.patch["eco_connections"]:
            pins.setdefault(cell, set()).add(pin)
        for name, master in sorted(self.master.items()):
            spare_kind = kind(master)
            if spare_kind is None:
                self.fail(f"{name} ({master}) has a function that no spare kind has")
                continue
            if name in self.registers and spare_kind != "SDFH":
                self.fail(f"register {name} ({master}) is not a flop")
            wanted = REGISTER_PINS if spare_kind == "SDFH" else set(self.library.pins.get(master, {}))
            extra = pins.get(name, set()) - wanted
            if extra:
                self.fail(f"{name} connects pins {' '.join(sorted(extra))}, which its spare kind lacks")

    # A register takes only a spare flop of its own clock domain, so that
    # its scan chain stays within one clock.
    def candidates(self, name, free):
        spares = free.get(kind(self.master[name]), [])
        if name not in self.registers:
            return spares
        gate = self.registers[name]
        root = self.design.clock_root(self.design.net_of.get((gate, "CLK"), ""))
        spares = [spare for spare in spares if self.design.clock_root(self.design.net_of.get((spare, "CLK"), "")) == root]
        if self.register_spares:
            spares = [spare for spare in spares if fnmatch.fnmatchcase(spare, self.register_spares)]
        return spares

    def assign(self, names, place, free, used):
        heap = []
        names = [name for name in names if kind(self.master[name])]
        for name in names:
            for spare in self.candidates(name, free):
                gap = distance(place[name], self.design.center(spare))
                if gap <= self.reach:
                    heap.append((gap, name, spare))
        heapq.heapify(heap)
        while heap:
            gap, name, spare = heapq.heappop(heap)
            if name in self.spare or spare in used:
                continue
            self.spare[name] = (spare, gap / self.units)
            used.add(spare)

        # Nearest first can leave a cell without a spare that another cell
        # took although it had others in reach. An augmenting path then
        # hands such spares on, so that every cell is mapped whenever any
        # assignment within reach exists.
        reachable = {}
        for gap, name, spare in heap_entries(names, place, free, self):
            reachable.setdefault(name, []).append((gap, spare))
        owner = {self.spare[name][0]: name for name in names if name in self.spare}

        def augment(name, seen):
            for gap, spare in sorted(reachable.get(name, [])):
                if spare in seen or (spare in used and spare not in owner):
                    continue
                seen.add(spare)
                if spare not in owner or augment(owner[spare], seen):
                    owner[spare] = name
                    self.spare[name] = (spare, gap / self.units)
                    used.add(spare)
                    return True
            return False

        for name in sorted(names):
            if name not in self.spare:
                augment(name, set())
        for name in sorted(names):
            if name in self.spare:
                continue
            spare_kind = kind(self.master[name])
            left = [spare for spare in self.candidates(name, free) if spare not in used]
            x, y = place[name]
            where = f"{name} (aimed at {x / self.units:.1f}, {y / self.units:.1f})"
            if left:
                nearest = min(left, key=lambda spare: distance(place[name], self.design.center(spare)))
                gap = distance(place[name], self.design.center(nearest)) / self.units
                self.fail(f"no free {spare_kind} spare within {self.reach / self.units:.0f} um of {where}; "
                          f"the nearest, {nearest}, is {gap:.1f} um away")
            else:
                self.fail(f"no free {spare_kind} spare is left for {where}")

    def scan_predecessor(self, flop):
        net = self.design.net_of.get((flop, "SI"))
        for _ in range(16):
            driver = self.design.driver(net) if net else None
            if driver is None:
                return None
            master = self.design.master[driver[0]]
            if master.startswith("SDFH"):
                return driver[0]
            if not master.startswith(("BUF", "HB", "INV")):
                return None
            net = self.design.net_of.get((driver[0], "A"))
        return None

    # Clock leaves
    # The leaves of a gate are the nets below its output, through the tree's
    # buffers, that clock registers. A mapped flop takes the leaf whose
    # driver is nearest to it.
    def leaves(self, gate):
        design = self.design
        if gate not in design.master:
            self.fail(f"clock gate {gate} is missing from the layout")
            return []
        found = []
        pending = [design.net_of.get((gate, "GCLK"))]
        seen = set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            sinks = 0
            for cell, pin in design.loads(net):
                if cell == "PIN":
                    continue
                if CLOCK_BUFFERS.match(design.master[cell]):
                    for output, direction in self.library.pins[design.master[cell]].items():
                        if direction == "OUTPUT":
                            pending.append(design.net_of.get((cell, output)))
                elif pin == "CLK":
                    sinks += 1
            if sinks:
                found.append((net, design.center(design.driver(net)[0])))
        if not found:
            self.fail(f"clock gate {gate} clocks no register")
        return found

    # Each new cell takes the nearest free spare of its function within the
    # reach, shortest distances first. Registers go first, since their
    # spares then pull on the places of the gates around them.
    def run(self):
        self.check_functions()
        if self.findings and not self.survey:
            return
        registers = [name for name in self.master if name in self.registers]
        gates = [name for name in self.master if name not in self.registers]
        fixed = {}
        if self.pin_registers:
            for name in registers:
                if name not in self.design.location:
                    self.fail(f"register {name} is missing from the layout, so it has no place")
                    continue
                fixed[name] = self.design.center(name)
        free = self.free_spares()
        used = set()
        self.place = self.settle(fixed)

        # A register aimed by its nets alone can land far from every leaf of
        # its gate, and the clock wire from the leaf then carries the
        # distance. With registers_at_leaves it is aimed at the driver of the
        # leaf nearest to that place instead, so the data wires carry it.
        if self.registers_at_leaves:
            for name in registers:
                if name in fixed:
                    continue
                spots = [spot for net, spot in self.leaves(self.registers[name])]
                if spots:
                    self.place[name] = min(spots, key=lambda spot: distance(spot, self.place[name]))
        self.assign(registers, self.place, free, used)
        settled = dict(fixed)
        for name in registers:
            if name in self.spare:
                settled[name] = self.design.center(self.spare[name][0])
        for name, spot in self.settle(settled).items():
            if name not in registers:
                self.place[name] = spot
        self.assign(gates, self.place, free, used)
        self.free = free

        # Scan input buffers
        # A flop that moves from the ungated tree to a gate's leaf is
        # clocked later than its scan predecessor, by about the gate's
        # delay. Free spare buffers go in front of its scan input to keep
        # shift hold, since the chain order stays as it is. A flop whose
        # predecessor moves to the same gate needs none.
        gate_of_spare = {self.spare[name][0]: self.registers[name] for name in registers if name in self.spare}
        for name in sorted(registers):
            if name not in self.spare or not self.scan_buffer_count:
                continue
            spot = self.design.center(self.spare[name][0])
            predecessor = self.scan_predecessor(self.spare[name][0])
            if gate_of_spare.get(predecessor) == self.registers[name]:
                continue
            left = [spare for spare in free.get("BUF", []) if spare not in used]
            near = sorted((distance(spot, self.design.center(spare)), spare) for spare in left)
            near = [(gap, spare) for gap, spare in near if gap <= self.reach][:self.scan_buffer_count]
            if len(near) < self.scan_buffer_count:
                self.fail(f"fewer than {self.scan_buffer_count} free BUF spares within {self.reach / self.units:.0f} um "
                          f"of {self.spare[name][0]} for its scan input")
                continue
            used.update(spare for gap, spare in near)
            self.scan_buffers.append((name, [spare for gap, spare in near], max(gap for gap, spare in near) / self.units))

        self.clocks = []
        leaves = {}
        for name in sorted(registers):
            if name not in self.spare:
                continue
            gate = self.registers[name]
            if gate not in leaves:
                leaves[gate] = self.leaves(gate)
            if leaves[gate]:
                spot = self.design.center(self.spare[name][0])
                net, driver_spot = min(leaves[gate], key=lambda leaf: distance(leaf[1], spot))
                self.clocks.append((name, net, gate, distance(driver_spot, spot) / self.units))

        self.ties = []
        ties = {}
        for cell, master in self.design.master.items():
            if master.startswith(("TIELO", "TIEHI")):
                output = "L" if master.startswith("TIELO") else "H"
                net = self.design.net_of.get((cell, output), "")
                if TIE_NET.match(net):
                    ties.setdefault("low" if output == "L" else "high", []).append((self.design.center(cell), net))
        for (cell,) in self.patch["eco_freed"]:
            if cell not in self.design.master:
                self.fail(f"freed cell {cell} is missing from the layout")
                continue
            master = self.design.master[cell]
            level = "high" if function(master) in HIGH_KINDS else "low"
            inputs = ["D"] if kind(master) == "SDFH" else self.library.inputs(master)
            spot, net = min(ties[level], key=lambda tie: distance(tie[0], self.design.center(cell)))
            for pin in inputs:
                self.ties.append((cell, pin, net, distance(spot, self.design.center(cell)) / self.units))


def um(point, units):
    return f"{point[0] / units:.1f} {point[1] / units:.1f}"


def write_map(mapping, path):
    lines = ["# Spare mapping written by flow/spare_map.py", ""]
    lines.append("set spare_cells {")
    for name in sorted(mapping.spare):
        spare, gap = mapping.spare[name]
        lines.append(f"    {{{{{name}}} {{{spare}}} {gap:.2f}}}")
    lines.append("}")
    lines.append("set spare_clocks {")
    for name, net, gate, gap in mapping.clocks:
        lines.append(f"    {{{{{name}}} {{{net}}} {{{gate}}}}}")
    lines.append("}")
    lines.append("set spare_scan_buffers {")
    for name, buffers, gap in mapping.scan_buffers:
        lines.append(f"    {{{{{name}}} {{{' '.join(buffers)}}}}}")
    lines.append("}")
    lines.append("set spare_ties {")
    for cell, pin, net, gap in mapping.ties:
        lines.append(f"    {{{{{cell}}} {pin} {{{net}}}}}")
    lines.append("}")
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


def write_report(mapping, arguments, path):
    units = mapping.units
    lines = [f"patch    {arguments.patch}", f"layout   {arguments.def_file}",
             f"reach    {arguments.reach:g} um (Manhattan, from the cell's aimed place to the spare's centre)",
             f"places   {'registers at their namesakes in the layout' if arguments.pin_registers else 'from the nets alone'}"
             f"{', new registers at the nearest leaf of their clock gate' if arguments.registers_at_leaves else ''}",
             *([f"flops    registers take only spares named {arguments.register_spares}"] if arguments.register_spares else []),
             ""]
    kinds = {}
    for name, (spare, gap) in mapping.spare.items():
        kinds.setdefault(kind(mapping.master[name]), []).append(gap)
    wanted = {}
    for name, master in mapping.master.items():
        wanted.setdefault(kind(master) or function(master), []).append(name)
    free = getattr(mapping, "free", {})
    lines.append(f"{'kind':8} {'cells':>5} {'mapped':>6} {'free':>5} {'min um':>7} {'mean um':>7} {'max um':>7}")
    for spare_kind in sorted(wanted):
        gaps = kinds.get(spare_kind, [])
        figures = (f"{min(gaps):7.1f} {sum(gaps) / len(gaps):7.1f} {max(gaps):7.1f}" if gaps else f"{'-':>7} {'-':>7} {'-':>7}")
        lines.append(f"{spare_kind:8} {len(wanted[spare_kind]):5d} {len(gaps):6d} {len(free.get(spare_kind, [])):5d} {figures}")
    lines.append("")
    lines.append("cells: new cell, master, aimed place (um), spare, distance (um)")
    for name in sorted(mapping.master):
        spot = um(mapping.place[name], units) if name in mapping.place else "-"
        spare, gap = mapping.spare.get(name, ("-", None))
        lines.append(f"  {name}  {mapping.master[name]}  ({spot})  {spare}  {'-' if gap is None else f'{gap:.1f}'}")
    if mapping.clocks:
        lines.append("clocks: register, leaf net, clock gate, um from the leaf's driver")
        for name, net, gate, gap in mapping.clocks:
            lines.append(f"  {name}  {net}  {gate}  {gap:.1f}")
    if mapping.scan_buffers:
        lines.append("scan input buffers: register, buffers from the chain to the flop, largest um from the flop")
        for name, buffers, gap in mapping.scan_buffers:
            lines.append(f"  {name}  {' '.join(buffers)}  {gap:.1f}")
    if mapping.ties:
        lines.append("freed: cell, pin, tie net, um from its tie cell")
        for cell, pin, net, gap in mapping.ties:
            lines.append(f"  {cell}  {pin}  {net}  {gap:.1f}")
    lines.append("findings:" if mapping.findings else "findings: none")
    for text in mapping.findings:
        lines.append(f"  {text}")
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True, help="patch as flow/eco_patch.py writes it")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the layout with spares")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""), help="platform folder, for the cells' LEF")
    parser.add_argument("--reach", type=float, default=25.0, help="largest distance to a spare, um")
    parser.add_argument("--pin-registers", action="store_true", help="aim each register at its namesake in the layout")
    parser.add_argument("--registers-at-leaves", action="store_true",
                        help="aim each register that --pin-registers does not place at the nearest leaf of its clock gate")
    parser.add_argument("--aim-at-new-nets", action="store_true",
                        help="aim cells by their new nets alone, so that an existing net's own driver carries it to them")
    parser.add_argument("--register-spares", help="pattern of the spare flops that registers may take, such as a register group's")
    parser.add_argument("--survey", action="store_true", help="list what cannot be mapped instead of stopping")
    parser.add_argument("--scan-buffers", type=int, default=2, help="spare buffers ahead of each mapped flop's scan input")
    parser.add_argument("--output", help="Tcl lists for the layout ECO")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    patch = read_patch(arguments.patch)
    design = Design(arguments.def_file, Library(cell_lefs(arguments.platform)))
    mapping = Mapping(design, patch, arguments.reach, arguments.pin_registers, arguments.survey, arguments.scan_buffers,
                      arguments.registers_at_leaves, arguments.register_spares, arguments.aim_at_new_nets)
    mapping.run()
    write_report(mapping, arguments, arguments.report)
    for text in mapping.findings:
        print(f"{'finding' if arguments.survey else 'FAIL'}: {text}")
    if mapping.findings and not arguments.survey:
        sys.exit(f"spare map: {len(mapping.findings)} cells or connections cannot be mapped, see {arguments.report}")
    if arguments.output:
        write_map(mapping, arguments.output)
    print(f"spare map: {len(mapping.spare)} of {len(mapping.master)} new cells on spares, "
          f"{len(mapping.findings)} findings, see {arguments.report}")


if __name__ == "__main__":
    main()
