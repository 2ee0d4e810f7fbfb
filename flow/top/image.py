"""Top picture."""

import argparse
import re
import struct
import zlib

import numpy

BACKGROUND = (250, 250, 248)
PARTITION_FILL = (214, 222, 236)
PARTITION_EDGE = (60, 80, 130)
CELL = (150, 150, 150)
CLOCK_CELL = (200, 30, 30)
PORT_BUFFER = (30, 110, 200)
LAYER_COLORS = {
    "M4": (120, 170, 90),
    "M5": (230, 150, 40),
    "M6": (60, 160, 160),
    "M7": (150, 90, 180),
}
CLOCK_WIRE = (200, 30, 30)


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def section(text, name):
    start = text.index(f"\n{name} ")
    end = text.index(f"\nEND {name}", start)
    return text[start:end]


def fill(image, scale, height, box, color):
    x1, y1, x2, y2 = box
    left = int(x1 * scale)
    right = max(left + 1, int(x2 * scale))
    top = height - max(int(y2 * scale), int(y1 * scale) + 1)
    bottom = height - int(y1 * scale)
    image[max(top, 0):max(bottom, 0), max(left, 0):max(right, 0)] = color


def outline(image, scale, height, box, color):
    x1, y1, x2, y2 = box
    fill(image, scale, height, (x1, y1, x2, y1 + 1 / scale), color)
    fill(image, scale, height, (x1, y2 - 1 / scale, x2, y2), color)
    fill(image, scale, height, (x1, y1, x1 + 1 / scale, y2), color)
    fill(image, scale, height, (x2 - 1 / scale, y1, x2, y2), color)


def write_png(path, image, comment="Drawn by flow/top/image.py from the final DEF"):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"tEXt", b"Comment\x00" + comment.encode()))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def draw_wires(image, scale, height, units, nets, clock):
    wires = 0
    for net in re.split(r"\n\s*- ", nets)[1:]:
        if ("+ USE CLOCK" in net) != clock:
            continue
        for layer, points in re.findall(r"(?:ROUTED|NEW) (M\d) ((?:\( [-\d*]+ [-\d*]+(?: [-\d]+)? \) ?)+)", net):
            if layer not in LAYER_COLORS:
                continue
            coordinates = re.findall(r"\( ([-\d*]+) ([-\d*]+)", points)
            x0, y0 = (float(value) for value in coordinates[0])
            for x_text, y_text in coordinates[1:]:
                x1 = x0 if x_text == "*" else float(x_text)
                y1 = y0 if y_text == "*" else float(y_text)
                box = [min(x0, x1) / units, min(y0, y1) / units, max(x0, x1) / units, max(y0, y1) / units]

                # Widen the clock wires to two pixels
                if clock:
                    box = [box[0] - 0.5 / scale, box[1] - 0.5 / scale, box[2] + 0.5 / scale, box[3] + 0.5 / scale]
                fill(image, scale, height, box, CLOCK_WIRE if clock else LAYER_COLORS[layer])
                wires += 1
                x0, y0 = x1, y1
    return wires


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--scale", type=float, default=1.2, help="pixels per micron")
    arguments = parser.parse_args()

    # Read the cell sizes and the layout
    sizes = read_sizes(arguments.lef)
    with open(arguments.layout) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    width = int(die[2] * arguments.scale)
    height = int(die[3] * arguments.scale)
    image = numpy.full((height, width, 3), BACKGROUND, dtype=numpy.uint8)
    print(f"image: die {die[2]:.1f} x {die[3]:.1f} um, {width} x {height} pixels")

    # Sort the placed instances into partitions and cells by kind
    components = section(text, "COMPONENTS")
    pattern = r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)"
    partitions = []
    cells = {CELL: [], CLOCK_CELL: [], PORT_BUFFER: []}
    for name, master, x, y, orient in re.findall(pattern, components):
        if master not in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        box = (float(x) / units, float(y) / units, float(x) / units + cell_width, float(y) / units + cell_height)
        if cell_width > 50:
            partitions.append(box)
        elif name.startswith(("clock_", "clkbuf_")):
            cells[CLOCK_CELL].append(box)
        elif name.startswith(("input", "output")) or name.endswith("_port_buffer"):
            cells[PORT_BUFFER].append(box)
        else:
            cells[CELL].append(box)
    print(f"image: {len(partitions)} partitions, {len(cells[CELL])} cells, {len(cells[CLOCK_CELL])} clock cells, "
          f"{len(cells[PORT_BUFFER])} port buffers")

    # Draw the partitions, the signal wires from M4 up, the cells, then the clock wires
    for box in partitions:
        fill(image, arguments.scale, height, box, PARTITION_FILL)
    nets = section(text, "NETS")
    wires = draw_wires(image, arguments.scale, height, units, nets, False)
    for color, boxes in cells.items():
        for box in boxes:
            fill(image, arguments.scale, height, box, color)
    wires += draw_wires(image, arguments.scale, height, units, nets, True)
    print(f"image: {wires} wire segments")

    # Outline the partitions on top
    for box in partitions:
        outline(image, arguments.scale, height, box, PARTITION_EDGE)
    write_png(arguments.output, image)
    print(f"image: {arguments.output}")


if __name__ == "__main__":
    main()
