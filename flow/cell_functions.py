"""Logic functions of the kit's cells, as their Liberty files give them."""

import glob
import gzip
import itertools
import os
import re

VT_GROUPS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def liberty_files(platform_dir, masters, corner="SS"):
    vts = {VT_GROUPS[master.rsplit("_", 1)[1]] for master in masters if master.rsplit("_", 1)[-1] in VT_GROUPS}
    lib_dir = os.path.join(platform_dir, "lib", "NLDM")
    files = []
    for vt in sorted(vts):
        files += sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_*_{vt}_{corner}_nldm_*.lib*")))
    return [path for path in files if "FAKE" not in path]


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False


def read_cells(platform_dir, masters, corner="SS"):
    """Pins and output functions of the named masters."""
    wanted = set(masters)
    cells = {}
    cell = pin = None
    for path in liberty_files(platform_dir, wanted, corner):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            for line in source:
                text = line.strip()
                match = re.match(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", text)
                if match:
                    cell = Cell(match.group(1)) if match.group(1) in wanted else None
                    if cell:
                        cells[cell.name] = cell
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)", text)
                if match:
                    pin = match.group(1)
                    continue
                if re.match(r"(ff|latch|statetable)\s*\(", text):
                    cell.sequential = True
                    continue
                match = re.match(r"direction\s*:\s*(\w+)", text)
                if match and pin:
                    if match.group(1) == "input":
                        cell.inputs.append(pin)
                    else:
                        cell.outputs.setdefault(pin, None)
                    continue
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                if match and pin:
                    cell.outputs[pin] = parse(match.group(1))
    return cells


# Expressions
# Liberty's operators, from the tightest: ! and a trailing ', then ^, then *
# or a space, then + and |.
def tokens(text):
    return re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'^*&+|()]", text)


def parse(text):
    items = tokens(text)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = either()
            if take() != ")":
                raise ValueError(f"unbalanced parentheses in {text!r}")
            return postfix(node)
        if token in ("0", "1"):
            return postfix(("const", int(token)))
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError(f"cannot read {text!r}")
        return postfix(("pin", token))

    def postfix(node):
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def both():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    node = either()
    if position != len(items):
        raise ValueError(f"cannot read {text!r}")
    return node


def evaluate(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def verilog(node, names):
    kind = node[0]
    if kind == "pin":
        return names[node[1]]
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "not":
        return f"~{verilog(node[1], names)}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog(node[1], names)} {operator} {verilog(node[2], names)})"


def forces(node, pin, level, result):
    """Whether the pin at this level gives the result whatever the other pins are."""
    others = sorted({leaf[1] for leaf in leaves(node)} - {pin})
    for values in itertools.product((0, 1), repeat=len(others)):
        assignment = dict(zip(others, values))
        assignment[pin] = level
        if evaluate(node, assignment) != result:
            return False
    return True


def leaves(node):
    if node[0] == "pin":
        return [node]
    if node[0] == "const":
        return []
    return [leaf for child in node[1:] for leaf in leaves(child)]
