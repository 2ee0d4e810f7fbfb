#!/usr/bin/env python3
"""ECO patch from a patched netlist to a routed one."""

import argparse
import fnmatch
import gzip
import re
import sys
from collections import defaultdict

import numpy as np

WORDS = 64
BIASES = [0.5] * 32 + [0.1, 0.9] * 6 + [0.03, 0.97] * 6 + [0.01, 0.99] * 4


# Liberty reading

def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}]*);')


def read_liberty(path, cells):
    stack = []
    for match in LIBERTY_TOKEN.finditer(read_text(path)):
        group, name, close, key, value = match.groups()
        if group:
            name = name.strip().strip('"')
            stack.append((group, name))
            if group == "cell" and len(stack) == 2:
                cells[name] = {"pins": {}, "state": None, "icg": False}
            elif group in ("pin", "bus") and len(stack) == 3 and stack[1][0] == "cell":
                cells[stack[1][1]]["pins"][name] = {"direction": None, "function": None, "bus": group == "bus"}
            elif group in ("ff", "latch") and len(stack) == 3:
                cells[stack[1][1]]["state"] = {"kind": group, "vars": [v.strip() for v in name.split(",")]}
            continue
        if close:
            if stack:
                stack.pop()
            continue
        if len(stack) < 2 or stack[1][0] != "cell":
            continue
        cell = cells[stack[1][1]]
        value = value.strip().strip('"')
        if len(stack) == 2 and key == "clock_gating_integrated_cell":
            cell["icg"] = True
        elif len(stack) == 3 and stack[2][0] in ("pin", "bus") and key in ("direction", "function"):
            cell["pins"][stack[2][1]][key] = value
        elif len(stack) == 3 and stack[2][0] in ("ff", "latch") and key in ("next_state", "data_in"):
            cell["state"]["next"] = value


# Boolean functions of Liberty

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!()*&+|^'])")


def compile_function(text):
    tokens = [t for t in FUNCTION_TOKEN.findall(text)]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(~{primary()})"
        if token == "(":
            inner = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
            result = f"({inner})"
        elif token == "0":
            result = "ZERO"
        elif token == "1":
            result = "ONES"
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def xor_term():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def and_term():
        result = xor_term()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {xor_term()})"
        return result

    def expression():
        result = and_term()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {and_term()})"
        return result

    code = expression()
    if position != len(tokens):
        raise ValueError(f"unread tokens in function {text}")
    names = sorted(set(re.findall(r"v\['([^']+)'\]", code)))
    return eval(f"lambda v: {code}", {"ZERO": ZERO, "ONES": ONES}), names


ZERO = np.zeros(WORDS, dtype=np.uint64)
ONES = ~ZERO


# Verilog netlist reading

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]")


def read_netlist(path, cells):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = VERILOG_TOKEN.findall(text)
    position = 0
    ports = {}
    instances = {}

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def net_expression():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                bits.extend(net_expression())
            position += 1
            return bits
        if token == ")":
            return [None]
        position += 1
        if "'" in token:
            value = int(token.split("'")[1][1:].replace("_", ""), 2 if token.split("'")[1][0] in "bB" else 16)
            return [f"const:{value & 1}"]
        name = name_of(token)
        if position < len(tokens) and tokens[position] == "[":
            index = tokens[position + 1]
            position += 3
            return [f"{name}[{index}]"]
        if name in ports and ports[name][1] is not None:
            high, low = ports[name][1]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]

    while position < len(tokens):
        token = tokens[position]
        if token in ("module", "endmodule"):
            position += 1
            if token == "module":
                while tokens[position] != ";":
                    position += 1
                position += 1
            continue
        if token in ("input", "output", "inout", "wire"):
            position += 1
            width = None
            if tokens[position] == "[":
                width = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    if token != "wire":
                        ports[name_of(tokens[position])] = (token, width)
                position += 1
            position += 1
            continue
        if token == "assign":
            raise ValueError(f"{path}: assign statements are not read")
        master = token
        instance = name_of(tokens[position + 1])
        position += 3
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            pin = tokens[position + 1]
            position += 3
            bits = net_expression()
            position += 1
            if len(bits) == 1 and not (master in cells and cells[master]["pins"].get(pin, {}).get("bus")):
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
        position += 2
        instances[instance] = (master, pins)
    return ports, instances


