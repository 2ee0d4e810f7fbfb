#!/usr/bin/env python3
# Layout targets that sign-off does not measure

import argparse
import re
import sys

FILL_PATTERN = re.compile(r"^(FILLER|TAPCELL|DECAP)")
VT_PATTERN = re.compile(r"_ASAP7_75t_(SL|L|R)$")


class TargetError(Exception):
    pass


# Release 1.0 figures, from the hold census of its layouts and the sign-off record
RELEASE_1_0 = {
    "partition": {"hold_buffers": 9847, "scan_links": 5688, "power_mw": 31.35},
    "top": {"hold_buffers": 10246, "scan_links": 2995, "power_mw": 277.8},
}
DESIGN_NAMES = {"partition": "book_partition", "top": "event_reconstructor"}


# Read the die, the units and the components of a DEF
def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise TargetError(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    block = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not die or not block:
        raise TargetError(f"{path} lacks UNITS, DIEAREA or COMPONENTS")
    scale = float(units.group(1))
    components = []
    for line in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", block.group(2), re.M | re.S):
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line.group(3))
        location = None
        if place:
            location = (int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3))
        components.append((line.group(1), line.group(2), location))
    if len(components) != int(block.group(1)):
        raise TargetError(f"{path}: read {len(components)} components of {block.group(1)}")
    width = (int(die.group(3)) - int(die.group(1))) / scale
    height = (int(die.group(4)) - int(die.group(2))) / scale
    return width, height, components


