#!/usr/bin/env python3
"""Scan chains of a stitched netlist."""

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)"
    r"|(?P<number>\d+)"
    r"|(?P<word>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<mark>[()\[\]{}.,;:=#])",
    re.S,
)
DECLARATIONS = ("input", "output", "inout", "wire", "supply0", "supply1", "tri")


def progress(message):
    print(f"scan chains: {message}", flush=True)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []


# Tokenize the netlist
def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"unreadable text at {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind:
            tokens.append((kind, match.group(kind)))
    return tokens


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise NetlistError(f"the netlist ends early, {expected} expected")
        value = self.tokens[self.index][1]
        if expected is not None and value != expected:
            raise NetlistError(f"{expected!r} expected, {value!r} found")
        self.index += 1
        return value

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    # Expand a net expression, MSB first
    def expression(self, module):
        value = self.peek()
        if value == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        kind, value = self.tokens[self.index]
        self.index += 1
        if kind == "constant":
            width_text, digits = value.split("'")
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[digits.lstrip("sS")[0].lower()]
            number = digits.lstrip("sS")[1:].replace("_", "")
            width = int(width_text) if width_text else 32
            if re.fullmatch(r"[0-9a-fA-F]+", number):
                bits = format(int(number, base), f"0{width}b")[-width:]
                return [f"'{bit}" for bit in bits]
            return [f"'{number.lower()}"] * width
        if kind == "escaped":
            return [value]
        if kind != "word":
            raise NetlistError(f"net expected, {value!r} found")
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        if value in module.ranges:
            high, low = module.ranges[value]
            step = -1 if high >= low else 1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
        return [value]

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek() == "#":
            raise NetlistError(f"module {module.name} has parameters, which a netlist does not")
        self.take("(")
        while self.peek() != ")":
            value = self.take()
            if value != ",":
                module.ports.append(value)
        self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            word = self.take()
            if word in DECLARATIONS:
                bounds = self.range() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if bounds:
                        module.ranges[name] = bounds
                    if word in ("input", "output", "inout"):
                        module.directions[name] = word
                    if self.take() == ";":
                        break
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)} in {module.name}")
                module.aliases += list(zip(left, right))
            else:
                cell = word
                name = self.take()
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.expression(module) if self.peek() != ")" else []
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append((cell, name, pins))
        self.take("endmodule")
        return module


def read_netlists(paths):
    modules = {}
    for path in paths:
        parser = Parser(tokenize(path.read_text()))
        while parser.peek() is not None:
            if parser.peek() != "module":
                raise NetlistError(f"{path}: 'module' expected, {parser.peek()!r} found")
            module = parser.module()
            modules[module.name] = module
        progress(f"{path}: {len(modules)} modules read")
    return modules


def port_bits(module, port):
    if port in module.ranges:
        high, low = module.ranges[port]
        step = -1 if high >= low else 1
        return [f"{port}[{bit}]" for bit in range(high, low + step, step)]
    return [port]


