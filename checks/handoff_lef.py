#!/usr/bin/env python3
"""Abstract against the netlist and the final DEF"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


def read_lef(path, macro):
    text = Path(path).read_text()
    body = re.search(rf"^MACRO {re.escape(macro)}\n(.*?)^END {re.escape(macro)}$", text, re.MULTILINE | re.DOTALL)
    if body is None:
        raise ValueError(f"{path} has no macro {macro}")
    size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+) ;", body.group(1))
    if size is None:
        raise ValueError(f"{path} gives {macro} no size")
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", body.group(1), re.MULTILINE | re.DOTALL):
        direction = re.search(r"DIRECTION (\w+) ;", pin)
        use = re.search(r"USE (\w+) ;", pin)
        ports = []
        for port in re.findall(r"^    PORT\n(.*?)^    END$", pin, re.MULTILINE | re.DOTALL):
            kind = re.search(r"CLASS (\w+) ;", port)
            shapes = []
            layer = None
            for line in port.splitlines():
                found = re.match(r"\s*LAYER (\S+) ;", line)
                if found:
                    layer = found.group(1)
                found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+) ;", line)
                if found and layer:
                    shapes.append((layer, tuple(float(value) for value in found.groups())))
            ports.append((kind.group(1) if kind else "NONE", shapes))
        pins[name] = {"direction": direction.group(1) if direction else None, "use": use.group(1) if use else "SIGNAL",
                      "ports": ports}
    closed = set()
    obstruction = re.search(r"^  OBS\n(.*?)^  END$", body.group(1), re.MULTILINE | re.DOTALL)
    layer = None
    for line in (obstruction.group(1) if obstruction else "").splitlines():
        found = re.match(r"\s*LAYER (\S+) ;", line)
        if found:
            layer = found.group(1)
        found = re.match(r"\s*RECT\s+0(?:\.0+)? 0(?:\.0+)? (\S+) (\S+) ;", line)
        if found and layer and abs(float(found.group(1)) - float(size.group(1))) < 1e-3 \
                and abs(float(found.group(2)) - float(size.group(2))) < 1e-3:
            closed.add(layer)
    return (float(size.group(1)), float(size.group(2))), pins, closed


def read_ports(path, module):
    text = Path(path).read_text()
    start = text.find(f"module {module} (")
    if start < 0:
        raise ValueError(f"{path} has no module {module}")
    finish = text.find("endmodule", start)
    ports = {}
    for kind, high, low, name in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+);",
                                            text[start:finish], re.MULTILINE):
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = kind.upper()
        else:
            ports[name] = kind.upper()
    return ports


def read_def_pins(path):
    """Return the die and each signal pin's layer and placed point in um."""
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.findall(r"-?\d+", re.search(r"DIEAREA([^;]*);", text).group(1))]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.MULTILINE | re.DOTALL)
    if section is None:
        raise ValueError(f"{path} has no PINS section")
    pins = {}
    for block in re.split(r"^\s*- ", section.group(1), flags=re.MULTILINE)[1:]:
        name = block.split()[0]
        if re.search(r"\+ USE (POWER|GROUND)", block):
            continue
        layer = re.search(r"\+ LAYER (\S+)", block)
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", block)
        if layer is None or placed is None:
            raise ValueError(f"pin {name} of {path} has no placed shape")
        pins[name] = (layer.group(1), int(placed.group(1)) / units, int(placed.group(2)) / units)
    return die, pins


def edge_of(rect, width, height):
    x0, y0, x1, y1 = rect
    for edge, touches in (("left", x0 <= 1e-3), ("right", x1 >= width - 1e-3), ("bottom", y0 <= 1e-3),
                          ("top", y1 >= height - 1e-3)):
        if touches:
            return edge
    return None


