#!/usr/bin/env python3
# Scan chain tracer

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)

BUFFER = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
SYNC_FIRST_STAGE = re.compile(r"stage1_q")

# An escaped name equals the plain one only when it has no special characters: "\\x[0] " is not bit 0 of x
PLAIN = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


def read_port_lists(paths):
    """Return {module: {port: (direction, width, range)}} from the port declarations."""
    modules = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|reg\s+)?(\[(\d+):(\d+)\])?\s*([^;]+);", re.M)
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for body in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            ports = {}
            for match in declaration.finditer(body.group(2)):
                width = 1
                if match.group(2):
                    width = abs(int(match.group(3)) - int(match.group(4))) + 1
                for name in match.group(5).split(","):
                    ports[name.strip()] = (match.group(1), width, match.group(2) or "")
            modules[body.group(1)] = ports
    return modules


class Netlist:
    def __init__(self, path, libraries):
        self.libraries = libraries
        self.top = None
        self.ports = {}
        self.instances = {}
        self.driver = {}
        self.aliases = {}
        with open(path) as handle:
            tokens = [t for t in TOKEN.findall(handle.read()) if not t.startswith(("//", "/*"))]
        self.tokens = tokens
        self.position = 0
        self.parse()
        del self.tokens

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position]

    def expect(self, text):
        token = self.next()
        if token != text:
            raise SyntaxError(f"expected '{text}', found '{token}' at token {self.position}")

    def net_reference(self):
        token = self.next()
        if token == "{":
            parts = []
            while self.peek() != "}":
                parts.append(self.net_reference())
                if self.peek() == ",":
                    self.next()
            self.next()
            return parts
        name = token
        if token.startswith("\\") and PLAIN.fullmatch(token[1:]):
            name = token[1:]
        if self.peek() == "[":
            self.next()
            index = self.next()
            if self.peek() == ":":
                raise SyntaxError(f"part select on {name} is not supported")
            self.expect("]")
            name = f"{name}[{index}]"
        return name

    def parse(self):
        while self.position < len(self.tokens):
            token = self.next()
            if token == "module":
                self.top = self.next()
                while self.next() != ";":
                    pass
            elif token in ("input", "output", "inout"):
                width = None
                if self.peek() == "[":
                    self.next()
                    high = int(self.next())
                    self.expect(":")
                    low = int(self.next())
                    self.expect("]")
                    width = (high, low)
                while True:
                    name = self.next()
                    name = name[1:] if name.startswith("\\") else name
                    if width is None:
                        self.ports[name] = (token, None)
                    else:
                        self.ports[name] = (token, width)
                    if self.next() == ";":
                        break
            elif token == "wire":
                while self.next() != ";":
                    pass
            elif token == "assign":
                left = self.net_reference()
                self.expect("=")
                right = self.net_reference()
                self.expect(";")
                self.aliases[left] = right
            elif token == "endmodule":
                pass
            else:
                self.instance(token)

    def instance(self, cell):
        name = self.next()
        name = name[1:] if name.startswith("\\") else name
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.next()
            self.expect("(")
            if self.peek() == ")":
                net = None
            else:
                net = self.net_reference()
            self.expect(")")
            pins[pin] = net
            if self.peek() == ",":
                self.next()
        self.next()
        self.expect(";")
        self.instances[name] = (cell, pins)
        directions = self.libraries.get(cell, {})
        for pin, net in pins.items():
            if directions.get(pin, ("input",))[0] == "output":
                nets = net if isinstance(net, list) else [net]
                for bit in nets:
                    if bit is not None:
                        self.driver[bit] = (name, pin)

    def port_bits(self, name):
        direction, width = self.ports[name]
        if width is None:
            return [name]
        high, low = width
        step = 1 if high >= low else -1
        return [f"{name}[{index}]" for index in range(low, high + step, step)]

    def source(self, net):
        """Return (kind, name, pin) for what drives a net: a port, a cell pin or nothing."""
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        if isinstance(net, list):
            return ("concatenation", None, None)
        if net in self.driver:
            instance, pin = self.driver[net]
            return ("cell", instance, pin)
        base = net.split("[")[0]
        if base in self.ports and self.ports[base][0] == "input" and net in self.port_bits(base):
            return ("port", net, None)
        if re.fullmatch(r"\d+'[bB][01]", net or ""):
            return ("constant", net, None)
        return ("undriven", net, None)


