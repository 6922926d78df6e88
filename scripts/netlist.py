# ----------------------------------------------------------------------------
# netlist.py
# Reader of flat gate-level netlists
# ----------------------------------------------------------------------------
import re

KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "logic", "endmodule"}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}


class Netlist:
    """Ports, instances and connections of one flat module."""

    def __init__(self, path):
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        header = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);", text, re.S)
        if header is None:
            raise ValueError(f"{path}: no module")
        self.top = header.group(1)
        self.ports = []
        for direction, width, names in re.findall(
                r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            size = 1
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                size = abs(high - low) + 1
            for name in names.split(","):
                self.ports.append((direction, name.strip(), size))

        self.cells = {}
        self.pins = {}
        self.drivers = {}
        for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", text, re.M | re.S):
            cell, name, body = match.groups()
            if cell in KEYWORDS:
                continue
            name = name.lstrip("\\")
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
                net = normal_net(net)
                connections[pin] = net
                if pin in OUTPUT_PINS and net:
                    self.drivers[net] = (name, pin)
            self.cells[name] = cell
            self.pins[name] = connections
        if not self.cells:
            raise ValueError(f"{path}: no instances")

        # Nets joined by assign statements drive each other's loads.
        self.aliases = {}
        for left, right in re.findall(r"^\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*([^;]+);", text, re.M):
            self.aliases[normal_net(left)] = normal_net(right)

    def driver(self, net):
        seen = 0
        while net not in self.drivers and net in self.aliases and seen < 16:
            net = self.aliases[net]
            seen += 1
        return net, self.drivers.get(net)


def normal_net(net):
    net = net.strip().lstrip("\\")
    return re.sub(r"\s+", "", net)
