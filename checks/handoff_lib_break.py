"""Liberty view with one pin's checks moved"""

import argparse
import re
import sys
from pathlib import Path


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0 and text[index] == "}":
            return index + 1
    raise ValueError(f"unclosed group at offset {start}")


def main():
    parser = argparse.ArgumentParser(description="Move one pin's check tables in a Liberty view by a fixed time.")
    parser.add_argument("--source", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--check", required=True, help="timing_type of the checks, such as hold_rising")
    parser.add_argument("--by", required=True, type=float, help="time to add to every value, in the view's unit")
    arguments = parser.parse_args()
    text = Path(arguments.source).read_text()
    found = re.search(rf'^\s*pin\("{re.escape(arguments.pin)}"\) \{{', text, re.MULTILINE)
    if not found:
        print(f"break: {arguments.source} has no pin {arguments.pin}")
        return 1
    start, end = found.start(), group_end(text, found.start())
    pin = text[start:end]
    moved = 0
    pieces = []
    position = 0
    for timing in re.finditer(r"timing\(\) \{", pin):
        finish = group_end(pin, timing.start())
        body = pin[timing.start():finish]
        if f"timing_type : {arguments.check};" not in body:
            continue

        # Move each number of the constraint tables
        def shift(values):
            moved_values = re.sub(r"-?[0-9]+(?:\.[0-9]+)?",
                                  lambda number: f"{float(number.group(0)) + arguments.by:.2f}", values.group(2))
            return values.group(1) + moved_values + values.group(3)

        body, count = re.subn(r"(_constraint\(\w+\) \{\s*values\()(.*?)(\);)", shift, body, flags=re.DOTALL)
        moved += count
        pieces.append(pin[position:timing.start()] + body)
        position = finish
    if not moved:
        print(f"break: {arguments.pin} has no {arguments.check} tables in {arguments.source}")
        return 1
    pieces.append(pin[position:])
    Path(arguments.output).write_text(text[:start] + "".join(pieces) + text[end:])
    print(f"break: {moved} {arguments.check} tables of {arguments.pin} moved by {arguments.by:+.2f} in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
