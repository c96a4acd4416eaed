#!/usr/bin/env python3
# Timing models against the routed block, port by port

import argparse
import math
import os
import re
import subprocess
import sys

# Port groups, first match wins
GROUPS = [
    ("west input", r"s_iq_.*", "in"),
    ("west output", r"s_iq_.*", "out"),
    ("east input", r"m_.*", "in"),
    ("east output", r"m_.*", "out"),
    ("APB input", r"apb_.*", "in"),
    ("APB output", r"apb_.*", "out"),
    ("reset", r"rst_n|presetn", "in"),
    ("test input", r"scan_.*|test_mode", "in"),
    ("test output", r"scan_.*", "out"),
]


# A Liberty arc cannot carry set_max_delay -ignore_clock_latency, so the
# model's arcs from the reset pins count the clock insertion as credit.
# Their differences are printed but not held to the limits.
UNHELD = {
    "rst_n": "bounded by set_max_delay -ignore_clock_latency, which the model's arcs cannot carry",
    "presetn": "bounded by set_max_delay -ignore_clock_latency, which the model's arcs cannot carry",
}


def group_of(port, direction):
    name = port.split("[")[0]
    for group, pattern, wanted in GROUPS:
        if direction == wanted and re.fullmatch(pattern, name):
            return group
    return "other " + direction


def port_declarations(netlist):
    declarations = []
    with open(netlist) as source:
        for line in source:
            found = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*;", line)
            if found:
                declarations.append((found.group(1), (found.group(2) or "").strip(), found.group(3)))
            elif declarations and re.match(r"\s*(wire|[A-Za-z_][A-Za-z0-9_]*\s+[A-Za-z_\\])", line):
                break
    return declarations


def write_wrapper(netlist, top, path):
    declarations = port_declarations(netlist)
    if not declarations:
        raise RuntimeError(f"no port declarations in {netlist}")
    names = [name for _, _, name in declarations]
    lines = [f"module {top}_wrapper ({', '.join(names)});"]
    for direction, width, name in declarations:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines.append(f"  {top} u_block (\n    {connections});")
    lines.append("endmodule")
    with open(path, "w") as wrapper:
        wrapper.write("\n".join(lines) + "\n")


def run_timer(side, corner, arguments, environment, log, table):
    if os.path.exists(table):
        os.remove(table)
    environment = dict(os.environ, VIEW_SIDE=side, VIEW_CORNER=corner, VIEW_TOP=arguments.top,
                       VIEW_TABLE=table, **environment)
    command = ["sta", "-no_splash", "-exit", "scripts/check_view_timing.tcl"]
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            raise RuntimeError(f"the {side} timing at {corner} ran past {arguments.timeout} s, see {log}")
    with open(log) as output:
        errors = [line.strip() for line in output if line.startswith("Error")]
    if status != 0 or errors or not os.path.exists(table):
        raise RuntimeError(f"the {side} timing at {corner} failed ({errors[0] if errors else 'exit ' + str(status)}), see {log}")
    rows = {}
    with open(table) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise RuntimeError(f"unread line in {table}: {line.strip()}")
            rows[fields[0]] = (fields[1], number(fields[2]), number(fields[3]))
    if not rows:
        raise RuntimeError(f"{table} is empty")
    return rows


def number(text):
    if text in ("INF", "inf"):
        return math.inf
    if text in ("-INF", "-inf"):
        return -math.inf
    return float(text)


def clock_insertion(liberty, clock):
    with open(liberty) as source:
        text = source.read()
    start = text.find(f'pin("{clock}")')
    if start < 0:
        raise RuntimeError(f"{liberty} has no pin {clock}")
    end = min(position for position in (text.find('pin("', start + 1), text.find('bus("', start + 1), len(text))
              if position > 0)
    pin = text[start:end]
    times = {}
    for side in ("min", "max"):
        found = re.search(side + r"_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\(\"([^\"]+)\"", pin)
        if not found:
            raise RuntimeError(f"{liberty} has no {side} clock tree path on {clock}")
        template = re.search(r"lu_table_template\(" + found.group(1) + r"\)\s*\{[^}]*index_1\(\"([^\"]+)\"", text)
        if not template or float(template.group(1).split(",")[0]) != 0.0:
            raise RuntimeError(f"{liberty}: the clock tree path on {clock} does not start at a transition of 0")
        times[side] = float(found.group(2).split(",")[0])
    return times["max"], times["min"]