class Nets:
    """Nets of one module, with assigned names merged."""

    def __init__(self, module):
        self.parent = {}
        for left, right in module.aliases:
            self.merge(left, right)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[net] = root
        return root

    def merge(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second


class Library:
    """Scan path elements: kit cells by name, and modules of the netlist by their own chains."""

    def __init__(self, modules, cells, scan_in, scan_out):
        self.modules = modules
        self.cells = cells
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.chains = {}

    # Step back through one element
    def through(self, cell, pin):
        if re.match(r"SDF[HL]x\d+_ASAP7_75t_", cell):
            if pin != "QN":
                raise NetlistError(f"{cell} drives the chain from pin {pin}")
            if cell.startswith("SDFL"):
                raise NetlistError(f"{cell} shifts on the falling edge")
            return ("SI", None), 1, True
        if re.match(r"(BUF|HB\d)\w*_ASAP7_75t_", cell):
            return ("A", None), 0, False
        if re.match(r"(INV|CKINVDC)\w*_ASAP7_75t_", cell):
            return ("A", None), 0, True
        if cell in self.modules:
            chains = self.module_chains(cell)
            bit = re.fullmatch(rf"{re.escape(self.scan_out)}\[(\d+)\]", pin)
            if not bit or int(bit.group(1)) not in chains:
                raise NetlistError(f"{cell} drives the chain from pin {pin}, which is no scan output")
            chain = chains[int(bit.group(1))]
            return (self.scan_in, chain["source"]), chain["length"], chain["inverts"]
        raise NetlistError(f"a {cell} pin {pin} drives the chain, and it carries no scan data")

    def module_chains(self, name):
        if name not in self.chains:
            self.chains[name] = trace_module(self, self.modules[name])
        return self.chains[name]


def output_pins(library, cell, pins):
    if cell in library.modules:
        directions = library.modules[cell].directions
    elif cell in library.cells:
        directions = library.cells[cell]
    else:
        raise NetlistError(f"no model gives the pins of {cell}")
    return [pin for pin in pins if directions.get(pin) == "output"]


# Read model pin directions
def read_cell_directions(paths):
    cells = {}
    skipped = {"logic", "wire", "reg", "signed", "unsigned", "bit"}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", path.read_text(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            directions = {}
            direction = None
            depth = 0
            for token in re.findall(r"\w+|[\[\];]", match.group(2)):
                if token == "[":
                    depth += 1
                elif token == "]":
                    depth -= 1
                elif token == ";":
                    direction = None
                elif token in ("input", "output", "inout"):
                    direction = token
                elif direction and depth == 0 and token not in skipped and not token[0].isdigit():
                    directions[token] = direction
            cells[match.group(1)] = directions
    return cells


# Trace chains from their outputs
def trace_module(library, module):
    nets = Nets(module)
    drivers = {}
    for cell, name, pins in module.instances:
        for pin in output_pins(library, cell, pins):
            bits = pins[pin]
            for offset, net in enumerate(bits):
                pin_name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]"
                drivers.setdefault(nets.find(net), []).append((cell, name, pin_name, pins))
    inputs = {}
    for port in module.ports:
        if module.directions.get(port) == "input":
            for bit in port_bits(module, port):
                inputs[nets.find(bit)] = bit
    sources = port_bits(module, library.scan_in)
    if library.scan_out not in module.directions:
        raise NetlistError(f"{module.name} has no port {library.scan_out}")

    chains = {}
    for index, output in enumerate(reversed(port_bits(module, library.scan_out))):
        net = nets.find(output)
        length = 0
        inverts = False
        flops = []
        own_flops = []
        seen = set()
        while net not in inputs:
            found = drivers.get(net, [])
            if len(found) != 1:
                raise NetlistError(f"{module.name} chain {index}: net {net} has {len(found)} drivers")
            cell, name, pin, pins = found[0]
            if (name, pin) in seen:
                raise NetlistError(f"{module.name} chain {index}: the path loops at {name} pin {pin}")
            seen.add((name, pin))
            (previous, bit), flop_count, inversion = library.through(cell, pin)
            if flop_count and cell not in library.modules:
                flops.append(name)
                own_flops.append(name)
            elif flop_count:
                flops.append(f"{name} ({flop_count} {'flop' if flop_count == 1 else 'flops'})")
            length += flop_count
            inverts ^= inversion
            source_bits = pins.get(previous, [])
            if bit is not None:
                source_bits = source_bits[len(source_bits) - 1 - bit:len(source_bits) - bit]
            if not source_bits:
                raise NetlistError(f"{module.name} chain {index}: {name} pin {previous} is open")
            if source_bits[0].startswith("'"):
                raise NetlistError(f"{module.name} chain {index}: {name} pin {previous} "
                                   f"is tied to {source_bits[0][1:]}")
            net = nets.find(source_bits[0])
        port = inputs[net]
        if port not in sources:
            raise NetlistError(f"{module.name} chain {index}: the path starts at input {port}, not at a scan input")
        chains[index] = {
            "source": len(sources) - 1 - sources.index(port),
            "length": length,
            "inverts": inverts,
            "first": flops[-1] if flops else "",
            "last": flops[0] if flops else "",
            "own_length": len(own_flops),
            "own_last": own_flops[0] if own_flops else "",
        }
    used = [chain["source"] for chain in chains.values()]
    if len(set(used)) != len(used):
        raise NetlistError(f"{module.name}: two chains start at one scan input")
    return chains