def trace_back(netlist, net, through_clock_gates=False):
    """Follow a net back through buffers and inverters; return (kind, name, pin, inversions, cells)."""
    inversions = 0
    for cells in range(10000):
        kind, name, pin = netlist.source(net)
        if kind != "cell":
            return kind, name, pin, inversions, cells
        cell, pins = netlist.instances[name]
        if BUFFER.match(cell):
            net = pins.get("A")
        elif INVERTER.match(cell):
            inversions += 1
            net = pins.get("A")
        elif through_clock_gates and CLOCK_GATE.match(cell):
            net = pins.get("CLK")
        else:
            return kind, name, pin, inversions, cells
        if net is None:
            return "undriven", name, "A", inversions, cells
    return "loop", net, None, inversions, cells


def read_chain_report(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 5 and fields[0].isdigit():
                chains[int(fields[0])] = {
                    "clock": fields[1],
                    "length": int(fields[2]),
                    "first": fields[3].replace("\\", ""),
                    "last": fields[4].replace("\\", ""),
                }
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--library", action="append", default=[], help="Verilog models that give the pin directions")
    parser.add_argument("--macro-library", action="append", default=[], help="macro models to write stubs from")
    parser.add_argument("--report", help="chain report of the flow")
    parser.add_argument("--chains", type=int, help="number of chains the design must have")
    parser.add_argument("--table", required=True, help="chain table for the testbench")
    parser.add_argument("--stubs", required=True, help="black-box models of the macros")
    parser.add_argument("--order", help="flops of every chain from input to output")
    parser.add_argument("--write-report", help="chain report of the traced netlist, in the flow's format")
    arguments = parser.parse_args()

    # Read the cell pin directions and the netlist
    libraries = read_port_lists(arguments.library)
    macros = read_port_lists(arguments.macro_library)
    libraries.update(macros)
    netlist = Netlist(arguments.netlist, libraries)
    unknown = sorted({cell for cell, _ in netlist.instances.values() if cell not in libraries})
    if unknown:
        print(f"ERROR cells without a model: {' '.join(unknown)}")
        return 2
    print(f"Read {arguments.netlist}: module {netlist.top}, {len(netlist.instances)} instances")

    # Write black boxes for the macros used
    with open(arguments.stubs, "w") as handle:
        handle.write("// Macro black boxes for scan shift\n\n")
        for cell in sorted({cell for cell, _ in netlist.instances.values() if cell in macros}):
            ports = macros[cell]
            handle.write(f"module {cell} ({', '.join(ports)});\n")
            for port, (direction, width, bits) in ports.items():
                handle.write(f"    {direction} {bits + ' ' if bits else ''}{port};\n")
            for port, (direction, width, bits) in ports.items():
                if direction == "output":
                    handle.write(f"    assign {port} = {{{width}{{1'bx}}}};\n")
            handle.write("endmodule\n\n")

    # Count the chains on the ports
    inputs = netlist.port_bits("scan_in") if "scan_in" in netlist.ports else []
    outputs = netlist.port_bits("scan_out") if "scan_out" in netlist.ports else []
    report = read_chain_report(arguments.report) if arguments.report else {}
    expected = max(len(inputs), len(outputs), arguments.chains or 0, max(report, default=-1) + 1)
    print(f"Scan ports: {len(inputs)} inputs, {len(outputs)} outputs, {expected} chains expected")

    # Trace the scan enable once per net
    enable_cache = {}

    def enable_source(net):
        if net not in enable_cache:
            kind, name, pin, inversions, cells = trace_back(netlist, net)
            enable_cache[net] = (kind == "port" and name == "scan_en" and inversions % 2 == 0)
        return enable_cache[net]

    clock_cache = {}

    def clock_source(net):
        if net not in clock_cache:
            kind, name, pin, inversions, cells = trace_back(netlist, net, through_clock_gates=True)
            clock_cache[net] = name if kind == "port" else f"{kind}:{name}"
            if inversions % 2:
                clock_cache[net] += "/inverted"
        return clock_cache[net]

    # Trace each chain back from its output port
    failures = 0
    chained = set()
    rows = []
    order = []
    traced_report = [f"{'chain':6s} {'clock':10s} {'flops':>7s}  {'first flop':50s} last flop"]
    for chain in range(expected):
        scan_in = f"scan_in[{chain}]"
        scan_out = f"scan_out[{chain}]"
        problems = []
        notes = []
        flops = []
        inversions = 0
        buffers = 0
        if scan_in not in inputs or scan_out not in outputs:
            problems.append("missing scan port")
        else:
            net = scan_out
            seen = set()
            while True:
                kind, name, pin, flips, cells = trace_back(netlist, net)
                inversions += flips
                buffers += cells
                if kind == "port":
                    if name != scan_in:
                        problems.append(f"reaches port {name} instead of {scan_in}")
                    break
                if kind != "cell":
                    problems.append(f"{kind} net {name} after {len(flops)} flops from the output")
                    break
                cell, pins = netlist.instances[name]
                if not SCAN_FLOP.match(cell) or pin not in ("Q", "Q_N"):
                    problems.append(f"driven by {cell} {name}/{pin} after {len(flops)} flops from the output")
                    break
                if name in seen:
                    problems.append(f"loops at {name}")
                    break
                seen.add(name)
                flops.append(name)
                if pin == "Q_N":
                    inversions += 1
                net = pins.get("SCD")
                if net is None:
                    problems.append(f"{name}/SCD is unconnected")
                    break
            flops.reverse()
            if not problems and not flops:
                problems.append("length 0")

        # Check enables and clocks along the chain
        clocks = {}
        for name in flops:
            cell, pins = netlist.instances[name]
            if pins.get("SCE") is None or not enable_source(pins["SCE"]):
                problems.append(f"{name}/SCE does not come from scan_en")
            clock = clock_source(pins["CLK"]) if pins.get("CLK") is not None else "unconnected"
            clocks[clock] = clocks.get(clock, 0) + 1
            chained.add(name)
        clock = "-"
        if clocks:
            clock = max(clocks, key=clocks.get)
        if len(clocks) > 1:
            notes.append("mixes clocks " + ", ".join(f"{name} ({count})" for name, count in sorted(clocks.items())))
        if flops and SYNC_FIRST_STAGE.search(flops[-1]):
            notes.append(f"ends on synchronizer first stage {flops[-1]}")

        # Compare with the flow's chain report
        length = len(flops)
        table_clock = clock
        if chain in report:
            entry = report[chain]
            if not problems:
                if entry["length"] != length:
                    problems.append(f"length {length}, report says {entry['length']}")
                if entry["clock"] != clock:
                    problems.append(f"clock {clock}, report says {entry['clock']}")
                if entry["first"] != flops[0] or entry["last"] != flops[-1]:
                    problems.append("first or last flop differs from the report")
            else:
                length = entry["length"]
                table_clock = entry["clock"]
        elif arguments.report:
            problems.append("not in the chain report")

        # Print the chain
        status = "ok" if not problems else "FAIL"
        print(f"chain {chain:2d}  {clock:10s} {len(flops):5d} flops  {buffers:4d} buffers and inverters  "
              f"{'inverting' if inversions % 2 else 'non-inverting'}  {status}")
        if flops:
            print(f"    first {flops[0]}")
            print(f"    last  {flops[-1]}")
        for problem in problems:
            print(f"    FAIL chain {chain}: {problem}")
        for note in notes:
            print(f"    NOTE chain {chain}: {note}")
        if problems:
            failures += 1
        else:
            order.extend(f"{chain} {position} {name}" for position, name in enumerate(flops))
            traced_report.append(f"{chain:<6d} {clock:10s} {len(flops):7d}  {flops[0]:50s} {flops[-1]}")
        if scan_in in inputs and scan_out in outputs:
            rows.append(f"{chain} {length} {inversions % 2} {0 if problems else 1} {table_clock}")

    # Write the table for the testbench
    with open(arguments.table, "w") as handle:
        handle.write("\n".join(rows) + "\n")

    if arguments.order:
        with open(arguments.order, "w") as handle:
            handle.write("\n".join(order) + "\n")
    if arguments.write_report:
        with open(arguments.write_report, "w") as handle:
            handle.write("\n".join(traced_report) + "\n")

    scan_flops = [name for name, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell)]
    loose = [name for name in scan_flops if name not in chained]
    print(f"Scan flops: {len(scan_flops)}, on a chain: {len(chained)}, on none: {len(loose)}")
    if loose:
        print(f"FAIL {len(loose)} scan flops are on no chain, for example {loose[0]}")
    print(f"Traced {expected} chains, {failures} failed")
    return 1 if failures or loose else 0


if __name__ == "__main__":
    sys.exit(main())
