#!/usr/bin/env python3
"""Supply pins of the top's abstract"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "power"))
from bump_sources import BUMP_PITCH, BUMP_START, NETS, PAD_SIDE  # noqa: E402

USES = {"VDD": "POWER", "VSS": "GROUND"}
STRIPE = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)[^(;]*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)")


def section(text, name):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.MULTILINE | re.DOTALL)
    if found is None:
        raise ValueError(f"the DEF has no {name} section")
    return found.group(1)


def read_def(path, layers):
    """Return the die and each supply net's stripes on the given layers as rectangles in um."""
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.findall(r"-?\d+", re.search(r"DIEAREA([^;]*);", text).group(1))]
    stripes = {net: {layer: [] for layer in layers} for net in NETS}
    others = set()
    for block in re.split(r"^\s*- ", section(text, "SPECIALNETS"), flags=re.MULTILINE)[1:]:
        net = block.split()[0]
        for layer, width, x1, y1, x2, y2 in STRIPE.findall(block):
            if layer not in layers:
                continue
            if net not in stripes:
                others.add(net)
                continue
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            half = int(width) / 2
            if x1 == x2:
                rect = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            else:
                rect = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            stripes[net][layer].append(tuple(value / units for value in rect))
    wired = set(re.findall(r"\b(" + "|".join(layers) + r")\b", section(text, "NETS")))
    if others or wired:
        raise ValueError(f"signal wiring on {sorted(wired) or sorted(others)}, which the abstract would leave open")
    for net in NETS:
        for layer in layers:
            if not stripes[net][layer]:
                raise ValueError(f"{net} has no stripe on {layer}")
    return die, stripes


def bump_ports(die, stripes, layer):
    """Clip each rail's stripes to the pads of its bumps, one list of rectangles a bump."""
    x_low, y_low, x_high, y_high = die
    ports = {net: [] for net in NETS}
    column = 0
    while x_low + BUMP_START + column * BUMP_PITCH <= x_high:
        row = 0
        while y_low + BUMP_START + row * BUMP_PITCH <= y_high:
            center_x = x_low + BUMP_START + column * BUMP_PITCH
            center_y = y_low + BUMP_START + row * BUMP_PITCH
            net = NETS[(column + row) % 2]
            pad = (center_x - PAD_SIDE / 2, center_y - PAD_SIDE / 2, center_x + PAD_SIDE / 2, center_y + PAD_SIDE / 2)
            pieces = []
            for x1, y1, x2, y2 in stripes[net][layer]:
                piece = (max(x1, pad[0]), max(y1, pad[1]), min(x2, pad[2]), min(y2, pad[3]))
                if piece[0] < piece[2] and piece[1] < piece[3]:
                    pieces.append(piece)
            if not pieces:
                raise ValueError(f"no {layer} stripe of {net} under the bump at {center_x:g} {center_y:g}")
            ports[net].append(((center_x, center_y), pieces))
            row += 1
        column += 1
    return ports


def rect(values):
    return "        RECT  " + " ".join(f"{value:.3f}" for value in values) + " ;"


def pin_text(net, stripes, bumps, layers, bump_layer):
    lines = [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {USES[net]} ;", "    PORT"]
    for layer in layers:
        lines.append(f"      LAYER {layer} ;")
        lines.extend(rect(values) for values in stripes[net][layer])
    lines.append("    END")
    for (center_x, center_y), pieces in bumps[net]:
        lines.append(f"    # bump at {center_x:g} {center_y:g}")
        lines += ["    PORT", "      CLASS BUMP ;", f"      LAYER {bump_layer} ;"]
        lines.extend(rect(values) for values in pieces)
        lines.append("    END")
    lines.append(f"  END {net}")
    return "\n".join(lines)


def rewrite(abstract, stripes, bumps, layers, bump_layer):
    text = abstract
    for net in NETS:
        pattern = re.compile(rf"^  PIN {net}\n.*?^  END {net}$", re.MULTILINE | re.DOTALL)
        if not pattern.search(text):
            raise ValueError(f"the abstract has no pin {net}")
        text = pattern.sub(lambda match: pin_text(net, stripes, bumps, layers, bump_layer), text, count=1)

    # Open the supply layers, which hold the supply stripes alone
    obstruction = re.search(r"^  OBS\n(.*?)^  END$", text, re.MULTILINE | re.DOTALL)
    if obstruction is None:
        raise ValueError("the abstract has no obstructions")
    kept = []
    layer = None
    for line in obstruction.group(1).splitlines():
        found = re.match(r"\s*LAYER (\S+) ;", line)
        if found:
            layer = found.group(1)
        if layer not in layers:
            kept.append(line)
    body = "\n".join(kept) + "\n"
    return text[:obstruction.start(1)] + body + text[obstruction.end(1):]


def main():
    parser = argparse.ArgumentParser(description="Give the top's abstract its supply stripes and bumps as pins.")
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--layers", nargs="+", default=["M8", "M9"])
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    bump_layer = arguments.layers[-1]
    try:
        die, stripes = read_def(arguments.def_path, arguments.layers)
        bumps = bump_ports(die, stripes, bump_layer)
        text = rewrite(Path(arguments.abstract).read_text(), stripes, bumps, arguments.layers, bump_layer)
    except (OSError, ValueError, AttributeError) as error:
        print(f"handoff: FAIL {error}")
        return 1
    for net in NETS:
        counts = ", ".join(f"{len(stripes[net][layer])} on {layer}" for layer in arguments.layers)
        print(f"handoff: {net} stripes {counts}, {len(bumps[net])} bumps")
    Path(arguments.output).write_text(text)
    print(f"handoff: wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
