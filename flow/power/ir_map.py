#!/usr/bin/env python3
"""IR drop map of one rail

Generates the maps of the peak IR run in build/ and doc/images/ir_peak_*.png (make ir-peak-images).
"""

import argparse
import csv
import re
import struct
import sys
import zlib

import numpy

MAX_BYTES = 150_000
SUPPLY_VOLTS = 0.70
MARGIN = 8
TEXT_SCALE = 2
BAR_HEIGHT = 10

BACKGROUND = (236, 236, 232)
INK = (30, 30, 30)
OUTLINE = (90, 90, 90)
# Pale yellow at no drop to dark red at the map's worst
RAMP = [(255, 255, 204), (254, 217, 118), (253, 141, 60), (227, 26, 28), (128, 0, 38)]
LEVELS = 64

# 5 x 7 glyphs, a row a hex digit pair from the top, the high bit on the left
GLYPHS = {
    " ": "00000000000000", ".": "0000000000000c", "%": "18190204081303", "-": "0000001f000000",
    ":": "000c0c000c0c00", "(": "02040808080402", ")": "08040202020408", "/": "01010204081010",
    "0": "0e11131519110e", "1": "040c040404040e", "2": "0e11010204081f",
    "3": "1f02040201110e", "4": "02060a121f0202", "5": "1f101e0101110e",
    "6": "0608101e11110e", "7": "1f010204080808", "8": "0e11110e11110e", "9": "0e11110f01020c",
    "A": "0e1111111f1111", "B": "1e11111e11111e", "C": "0e11101010110e", "D": "1c12111111121c",
    "E": "1f10101e10101f", "F": "1f10101e101010", "G": "0e11101711110f",
    "H": "1111111f111111", "I": "0e04040404040e", "J": "0702020202120c", "K": "11121418141211",
    "L": "1010101010101f", "M": "111b1515111111", "N": "11111915131111", "O": "0e11111111110e",
    "P": "1e11111e101010", "Q": "0e11111115120d", "R": "1e11111e141211", "S": "0f10100e01011e",
    "T": "1f040404040404", "U": "1111111111110e", "V": "11111111110a04", "W": "1111111515150a",
    "X": "11110a040a1111", "Y": "1111110a040404", "Z": "1f01020408101f", "m": "00001a15151111",
}


class InputError(Exception):
    pass


def read_def(path, masters):
    """Return the die in um and the placed blocks of the given masters as name, master, x, y, orientation."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(str(error))
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if units is None or die is None:
        raise InputError(f"{path} has no units or die area")
    scale = int(units.group(1))
    die = [int(value) / scale for value in die.groups()]
    blocks = []
    if masters:
        pattern = re.compile(r"^\s*- (\S+) (" + "|".join(map(re.escape, masters)) +
                             r")\s[^;]*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", re.MULTILINE)
        for name, master, x, y, orientation in pattern.findall(text):
            blocks.append((name.replace("\\", ""), master, int(x) / scale, int(y) / scale, orientation))
    return die, blocks


def read_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise InputError(str(error))
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def read_drops(path, rail):
    """Return each pin's instance, x, y and drop in mV."""
    rows = []
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            if header is None or len(header) < 6 or header[0] != "Instance":
                raise InputError(f"{path} has no pin voltage header")
            for line, row in enumerate(reader, start=2):
                try:
                    x, y, volts = float(row[3]), float(row[4]), float(row[5])
                except (IndexError, ValueError):
                    raise InputError(f"{path} line {line}: unreadable {row}")
                drop = (SUPPLY_VOLTS - volts) if rail == "VDD" else volts
                rows.append((row[0].replace("\\", ""), x, y, drop * 1e3))
    except OSError as error:
        raise InputError(str(error))
    if not rows:
        raise InputError(f"{path} has no pin")
    return rows


def palette():
    colors = [BACKGROUND, INK, OUTLINE]
    for index in range(LEVELS):
        position = index / (LEVELS - 1) * (len(RAMP) - 1)
        low = min(int(position), len(RAMP) - 2)
        share = position - low
        colors.append(tuple(round(a + (b - a) * share) for a, b in zip(RAMP[low], RAMP[low + 1])))
    return colors


def level_of(drop_mv, worst_mv):
    share = numpy.clip(drop_mv / worst_mv if worst_mv > 0 else 0.0, 0.0, 1.0)
    return 3 + numpy.round(share * (LEVELS - 1)).astype(numpy.uint8)


def draw_text(image, text, left, top):
    for character in text:
        rows = GLYPHS.get(character, GLYPHS.get(character.upper()))
        if rows is None:
            raise InputError(f"no glyph for {character!r}")
        for row in range(7):
            bits = int(rows[2 * row:2 * row + 2], 16)
            for column in range(5):
                if bits & (0x10 >> column):
                    y = top + row * TEXT_SCALE
                    x = left + column * TEXT_SCALE
                    image[y:y + TEXT_SCALE, x:x + TEXT_SCALE] = 1
        left += 6 * TEXT_SCALE


def text_width(text):
    return len(text) * 6 * TEXT_SCALE


