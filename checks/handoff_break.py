"""Broken copies of handoff views"""

import argparse
import re
import sys
from pathlib import Path


def drop_instance(source, output, top, master):
    """Write a copy of a GDS with one instance of a master taken out of the top cell."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    cell = layout.cell(top)
    found = next((instance for instance in cell.each_inst()
                  if instance.cell.name == master and instance.cell_inst.size() == 1), None)
    if found is None:
        raise ValueError(f"{top} places no single {master}")
    cell.erase(found)
    layout.write(output)
    return f"one {master} taken out of {top}"


def move_pin(source, output, pin, distance):
    """Write a copy of a LEF with one pin's shapes moved off the die edge into the die."""
    text = Path(source).read_text()
    size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+) ;", text)
    block = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}$", text, re.MULTILINE | re.DOTALL)
    if size is None or block is None:
        raise ValueError(f"{source} has no size or no pin {pin}")
    width, height = float(size.group(1)), float(size.group(2))

    def shift(match):
        x0, y0, x1, y1 = (float(value) for value in match.groups())
        dx = -distance if x1 >= width - 1e-3 else distance if x0 <= 1e-3 else 0.0
        dy = 0.0 if dx else -distance if y1 >= height - 1e-3 else distance
        return f"RECT  {x0 + dx:.3f} {y0 + dy:.3f} {x1 + dx:.3f} {y1 + dy:.3f} ;"

    moved = re.sub(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", shift, block.group(0))
    Path(output).write_text(text[:block.start()] + moved + text[block.end():])
    return f"pin {pin} moved {distance:g} um into the die"


def main():
    parser = argparse.ArgumentParser(description="Write a broken copy of a handoff view.")
    parser.add_argument("--source", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--top")
    parser.add_argument("--drop-instance", metavar="MASTER")
    parser.add_argument("--move-pin", metavar="PIN")
    arguments = parser.parse_args()
    try:
        if arguments.drop_instance:
            done = drop_instance(arguments.source, arguments.output, arguments.top, arguments.drop_instance)
        elif arguments.move_pin:
            done = move_pin(arguments.source, arguments.output, arguments.move_pin, 1.0)
        else:
            raise ValueError("name a break: --drop-instance or --move-pin")
    except (OSError, ValueError, RuntimeError) as error:
        print(f"handoff: FAIL {error}")
        return 1
    print(f"handoff: broken copy {arguments.output}, {done}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