def count_scan_flops(library, name):
    total = 0
    for cell, _, _ in library.modules[name].instances:
        if re.match(r"SDF[HL]x\d+_ASAP7_75t_", cell):
            total += 1
        elif cell in library.modules:
            total += count_scan_flops(library, cell)
    return total


def count_own_flops(library, name):
    return sum(1 for cell, _, _ in library.modules[name].instances if re.match(r"SDF[HL]x\d+_ASAP7_75t_", cell))


# Read the held inputs
def read_ties(entries, module, driven):
    ties = {}
    for entry in entries:
        port, _, value = entry.partition("=")
        if module.directions.get(port) != "input":
            raise NetlistError(f"{module.name} has no input {port} to hold")
        if port in driven:
            raise NetlistError(f"{port} is driven by the bench and cannot be held")
        if not value.isdigit():
            raise NetlistError(f"{entry} gives no value to hold {port} at")
        ties[port] = int(value)
    return ties


def plain_name(name):
    return name.lstrip("\\").replace("\\", "")


# Check chains against the stitch's record
# The stitch logs each chain it builds with the count and the last of the module's own flops. Every chain that holds
# a flop of the module must be in the record, with the same count and the same last flop.
STITCH_LINE = re.compile(r"^scan: chain (\d+) on (\S+) holds (\d+) flops, ending at (\S+)\s*$")


def compare_stitch(name, chains, log, own_flops):
    if not log.is_file():
        raise NetlistError(f"no stitch record {log} for {name}")
    recorded = {}
    for line in log.read_text().splitlines():
        match = STITCH_LINE.match(line)
        if match:
            recorded[int(match.group(1))] = (int(match.group(3)), plain_name(match.group(4)))
        elif re.match(r"scan: chain \d+ on ", line):
            raise NetlistError(f"{log}: unreadable chain line {line!r}")
    if not recorded:
        raise NetlistError(f"{log} records no chain")
    for index, (length, last) in sorted(recorded.items()):
        if index not in chains:
            raise NetlistError(f"{log} records chain {index}, which {name} does not have")
        chain = chains[index]
        if chain["own_length"] != length:
            raise NetlistError(f"{name} chain {index} holds {chain['own_length']} of its flops, "
                               f"the stitch recorded {length}")
        if plain_name(chain["own_last"]) != last:
            raise NetlistError(f"{name} chain {index} ends at {chain['own_last']}, the stitch recorded {last}")
    own_chains = [index for index, chain in chains.items() if chain["own_length"]]
    missing = [index for index in own_chains if index not in recorded]
    if missing or sum(length for length, _ in recorded.values()) != own_flops:
        raise NetlistError(f"{log} records chains {sorted(recorded)} with "
                           f"{sum(length for length, _ in recorded.values())} flops, while {name} has "
                           f"{own_flops} scan flops of its own in chains {own_chains}")
    progress(f"{len(recorded)} chains of {name} match the stitch record {log}")


def write_parameters(path, top, netlists, chains, scan_in_width):
    count = len(chains)
    lengths = ", ".join(str(chains[i]["length"]) for i in range(count))
    sources = ", ".join(str(chains[i]["source"]) for i in range(count))
    inverts = ", ".join(str(int(chains[i]["inverts"])) for i in range(count))
    names = " ".join(str(netlist) for netlist in netlists)
    path.write_text(
        f"// Scan chains of {top}, written by tests/scan/scan_chains.py from {names}\n"
        f"localparam int CHAIN_COUNT = {count};\n"
        f"localparam int SCAN_IN_WIDTH = {scan_in_width};\n"
        f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{lengths}}};\n"
        f"localparam int CHAIN_SOURCE [CHAIN_COUNT] = '{{{sources}}};\n"
        f"localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{{{inverts}}};\n"
        f"localparam int LONGEST_CHAIN = {max(chain['length'] for chain in chains.values())};\n"
    )