def write_png(path, image, colors):
    height, width = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    data = b"".join(bytes(color) for color in colors)
    png = (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"PLTE", data) +
           chunk(b"tEXt", b"Comment\x00Generated by flow/power/ir_map.py (make ir-peak-images)") +
           chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
    with open(path, "wb") as output:
        output.write(png)
    return len(png)


def main():
    parser = argparse.ArgumentParser(description="Draw the IR drop of one rail over a level.")
    parser.add_argument("--voltage", required=True, help="pin voltages of the rail")
    parser.add_argument("--rail", required=True, choices=("VDD", "VSS"))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of the blocks drawn as one value")
    parser.add_argument("--block", action="append", default=[], help="master drawn as one value")
    parser.add_argument("--um-per-pixel", type=float, default=1.0)
    parser.add_argument("--title", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        die, blocks = read_def(arguments.def_path, arguments.block)
        sizes = read_sizes(arguments.lef)
        placed = {master for _, master, *_ in blocks}
        for master in arguments.block:
            if master not in sizes:
                raise InputError(f"no LEF gives the size of {master}")
            if master not in placed:
                raise InputError(f"{arguments.def_path} places no {master}")
        drops = read_drops(arguments.voltage, arguments.rail)
    except InputError as error:
        print(f"ir_map: FAIL {error}", file=sys.stderr)
        return 1

    # Size the map
    step = arguments.um_per_pixel
    map_width = int(numpy.ceil((die[2] - die[0]) / step))
    map_height = int(numpy.ceil((die[3] - die[1]) / step))
    worst = max(drop for _, _, _, drop in drops)
    block_drop = {}
    for name, _, _, drop in drops:
        block_drop[name] = max(drop, block_drop.get(name, drop))
    field = numpy.full((map_height, map_width), -1.0)

    # Fill each block with its one pin value
    # The solver reports a single pin of a rail for a macro or a partition copy, so no shape inside is known.
    outlines = []
    for name, master, x, y, orientation in blocks:
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, right = int((x - die[0]) / step), int(numpy.ceil((x + width - die[0]) / step))
        top, bottom = map_height - int(numpy.ceil((y + height - die[1]) / step)), map_height - int((y - die[1]) / step)
        field[max(top, 0):bottom, max(left, 0):right] = block_drop.get(name, -1.0)
        outlines.append((max(top, 0), min(bottom, map_height) - 1, max(left, 0), min(right, map_width) - 1))

    # Keep the worst cell pin in each pixel
    block_names = {name for name, *_ in blocks}
    cells = numpy.array([(x, y, drop) for name, x, y, drop in drops if name not in block_names])
    columns = numpy.clip(((cells[:, 0] - die[0]) / step).astype(int), 0, map_width - 1)
    rows = numpy.clip(map_height - 1 - ((cells[:, 1] - die[1]) / step).astype(int), 0, map_height - 1)
    numpy.maximum.at(field, (rows, columns), cells[:, 2])

    # Lay out title, map and scale bar
    title_height = 7 * TEXT_SCALE
    canvas_width = max(map_width, text_width(arguments.title), text_width(f"0 {worst:.2f} mV") + 20) + 2 * MARGIN
    canvas_height = MARGIN + title_height + MARGIN + map_height + MARGIN + BAR_HEIGHT + 4 + title_height + MARGIN
    image = numpy.zeros((canvas_height, canvas_width), dtype=numpy.uint8)
    draw_text(image, arguments.title, MARGIN, MARGIN)
    map_top = MARGIN + title_height + MARGIN
    map_left = (canvas_width - map_width) // 2
    levels = numpy.where(field >= 0, level_of(numpy.maximum(field, 0.0), worst), 0)
    image[map_top:map_top + map_height, map_left:map_left + map_width] = levels
    for top, bottom, left, right in outlines:
        image[map_top + top, map_left + left:map_left + right + 1] = 2
        image[map_top + bottom, map_left + left:map_left + right + 1] = 2
        image[map_top + top:map_top + bottom + 1, map_left + left] = 2
        image[map_top + top:map_top + bottom + 1, map_left + right] = 2
    bar_top = map_top + map_height + MARGIN
    bar_width = canvas_width - 2 * MARGIN
    image[bar_top:bar_top + BAR_HEIGHT, MARGIN:MARGIN + bar_width] = \
        level_of(numpy.linspace(0.0, worst, bar_width), worst)[numpy.newaxis, :]
    label_top = bar_top + BAR_HEIGHT + 4
    draw_text(image, "0", MARGIN, label_top)
    worst_label = f"{worst:.2f} mV"
    draw_text(image, worst_label, canvas_width - MARGIN - text_width(worst_label), label_top)

    size = write_png(arguments.output, image, palette())
    print(f"ir_map: {arguments.output}, {canvas_width} x {canvas_height} px, {size} bytes, "
          f"{arguments.rail} worst {worst:.2f} mV, {len(blocks)} blocks drawn whole")
    if size > MAX_BYTES:
        print(f"ir_map: FAIL {arguments.output} is {size} bytes, over {MAX_BYTES}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
