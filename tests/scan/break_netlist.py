#!/usr/bin/env python3
"""Netlist copy with one scan link tied low."""

import argparse
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^\s*(SDF[HL]x\w+)\s+(\S+)\s*\((.*?)\);", re.M | re.S)
SINGLE_BIT = re.compile(r"(\\\S+|[A-Za-z_][\w$]*(\[\d+\])?)")


class CutError(Exception):
    pass


# Tie a pin of the chosen scan flop
def cut_flop(text, pin, index):
    flops = list(SCAN_FLOP.finditer(text))
    if index >= len(flops):
        raise CutError(f"the netlist holds only {len(flops)} scan flops")
    flop = flops[index]
    pattern = re.compile(rf"\.{pin}\s*\(([^()]*)\)")
    connections, count = pattern.subn(f".{pin}(1'b0)", flop.group(3))
    if count != 1 or pattern.search(flop.group(3)).group(1).strip() == "1'b0":
        raise CutError(f"{flop.group(2)} has no connected {pin} pin to cut")
    start, end = flop.span(3)
    return text[:start] + connections + text[end:], f"{pin} of {flop.group(1)} {flop.group(2)}"


# Tie one bit of an instance's bus pin
# The pin must be a concatenation of single-bit nets, most significant first, as the router writes it.
def cut_instance_bit(text, instance, pin, bit):
    found = list(re.finditer(rf"^\s*(\w+)\s+{re.escape(instance)}\s*\((.*?)\);", text, re.M | re.S))
    if len(found) != 1:
        raise CutError(f"{len(found)} instances named {instance}")
    body_start, body_end = found[0].span(2)
    body = found[0].group(2)
    connection = re.search(rf"\.{re.escape(pin)}\s*\(\s*\{{(.*?)\}}\s*\)", body, re.S)
    if not connection:
        raise CutError(f"{instance} pin {pin} is no concatenation of nets")
    nets = [net.strip() for net in connection.group(1).split(",")]
    if any(not SINGLE_BIT.fullmatch(net) for net in nets):
        raise CutError(f"{instance} pin {pin} holds an element that is not one net")
    if bit >= len(nets):
        raise CutError(f"{instance} pin {pin} has only {len(nets)} bits")
    position = len(nets) - 1 - bit
    cut_net = nets[position]
    nets[position] = "1'b0"
    concatenation = "{" + ",\n    ".join(nets) + "}"
    start, end = connection.span(1)
    body = body[:start - 1] + concatenation + body[end + 1:]
    return (text[:body_start] + body + text[body_end:],
            f"{instance} pin {pin}[{bit}], cut from net {cut_net},")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--pin", required=True, help="SI or SE of a scan flop, or a bus pin of --instance")
    parser.add_argument("--flop", type=int, default=1000, help="which scan flop of the file, counted from 0")
    parser.add_argument("--instance", help="an instance whose bus pin loses one bit")
    parser.add_argument("--bit", type=int, default=0)
    parser.add_argument("--output", required=True, type=Path)
    arguments = parser.parse_args()

    # Cut the link in a copy
    text = arguments.netlist.read_text()
    try:
        if arguments.instance:
            text, what = cut_instance_bit(text, arguments.instance, arguments.pin, arguments.bit)
        elif arguments.pin in ("SI", "SE"):
            text, what = cut_flop(text, arguments.pin, arguments.flop)
        else:
            raise CutError(f"pin {arguments.pin} needs an --instance")
    except CutError as error:
        print(f"break netlist: FAIL, {arguments.netlist}: {error}", flush=True)
        return 1
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(text)
    print(f"break netlist: {what} tied low in {arguments.output}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
