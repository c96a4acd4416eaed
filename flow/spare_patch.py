#!/usr/bin/env python3
"""Patch for the metal-only ECO from a netlist of spare kinds, bound to the layout."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cell_functions import forces, read_cells  # noqa: E402
from eco_patch import OUTPUT_PINS, Netlist, layout_cell, layout_net  # noqa: E402
from spare_map import function  # noqa: E402

SPARE_MASTERS = {
    "INVx1_ASAP7_75t_L", "BUFx2_ASAP7_75t_L", "NAND2xp5_ASAP7_75t_L", "NOR2xp33_ASAP7_75t_L",
    "AOI22xp5_ASAP7_75t_L", "OAI22xp5_ASAP7_75t_L", "XOR2xp5_ASAP7_75t_L", "AO22x1_ASAP7_75t_L",
    "DFFHQNx1_ASAP7_75t_L",
}
REGISTER_MASTER = "DFFHQNx1_ASAP7_75t_L"
CONSTANT = re.compile(r"^\d*'[bBhHdD][0-9a-fA-FxXzZ]+$")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")


def fail(text):
    sys.exit(f"FAIL: {text}")


def bits(text):
    """Bits of a name with an optional Verilog range, in the range's order."""
    match = re.match(r"^([\w.]+)\[(\d+):(\d+)\]$", text)
    if not match:
        return [text]
    name, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if last >= first else -1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


def pairs(values, option):
    found = []
    for value in values:
        if "=" not in value:
            fail(f"{option} {value} is not of the form PIN=TARGET")
        pin, target = value.split("=", 1)
        found.append((pin, target))
    return found


# Small netlist
# Synthesis writes an assign where an output is another pin or a
# constant, and no cell carries that, so an assign is refused here.
class Logic:
    def __init__(self, path):
        with open(path) as source:
            text = re.sub(r"/\*.*?\*/|//[^\n]*", "", source.read(), flags=re.S)
        assigns = re.findall(r"^\s*assign\s+(.*?);", text, re.M)
        if assigns:
            fail(f"{path} joins pins by assign ({assigns[0]}), which no cell carries")
        modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
        if len(modules) != 1:
            fail(f"{path} holds {len(modules)} modules, not one")
        self.module = modules[0]
        self.inputs = set()
        self.outputs = set()
        for direction, first, last, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", text, re.M):
            names = self.inputs if direction == "input" else self.outputs
            if first:
                low, high = sorted((int(first), int(last)))
                names.update(f"{name}[{bit}]" for bit in range(low, high + 1))
            else:
                names.add(name)
        self.cells = {}
        self.pins = {}
        self.driver = {}
        statement = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;", re.M | re.S)
        for master, name, body in statement.findall(text):
            if master in ("module", "input", "output", "wire", "reg"):
                continue
            name = name[1:] if name.startswith("\\") else name
            pins = {pin: net.strip().lstrip("\\") for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body)}
            self.cells[name] = master
            self.pins[name] = pins
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    if net in self.driver:
                        fail(f"{net} of {path} has two drivers")
                    self.driver[net] = (name, pin)
        declared = len(re.findall(r"^\s*\w+\s+(?:\\\S+|[\w$]+)\s*\(", text, re.M)) - len(modules)
        if declared != len(self.cells):
            fail(f"read {len(self.cells)} of {declared} cells of {path}")


def check_cells(logic, path):
    for name, master in sorted(logic.cells.items()):
        if master.startswith(("TIEHI", "TIELO")):
            fail(f"{name} is a tie cell ({master}); a constant must come from a spare tie net")
        if master not in SPARE_MASTERS:
            fail(f"{name} ({master}) is no spare kind; {path} may hold only {' '.join(sorted(SPARE_MASTERS))}")
        for pin, net in logic.pins[name].items():
            if CONSTANT.match(net):
                fail(f"{name}/{pin} is tied to {net}; a constant must come from a spare tie net")


# Reset query
# The reset reaches the gate's enable through an OR of the clock gate
# wrapper. We walk from ENA back to the first gate that is no buffer or
# inverter, and from each of its inputs back through buffers and
# inverters. The input whose chain starts in the reset synchronizer is the
# unit's local reset.
def chain(layout, net, limit=32):
    """Buffers and inverters behind a net, and the cell that starts the chain."""
    cells = []
    inversions = 0
    for _ in range(limit):
        driver = layout.driver.get(net)
        if driver is None:
            return cells, None, inversions
        name = driver[0]
        master = layout.cells[name]
        if BUFFER.match(master) or INVERTER.match(master):
            cells.append(name)
            inversions += 1 if INVERTER.match(master) else 0
            net = layout.pins[name]["A"]
            continue
        return cells, name, inversions
    return cells, None, inversions


