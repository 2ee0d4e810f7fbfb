"""GDS against the final DEF"""

import argparse
import re
import sys
from collections import Counter

import klayout.db as db

# Layers of the kit's stream map: the die outline and the pin labels of M1 to M9
OUTLINE_LAYER = (235, 0)
LABEL_LAYERS = [(19, 2), (20, 2), (30, 2), (40, 2), (50, 2), (60, 2), (70, 2), (80, 2), (90, 2)]


def read_def(path):
    """Return the die in um, the instance count of each master and the pin names."""
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = tuple(int(value) / units for value in re.findall(r"-?\d+", re.search(r"DIEAREA([^;]*);", text).group(1)))
    components = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if components is None:
        raise ValueError(f"{path} has no COMPONENTS section")
    masters = Counter(re.findall(r"^\s*- \S+ (\S+)", components.group(2), re.MULTILINE))
    if sum(masters.values()) != int(components.group(1)):
        raise ValueError(f"{path} declares {components.group(1)} components and lists {sum(masters.values())}")
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.MULTILINE | re.DOTALL)
    names = set(re.findall(r"^\s*- (\S+) \+ NET", pins.group(1) if pins else "", re.MULTILINE))
    return die, masters, names


def main():
    parser = argparse.ArgumentParser(description="Check that a GDS holds the cells and outline of its DEF.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow-empty", default="$^", help="pattern of masters that may have no layout")
    arguments = parser.parse_args()
    failures = []
    try:
        die, masters, pins = read_def(arguments.def_path)
    except (OSError, ValueError, AttributeError) as error:
        print(f"handoff: FAIL {error}")
        return 1
    print(f"handoff: {arguments.def_path} has {sum(masters.values())} instances of {len(masters)} masters, "
          f"die {die[2] - die[0]:g} x {die[3] - die[1]:g} um", flush=True)

    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        print(f"handoff: FAIL {arguments.gds} does not read: {error}")
        return 1
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        print(f"handoff: FAIL {arguments.gds} has the top cells {tops}, not {arguments.top} alone")
        return 1
    top = layout.cell(arguments.top)

    # Count the placed cells, each array by its members
    placed = Counter()
    for instance in top.each_inst():
        placed[instance.cell.name] += instance.cell_inst.size()
    vias = {name: count for name, count in placed.items() if name not in masters and re.match(r"(?i)via", name)}
    others = sorted(name for name in placed if name not in masters and name not in vias)
    for name in others:
        failures.append(f"{placed[name]} instances of {name}, which the DEF does not place")
    for master, count in sorted(masters.items()):
        if placed.get(master, 0) != count:
            failures.append(f"{master} placed {placed.get(master, 0)} times against {count} in the DEF")
        elif layout.cell(master).bbox().empty() and not re.fullmatch(arguments.allow_empty, master):
            failures.append(f"{master} has no layout")
    print(f"handoff: {arguments.gds} places {sum(placed[master] for master in masters)} cells of "
          f"{len([master for master in masters if master in placed])} masters, and {sum(vias.values())} vias", flush=True)

    # Compare the outline
    outline = layout.find_layer(*OUTLINE_LAYER)
    boxes = [shape.dbbox() for shape in top.shapes(outline).each()] if outline is not None else []
    expected = db.DBox(*die)
    if boxes != [expected]:
        failures.append(f"the outline on {OUTLINE_LAYER[0]}/{OUTLINE_LAYER[1]} is {boxes}, not the die {expected}")
    if top.dbbox() != expected:
        failures.append(f"the layout spans {top.dbbox()}, beyond the die {expected}")
    print(f"handoff: outline {boxes[0] if boxes else None}, layout {top.dbbox()}")

    # Compare the pin labels with the DEF's pins
    labels = set()
    for layer in LABEL_LAYERS:
        index = layout.find_layer(*layer)
        if index is not None:
            labels.update(shape.text_string for shape in top.shapes(index).each() if shape.is_text())
    for name in sorted(pins - labels)[:5]:
        failures.append(f"pin {name} has no label")
    for name in sorted(labels - pins)[:5]:
        failures.append(f"label {name} names no pin")
    print(f"handoff: {len(labels)} pin labels for {len(pins)} pins")

    for failure in failures:
        print(f"handoff: FAIL {failure}")
    if failures:
        print(f"handoff: FAIL {arguments.gds}, {len(failures)} findings")
        return 1
    print(f"handoff: PASS {arguments.gds} holds the cells and outline of {arguments.def_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
