#!/usr/bin/env python3
"""Rehearsal patch: one gated register bit and its small cone, moved onto spares."""

import argparse
import fnmatch
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from eco_patch import OUTPUT_PINS, Netlist, layout_cell, layout_net  # noqa: E402
from spare_map import function  # noqa: E402

GATE_KINDS = {"INV", "BUF", "NAND2", "NOR2", "AOI22", "OAI22", "XOR2", "AO22"}
CLOCK_BUFFERS = ("BUF", "CKINV", "INV")

# Input pins of each net in the netlist
loads = {}


# The cone is the gates of spare kinds that feed the register's D input,
# nearest first. The patch gives the register and those gates as new
# cells, moves the register's logic loads to the new register's output,
# and frees the old cells, whose inputs go to tie nets and outputs are left
# open. The old register keeps its place in the scan chain.
class Cone:
    def __init__(self, netlist, register, limit):
        self.netlist = netlist
        self.register = register
        self.gate = self.clock_gate()
        self.cells = []
        self.boundary = set()
        pending = [netlist.pins[register]["D"]]
        while pending and len(self.cells) < limit:
            net = pending.pop(0)
            driver = netlist.driver.get(net)
            if driver is None:
                self.boundary.add(("open", net))
                continue
            name = driver[0]
            if name in self.cells:
                continue
            if netlist.is_register(name) or function(netlist.cells[name]) not in GATE_KINDS:
                self.boundary.add(driver)
                continue
            self.cells.append(name)
            pending += [net for pin, net in sorted(netlist.pins[name].items()) if pin not in OUTPUT_PINS]

        # A gate is freed only when every load of its output is freed too.
        # The others stay for their other loads and get a copy on a spare.
        self.freed = set(self.cells) | {register}
        while True:
            kept = {name for name in self.freed - {register}
                    if any(cell not in self.freed for cell, pin in loads.get(self.output_net(name), []))}
            if not kept:
                break
            self.freed -= kept

    def clock_gate(self):
        net = self.netlist.pins[self.register].get("CLK")
        for _ in range(32):
            driver = self.netlist.driver.get(net)
            if driver is None:
                return None
            master = self.netlist.cells[driver[0]]
            if master.startswith("ICG"):
                return driver[0]
            if not master.startswith(CLOCK_BUFFERS):
                return None
            net = self.netlist.pins[driver[0]].get("A")
        return None

    def output_net(self, name):
        return next((net for pin, net in self.netlist.pins[name].items() if pin in OUTPUT_PINS), None)

    def score(self):
        freed_gates = [name for name in self.freed if name != self.register]
        logic = {function(self.netlist.cells[name]) for name in freed_gates} - {"BUF", "INV"}
        return (len(logic), len(freed_gates))


def scan_load(netlist, cell, pin, depth=8):
    """A load that only carries the scan chain on: a scan input, or a cell
    whose outputs reach scan inputs and scan outputs alone."""
    if pin == "SI":
        return True
    master = netlist.cells.get(cell, "")
    if depth == 0 or not master or netlist.is_register(cell):
        return False
    for output_pin, net in netlist.pins[cell].items():
        if output_pin not in OUTPUT_PINS:
            continue
        if net in netlist.outputs:
            if not net.startswith("scan_out"):
                return False
            continue
        if not all(scan_load(netlist, load, load_pin, depth - 1) for load, load_pin in loads.get(net, [])):
            return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="final netlist of the layout with spares")
    parser.add_argument("--register", required=True, help="register name, or a pattern to choose from")
    parser.add_argument("--limit", type=int, default=6, help="largest number of gates in the cone")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    for name, pins in netlist.pins.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((name, pin))

    # Register
    # A pattern takes the gated scan register whose freed cone has the most
    # logic kinds, then the most gates, and the first name of those.
    candidates = sorted(name for name, cell in netlist.cells.items()
                        if cell.startswith("SDFH") and fnmatch.fnmatchcase(name, arguments.register))
    if not candidates:
        sys.exit(f"FAIL: no scan register matches {arguments.register}")
    best = None
    for name in candidates:
        cone = Cone(netlist, name, arguments.limit)
        if cone.gate is None or len(cone.freed) < 2:
            continue
        if best is None or cone.score() > best.score():
            best = cone
    if best is None:
        sys.exit(f"FAIL: no register matching {arguments.register} is on a clock gate and has a cone of spare kinds")
    cone = best
    register = cone.register

    # Names in the patch
    prefix = "eco_"
    d_net = netlist.pins[register]["D"]
    q_net = netlist.pins[register]["QN"]
    new_nets = {q_net: layout_net(prefix + q_net)}
    for name in cone.cells:
        new_nets[cone.output_net(name)] = layout_net(prefix + cone.output_net(name))

    def reference(net):
        if net in new_nets:
            return f"new {{{new_nets[net]}}}"
        driver = netlist.driver.get(net)
        if driver is None:
            sys.exit(f"FAIL: net {net} of the cone has no driver cell")
        return f"existing {{{layout_cell(driver[0])}}} {driver[1]}"

    connections = []
    for name in sorted(cone.cells):
        for pin, net in sorted(netlist.pins[name].items()):
            connections.append(f"{{{{{layout_cell(prefix + name)}}} {pin} {reference(net)}}}")
    connections.append(f"{{{{{layout_cell(register)}}} D {reference(d_net)}}}")
    connections.append(f"{{{{{layout_cell(register)}}} QN {reference(q_net)}}}")

    # The register's loads, but for its scan chain, follow the new register.
    moved = [(cell, pin) for cell, pin in sorted(loads.get(q_net, []))
             if cell not in cone.freed and not scan_load(netlist, cell, pin)]

    lines = [f"# Rehearsal patch written by flow/spare_rehearsal.py from {arguments.netlist}", ""]
    lines.append("set eco_registers {")
    lines.append(f"    {{{{{layout_cell(register)}}} {netlist.cells[register]} {{{layout_cell(cone.gate)}}}}}")
    lines.append("}")
    lines.append("set eco_cells {")
    for name in sorted(cone.cells):
        lines.append(f"    {{{{{layout_cell(prefix + name)}}} {netlist.cells[name]}}}")
    lines.append("}")
    lines.append("set eco_nets {")
    for net in sorted(new_nets.values()):
        lines.append(f"    {{{net}}}")
    lines.append("}")
    lines.append("set eco_connections {")
    lines += [f"    {line}" for line in connections]
    lines.append("}")
    lines.append("set eco_ports {")
    lines.append("}")
    lines.append("set eco_loads {")
    for cell, pin in moved:
        lines.append(f"    {{{{{layout_cell(cell)}}} {pin} new {{{new_nets[q_net]}}}}}")
    lines.append("}")
    lines.append("set eco_freed {")
    for name in sorted(cone.freed):
        lines.append(f"    {{{{{layout_cell(name)}}}}}")
    lines.append("}")
    lines.append("")
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines))

    kept = sorted(set(cone.cells) - cone.freed)
    print(f"rehearsal: register {register} on {cone.gate}, {len(candidates)} candidates")
    print(f"rehearsal: cone {' '.join(f'{name} ({netlist.cells[name]})' for name in cone.cells)}")
    print(f"rehearsal: {len(cone.freed) - 1} gates and the register freed, {len(kept)} gates copied and kept, "
          f"{len(moved)} loads moved to the new register")
    print(f"rehearsal: the cone starts at {' '.join(sorted(f'{cell}/{pin}' for cell, pin in cone.boundary))}")


if __name__ == "__main__":
    main()