# Count the logic cells of each threshold voltage
def vt_share(components, macros):
    counts = {"L": 0, "R": 0, "SL": 0}
    for _, master, _ in components:
        if FILL_PATTERN.match(master) or master in macros:
            continue
        match = VT_PATTERN.search(master)
        if not match:
            raise TargetError(f"cell master {master} has no threshold voltage suffix")
        counts[match.group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        raise TargetError("no logic cells found")
    return counts, total, 100.0 * counts["SL"] / total


# Read a hold census, one figure a line
def read_census(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise TargetError(f"cannot read {path}: {error}")
    figures = {}
    for line in lines:
        match = re.match(r"^(\w+) (\S+)$", line)
        if not match:
            raise TargetError(f"{path}: unreadable line {line!r}")
        figures[match.group(1)] = match.group(2)
    for name in ("level", "hold_buffers", "class_scan_si"):
        if name not in figures:
            raise TargetError(f"{path} lacks {name}")
    return figures


# Read one level's power at the workload from the sign-off record
def recorded_power(path, level):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise TargetError(f"cannot read {path}: {error}")
    for line in lines[1:]:
        fields = line.split(",")
        if len(fields) == 3 and fields[0] == level and fields[1] == "power_mw":
            return float(fields[2])
    raise TargetError(f"{path} records no power_mw of {level}")


# Read the keys of the pending list
def read_pending(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise TargetError(f"cannot read {path}: {error}")
    return {line.split()[0] for line in lines if line.strip()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition", default="book_partition")
    parser.add_argument("--slvt-limit", type=float, default=28.0)
    parser.add_argument("--channel-limit", type=float, default=12.0)
    parser.add_argument("--aspect", type=float, default=2.0)
    parser.add_argument("--aspect-tolerance", type=float, default=0.05)
    parser.add_argument("--macros", default="fakeram7_128x64,fakeram7_64x256,fakeregfile_64x64,fakeregfile_128x64")
    parser.add_argument("--census", nargs=2, action="append", default=[], metavar=("LEVEL", "FILE"),
                        help="a level's hold census")
    parser.add_argument("--record", help="the sign-off record with each level's power")
    parser.add_argument("--top-record-name", default=DESIGN_NAMES["top"],
                        help="the top's name in the sign-off record, which an ECO'd top has of its own")
    parser.add_argument("--pending", help="the pending list, whose rows keep a missed target open")
    arguments = parser.parse_args()
    macros = set(arguments.macros.split(",")) | {arguments.partition}
    failures = []

    # Check the partition's outline and threshold voltages
    width, height, components = read_def(arguments.partition_def)
    aspect = height / width
    print(f"targets: partition die {width:.3f} x {height:.3f} um, height to width {aspect:.3f}")
    if abs(aspect - arguments.aspect) > arguments.aspect_tolerance:
        failures.append(f"partition aspect {aspect:.3f}, not {arguments.aspect}")
    counts, total, share = vt_share(components, macros)
    print(f"targets: partition {total} logic cells, LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']} ({share:.1f}%)")
    if share > arguments.slvt_limit:
        failures.append(f"partition SLVT share {share:.1f}% over {arguments.slvt_limit}%")

    # Check the top's threshold voltages
    top_width, top_height, top_components = read_def(arguments.top_def)
    counts, total, share = vt_share(top_components, macros)
    print(f"targets: top die {top_width:.3f} x {top_height:.3f} um, {total} logic cells, SLVT {counts['SL']} ({share:.1f}%)")
    if share > arguments.slvt_limit:
        failures.append(f"top SLVT share {share:.1f}% over {arguments.slvt_limit}%")

    # Measure the channels between the partitions of each column
    partitions = [(name, location) for name, master, location in top_components if master == arguments.partition]
    if len(partitions) != 8 or any(location is None for _, location in partitions):
        raise TargetError(f"the top has {len(partitions)} placed partitions, not 8")
    columns = {}
    for name, (x, y, orient) in partitions:
        columns.setdefault(round(x, 3), []).append((y, name))
    if len(columns) != 2:
        raise TargetError(f"the partitions stand in {len(columns)} columns, not 2")
    for x, members in sorted(columns.items()):
        members.sort()
        for (low_y, low_name), (high_y, high_name) in zip(members, members[1:]):
            channel = high_y - (low_y + height)
            print(f"targets: channel {low_name} to {high_name}: {channel:.3f} um")
            if channel > arguments.channel_limit or channel < 0:
                failures.append(f"channel {low_name} to {high_name} is {channel:.3f} um")
    left, right = sorted(columns)
    print(f"targets: spine {right - (left + width):.3f} um between the columns")

    # Check hold buffers and power against release 1.0
    # A target that the pending list names stays open and is printed, and the others fail.
    pending = read_pending(arguments.pending) if arguments.pending else set()
    open_items = []

    def missed(key, message):
        (open_items if key in pending else failures).append(f"{message} ({key})")

    for level, path in arguments.census:
        if level not in RELEASE_1_0:
            raise TargetError(f"no release 1.0 figures for level {level}")
        figures = read_census(path)
        if figures["level"] != level:
            raise TargetError(f"{path} is the census of {figures['level']}, not {level}")
        baseline = RELEASE_1_0[level]
        total = int(figures["hold_buffers"])
        scan = int(figures["class_scan_si"])
        print(f"targets: {level} {total} hold buffers, {scan} on scan links, "
              f"against {baseline['hold_buffers']} and {baseline['scan_links']} at release 1.0")
        if total > baseline["hold_buffers"] / 2:
            missed(f"hold_buffers_{level}", f"{level} holds {total} hold buffers, over half of {baseline['hold_buffers']}")
        if scan > baseline["scan_links"] / 5:
            missed(f"hold_buffers_{level}",
                   f"{level} holds {scan} hold buffers on scan links, over a fifth of {baseline['scan_links']}")
        if arguments.record:
            design = arguments.top_record_name if level == "top" else DESIGN_NAMES[level]
            power = recorded_power(arguments.record, design)
            print(f"targets: {level} power {power:.2f} mW at the workload, against {baseline['power_mw']} mW at release 1.0")
            if power >= baseline["power_mw"]:
                missed(f"power_{level}", f"{level} power {power:.2f} mW is not under {baseline['power_mw']} mW")

    for item in open_items:
        print(f"targets: OPEN, {item}, on the pending list")
    for failure in failures:
        print(f"targets: FAIL, {failure}")
    if failures:
        return 1
    print("targets: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except TargetError as error:
        print(f"targets: FAIL, {error}")
        sys.exit(1)