def main():
    parser = argparse.ArgumentParser(description="Check an abstract's pins against the netlist and the final DEF.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--supply-layers", nargs="+", required=True)
    parser.add_argument("--closed-layers", nargs="+", required=True)
    parser.add_argument("--bumps", action="store_true", help="each supply needs bump ports")
    arguments = parser.parse_args()
    failures = []
    try:
        (width, height), pins, closed = read_lef(arguments.lef, arguments.top)
        ports = read_ports(arguments.netlist, arguments.top)
        die, placed = read_def_pins(arguments.def_path)
    except (OSError, ValueError, AttributeError) as error:
        print(f"handoff: FAIL {error}")
        return 1
    print(f"handoff: {arguments.lef} is {width:g} x {height:g} um with {len(pins)} pins; "
          f"{arguments.netlist} has {len(ports)} ports", flush=True)
    if abs(width - (die[2] - die[0])) > 1e-3 or abs(height - (die[3] - die[1])) > 1e-3:
        failures.append(f"the size {width:g} x {height:g} um is not the die {die[2] - die[0]:g} x {die[3] - die[1]:g} um")

    # Match each signal pin to a port, on the DEF's layer, over the DEF's point, at the die edge
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(ports) - set(signals))[:5]:
        failures.append(f"port {name} of the netlist has no pin")
    for name in sorted(set(signals) - set(ports))[:5]:
        failures.append(f"pin {name} is no port of the netlist")
    edges = Counter()
    for name, pin in sorted(signals.items()):
        if name in ports and pin["direction"] != ports[name]:
            failures.append(f"pin {name} is {pin['direction']} and the port {ports[name]}")
        shapes = [shape for _, port in pin["ports"] for shape in port]
        if name not in placed or not shapes:
            failures.append(f"pin {name} has no shape or no place in the DEF")
            continue
        layer, x, y = placed[name]
        on_layer = [rect for shape_layer, rect in shapes if shape_layer == layer]
        if not any(x0 - 1e-3 <= x <= x1 + 1e-3 and y0 - 1e-3 <= y <= y1 + 1e-3 for x0, y0, x1, y1 in on_layer):
            failures.append(f"pin {name} has no {layer} shape over its place {x:g} {y:g} in the DEF")
        sides = {edge_of(rect, width, height) for _, rect in shapes}
        if None in sides or len(sides) != 1:
            failures.append(f"pin {name} has a shape off the die edge")
            continue
        edges[(sides.pop(), layer)] += 1
    for (edge, layer), count in sorted(edges.items()):
        print(f"handoff: {count} pins on the {edge} edge on {layer}")

    # Check the supplies, their layers and bumps
    for net, use in SUPPLIES.items():
        pin = pins.get(net)
        if pin is None or pin["use"] != use:
            failures.append(f"{net} is not a {use} pin")
            continue
        layers = Counter(layer for _, port in pin["ports"] for layer, _ in port)
        bumps = sum(1 for kind, _ in pin["ports"] if kind == "BUMP")
        if set(layers) != set(arguments.supply_layers):
            failures.append(f"{net} lies on {sorted(layers)}, not {arguments.supply_layers}")
        if arguments.bumps and not bumps:
            failures.append(f"{net} has no bump port")
        if not arguments.bumps and bumps:
            failures.append(f"{net} has bump ports, which this level does not take")
        shown = ", ".join(f"{count} shapes on {layer}" for layer, count in sorted(layers.items()))
        print(f"handoff: {net} {use.lower()} pin, {shown}, {bumps} bump ports")

    # Check the obstructions
    for layer in arguments.closed_layers:
        if layer not in closed:
            failures.append(f"{layer} is not closed over the die")
    for layer in arguments.supply_layers:
        if layer in closed:
            failures.append(f"{layer} is closed over the die, over the supply pins")
    print(f"handoff: closed over the die: {' '.join(sorted(closed, key=lambda name: (len(name), name)))}")

    for failure in failures:
        print(f"handoff: FAIL {failure}")
    if failures:
        print(f"handoff: FAIL {arguments.lef}, {len(failures)} findings")
        return 1
    print(f"handoff: PASS {arguments.lef} has every port of {arguments.netlist} on the die edge")
    return 0


if __name__ == "__main__":
    sys.exit(main())
