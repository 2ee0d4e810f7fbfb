"""Partition view input checks"""

import argparse
import re
import sys
from pathlib import Path

UNTIMED = 1e20
SIDES = {"hold_rising": "min", "setup_rising": "max"}
EDGES = ("rise", "fall")


def number(text):
    value = float(text)
    return value if abs(value) < UNTIMED else None


def read_records(path, kinds):
    records = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] not in kinds:
            raise ValueError(f"{path}: unparsed line {line!r}")
        if fields[0] == "slack":
            kind, name, slew, *values = fields
            key = (kind, name, float(slew))
        else:
            kind, name, *values = fields
            key = (kind, name)
        if len(values) != 4:
            raise ValueError(f"{path}: unparsed line {line!r}")
        records[key] = dict(zip([(side, edge) for side in ("min", "max") for edge in EDGES],
                                (number(value) for value in values)))
    return records


def interpolate(points, slew):
    for (left, low), (right, high) in zip(points, points[1:]):
        if slew <= right or (right, high) == points[-1]:
            return low + (high - low) * (slew - left) / (right - left)
    raise ValueError("too few slews")


def block_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError(f"unclosed group at offset {start}")


def read_templates(text):
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\) \{(.*?)\}", text, re.DOTALL):
        variables = dict(re.findall(r"variable_(\d) : (\w+);", body))
        indices = {key: [float(value) for value in values.split(",")]
                   for key, values in re.findall(r'index_(\d)\("([^"]*)"\)', body)}
        templates[name] = [(variables[key], indices[key]) for key in sorted(variables)]
    return templates


def correct_table(axes, rows, growth, shift):
    """Take the table's growth with the port slew from the layout, and move it by the driver's shift."""
    related = next((index for variable, index in axes if variable == "related_pin_transition"), [0.0])
    constrained = next((index for variable, index in axes if variable == "constrained_pin_transition"), [0.0])
    if related[0] != 0.0 or constrained[0] != 0.0:
        raise ValueError(f"a check table starts at slews {related[0]} and {constrained[0]}, not at 0")
    if axes and axes[0][0] == "constrained_pin_transition":
        rows = [list(column) for column in zip(*rows)]
    if len(rows) != len(related) or any(len(row) != len(constrained) for row in rows):
        raise ValueError("a check table does not match its template")
    steps = [0.0] * len(constrained)
    if growth is not None:
        steps = [rows[0][0] + interpolate(growth, slew) - rows[0][index] for index, slew in enumerate(constrained)]
    corrected = [[value + step + shift for value, step in zip(row, steps)] for row in rows]
    if axes and axes[0][0] == "constrained_pin_transition":
        corrected = [list(column) for column in zip(*corrected)]
    return corrected, max(steps, key=abs)