# Write the bench's instance
# Every clock port follows the bench's one shift clock.
def write_instance(path, module, clocks, scan_enable, scan_in, scan_out, ties):
    lines = [f"// Instance of {module.name}, written by tests/scan/scan_chains.py", f"{module.name} dut ("]
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        width = len(port_bits(module, port))
        if port in clocks:
            connections.append(f"  .{port}(clk)")
        elif port in (scan_enable, scan_in, scan_out):
            connections.append(f"  .{port}({port})")
        elif direction == "input":
            value = ties.get(port, 0)
            connections.append(f"  .{port}({width}'d{value})")
        else:
            connections.append(f"  .{port}()")
    lines.append(",\n".join(connections))
    lines.append(");")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, type=Path)
    parser.add_argument("--cells", action="append", default=[], type=Path, help="cell or macro models")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", action="append", help="a clock port that shifts, clk unless given")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--tie", action="append", default=[], help="PORT=VALUE for an input held during shift")
    parser.add_argument("--stitch-log", action="append", default=[], help="MODULE=LOG, the stitch's record of MODULE")
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--parameters", required=True, type=Path)
    parser.add_argument("--instance", required=True, type=Path)
    arguments = parser.parse_args()
    clocks = arguments.clock or ["clk"]

    try:
        modules = read_netlists(arguments.netlist)
        if arguments.top not in modules:
            raise NetlistError(f"no module {arguments.top} in {[str(path) for path in arguments.netlist]}")
        top = modules[arguments.top]
        for port in clocks + [arguments.scan_enable, arguments.scan_in, arguments.scan_out]:
            if port not in top.directions:
                raise NetlistError(f"{arguments.top} has no port {port}")
        ties = read_ties(arguments.tie, top, clocks + [arguments.scan_enable, arguments.scan_in])
        cells = read_cell_directions(arguments.cells)
        progress(f"pins of {len(cells)} cells and macros read")
        library = Library(modules, cells, arguments.scan_in, arguments.scan_out)
        chains = library.module_chains(arguments.top)
        flops = count_scan_flops(library, arguments.top)
    except NetlistError as error:
        print(f"scan chains: FAIL, {error}", flush=True)
        return 1

    # Report chains and count flops
    lines = []
    for index in range(len(chains)):
        chain = chains[index]
        flop_word = "flop" if chain["length"] == 1 else "flops"
        lines.append(f"chain {index}: from {arguments.scan_in}[{chain['source']}] to {arguments.scan_out}[{index}], "
                     f"{chain['length']} {flop_word}, {'inverting' if chain['inverts'] else 'not inverting'}, "
                     f"first {chain['first']}, last {chain['last']}")
    chained = sum(chain["length"] for chain in chains.values())
    lines.append(f"{chained} of {flops} scan flops in {len(chains)} chains")
    arguments.report.parent.mkdir(parents=True, exist_ok=True)
    arguments.report.write_text("\n".join(lines) + "\n")
    for line in lines:
        progress(line)
    if chained != flops or any(chain["length"] == 0 for chain in chains.values()):
        print(f"scan chains: FAIL, {flops - chained} scan flops are in no chain, or a chain is empty", flush=True)
        return 1

    # Compare with the stitch's record
    for entry in arguments.stitch_log:
        name, _, log = entry.partition("=")
        if name not in library.chains:
            print(f"scan chains: FAIL, no chain of the traced netlist passes through module {name}", flush=True)
            return 1
        try:
            compare_stitch(name, library.chains[name], Path(log), count_own_flops(library, name))
        except NetlistError as error:
            print(f"scan chains: FAIL, {error}", flush=True)
            return 1

    write_parameters(arguments.parameters, arguments.top, arguments.netlist, chains,
                     len(port_bits(top, arguments.scan_in)))
    write_instance(arguments.instance, top, clocks, arguments.scan_enable, arguments.scan_in,
                   arguments.scan_out, ties)
    progress(f"parameters in {arguments.parameters}, instance in {arguments.instance}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