def find_reset(layout, gate, synchronizer, platform):
    if gate not in layout.cells or not layout.cells[gate].startswith("ICG"):
        fail(f"clock gate {gate} is missing from the layout")
    enable = layout.pins[gate].get("ENA")
    if enable is None:
        fail(f"clock gate {gate} has no enable net")
    _, logic_gate, enable_inversions = chain(layout, enable)
    if logic_gate is None or layout.is_register(logic_gate):
        fail(f"the enable of {gate} comes from no logic gate, so no reset net of the unit can be found")
    found = []
    for pin, net in sorted(layout.pins[logic_gate].items()):
        if pin in OUTPUT_PINS:
            continue
        cells, start, inversions = chain(layout, net)
        if start is not None and start.startswith(synchronizer + "."):
            found.append((pin, net, cells, start, inversions))
    if len(found) != 1:
        fail(f"{len(found)} inputs of {logic_gate} ({layout.cells[logic_gate]}), which drives {gate}/ENA, "
             f"come from {synchronizer} through buffers and inverters alone, so no reset net of the unit can be found")
    pin, net, cells, start, inversions = found[0]
    if inversions % 2:
        fail(f"net {net} at {logic_gate}/{pin} is the reset of {synchronizer} after an odd number of "
             f"inversions ({inversions}), so it is low while reset is asserted")
    if not cells:
        fail(f"{net} at {logic_gate}/{pin} comes straight from {start}, which the patch must not reach")

    # An asserted reset must open the gate.
    master = layout.cells[logic_gate]
    cell = read_cells(platform, [master]).get(master)
    if cell is None or len(cell.outputs) != 1 or None in cell.outputs.values():
        fail(f"no function of {master} in the libraries")
    level = 0 if enable_inversions % 2 else 1
    if not forces(next(iter(cell.outputs.values())), pin, 1, level):
        fail(f"reset at {logic_gate}/{pin} ({master}) does not open {gate}")
    driver, driver_pin = layout.driver[net]
    return {"net": net, "driver": driver, "pin": driver_pin,
            "how": f"input {pin} of {logic_gate} ({master}) into {gate}/ENA, "
                   f"{len(cells)} buffers and inverters from {start}, {inversions} inversions"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the change's own logic")
    parser.add_argument("--layout", required=True, help="final netlist of the layout with spares")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""), help="platform folder, for the Liberty files")
    parser.add_argument("--bindings", help="JSON bindings of the module's pins, as flow/spare_cone.py writes them")
    parser.add_argument("--instance", default="", help="hierarchical name of the module, put before its register names")
    parser.add_argument("--clock", nargs="*", default=[], help="PIN=GATE: a clock pin and the clock gate that drives it")
    parser.add_argument("--reset", nargs="*", default=[], help="PIN=GATE: a reset pin, bound to the reset behind the gate's enable")
    parser.add_argument("--synchronizer", default="u_core_reset", help="instance of the reset synchronizer")
    parser.add_argument("--port", nargs="*", default=[], help="PIN=PORT, each with an optional range: an output and the port it drives")
    parser.add_argument("--reference", help="netlist of the whole new design, which must hold every register by name")
    parser.add_argument("--prefix", default="eco_", help="prefix of new cell and net names")
    parser.add_argument("--output", required=True, help="Tcl lists for the metal-only ECO")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    logic = Logic(arguments.netlist)
    module = logic.module
    check_cells(logic, arguments.netlist)

    bindings = {"clocks": {}, "inputs": {}, "resets": {}, "registers": {}, "ports": {}, "loads": {}, "freed": []}
    if arguments.bindings:
        with open(arguments.bindings) as source:
            for key, value in json.load(source).items():
                bindings[key] = value
    for pin, gate in pairs(arguments.clock, "--clock"):
        bindings["clocks"][pin] = gate
    for pin, gate in pairs(arguments.reset, "--reset"):
        bindings["resets"][pin] = gate
    for pin, port in pairs(arguments.port, "--port"):
        pins, ports = bits(pin), bits(port)
        if len(pins) != len(ports):
            fail(f"--port {pin}={port} pairs {len(pins)} pins with {len(ports)} ports")
        bindings["ports"].update(zip(pins, ports))

    layout = Netlist(arguments.layout)
    layout_nets = {net for pins in layout.pins.values() for net in pins.values()}
    prefix = arguments.prefix

    # Registers
    # Each takes the name that the whole design's netlist gives it, so that
    # the sign-off checks pair it, and keeps the clock gate of its clock pin.
    registers = {}
    for name, master in sorted(logic.cells.items()):
        if master != REGISTER_MASTER:
            continue
        base = name.split("$", 1)[0]
        if base in bindings["registers"]:
            full = bindings["registers"][base]
        else:
            full = f"{arguments.instance}.{name}" if arguments.instance else name
        clock = logic.pins[name].get("CLK")
        if clock not in bindings["clocks"]:
            fail(f"register {name} is clocked by {clock}, which is bound to no clock gate")
        gate = bindings["clocks"][clock]
        if gate not in layout.cells or not layout.cells[gate].startswith("ICG"):
            fail(f"clock gate {gate} of register {name} is missing from the layout")
        registers[name] = (full, gate)
    if arguments.reference:
        reference = Netlist(arguments.reference)
        for name, (full, gate) in sorted(registers.items()):
            if reference.cells.get(full) != REGISTER_MASTER:
                fail(f"register {full} is not a {REGISTER_MASTER} of {arguments.reference}")
            driver = reference.driver.get(reference.pins[full].get("CLK"), ("", ""))[0]
            if driver != gate:
                fail(f"register {full} is clocked from {driver or 'no gate'} in {arguments.reference}, not from {gate}")

    # Inputs
    # Each is an existing net, taken as a boundary the way a register output
    # is, so the patch never reaches behind it.
    boundary = {}
    for net in sorted(logic.inputs):
        if net in bindings["clocks"]:
            continue
        if net in bindings["resets"]:
            found = find_reset(layout, bindings["resets"][net], arguments.synchronizer, arguments.platform)
        elif net in bindings["inputs"]:
            driver, pin = bindings["inputs"][net]
            if driver not in layout.cells or layout.pins[driver].get(pin) is None:
                fail(f"input {net} is bound to {driver}/{pin}, which the layout lacks")
            found = {"net": layout.pins[driver][pin], "driver": driver, "pin": pin, "how": "bound by name"}
        else:
            fail(f"input {net} of {module} is bound to no net of the layout")
        boundary[net] = found

    # Outputs
    # A port keeps its port buffer, whose input the layout step moves onto
    # the new net.
    ports = {}
    loads = {}
    for net in sorted(logic.outputs):
        if net in bindings["ports"]:
            port = bindings["ports"][net]
            if port not in layout.outputs:
                fail(f"output {net} is bound to port {port}, which the layout lacks")
            driver = layout.driver.get(port)
            if driver is None or not layout.cells[driver[0]].startswith("BUF"):
                fail(f"port {port} has no port buffer in the layout")
            old = layout.pins[driver[0]]["A"]
            source = layout.driver.get(old)
            ports[net] = (port, driver[0], f"{old} ({layout.cells[source[0]]} {source[0]})" if source else old)
        elif net in bindings["loads"]:
            for cell, pin in bindings["loads"][net]:
                if cell not in layout.cells or pin not in layout.pins[cell]:
                    fail(f"load {cell}/{pin} of output {net} is missing from the layout")
            loads[net] = bindings["loads"][net]
        else:
            fail(f"output {net} of {module} is bound to no port or load of the layout")
        if net not in logic.driver:
            fail(f"output {net} of {module} has no driver in {arguments.netlist}")

    # Every pin of every cell must reach a driver or a bound input.
    for name, master in sorted(logic.cells.items()):
        for pin, net in sorted(logic.pins[name].items()):
            if pin in OUTPUT_PINS or (name in registers and pin == "CLK"):
                continue
            if net not in logic.driver and net not in boundary:
                fail(f"{name}/{pin} is on {net}, which nothing drives")
        if name not in registers and not any(pin in OUTPUT_PINS for pin in logic.pins[name]):
            fail(f"{name} ({master}) drives nothing")

    # Names in the layout
    def net_name(net):
        if net in ports:
            return layout_net(prefix + ports[net][0])
        return layout_net(prefix + net)

    def cell_name(name):
        return layout_cell(registers[name][0]) if name in registers else layout_cell(prefix + name)

    new_nets = sorted({net for net in logic.driver if net not in boundary})
    for net in new_nets:
        if net_name(net) in layout_nets:
            fail(f"new net {net_name(net)} exists in the layout already")
    for name in logic.cells:
        if name not in registers and prefix + name in layout.cells:
            fail(f"new cell {prefix + name} exists in the layout already")

    def reference(net):
        if net in boundary:
            return f"existing {{{layout_cell(boundary[net]['driver'])}}} {boundary[net]['pin']}"
        return f"new {{{net_name(net)}}}"

    # Tcl lists
    lines = [f"# Metal-only patch written by flow/spare_patch.py from {arguments.netlist}", ""]
    lines.append("set eco_registers {")
    for name in sorted(registers, key=lambda name: registers[name][0]):
        full, gate = registers[name]
        lines.append(f"    {{{{{layout_cell(full)}}} {logic.cells[name]} {{{layout_cell(gate)}}}}}")
    lines.append("}")
    lines.append("set eco_cells {")
    for name in sorted(logic.cells):
        if name not in registers:
            lines.append(f"    {{{{{cell_name(name)}}} {logic.cells[name]}}}")
    lines.append("}")
    lines.append("set eco_nets {")
    for net in new_nets:
        lines.append(f"    {{{net_name(net)}}}")
    lines.append("}")
    lines.append("set eco_connections {")
    connections = []
    for name in logic.cells:
        for pin, net in sorted(logic.pins[name].items()):
            if name in registers and pin == "CLK":
                continue
            connections.append(f"    {{{{{cell_name(name)}}} {pin} {reference(net)}}}")
    lines += sorted(connections)
    lines.append("}")
    lines.append("set eco_ports {")
    for net in sorted(ports, key=lambda net: ports[net][0]):
        lines.append(f"    {{{{{ports[net][0]}}} {{{net_name(net)}}}}}")
    lines.append("}")
    lines.append("set eco_loads {")
    for net in sorted(loads):
        for cell, pin in loads[net]:
            lines.append(f"    {{{{{layout_cell(cell)}}} {pin} new {{{net_name(net)}}}}}")
    lines.append("}")
    lines.append("set eco_freed {")
    for cell in bindings["freed"]:
        lines.append(f"    {{{{{layout_cell(cell)}}}}}")
    lines.append("}")
    lines.append("")
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines))

    # Report
    report = [f"netlist  {arguments.netlist} (module {module})", f"layout   {arguments.layout}", ""]
    report.append("boundary nets: module pin, layout net, driver, how it was found")
    for net in sorted(logic.inputs):
        if net in bindings["clocks"]:
            report.append(f"  {net}  clock leaves of {bindings['clocks'][net]}  -  the registers' clock, moved by the mapping")
        else:
            found = boundary[net]
            report.append(f"  {net}  {found['net']}  {found['driver']}/{found['pin']}  {found['how']}")
    report.append("outputs: module pin, port or loads, new net, port buffer and the net its input leaves")
    for net in sorted(logic.outputs):
        if net in ports:
            port, buffer, old = ports[net]
            report.append(f"  {net}  {port}  {net_name(net)}  {buffer}, A leaves {old}")
        else:
            report.append(f"  {net}  {' '.join(f'{cell}/{pin}' for cell, pin in loads[net])}  {net_name(net)}")
    report.append("registers: name, master, clock gate")
    for name in sorted(registers, key=lambda name: registers[name][0]):
        full, gate = registers[name]
        report.append(f"  {full}  {logic.cells[name]}  {gate}")
    kinds = {}
    for name, master in logic.cells.items():
        kinds.setdefault(function(master), []).append(name)
    report.append("")
    report.append(f"{'kind':8} {'cells':>5}")
    for kind in sorted(kinds):
        report.append(f"{kind:8} {len(kinds[kind]):5d}")
    gates = len(logic.cells) - len(registers)
    report.append(f"cells {len(logic.cells)}: {len(registers)} registers, {gates} gates; "
                  f"{len(new_nets)} new nets, {len(boundary)} boundary nets, {len(ports)} ports")
    with open(arguments.report, "w") as output:
        output.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
