import glob
import os
import re
from pathlib import Path

KIT_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
REPEATER = re.compile(r"^(BUF|INV|HB\d|CKINV|CKBUF)")


class Netlist:
    def __init__(self):
        self.instances = {}   # name: (master, {pin: net})
        self.ports = {}       # name: direction
        self.port_nets = {}   # net: port names

    def add_port(self, name, direction, net=None):
        self.ports[name] = direction
        self.port_nets.setdefault(net or name, []).append(name)


def unescape(name):
    if name.startswith("\\"):
        return name[1:]
    return name.replace("\\", "")


# LEF
def read_pin_directions(paths=None):
    if paths is None:
        paths = sorted(glob.glob(str(KIT_LEF / "*.lef")))
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                directions[macro][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return directions


# DEF
def read_def(path):
    netlist = Netlist()
    text = Path(path).read_text()

    def section(name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1).split(";") if match else []

    for record in section("COMPONENTS"):
        words = record.split()
        if len(words) >= 3 and words[0] == "-":
            netlist.instances[unescape(words[1])] = (words[2], {})
    for record in section("PINS"):
        words = record.split()
        if len(words) < 2 or words[0] != "-":
            continue
        net = words[words.index("NET") + 1] if "NET" in words else words[1]
        direction = words[words.index("DIRECTION") + 1].lower() if "DIRECTION" in words else "inout"
        if "SPECIAL" not in words:
            netlist.add_port(unescape(words[1]), direction, unescape(net))
    for record in section("NETS"):
        head = record.split("+", 1)[0]
        words = head.split()
        if len(words) < 2 or words[0] != "-":
            continue
        net = unescape(words[1])
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if instance != "PIN":
                netlist.instances[unescape(instance)][1][pin] = net
    return netlist


# VERILOG
TOKEN = re.compile(r"\\\S+|\w[\w$]*|\S")
PORT = re.compile(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)", re.S)


def read_verilog(path):
    netlist = Netlist()
    text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for statement in text.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        declaration = PORT.match(statement)
        if declaration:
            direction, high, low, names = declaration.groups()
            names = [unescape(name) for name in re.findall(r"\\\S+|[\w$]+", names)]
            if high is None:
                bits = [""]
            else:
                bits = [f"[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
            for name in names:
                for bit in bits:
                    netlist.add_port(name + bit, direction)
            continue
        if tokens[0] in ("module", "endmodule", "wire", "assign", "reg", "supply0", "supply1"):
            continue
        if len(tokens) >= 3 and tokens[2] == "(":
            master, name = tokens[0], unescape(tokens[1])
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", statement):
                net = net.strip()
                if net and not net.startswith("{"):
                    connections[pin] = unescape(re.sub(r"\s+", "", net) if not net.startswith("\\") else net)
            netlist.instances[name] = (master, connections)
    return netlist


def read_netlist(path):
    if str(path).endswith(".def"):
        return read_def(path)
    return read_verilog(path)


# CONNECTIVITY
def drivers_and_loads(netlist, directions):
    drivers, loads = {}, {}
    for name, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            direction = directions.get(master, {}).get(pin)
            if direction == "output":
                drivers[net] = (name, pin)
            elif direction == "input":
                loads.setdefault(net, []).append((name, pin))
    return drivers, loads
