"""ECO picture."""

import argparse
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "top"))
import image as top_image  # noqa: E402

ADDED = (210, 40, 40)
REMOVED = (30, 110, 200)


def placed(text, sizes, units):
    components = top_image.section(text, "COMPONENTS")
    pattern = r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)"
    boxes = {}
    for name, master, x, y, orient in re.findall(pattern, components):
        if master not in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (float(x) / units, float(y) / units, float(x) / units + width, float(y) / units + height)
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="the ECO'd top's final DEF")
    parser.add_argument("--start", required=True, help="the start's final DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--scale", type=float, default=8.0, help="pixels per micron")
    parser.add_argument("--margin", type=float, default=4.0, help="microns around the changed cells")
    arguments = parser.parse_args()

    # Read both layouts and tell the added and removed cells
    sizes = top_image.read_sizes(arguments.lef)
    layouts = []
    for path in (arguments.layout, arguments.start):
        with open(path) as handle:
            text = handle.read()
        units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        layouts.append((text, units, placed(text, sizes, units)))
    text, units, cells = layouts[0]
    start = layouts[1][2]
    added = [box for name, box in cells.items() if name not in start]
    removed = [box for name, box in start.items() if name not in cells]
    if not added:
        sys.exit("image: FAIL, the ECO'd layout has no cell that the start lacks")
    print(f"image: {len(added)} cells added, {len(removed)} removed")

    # Crop to the changed cells and draw the window
    changed = added + removed
    x1 = min(box[0] for box in changed) - arguments.margin
    y1 = min(box[1] for box in changed) - arguments.margin
    x2 = max(box[2] for box in changed) + arguments.margin
    y2 = max(box[3] for box in changed) + arguments.margin
    width = int((x2 - x1) * arguments.scale)
    height = int((y2 - y1) * arguments.scale)
    image = numpy.full((height, width, 3), top_image.BACKGROUND, dtype=numpy.uint8)

    def shifted(box):
        return (box[0] - x1, box[1] - y1, box[2] - x1, box[3] - y1)

    for box in cells.values():
        if box[2] > x1 and box[0] < x2 and box[3] > y1 and box[1] < y2:
            top_image.fill(image, arguments.scale, height, shifted(box), top_image.CELL)
    for box in removed:
        top_image.outline(image, arguments.scale, height, shifted(box), REMOVED)
    for box in added:
        top_image.fill(image, arguments.scale, height, shifted(box), ADDED)
    top_image.write_png(arguments.output, image, "Drawn by flow/eco/image.py from the ECO'd top's and the start's final DEF")
    print(f"image: {x2 - x1:.1f} x {y2 - y1:.1f} um from ({x1:.1f}, {y1:.1f}), {width} x {height} pixels, {arguments.output}")


if __name__ == "__main__":
    main()
