#!/usr/bin/env python3
"""Functional patch: the new registers' fan-in cones and the changed port drivers.

The patched RTL is synthesized as a whole. Registers keep their names in
both netlists, gates and nets do not. We take every register of the new
netlist that the start netlist lacks, trace its inputs back through the
logic to registers, ports and constants, and write the gates found as new
cells. Output ports whose cone now ends on other registers get their
driver cone too. The result is a Tcl file of lists that the layout ECO
reads.
"""

import argparse
import fnmatch
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|ASYNC|fakeram|fakeregfile)")
TIE = re.compile(r"^TIE(LO|HI)")
OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "GCLK", "CON", "SN"}
CLOCK_PINS = {"CLK"}

instance_pattern = re.compile(r"^\s+(\w+)\s+(\\\S+|\w+)\s*\((.*)$")
pin_pattern = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
port_pattern = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;")


def plain(name):
    return name[1:] if name.startswith("\\") else name


# The layout keeps the brackets of an escaped name as \[ and \], and a new
# net takes its name without them.
def layout_cell(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def layout_net(name):
    return name.replace("[", "_").replace("]", "")


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.inputs = set()
        self.outputs = set()
        current = None
        body = []
        with open(path) as source:
            for line in source:
                match = port_pattern.match(line)
                if match and current is None:
                    names = self.outputs if match.group(1) == "output" else self.inputs
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            names.add(f"{match.group(5)}[{bit}]")
                    else:
                        names.add(match.group(5))
                    continue
                if current is None:
                    match = instance_pattern.match(line)
                    if not match or match.group(1) in ("module", "input", "output", "wire"):
                        continue
                    current = (match.group(1), plain(match.group(2)))
                    body = ["(" + match.group(3)]
                else:
                    body.append(line)
                if line.strip().endswith(");"):
                    self.add(current[0], current[1], pin_pattern.findall("".join(body)))
                    current = None

    def add(self, cell, name, connections):
        self.cells[name] = cell
        pins = {pin: plain(net) for pin, net in connections if net}
        self.pins[name] = pins
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                self.driver[net] = (name, pin)

    def is_register(self, name):
        return bool(SEQUENTIAL.match(self.cells[name]))

    def leaves(self, net, seen=None):
        """Registers, input ports and constants that a net's logic cone ends on."""
        seen = set() if seen is None else seen
        if net in seen:
            return set()
        seen.add(net)
        if net not in self.driver:
            return {("port", net)} if net in self.inputs else {("open", net)}
        name, pin = self.driver[net]
        if self.is_register(name):
            return {("register", name, pin)}
        if TIE.match(self.cells[name]):
            return {("constant", self.cells[name][:5])}
        found = set()
        for input_pin, input_net in self.pins[name].items():
            if input_pin not in OUTPUT_PINS:
                found |= self.leaves(input_net, seen)
        return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True, help="netlist of the patched RTL")
    parser.add_argument("--start", required=True, help="netlist of the start layout")
    parser.add_argument("--output", required=True, help="Tcl lists for the layout ECO")
    parser.add_argument("--prefix", default="eco_", help="prefix of new cell and net names")
    parser.add_argument("--inserted", nargs="*", default=[], help="output ports that the layout adds, such as scan outputs")
    arguments = parser.parse_args()

    new = Netlist(arguments.synth)
    start = Netlist(arguments.start)
    prefix = arguments.prefix

    # Registers of the patched netlist that the start lacks
    added = sorted(name for name in new.cells if new.is_register(name) and name not in start.cells)
    removed = sorted(name for name in start.cells if start.is_register(name) and name not in new.cells)
    if not added:
        sys.exit("FAIL: the patched netlist has no new register")

    # Output ports whose cone ends on other registers or constants
    changed_ports = []
    for port in sorted(new.outputs):
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in arguments.inserted):
            continue
        if port not in start.outputs:
            sys.exit(f"FAIL: output port {port} is new, and ports are frozen")
        before = start.leaves(port)
        after = new.leaves(port)
        if before != after:
            changed_ports.append(port)

    # Cones
    cells = {}
    nets = set()
    boundary = {}

    def take(net):
        """Make the new netlist's net exist in the layout, and return its name there."""
        if net in new.inputs:
            sys.exit(f"FAIL: the cone reaches input port {net}, which the ECO does not handle")
        if net not in new.driver:
            sys.exit(f"FAIL: net {net} of the patched netlist has no driver")
        name, pin = new.driver[net]
        if new.is_register(name) and name not in added:
            if name not in start.cells:
                sys.exit(f"FAIL: register {name} is missing from the start netlist")
            boundary[net] = (name, pin)
            return ("existing", name, pin)
        nets.add(net)
        if name not in cells:
            cells[name] = new.cells[name]
            if not new.is_register(name):
                for input_pin, input_net in new.pins[name].items():
                    if input_pin not in OUTPUT_PINS:
                        take(input_net)
        return ("new", prefix + net)

    for register in added:
        cells[register] = new.cells[register]
        for pin, net in new.pins[register].items():
            if pin in OUTPUT_PINS:
                nets.add(net)
            elif pin not in CLOCK_PINS:
                take(net)

    port_drivers = {}
    for port in changed_ports:
        name, pin = new.driver[port]
        if new.is_register(name):
            sys.exit(f"FAIL: port {port} is driven straight by register {name}")
        cells[name] = new.cells[name]
        for input_pin, input_net in new.pins[name].items():
            if input_pin not in OUTPUT_PINS:
                take(input_net)
        port_drivers[port] = name

    # Tcl lists
    def net_reference(net):
        if net in boundary:
            register, pin = boundary[net]
            return f"existing {{{layout_cell(register)}}} {pin}"
        return f"new {{{layout_net(prefix + net)}}}"

    def cell_name(name):
        return layout_cell(name if name in added else prefix + name)

    lines = ["# Functional patch written by flow/eco_patch.py; do not edit", ""]
    lines.append("set eco_registers {")
    for register in added:
        clock = new.pins[register].get("CLK", "")
        gate = new.driver.get(clock, ("", ""))[0]
        if not gate or not new.cells.get(gate, "").startswith("ICG"):
            sys.exit(f"FAIL: the clock of new register {register} does not come from a clock gate")
        lines.append(f"    {{{{{cell_name(register)}}} {new.cells[register]} {{{layout_cell(gate)}}}}}")
    lines.append("}")

    lines.append("set eco_cells {")
    for name in sorted(cells):
        if name in added:
            continue
        lines.append(f"    {{{{{cell_name(name)}}} {cells[name]}}}")
    lines.append("}")

    lines.append("set eco_nets {")
    for net in sorted(nets):
        if net in new.outputs:
            continue
        lines.append(f"    {{{layout_net(prefix + net)}}}")
    for port in changed_ports:
        lines.append(f"    {{{layout_net(prefix + port)}}}")
    lines.append("}")

    # Connections of every new cell but the registers' clock pins. A port's
    # driver gets a net of its own that the layout's port buffer then takes.
    lines.append("set eco_connections {")
    for name in sorted(cells):
        for pin, net in sorted(new.pins[name].items()):
            if name in added and pin in CLOCK_PINS:
                continue
            if net in changed_ports or pin in OUTPUT_PINS:
                reference = f"new {{{layout_net(prefix + net)}}}"
            else:
                reference = net_reference(net)
            lines.append(f"    {{{{{cell_name(name)}}} {pin} {reference}}}")
    lines.append("}")

    lines.append("set eco_ports {")
    for port in changed_ports:
        lines.append(f"    {{{{{port}}} {{{layout_net(prefix + port)}}}}}")
    lines.append("}")
    lines.append("")

    with open(arguments.output, "w") as output:
        output.write("\n".join(lines))

    logic = sum(1 for name in cells if name not in added)
    print(f"patch: {len(added)} new registers, {logic} logic cells, {len(changed_ports)} changed output ports, "
          f"{len(boundary)} nets from existing registers")
    if removed:
        print(f"patch: {len(removed)} registers of the start netlist are gone from the patched one, "
              f"which this ECO does not remove: {' '.join(removed[:10])}")
        sys.exit(1)


if __name__ == "__main__":
    main()
