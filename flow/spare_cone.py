#!/usr/bin/env python3
"""A patch's new logic as a Verilog module, with its pins' bindings to the layout."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cell_functions import read_cells, verilog  # noqa: E402
from spare_map import read_patch  # noqa: E402


def fail(text):
    sys.exit(f"FAIL: {text}")


def identifier(name):
    return re.sub(r"\W", "_", name.replace("\\", ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True, help="patch as flow/eco_patch.py writes it")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""), help="platform folder, for the Liberty files")
    parser.add_argument("--module", default="patch_cone")
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--bindings", required=True, help="JSON bindings of the module's pins to the layout")
    arguments = parser.parse_args()

    # Each gate becomes an assign of its Liberty function and each register
    # a flop of its own name. The layout's nets that the patch reads become
    # inputs, each clock gate a clock input, and the nets of changed ports
    # and of the layout's loads outputs.
    patch = read_patch(arguments.patch)
    masters = {}
    gates = {}
    for name, master, gate in patch["eco_registers"]:
        masters[name] = master
        gates[name] = gate
    for name, master in patch["eco_cells"]:
        if name in masters:
            fail(f"{name} is listed twice")
        masters[name] = master
    cells = read_cells(arguments.platform, set(masters.values()))
    for name, master in sorted(masters.items()):
        if master not in cells:
            fail(f"{name} ({master}) is in no Liberty file of {arguments.platform}")
        if (name in gates) != cells[master].sequential:
            fail(f"{name} ({master}) is {'a register' if name in gates else 'a gate'} of the patch "
                 f"but {'no' if name in gates else 'a'} flop in the libraries")

    # Pins of each cell, with the nets that they join
    pins = {name: {} for name in masters}
    inputs = {}
    for entry in patch["eco_connections"]:
        if len(entry) < 4 or entry[0] not in masters or entry[2] not in ("new", "existing"):
            fail(f"cannot read connection {' '.join(entry)}")
        name, pin, reference = entry[:3]
        if reference == "new":
            pins[name][pin] = ("net", entry[3])
        else:
            if len(entry) != 5:
                fail(f"cannot read connection {' '.join(entry)}")
            key = (entry[3], entry[4])
            inputs.setdefault(key, "from_" + identifier(f"{entry[3]}_{entry[4]}"))
            pins[name][pin] = ("input", inputs[key])

    # Drivers of the new nets
    drivers = {}
    registers = {}
    for name in sorted(masters):
        cell = cells[masters[name]]
        for pin in cell.outputs:
            if pin not in pins[name]:
                continue
            kind, net = pins[name][pin]
            if kind != "net":
                fail(f"output {name}/{pin} drives a net of the layout")
            if net in drivers:
                fail(f"net {net} has two drivers, {drivers[net][0]} and {name}")
            drivers[net] = (name, pin)
        for pin in cell.inputs:
            if name in gates and pin == "CLK":
                continue
            if pin not in pins[name]:
                fail(f"input {name}/{pin} is unconnected")
        if name in gates:
            registers[name] = "register_" + identifier(name.split("$", 1)[0])
    wires = {net: identifier(net) for net in drivers}
    for names in (wires, registers):
        if len(set(names.values())) != len(names):
            fail("two names of the patch give the same Verilog name")

    def signal(reference):
        kind, value = reference
        if kind == "input":
            return value
        if value not in drivers:
            fail(f"net {value} has no driver in the patch")
        return wires[value]

    # Module pins
    clocks = {}
    for name, gate in sorted(gates.items()):
        clocks.setdefault(gate, f"clock_{len(clocks)}")
    ports = {}
    for port, net in patch["eco_ports"]:
        if net not in drivers:
            fail(f"port {port} takes net {net}, which nothing in the patch drives")
        ports["port_" + identifier(port)] = (port, net)
    loads = {}
    for cell, pin, reference, net in patch["eco_loads"]:
        if reference != "new" or net not in drivers:
            fail(f"load {cell}/{pin} takes {reference} {net}, which nothing in the patch drives")
        loads.setdefault("load_" + identifier(net), (net, []))[1].append([cell.replace("\\", ""), pin])
    if not ports and not loads and not registers:
        fail(f"{arguments.patch} changes no port, load or register")

    lines = [f"// New logic of {arguments.patch}", "", f"module {arguments.module} ("]
    declarations = [f"  input  {clock}" for clock in clocks.values()]
    declarations += [f"  input  {name}" for name in sorted(inputs.values())]
    declarations += [f"  output {name}" for name in sorted(ports)]
    declarations += [f"  output {name}" for name in sorted(loads)]
    lines.append(",\n".join(declarations))
    lines.append(");")
    lines.append("")
    for net in sorted(wires.values()):
        lines.append(f"  wire {net};")
    for register in sorted(registers.values()):
        lines.append(f"  reg  {register};")
    lines.append("")

    for name in sorted(masters):
        cell = cells[masters[name]]
        if name in gates:
            data = signal(pins[name]["D"])
            lines.append(f"  always @(posedge {clocks[gates[name]]}) {registers[name]} <= {data};")
            for pin, (kind, net) in sorted(pins[name].items()):
                if pin in cell.outputs:
                    if pin not in ("Q", "QN"):
                        fail(f"register {name} drives pin {pin}, which is neither Q nor QN")
                    inversion = "~" if pin == "QN" else ""
                    lines.append(f"  assign {wires[net]} = {inversion}{registers[name]};")
                elif pin != "D":
                    fail(f"register {name} connects pin {pin}, which the patch cannot carry")
            continue
        for pin, function in cell.outputs.items():
            if pin not in pins[name]:
                continue
            if function is None:
                fail(f"{name} ({masters[name]}) has no function for pin {pin}")
            names = {input_pin: signal(pins[name][input_pin]) for input_pin in cell.inputs}
            lines.append(f"  assign {wires[pins[name][pin][1]]} = {verilog(function, names)};")
    lines.append("")
    for name, (port, net) in sorted(ports.items()):
        lines.append(f"  assign {name} = {wires[net]};")
    for name, (net, members) in sorted(loads.items()):
        lines.append(f"  assign {name} = {wires[net]};")
    lines.append("")
    lines.append("endmodule")
    with open(arguments.verilog, "w") as output:
        output.write("\n".join(lines) + "\n")

    bindings = {
        "clocks": {clock: gate.replace("\\", "") for gate, clock in clocks.items()},
        "inputs": {name: [driver.replace("\\", ""), pin] for (driver, pin), name in sorted(inputs.items(), key=lambda item: item[1])},
        "registers": {register: name.replace("\\", "") for name, register in sorted(registers.items())},
        "ports": {name: port for name, (port, net) in sorted(ports.items())},
        "loads": {name: members for name, (net, members) in sorted(loads.items())},
        "freed": [name.replace("\\", "") for (name,) in patch["eco_freed"]],
    }
    with open(arguments.bindings, "w") as output:
        json.dump(bindings, output, indent=1)
        output.write("\n")
    print(f"cone: {len(registers)} registers, {len(masters) - len(registers)} gates, {len(inputs)} inputs, "
          f"{len(clocks)} clocks, {len(ports)} ports, {len(loads)} outputs to loads")


if __name__ == "__main__":
    main()