# Signatures

class Circuit:
    def __init__(self, label, ports, instances, cells, sources):
        self.label = label
        self.ports = ports
        self.instances = instances
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.sources = {}
        self.endpoints = {}
        self.depth = {}
        self.endpoint_pins = {}
        for name, (direction, width) in ports.items():
            bits = [name] if width is None else [f"{name}[{i}]" for i in range(min(width), max(width) + 1)]
            for bit in bits:
                if direction == "input":
                    self.sources[bit] = sources.key(f"port:{bit}")
                    self.depth[bit] = 0
                else:
                    self.endpoints[f"out:{bit}"] = bit
                    self.loads[bit].append(("port", bit))
        for inst, (master, pins) in instances.items():
            cell = cells.get(master)
            if cell is None:
                raise ValueError(f"{label}: no Liberty cell {master} for {inst}")
            for pin, net in pins.items():
                if net is None or net.startswith("const:"):
                    continue
                direction = self.pin_direction(cell, pin)
                if direction == "output":
                    self.driver[net] = (inst, pin)
                elif direction == "input":
                    self.loads[net].append((inst, pin))
            self.classify(inst, master, cell, pins, sources)

    @staticmethod
    def pin_direction(cell, pin):
        base = pin.split("[")[0]
        entry = cell["pins"].get(pin) or cell["pins"].get(base)
        return entry["direction"] if entry else None

    def classify(self, inst, master, cell, pins, sources):
        state = cell["state"]
        if cell["icg"]:
            for pin in ("ENA", "SE"):
                if pin in pins:
                    self.endpoints[f"gate:{inst}/{pin}"] = pins[pin]
                    self.endpoint_pins[(inst, pin)] = f"gate:{inst}/{pin}"
            for pin, net in pins.items():
                if self.pin_direction(cell, pin) == "output" and net:
                    self.sources[net] = sources.key(f"gated:{inst}")
                    self.depth[net] = 0
        elif state is not None:
            self.endpoints[f"reg:{inst}"] = pins.get("D")
            self.endpoint_pins[(inst, "D")] = f"reg:{inst}"
            positive = self.polarity(state["next"])
            value = sources.key(f"reg:{inst}")
            values = {state["vars"][0]: value if positive else ~value, state["vars"][1]: ~value if positive else value}
            for pin, net in pins.items():
                entry = cell["pins"].get(pin)
                if entry and entry["direction"] == "output" and net:
                    function, names = compile_function(entry["function"])
                    self.sources[net] = function(values)
                    self.depth[net] = 0
        elif all(entry["function"] is None for entry in cell["pins"].values() if entry["direction"] == "output"):
            for pin, net in pins.items():
                direction = self.pin_direction(cell, pin)
                if direction == "input":
                    self.endpoints[f"box:{inst}/{pin}"] = net
                    self.endpoint_pins[(inst, pin)] = f"box:{inst}/{pin}"
                elif direction == "output" and net:
                    self.sources[net] = sources.key(f"box:{inst}/{pin}")
                    self.depth[net] = 0

    @staticmethod
    def polarity(next_state):
        function, names = compile_function(next_state)
        probe = {name: ZERO for name in names}
        probe["D"] = ONES
        high = function(probe)[0]
        probe["D"] = ZERO
        low = function(probe)[0]
        if high == low:
            raise ValueError(f"next state {next_state} does not follow D")
        return bool(high)

    def evaluate(self):
        self.value = dict(self.sources)
        functions = {}
        for net in list(self.driver):
            self.net_value(net, functions)
        for net in self.loads:
            if net not in self.value and net not in self.driver:
                raise ValueError(f"{self.label}: net {net} has loads and no driver")

    def net_value(self, net, functions):
        if net is None:
            return ZERO
        if net.startswith("const:"):
            return ONES if net.endswith("1") else ZERO
        if net in self.value:
            return self.value[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            if current not in self.driver:
                raise ValueError(f"{self.label}: net {current} has no driver")
            inst, pin = self.driver[current]
            master, pins = self.instances[inst]
            cell = self.cells[master]
            missing = [n for p, n in pins.items() if self.pin_direction(cell, p) == "input" and n is not None
                       and not n.startswith("const:") and n not in self.value]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            inputs = {p: (self.value[n] if n and not n.startswith("const:") else (ONES if n and n.endswith("1") else ZERO))
                      for p, n in pins.items() if self.pin_direction(cell, p) == "input"}
            for out_pin, out_net in pins.items():
                entry = cell["pins"].get(out_pin)
                if not entry or entry["direction"] != "output" or out_net is None:
                    continue
                key = (master, out_pin)
                if key not in functions:
                    functions[key] = compile_function(entry["function"])[0]
                self.value[out_net] = functions[key](inputs)
                self.depth[out_net] = 1 + max([self.depth.get(n, 0) for p, n in pins.items()
                                               if self.pin_direction(cell, p) == "input" and n and n in self.depth] or [0])
        return self.value[net]

    def propagate(self, gates, nets=False):
        """Endpoint values with each net of gates replaced by its value through the gate function."""
        functions = {}
        changed = {}
        pending = []
        for net in gates:
            changed[net] = gates[net](self.value[net])
            pending.append(net)
        affected = set()
        while pending:
            net = pending.pop()
            for inst, pin in self.loads.get(net, []):
                if inst == "port" or inst in affected:
                    continue
                master, pins = self.instances[inst]
                cell = self.cells[master]
                if cell["state"] is not None or cell["icg"] or (inst, pin) in self.endpoint_pins:
                    continue
                affected.add(inst)
                pending.extend(n for p, n in pins.items() if self.pin_direction(cell, p) == "output" and n)
        order = sorted(affected, key=lambda inst: max(self.depth.get(n, 0) for p, n in self.instances[inst][1].items()
                                                       if n and self.pin_direction(self.cells[self.instances[inst][0]], p) == "output"))
        for inst in order:
            master, pins = self.instances[inst]
            cell = self.cells[master]
            inputs = {p: (changed.get(n, self.value.get(n)) if n and not n.startswith("const:")
                          else (ONES if n and n.endswith("1") else ZERO))
                      for p, n in pins.items() if self.pin_direction(cell, p) == "input"}
            for out_pin, out_net in pins.items():
                entry = cell["pins"].get(out_pin)
                if not entry or entry["direction"] != "output" or out_net is None:
                    continue
                key = (master, out_pin)
                if key not in functions:
                    functions[key] = compile_function(entry["function"])[0]
                value = functions[key](inputs)
                changed[out_net] = gates[out_net](value) if out_net in gates else value
        results = {}
        for net in changed:
            for inst, pin in self.loads.get(net, []):
                if inst == "port":
                    results[f"out:{pin}"] = changed[net]
                elif (inst, pin) in self.endpoint_pins:
                    results[self.endpoint_pins[(inst, pin)]] = changed[net]
        return (results, changed) if nets else results

    def fan_in(self, nets):
        """Nets of the combinational fan-in of the given nets, sources included."""
        seen = set()
        pending = [n for n in nets if n and not n.startswith("const:")]
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.sources or net not in self.driver:
                continue
            inst, _ = self.driver[net]
            master, pins = self.instances[inst]
            cell = self.cells[master]
            pending.extend(n for p, n in pins.items()
                           if self.pin_direction(cell, p) == "input" and n and not n.startswith("const:"))
        return seen

    def signature(self, net):
        if net is None:
            return ZERO.tobytes()
        if net.startswith("const:"):
            return (ONES if net.endswith("1") else ZERO).tobytes()
        return self.value[net].tobytes()


class Sources:
    def __init__(self, seed, held):
        self.rng = np.random.default_rng(seed)
        self.held = held
        self.values = {}

    def key(self, name):
        if name not in self.values:
            if name in self.held:
                self.values[name] = ONES.copy() if self.held[name] else ZERO.copy()
            else:
                words = []
                for bias in BIASES:
                    bits = self.rng.random(64) < bias
                    words.append(int(np.packbits(bits.astype(np.uint8), bitorder="little").view(np.uint64)[0]))
                self.values[name] = np.array(words, dtype=np.uint64)
        return self.values[name]


# Patch

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed start")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in functional use")
    parser.add_argument("--inserted", action="append", default=[],
                        help="output port that layout rewires (scan), left out of the comparison")
    parser.add_argument("--expect", action="append", required=True,
                        help="endpoint that the change must change, as a glob; every changed endpoint must match one")
    parser.add_argument("--expect-count", type=int, required=True, help="number of endpoints that the change changes")
    parser.add_argument("--gate-any", help="input bus NAME[HIGH:LOW]: the change keeps what has any of its bits set")
    parser.add_argument("--gate-clear", help="input port that must be 0 for the change to keep what it gates")
    parser.add_argument("--gate-at", choices=["cut", "endpoints"], default="endpoints",
                        help="gate the nets where the change enters, or select at each changed endpoint")
    parser.add_argument("--hold-pad", default="HB1xp67_ASAP7_75t_R",
                        help="hold buffer after a select that stands in for a larger hold buffer")
    parser.add_argument("--clear-pad", help="hold buffer between the clear port and the kept test")
    parser.add_argument("--flavor", default="_ASAP7_75t_L", help="threshold voltage of the added gates")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", required=True, help="Tcl file of the patch")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = {}
    for path in args.liberty:
        read_liberty(path, cells)
    print(f"eco: {len(cells)} Liberty cells")
    held = {f"port:{item.split('=')[0]}": int(item.split("=")[1]) for item in args.hold}
    sources = Sources(args.seed, held)

    circuits = {}
    for label, path in (("routed", args.routed), ("patched", args.patched)):
        ports, instances = read_netlist(path, cells)
        circuit = Circuit(label, ports, instances, cells, sources)
        circuit.evaluate()
        circuits[label] = circuit
        print(f"eco: {label} netlist {path}: {len(instances)} cells, {len(circuit.endpoints)} endpoints")
    routed = circuits["routed"]
    patched = circuits["patched"]

    # Compare every endpoint
    only_routed = sorted(set(routed.endpoints) - set(patched.endpoints))
    only_patched = sorted(set(patched.endpoints) - set(routed.endpoints))
    for key in only_patched:
        print(f"eco: endpoint {key} is missing from the routed netlist")
    if only_patched:
        sys.exit(f"eco: FAIL, {len(only_patched)} endpoints of the patched netlist have no routed twin")
    inserted = {key for key in patched.endpoints
                if key.startswith("out:") and key[4:].split("[")[0] in args.inserted}
    print(f"eco: {len(inserted)} outputs that layout rewires are left out: {' '.join(sorted(args.inserted))}")
    changed = [key for key in sorted(patched.endpoints)
               if key not in inserted and patched.signature(patched.endpoints[key]) != routed.signature(routed.endpoints[key])]
    print(f"eco: {len(only_routed)} endpoints of the routed netlist only (scan and lockup), "
          f"{len(changed)} of {len(patched.endpoints)} endpoints changed")
    for key in changed:
        print(f"eco: changed {key}")
    unexpected = [key for key in changed if not any(fnmatch.fnmatchcase(key, pattern) for pattern in args.expect)]
    for key in unexpected:
        print(f"eco: endpoint {key} changed, which the change must not reach")
    if unexpected or len(changed) != args.expect_count:
        sys.exit(f"eco: FAIL, {len(changed)} endpoints changed where {args.expect_count} were expected, "
                 f"{len(unexpected)} of them unexpected")

    # Index the routed nets by function, preferring cell outputs to port nets, and then the shallowest
    port_nets = {net for net, loads in routed.loads.items() if any(kind == "port" for kind, _ in loads)}
    port_nets |= {net for net in routed.sources if net in routed.ports or "[" in net and net.split("[")[0] in routed.ports}
    by_signature = {}
    for net in routed.value:
        key = routed.signature(net)
        rank = (net in port_nets, routed.depth.get(net, 0), net)
        if key not in by_signature or rank < by_signature[key][0]:
            by_signature[key] = (rank, net)
    constants = {ZERO.tobytes(), ONES.tobytes()}

    # Walk back from each changed endpoint through the patched netlist
    added = {}
    new_nets = {}
    reused = {}

    def routed_twin(net):
        key = patched.signature(net)
        if key in constants:
            driver = patched.driver.get(net)
            if driver is None or not patched.instances[driver[0]][0].startswith("TIE"):
                return None
        entry = by_signature.get(key)
        return entry[1] if entry else None

    def take(net):
        if net in new_nets:
            return new_nets[net]
        twin = routed_twin(net)
        if twin is not None:
            reused[net] = twin
            new_nets[net] = ("routed", twin)
            return new_nets[net]
        if net not in patched.driver:
            sys.exit(f"eco: FAIL, patched net {net} has no driver and no routed twin")
        inst, _ = patched.driver[net]
        master, pins = patched.instances[inst]
        if patched.cells[master]["state"] is not None or patched.cells[master]["icg"]:
            sys.exit(f"eco: FAIL, register {inst} of the patched netlist has no routed twin")
        name = f"{args.prefix}_cell_{len(added)}"
        added[inst] = {"name": name, "master": master, "pins": {}}
        for pin, pin_net in pins.items():
            if pin_net is not None and Circuit.pin_direction(patched.cells[master], pin) == "output":
                new_nets[pin_net] = ("new", f"{args.prefix}_net_{len(new_nets)}")
        for pin, pin_net in pins.items():
            if pin_net is None:
                continue
            if pin_net.startswith("const:"):
                sys.exit(f"eco: FAIL, {inst}/{pin} is tied to a constant")
            added[inst]["pins"][pin] = take(pin_net) if Circuit.pin_direction(patched.cells[master], pin) == "input" \
                else new_nets[pin_net]
        return new_nets[net]

    # Tell a buffer by its function, and give its input pin
    def buffer_input(inst):
        master, pins = routed.instances[inst]
        cell = routed.cells[master]
        inputs = [p for p in pins if Circuit.pin_direction(cell, p) == "input" and cell["pins"].get(p)]
        outputs = [p for p in pins if Circuit.pin_direction(cell, p) == "output"]
        if cell["state"] is None and len(inputs) == 1 and len(outputs) == 1 \
                and cell["pins"][outputs[0]]["function"] == inputs[0]:
            return inputs[0]
        return None

    # Gate the routed logic where the change enters it, if a few gated nets make every changed endpoint right
    # Each candidate net of the changed endpoints' fan-in is tried with the gate function ANDed in or its
    # complement ORed in, and kept if every endpoint that it reaches then equals the patched netlist.
    rewired = []
    removed = set()
    anchors = {}
    gate_plan = []
    if args.gate_any:
        bus, high, low = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", args.gate_any).groups()
        any_bits = [f"{bus}[{i}]" for i in range(int(low), int(high) + 1)]
        gate_value = ZERO
        for bit in any_bits:
            gate_value = gate_value | sources.key(f"port:{bit}")
        if args.gate_clear:
            gate_value = gate_value & ~sources.key(f"port:{args.gate_clear}")
        forms = {"and": lambda value: value & gate_value, "or": lambda value: value | ~gate_value}
        wanted = {key: patched.signature(patched.endpoints[key]) for key in patched.endpoints}
        candidates = routed.fan_in([routed.endpoints[key] for key in changed])
        fixes = []
        for net in sorted(candidates):
            if net in port_nets or routed.signature(net) in constants:
                continue
            for form, gate in forms.items():
                reached = routed.propagate({net: gate})
                covered = {key for key in reached if key in changed}
                if covered and all(value.tobytes() == wanted.get(key) for key, value in reached.items()):
                    fixes.append((len(covered), routed.depth.get(net, 0), net, form, covered))
        print(f"eco: {len(fixes)} gated nets of {len(candidates)} candidates make some changed endpoints right")
        for count, depth, net, form, covered in sorted(fixes, key=lambda fix: (-fix[0], -fix[1], fix[2])):
            print(f"eco: candidate {net} ({form}), depth {depth}, {count} endpoints: {' '.join(sorted(covered))}")
        left = set(changed)
        for count, depth, net, form, covered in sorted(fixes, key=lambda fix: (-fix[0], -fix[1], fix[2])):
            if covered & left:
                gate_plan.append((net, form))
                left -= covered
            if not left:
                break
        if left:
            print(f"eco: no set of gated nets covers {len(left)} changed endpoints, so the cones are copied")
            gate_plan = []
        else:
            reached = routed.propagate({net: forms[form] for net, form in gate_plan})
            if set(changed) - set(reached) or any(value.tobytes() != wanted.get(key) for key, value in reached.items()):
                sys.exit("eco: FAIL, the gated nets together do not give the patched endpoints")
            for net, form in gate_plan:
                print(f"eco: gate {net} ({form}), depth {routed.depth.get(net, 0)}")

    if gate_plan:
        # Build the gate function as a tree of OR gates over the bus, a NOR, and the clear bit
        def add_cell(master, inputs, key, names="ABCD"):
            name = f"{args.prefix}_cell_{len(added)}"
            net_name = f"{args.prefix}_net_{len(new_nets)}"
            new_nets[key] = ("new", net_name)
            pins = dict(zip(names, inputs))
            pins["Y"] = ("new", net_name)
            added[key] = {"name": name, "master": master + args.flavor, "pins": pins}
            return ("new", net_name)

        def port_net(bit):
            entry = by_signature.get(sources.key(f"port:{bit}").tobytes())
            if entry is None:
                sys.exit(f"eco: FAIL, no routed net carries {bit}")
            reused[f"port:{bit}"] = entry[1]
            return ("routed", entry[1])

        level = [port_net(bit) for bit in any_bits]
        depth = 0
        while len(level) > 2:
            depth += 1
            level = [add_cell({2: "OR2x2", 3: "OR3x1", 4: "OR4x2"}[len(group)], group, f"any:{depth}:{index}")
                     if len(group) > 1 else group[0]
                     for index, group in enumerate(level[i:i + 4] for i in range(0, len(level), 4))]
        none_set = add_cell("NOR2x1", level, "none") if len(level) == 2 else add_cell("INVx1", level, "none")
        gate_polarity = {}
        if args.gate_clear:
            clear = port_net(args.gate_clear)
            # Pad the clear bit's short way into the kept test for hold
            # It passes one gate where the bus passes four, and hold repair would otherwise pad the shared output.
            if args.clear_pad:
                name = f"{args.prefix}_cell_{len(added)}"
                net_name = f"{args.prefix}_net_{len(new_nets)}"
                new_nets["clear_pad"] = ("new", net_name)
                added["clear_pad"] = {"name": name, "master": args.clear_pad, "pins": {"A": clear, "Y": ("new", net_name)}}
                clear = ("new", net_name)
            gate_polarity[True] = add_cell("NOR2x1", [none_set, clear], "kept")
            gate_polarity[False] = add_cell("OR2x2", [none_set, clear], "discarded")
        else:
            gate_polarity[False] = none_set
            gate_polarity[True] = add_cell("INVx1", [none_set], "kept")

        if args.gate_at == "cut":
            for net, form in gate_plan:
                output = add_cell("AND2x2" if form == "and" else "OR2x2",
                                  [("routed", net), gate_polarity[form == "and"]], f"gate:{net}")
                reused[f"gate:{net}"] = net
                for inst, pin in routed.loads[net]:
                    rewired.append((inst, pin, output))
            print(f"eco: {len(gate_plan)} nets gated, {len(rewired)} pins moved to the gated nets")
        else:
            # Select at each changed endpoint between its routed input and what it takes when the gate is 0
            # The gate then reaches each endpoint through one cell, and the routed paths keep their hold padding.
            closed, closed_nets = routed.propagate({net: (lambda value: value & ZERO) if form == "and"
                                                    else (lambda value: value | ONES) for net, form in gate_plan}, nets=True)
            copies = {}
            ties = {}

            def tie(value):
                if value not in ties:
                    name = f"{args.prefix}_cell_{len(added)}"
                    net_name = f"{args.prefix}_net_{len(new_nets)}"
                    new_nets[f"tie:{value}"] = ("new", net_name)
                    pin = "H" if value else "L"
                    added[f"tie:{value}"] = {"name": name, "master": ("TIEHIx1" if value else "TIELOx1") + args.flavor,
                                             "pins": {pin: ("new", net_name)}}
                    ties[value] = ("new", net_name)
                return ties[value]

            def closed_copy(net):
                """The routed net as it reads with the gate at 0, from routed nets or copies of routed cells."""
                if net not in closed_nets:
                    return ("routed", net)
                if net in copies:
                    return copies[net]
                value = closed_nets[net]
                if not value.any():
                    copies[net] = ("const", 0)
                elif not (~value).any():
                    copies[net] = ("const", 1)
                elif value.tobytes() in by_signature:
                    copies[net] = ("routed", by_signature[value.tobytes()][1])
                    reused[f"closed:{net}"] = copies[net][1]
                else:
                    inst, out_pin = routed.driver[net]
                    master, pins = routed.instances[inst]
                    cell = routed.cells[master]
                    inputs = {p: n for p, n in pins.items() if Circuit.pin_direction(cell, p) == "input"}
                    through = [p for p, n in inputs.items() if n and not n.startswith("const:")
                               and closed_nets.get(n, routed.value[n]).tobytes() == value.tobytes()]
                    if through:
                        copies[net] = closed_copy(inputs[through[0]])
                    else:
                        mapped = {p: (closed_copy(n) if n and not n.startswith("const:") else ("const", int(n[-1])))
                                  for p, n in inputs.items()}
                        mapped = {p: tie(m[1]) if m[0] == "const" else m for p, m in mapped.items()}
                        names = sorted(mapped)
                        output = add_cell(master[:-len(args.flavor)] if master.endswith(args.flavor) else master,
                                          [mapped[p] for p in names], f"closed:{net}", names)
                        if not master.endswith(args.flavor):
                            added[f"closed:{net}"]["master"] = master
                        if out_pin != "Y":
                            added[f"closed:{net}"]["pins"][out_pin] = added[f"closed:{net}"]["pins"].pop("Y")
                        copies[net] = output
                return copies[net]
            missing = False
            for key in changed:
                kind, item = key.split(":", 1)
                inst, pin = (item, "D") if kind == "reg" else item.rsplit("/", 1)
                chain = [(inst, pin)]
                while True:
                    old_net = routed.instances[inst][1][pin]
                    driver = routed.driver.get(old_net)
                    if driver is None or len(routed.loads[old_net]) != 1 or buffer_input(driver[0]) is None:
                        break
                    inst, pin = driver[0], buffer_input(driver[0])
                    chain.append((inst, pin))
                # Let the select stand in for the first buffer of the padding, so that the routed paths gain no cell
                # The select delays about as much as a plain buffer or the smallest hold buffer. A larger hold buffer
                # gives way to the select and the smallest hold buffer, and the repair stage pads further only where
                # hold still needs it.
                pad = None
                if len(chain) >= 2:
                    if routed.instances[inst][0].startswith(("HB2", "HB3", "HB4")):
                        pad = args.hold_pad
                    removed.add(inst)
                    inst, pin = chain[-2]
                closed_value = closed[key]
                if not (closed_value ^ ZERO).any():
                    output = add_cell("AND2x2", [("routed", old_net), gate_polarity[True]], f"select:{key}")
                elif not (closed_value ^ ONES).any():
                    output = add_cell("OR2x2", [("routed", old_net), gate_polarity[False]], f"select:{key}")
                else:
                    closed_net = closed_copy(old_net)
                    if closed_net[0] == "const":
                        sys.exit(f"eco: FAIL, {key} reads constant with the gate at 0 but its signature is not")
                    output = add_cell("AO22x1", [("routed", old_net), gate_polarity[True], closed_net,
                                                 gate_polarity[False]], f"select:{key}", ["B1", "B2", "A1", "A2"])
                # Place the select at the routed cell that drives its routed input, where that path is shortest
                if old_net in routed.driver:
                    anchors[added[f"select:{key}"]["name"]] = routed.driver[old_net][0]
                if pad:
                    output = add_cell(pad[:-len(args.flavor)] if pad.endswith(args.flavor) else pad, [output],
                                      f"pad:{key}")
                    added[f"pad:{key}"]["master"] = pad
                rewired.append((inst, pin, output))
                new_value = patched.signature(patched.endpoints[key])
                kept_value = gate_value
                selected = (routed.value[old_net] & kept_value) | (closed_value & ~kept_value)
                if selected.tobytes() != new_value:
                    sys.exit(f"eco: FAIL, the selection at {key} does not give the patched endpoint")
            if missing:
                sys.exit("eco: FAIL, some endpoints have no routed net to select with the gate at 0")
            print(f"eco: {len(changed)} endpoints select with the gate")
    else:
        # Move each changed endpoint, ahead of the buffers that pad its hold
        rewired = []
        kept_buffers = 0
        for key in changed:
            net = take(patched.endpoints[key])
            kind, item = key.split(":", 1)
            if kind == "reg":
                inst, pin = item, "D"
            elif kind in ("gate", "box"):
                inst, pin = item.rsplit("/", 1)
            else:
                sys.exit(f"eco: FAIL, output port {item} changed, which this ECO does not rewire")
            while True:
                old_net = routed.instances[inst][1][pin]
                driver = routed.driver.get(old_net)
                if driver is None or len(routed.loads[old_net]) != 1 or buffer_input(driver[0]) is None:
                    break
                inst, pin = driver[0], buffer_input(driver[0])
                kept_buffers += 1
            rewired.append((inst, pin, net))
        print(f"eco: {kept_buffers} buffers before the changed endpoints kept")

        # Sweep the routed cells that drive nothing once the endpoints move
        loads = {net: list(items) for net, items in routed.loads.items()}
        for inst, pin, _ in rewired:
            old_net = routed.instances[inst][1][pin]
            loads[old_net] = [item for item in loads[old_net] if item != (inst, pin)]
        for entry in added.values():
            for pin, (kind, net) in entry["pins"].items():
                if kind == "routed":
                    loads.setdefault(net, []).append((entry["name"], pin))
        removed = set()
        candidates = {routed.instances[inst][1][pin] for inst, pin, _ in rewired}
        while candidates:
            net = candidates.pop()
            if loads.get(net) or net not in routed.driver:
                continue
            inst, _ = routed.driver[net]
            master, pins = routed.instances[inst]
            cell = routed.cells[master]
            if inst in removed or cell["state"] is not None or cell["icg"]:
                continue
            outputs = [n for p, n in pins.items() if Circuit.pin_direction(cell, p) == "output" and n]
            if any(loads.get(n) for n in outputs):
                continue
            removed.add(inst)
            for pin, input_net in pins.items():
                if input_net and Circuit.pin_direction(cell, pin) == "input" and not input_net.startswith("const:"):
                    loads[input_net] = [item for item in loads.get(input_net, []) if item[0] != inst]
                    candidates.add(input_net)

    # Write the patch
    touched = sorted({net for entry in added.values() for kind, net in entry["pins"].values() if kind == "routed"}
                     | {routed.instances[inst][1][pin] for inst, pin, _ in rewired}
                     | {n for inst in removed for p, n in routed.instances[inst][1].items()
                        if n and not n.startswith("const:")})
    with open(args.output, "w") as out:
        out.write("# Generated by flow/eco/cone_patch.py from the routed and the patched netlist\n")
        out.write("set eco_new_nets {\n")
        for kind, net in sorted({v for v in new_nets.values() if v[0] == "new"}, key=lambda v: int(v[1].rsplit("_", 1)[1])):
            out.write(f"  {net}\n")
        out.write("}\nset eco_cells {\n")
        for entry in added.values():
            pins = " ".join(f"{pin} {{{net}}}" for pin, (kind, net) in sorted(entry["pins"].items()))
            out.write(f"  {{{entry['name']} {entry['master']} {{{pins}}}}}\n")
        out.write("}\nset eco_rewired {\n")
        for inst, pin, (kind, net) in rewired:
            out.write(f"  {{{{{inst}}} {pin} {{{net}}}}}\n")
        out.write("}\nset eco_removed {\n")
        for inst in sorted(removed):
            out.write(f"  {{{inst}}}\n")
        out.write("}\nset eco_anchors {\n")
        for cell, anchor in sorted(anchors.items()):
            out.write(f"  {{{cell} {{{anchor}}}}}\n")
        out.write("}\nset eco_touched_nets {\n")
        for net in touched:
            out.write(f"  {{{net}}}\n")
        out.write("}\n")

    with open(args.report, "w") as report:
        report.write(f"changed endpoints {len(changed)}\n")
        for key in changed:
            report.write(f"  {key}\n")
        report.write(f"cells added {len(added)}\n")
        for inst, entry in added.items():
            report.write(f"  {entry['name']} {entry['master']} (patched {inst})\n")
        report.write(f"routed nets taken in {len(set(reused.values()))}\n")
        for net, twin in sorted(reused.items()):
            report.write(f"  {twin} (patched {net})\n")
        report.write(f"cells removed {len(removed)}\n")
        for inst in sorted(removed):
            report.write(f"  {inst} {routed.instances[inst][0]}\n")
        report.write(f"nets touched {len(touched)}\n")
    print(f"eco: {len(added)} cells added, {len(removed)} removed, {len(set(reused.values()))} routed nets taken in, "
          f"{len(touched)} routed nets touched")
    print(f"eco: wrote {args.output} and {args.report}")


if __name__ == "__main__":
    main()
