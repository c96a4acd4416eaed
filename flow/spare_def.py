"""DEF and LEF reading for the spare-cell ECO steps."""

import gzip
import re

statement_end = re.compile(r";\s*$")
connection_pattern = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def open_text(path):
    return gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)


class Library:
    """Masters of the LEF files: size and the direction of each pin."""

    def __init__(self, paths):
        self.size = {}
        self.pins = {}
        for path in paths:
            master = pin = None
            with open_text(path) as source:
                for line in source:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "MACRO":
                        master = words[1]
                        self.pins[master] = {}
                    elif master and words[0] == "SIZE":
                        self.size[master] = (float(words[1]), float(words[3]))
                    elif master and words[0] == "PIN":
                        pin = words[1]
                    elif master and pin and words[0] == "DIRECTION":
                        self.pins[master][pin] = words[1]
                    elif master and words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                        self.pins[master].pop(pin, None)
                    elif words[0] == "END" and len(words) > 1:
                        if words[1] == pin:
                            pin = None
                        elif words[1] == master:
                            master = None

    def is_output(self, master, pin):
        return self.pins.get(master, {}).get(pin) == "OUTPUT"

    def inputs(self, master):
        return sorted(pin for pin, direction in self.pins[master].items() if direction == "INPUT")


class Design:
    """Cells, ports and net connections of a DEF, with the line span of each net."""

    def __init__(self, path, library=None):
        self.path = path
        self.library = library
        self.units = 1000
        self.master = {}
        self.location = {}
        self.orient = {}
        self.port_net = {}
        self.port_location = {}
        self.nets = {}
        self.net_lines = {}
        self.net_of = {}
        self.lines = []
        with open_text(path) as source:
            self.lines = source.readlines()
        self.read()

    def sections(self):
        bounds = {}
        for index, line in enumerate(self.lines):
            if line.startswith(("VIAS ", "COMPONENTS ", "PINS ", "NETS ", "SPECIALNETS ")):
                section = line.split()[0]
                bounds[section] = [index, None]
            elif line.startswith("END ") and line.split()[1] in bounds:
                bounds[line.split()[1]][1] = index
            elif line.startswith("UNITS DISTANCE MICRONS"):
                self.units = int(line.split()[3])
        return bounds

    def statements(self, first, last):
        start = None
        for index in range(first + 1, last):
            stripped = self.lines[index].strip()
            if start is None and stripped.startswith("- "):
                start = index
            if start is not None and statement_end.search(stripped):
                yield start, index + 1
                start = None

    def exchange_names(self, exchange):
        """Reads the layout again with each instance name in exchange replaced."""
        pattern = re.compile(r"(?<=[ (])(" + "|".join(re.escape(name) for name in exchange) + r")(?= )")
        self.lines = [pattern.sub(lambda match: exchange[match.group(1)], line) for line in self.lines]
        for table in (self.master, self.location, self.orient, self.port_net, self.port_location,
                      self.nets, self.net_lines, self.net_of):
            table.clear()
        self.read()

    def read(self):
        bounds = self.sections()
        self.bounds = bounds
        first, last = bounds["COMPONENTS"]
        for start, end in self.statements(first, last):
            text = " ".join(self.lines[start:end])
            words = text.split()
            name, master = words[1], words[2]
            self.master[name] = master
            match = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)
            if match:
                self.location[name] = (int(match.group(2)), int(match.group(3)))
                self.orient[name] = match.group(4)
        first, last = bounds["PINS"]
        for start, end in self.statements(first, last):
            text = " ".join(self.lines[start:end])
            words = text.split()
            match = re.search(r"\+\s+NET\s+(\S+)", text)
            if match:
                self.port_net[words[1]] = match.group(1)
            match = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
            if match:
                self.port_location[words[1]] = (int(match.group(2)), int(match.group(3)))
        first, last = bounds["NETS"]
        for start, end in self.statements(first, last):
            text = " ".join(self.lines[start:end])
            head = text.split(" + ")[0]
            name = head.split()[1]
            members = connection_pattern.findall(head)
            self.nets[name] = members
            self.net_lines[name] = (start, end)
            for cell, pin in members:
                self.net_of[(cell, pin)] = name

    def center(self, cell):
        x, y = self.location[cell]
        if self.library and self.master[cell] in self.library.size:
            width, height = self.library.size[self.master[cell]]
            return (x + width * self.units / 2, y + height * self.units / 2)
        return (x, y)

    def point(self, member):
        cell, pin = member
        if cell == "PIN":
            return self.port_location.get(pin)
        return self.center(cell) if cell in self.location else None

    def driver(self, net):
        for cell, pin in self.nets.get(net, []):
            if cell != "PIN" and self.library.is_output(self.master[cell], pin):
                return cell, pin
        return None

    def loads(self, net):
        return [(cell, pin) for cell, pin in self.nets.get(net, [])
                if cell == "PIN" or not self.library.is_output(self.master[cell], pin)]

    def clock_root(self, net):
        """The port that a clock net comes from, through buffers and gates."""
        for _ in range(64):
            for cell, pin in self.nets.get(net, []):
                if cell == "PIN":
                    return pin
            driver = self.driver(net)
            if driver is None:
                return None
            cell = driver[0]
            net = self.net_of.get((cell, "CLK"), self.net_of.get((cell, "A")))
        return None

    def scan_only(self, net, depth=8):
        """Whether a net reaches scan inputs and scan outputs alone, through
        the chain's own buffers, inverters and output gates."""
        if depth == 0:
            return False
        for cell, pin in self.loads(net):
            if cell == "PIN":
                if not pin.startswith("scan_out"):
                    return False
            elif pin != "SI":
                master = self.master[cell]
                if master.startswith(("SDF", "DFF", "ICG")):
                    return False
                outputs = [output for output, direction in self.library.pins[master].items() if direction == "OUTPUT"]
                if not all(self.scan_only(self.net_of.get((cell, output), ""), depth - 1) for output in outputs):
                    return False
        return True


def cell_lefs(platform_dir):
    lef_dir = f"{platform_dir}/lef"
    return [f"{lef_dir}/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