def difference(block, model):
    if block == model:
        return 0.0
    if math.isinf(block) or math.isinf(model):
        return math.inf
    return model - block


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--top", default="orpiment_gob")
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=FILE",
                        help="a model to check in place of the folder's")
    # A model that reads better than the block could hide a miss at the top
    # level, so that side is held to interpolation noise. A model that reads
    # worse only costs the top margin. Those ports are listed as findings for
    # the integration notes, and they do not fail the check.
    parser.add_argument("--better", type=float, default=1.0,
                        help="largest slack in ps by which the model may read better than the block")
    parser.add_argument("--finding", type=float, default=5.0,
                        help="slack in ps by which a model that reads worse than the block is listed")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    models = dict(item.split("=", 1) for item in arguments.liberty)
    netlist = os.path.join(arguments.views, f"{arguments.top}.v")
    wrapper = os.path.join(arguments.work, "wrapper.v")
    failures = []
    findings = []
    lines = []
    unheld = []
    try:
        write_wrapper(netlist, arguments.top, wrapper)
        for corner in arguments.corners:
            stem = os.path.join(arguments.views, f"{arguments.top}_{corner}")
            liberty = models.get(corner, stem + ".lib")
            for path in (stem + ".sdc", stem + ".spef", liberty):
                if not os.path.exists(path):
                    raise RuntimeError(f"{path} is missing")
            block = run_timer("block", corner, arguments,
                              {"VIEW_NETLIST": netlist, "VIEW_SPEF": stem + ".spef", "VIEW_SDC": stem + ".sdc"},
                              os.path.join(arguments.work, f"block_{corner}.log"),
                              os.path.join(arguments.work, f"block_{corner}.tsv"))
            model = run_timer("model", corner, arguments,
                              {"VIEW_LIBERTY": liberty, "VIEW_WRAPPER": wrapper, "VIEW_SDC": stem + ".sdc"},
                              os.path.join(arguments.work, f"model_{corner}.log"),
                              os.path.join(arguments.work, f"model_{corner}.tsv"))

            # Ports
            groups = {}
            with open(os.path.join(arguments.work, f"differences_{corner}.tsv"), "w") as table:
                table.write("port\tdirection\tsetup_block\tsetup_model\thold_block\thold_model\n")
                for port, (direction, setup, hold) in sorted(block.items()):
                    if direction == "insertion":
                        continue
                    if port not in model:
                        failures.append(f"{corner}: {port} is not in the model's timing")
                        continue
                    _, model_setup, model_hold = model[port]
                    table.write(f"{port}\t{direction}\t{setup}\t{model_setup}\t{hold}\t{model_hold}\n")
                    if port in UNHELD:
                        unheld.append(f"{corner:6} {port:14} {difference(setup, model_setup):+9.1f} "
                                      f"{difference(hold, model_hold):+9.1f}  {UNHELD[port]}")
                        continue
                    entry = groups.setdefault(group_of(port, direction), [0, 0.0, "", 0.0, ""])
                    entry[0] += 1
                    for index, change in ((1, difference(setup, model_setup)), (3, difference(hold, model_hold))):
                        if abs(change) > abs(entry[index]):
                            entry[index] = change
                            entry[index + 1] = port
                        check = 'setup' if index == 1 else 'hold'
                        if change > arguments.better:
                            failures.append(f"{corner}: {port} {check} slack differs by {change:+.1f} ps")
                        elif change < -arguments.finding:
                            findings.append(f"{corner}: {port} {check} slack differs by {change:+.1f} ps")
            for port in sorted(set(model) - set(block)):
                failures.append(f"{corner}: {port} is only in the model's timing")
            for group, (count, setup, setup_port, hold, hold_port) in sorted(groups.items()):
                worst_port = setup_port if abs(setup) >= abs(hold) else hold_port
                lines.append(f"{corner:6} {group:14} {count:5d} {setup:+9.1f} {hold:+9.1f}  {worst_port or '-'}")

            # Clock insertion
            for port, (direction, late, early) in sorted(block.items()):
                if direction != "insertion":
                    continue
                model_late, model_early = clock_insertion(liberty, port)
                late_change = model_late - late
                early_change = model_early - early
                lines.append(f"{corner:6} {'insertion ' + port:14} {1:5d} {late_change:+9.1f} {early_change:+9.1f}  "
                             f"max {late:.1f}, min {early:.1f} ps")
                for change in (late_change, early_change):
                    if abs(change) > arguments.better:
                        failures.append(f"{corner}: the insertion delay of {port} differs by {change:+.1f} ps")
    except (OSError, RuntimeError, ValueError) as error:
        failures.append(str(error))

    print("Model slack less block slack (ps), the worst of each group")
    print("corner group          ports  setup/max  hold/min  worst port")
    for line in lines:
        print(line)
    if unheld:
        print("Not held to the limits")
        for line in unheld:
            print(line)
    for finding in findings[:20]:
        print("FINDING " + finding)
    if len(findings) > 20:
        print(f"FINDING and {len(findings) - 20} more")
    for failure in failures[:20]:
        print("FAIL " + failure)
    if len(failures) > 20:
        print(f"FAIL and {len(failures) - 20} more")
    if failures:
        return 1
    print(f"PASS: no port reads more than {arguments.better} ps better in the model than in the routed "
          f"block, and the clock insertion is within {arguments.better} ps; {len(findings)} port checks "
          f"read more than {arguments.finding} ps worse")
    return 0


if __name__ == "__main__":
    sys.exit(main())
