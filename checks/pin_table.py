#!/usr/bin/env python3
"""Pins of a layout by edge and layer"""

import argparse
import re
import sys
from collections import defaultdict

PIN = re.compile(r"^\s*- (\S+) \+ NET \S+(.*?);", re.MULTILINE | re.DOTALL)
LAYER = re.compile(r"\+ LAYER (\S+)")
PLACED = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")


def read_pins(def_path):
    """Return the die in um and each pin's name, layer and position in um."""
    text = open(def_path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA([^;]*);", text)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.MULTILINE | re.DOTALL)
    if units is None or die is None or section is None:
        raise ValueError(f"{def_path} has no units, die area or PINS section")
    scale = int(units.group(1))
    die = [int(value) / scale for value in re.findall(r"-?\d+", die.group(1))]
    pins = []
    for name, body in PIN.findall(section.group(1)):
        layer = LAYER.search(body)
        placed = PLACED.search(body)
        if layer is None or placed is None:
            raise ValueError(f"pin {name} has no layer or no position")
        pins.append((name, layer.group(1), int(placed.group(1)) / scale, int(placed.group(2)) / scale))
    if not pins:
        raise ValueError(f"{def_path} has no pins")
    return die, pins


def edge_of(die, x, y, tolerance=0.5):
    x_low, y_low, x_high, y_high = die[:4]
    if x <= x_low + tolerance:
        return "west"
    if x >= x_high - tolerance:
        return "east"
    if y <= y_low + tolerance:
        return "south"
    if y >= y_high - tolerance:
        return "north"
    raise ValueError(f"a pin at {x:.3f} {y:.3f} is on no edge")


def main():
    parser = argparse.ArgumentParser(description="List a layout's pins by port, edge and layer.")
    parser.add_argument("--def", dest="def_path", required=True)
    arguments = parser.parse_args()
    try:
        die, pins = read_pins(arguments.def_path)
        ports = defaultdict(lambda: defaultdict(list))
        for name, layer, x, y in pins:
            port = re.sub(r"\[\d+\]$", "", name)
            ports[(edge_of(die, x, y), port)][layer].append(y if edge_of(die, x, y) in ("east", "west") else x)
    except (OSError, ValueError) as error:
        print(f"pins: FAIL {error}", file=sys.stderr)
        return 1

    print(f"pins: die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {len(pins)} pins")
    for (edge, port), layers in sorted(ports.items()):
        for layer, places in sorted(layers.items()):
            axis = "y" if edge in ("east", "west") else "x"
            print(f"pins: {edge:5} {layer} {port:15} {len(places):4} at {axis} {min(places):8.3f} to {max(places):8.3f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
