# Flat gate netlist reader

import hashlib
import re
import sys

TOKEN = re.compile(r"\\(\S+)(?:\s+(\[\d+\]))?|([A-Za-z_][A-Za-z0-9_$]*)(\[\d+\])?|(\d+'[bh][0-9a-fA-FxXzZ]+|\d+)|(\(\*.*?\*\))|(//[^\n]*)|(/\*.*?\*/)|(\S)", re.S)
LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)")
LIBERTY_PIN = re.compile(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)")
LIBERTY_DIRECTION = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?")

BUFFER = re.compile(r"sg13g2_buf_\d+$")
FLOP = re.compile(r"sg13g2_s?df\w+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
TIE = {"sg13g2_tielo": "T0", "sg13g2_tiehi": "T1"}
FLOP_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def read_directions(paths):
    """Return {cell: {pin: direction}} from Liberty files."""
    cells = {}
    for path in paths:
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                match = LIBERTY_CELL.match(line)
                if match:
                    cell = match.group(1)
                    cells.setdefault(cell, {})
                    continue
                match = LIBERTY_PIN.match(line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = LIBERTY_DIRECTION.match(line)
                if match and cell and pin:
                    cells[cell][pin] = match.group(1)
                    pin = None
    return cells


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, escaped_bit, plain, plain_bit, constant, attribute, line_comment, block_comment, other = match.groups()
        if attribute or line_comment or block_comment:
            continue
        if escaped is not None:
            yield "N", escaped + (escaped_bit or "")
        elif plain is not None:
            yield "N", plain + (plain_bit or "")
        elif constant is not None:
            yield ("K" if "'" in constant else "D"), constant
        else:
            yield "S", other


class Netlist:
    """Instances, drivers and loads of one flat module; buffers and assigns are seen through."""

    def __init__(self, path, directions):
        self.directions = directions
        self.instances = {}
        self.inputs = []
        self.outputs = []
        self.vectors = {}
        aliases = {}
        with open(path) as handle:
            stream = list(tokens(handle.read()))
        position = 0
        count = len(stream)

        def take():
            nonlocal position
            item = stream[position]
            position += 1
            return item

        while position < count:
            kind, text = take()
            if kind != "N":
                continue
            if text == "module":
                while take()[1] != ";":
                    pass
            elif text in ("input", "output", "inout", "wire"):
                width = None
                if stream[position][1] == "[":
                    take()
                    high = int(take()[1])
                    take()
                    low = int(take()[1])
                    take()
                    width = (high, low)
                names = []
                while True:
                    kind, name = take()
                    if name == ";":
                        break
                    if name != ",":
                        names.append(name)
                for name in names:
                    bits = [name] if width is None else [f"{name}[{i}]" for i in range(min(width), max(width) + 1)]
                    if width is not None:
                        self.vectors[name] = bits
                    if text == "input":
                        self.inputs.extend(bits)
                    elif text == "output":
                        self.outputs.extend(bits)
            elif text == "assign":
                left = self.reference(take)
                take()
                right = self.reference(take)
                take()
                for target, source in zip(left, right):
                    aliases[target] = source
            elif text == "endmodule":
                pass
            else:
                cell = text
                name = take()[1]
                take()
                pins = {}
                while True:
                    kind, item = take()
                    if item == ")":
                        break
                    if item != ".":
                        continue
                    pin = take()[1]
                    take()
                    if stream[position][1] == ")":
                        take()
                        continue
                    nets = self.reference(take)
                    take()
                    if len(nets) == 1:
                        pins[pin] = nets[0]
                take()
                self.instances[name] = (cell, pins)

        # Resolve assigns to one name per net
        def root(net):
            seen = 0
            while net in aliases and seen < 1000:
                net = aliases[net]
                seen += 1
            return net
        self.alias = {net: root(net) for net in aliases}
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            cell_pins = directions.get(cell)
            if cell_pins is None:
                raise SystemExit(f"ERROR no Liberty pin directions for {cell}")
            for pin, net in list(pins.items()):
                net = self.alias.get(net, net)
                pins[pin] = net
                if cell_pins.get(pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.port_net = {bit: self.alias.get(bit, bit) for bit in self.inputs + self.outputs}

    def reference(self, take):
        kind, text = take()
        if text == "{":
            nets = []
            while True:
                kind, item = take()
                if item == "}":
                    return nets
                if item == ",":
                    continue
                if kind == "N":
                    nets.extend(self.vectors.get(item, [item]))
                else:
                    nets.append(constant_bit(item))
        if kind == "K":
            return [constant_bit(text)]
        return list(reversed(self.vectors[text])) if text in self.vectors else [text]

    def through_buffers(self, net):
        """Follow a net back through buffers to the net of its first other driver."""
        for _ in range(1000):
            driver = self.driver.get(net)
            if driver is None:
                return net
            cell, pins = self.instances[driver[0]]
            if not BUFFER.match(cell):
                return net
            net = pins["A"]
        return net


def constant_bit(text):
    value = text.split("'")[1][1:]
    return "T1" if value.strip("0") else "T0"


def register_key(instance, pins):
    """Name a register by its output net, or by its instance where the net has no RTL name."""
    net = pins.get("Q")
    if net and not net.startswith("_") and not net.startswith("net"):
        return net
    return FLOP_SUFFIX.sub("", instance)


class Cones:
    """Leaves, endpoints and structural hashes of the combinational logic of a netlist."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.leaf = {}
        self.endpoints = {}
        self.registers = {}
        self.clock_gates = {}
        self.macros = {}
        for name, (cell, pins) in netlist.instances.items():
            directions = netlist.directions[cell]
            if FLOP.match(cell):
                key = register_key(name, pins)
                self.registers[key] = name
                self.leaf[pins["Q"]] = f"Q:{key}"
                for pin in ("D", "RESET_B", "CLK"):
                    if pin in pins:
                        self.endpoints[f"R:{key}/{pin}"] = (name, pin)
            elif CLOCK_GATE.match(cell):
                self.clock_gates[name] = name
                self.leaf[pins["GCLK"]] = f"G:{name}"
                for pin in ("GATE", "SCE", "CLK"):
                    if pin in pins:
                        self.endpoints[f"G:{name}/{pin}"] = (name, pin)
            elif cell.startswith("RM_"):
                self.macros[name] = cell
                for pin, net in pins.items():
                    if directions.get(pin) == "output":
                        self.leaf[net] = f"M:{name}/{pin}"
                    else:
                        self.endpoints[f"M:{name}/{pin}"] = (name, pin)
            elif cell in TIE:
                for pin, net in pins.items():
                    self.leaf[net] = TIE[cell]
        for bit in netlist.inputs:
            self.leaf[netlist.port_net[bit]] = f"P:{bit}"
        for bit in netlist.outputs:
            self.endpoints[f"O:{bit}"] = (None, bit)
        self.leaf["T0"] = "T0"
        self.leaf["T1"] = "T1"
        self.hashes = {}

    def endpoint_net(self, key):
        instance, pin = self.endpoints[key]
        if instance is None:
            return self.netlist.port_net[pin]
        return self.netlist.instances[instance][1].get(pin)

    def net_hash(self, net):
        """Structural hash of a net in terms of leaves, through buffers."""
        if net in self.hashes:
            return self.hashes[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.hashes:
                stack.pop()
                continue
            source = self.netlist.through_buffers(current)
            if source in self.leaf:
                self.hashes[current] = self.leaf[source]
                stack.pop()
                continue
            driver = self.netlist.driver.get(source)
            if driver is None:
                self.hashes[current] = f"U:{source}"
                stack.pop()
                continue
            cell, pins = self.netlist.instances[driver[0]]
            inputs = sorted((pin, pin_net) for pin, pin_net in pins.items()
                            if self.netlist.directions[cell].get(pin) == "input")
            missing = [pin_net for pin, pin_net in inputs if pin_net not in self.hashes]
            if missing:
                stack.extend(missing)
                continue
            text = cell + ":" + driver[1] + "(" + ",".join(f"{pin}={self.hashes[pin_net]}" for pin, pin_net in inputs) + ")"
            self.hashes[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.hashes[net]

    def cone(self, net, stop=None):
        """Cells of the combinational fan-in of a net, up to leaves and nets that stop accepts."""
        cells = []
        seen = set()
        stack = [net]
        while stack:
            current = self.netlist.through_buffers(stack.pop())
            if current in seen or current in self.leaf or (stop and stop(current)):
                continue
            seen.add(current)
            driver = self.netlist.driver.get(current)
            if driver is None:
                continue
            cell, pins = self.netlist.instances[driver[0]]
            cells.append(driver[0])
            for pin, pin_net in pins.items():
                if self.netlist.directions[cell].get(pin) == "input":
                    stack.append(pin_net)
        return cells


sys.setrecursionlimit(100000)