def main():
    parser = argparse.ArgumentParser(description="Correct the input checks of a partition view.")
    parser.add_argument("--view", required=True, help="view to correct")
    parser.add_argument("--inputs", required=True, help="the layout's input slacks")
    parser.add_argument("--growth", action="store_true", help="take the checks' growth with the port slew from the layout")
    parser.add_argument("--drivers", help="the view's input slacks in its wrapper, to place the checks behind the driver")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    text = Path(arguments.view).read_text()
    layout = read_records(Path(arguments.inputs), ("slack", "bare", "driven"))
    wrapped = read_records(Path(arguments.drivers), ("bare", "driven")) if arguments.drivers else None
    templates = read_templates(text)
    slews = sorted({key[2] for key in layout if key[0] == "slack"})
    if arguments.growth and len(slews) < 2:
        raise ValueError(f"{arguments.inputs} holds slacks at {len(slews)} port slews")
    steps = (["slew growth from the layout"] if arguments.growth else []) + (["checks behind the driver"] if wrapped else [])
    if not steps:
        raise ValueError("neither --growth nor --drivers is given")
    print(f"views: {Path(arguments.view).name}, {' and '.join(steps)}")

    # Slack that the budgeted driver costs an input
    def driver_cost(records, name, side, edge):
        bare = records.get(("bare", name), {}).get((side, edge))
        driven = records.get(("driven", name), {}).get((side, edge))
        if bare is None or driven is None:
            raise ValueError(f"no {side} {edge} slack recorded for {name} with and without the driver")
        return bare - driven

    # Correct the setup and hold tables of each input pin
    pieces = []
    position = 0
    corrected = 0
    kept = 0
    largest = {("min", "growth"): (0.0, "-"), ("max", "growth"): (0.0, "-"),
               ("min", "driver"): (0.0, "-"), ("max", "driver"): (0.0, "-")}
    for match in re.finditer(r'^\s*pin\("([^"]+)"\) \{', text, re.MULTILINE):
        name = match.group(1)
        start = match.start()
        if start < position:
            continue
        end = block_end(text, start)
        pin = text[start:end]
        if "direction : input;" not in pin:
            continue
        changed = []
        for group in re.finditer(r"timing\(\) \{", pin):
            group_end = block_end(pin, group.start())
            body = pin[group.start():group_end]
            kind = re.search(r"timing_type : (\w+);", body)
            if not kind or kind.group(1) not in SIDES:
                continue
            side = SIDES[kind.group(1)]
            edited = body
            for edge in EDGES:
                table = re.search(rf"{edge}_constraint\((\w+)\) \{{\s*values\((.*?)\);\s*\}}", edited, re.DOTALL)
                if not table:
                    raise ValueError(f"{name} {kind.group(1)} has no {edge} table")
                if table.group(1) == "scalar":
                    axes = []
                elif table.group(1) in templates:
                    axes = templates[table.group(1)]
                else:
                    raise ValueError(f"{name} uses the unknown template {table.group(1)}")
                rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', table.group(2))]
                growth = None
                if arguments.growth:
                    points = [(slew, layout.get(("slack", name, slew), {}).get((side, edge))) for slew in slews]
                    if all(slack is not None for _, slack in points):
                        growth = [(slew, points[0][1] - slack) for slew, slack in points]
                    else:
                        kept += 1
                shift = 0.0
                if wrapped:
                    shift = driver_cost(layout, name, side, edge) - driver_cost(wrapped, name, side, edge)
                values, moved = correct_table(axes, rows, growth, shift)
                if abs(moved) > abs(largest[(side, "growth")][0]):
                    largest[(side, "growth")] = (moved, f"{name} {edge}")
                if abs(shift) > abs(largest[(side, "driver")][0]):
                    largest[(side, "driver")] = (shift, f"{name} {edge}")
                formatted = ",\\\n ".join('"' + ",".join(f"{value:.2f}" for value in row) + '"' for row in values)
                edited = edited[:table.start(2)] + formatted + edited[table.end(2):]
            changed.append((group.start(), group_end, edited))
        if not changed:
            continue
        for group_start, group_end, edited in changed:
            pieces.append(text[position:start + group_start])
            pieces.append(edited)
            position = start + group_end
        corrected += 1
    pieces.append(text[position:])
    Path(arguments.output).write_text("".join(pieces))

    # Report the largest corrections
    if kept:
        print(f"views: {kept} tables keep the writer's slew growth, their input being untimed at some slews")
    for (side, part), (value, where) in largest.items():
        if (part == "growth" and not arguments.growth) or (part == "driver" and not wrapped):
            continue
        check = "hold" if side == "min" else "setup"
        what = "slew growth moved by up to" if part == "growth" else "moved behind the driver by up to"
        print(f"views: {check} {what} {value:+.2f} ps at {where}")
    print(f"views: corrected the checks of {corrected} inputs in {arguments.output}")
    return 0 if corrected else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ValueError as error:
        print(f"views: FAIL {error}")
        sys.exit(1)
