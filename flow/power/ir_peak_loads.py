#!/usr/bin/env python3
"""Loads and sources for the IR run at peak power"""

import argparse
import csv
import json
import os
import sys
import tomllib

RAILS = ("VDD", "VSS")
SUPPLY_VOLTS = 0.70

# The solver takes every source as a square around its point; the M9 straps are 2 um wide.
SOURCE_SIDE_UM = 2.0

# Sums that sign-off's own total must match
TOTAL_TOLERANCE = 1e-3


class InputError(Exception):
    pass


def read_instances(path):
    """Return the instance powers of a sign-off power table in watts, as a list of (name, cell, watts)."""
    try:
        with open(path, newline="") as table:
            reader = csv.DictReader(table, delimiter="\t")
            missing = {"instance", "cell", "total_w"} - set(reader.fieldnames or ())
            if missing:
                raise InputError(f"{path} lacks the columns {', '.join(sorted(missing))}")
            rows = []
            for line, row in enumerate(reader, start=2):
                try:
                    rows.append((row["instance"], row["cell"], float(row["total_w"])))
                except (TypeError, ValueError):
                    raise InputError(f"{path} line {line}: unreadable power {row.get('total_w')!r}")
    except OSError as error:
        raise InputError(str(error))
    if not rows:
        raise InputError(f"{path} has no instance")
    return rows


def read_total_mw(path):
    """Return the power_mw figure of a sign-off report."""
    try:
        with open(path) as report:
            figures = json.load(report)["figures"]
        return float(figures["power_mw"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise InputError(f"{path}: no power_mw figure ({error})")


def read_macro_mw(path):
    try:
        with open(path, "rb") as config:
            settings = tomllib.load(config)
        macro_mw = settings["power"]["macro_mw"]
    except (OSError, tomllib.TOMLDecodeError, KeyError) as error:
        raise InputError(f"{path}: no [power.macro_mw] ({error})")
    if not macro_mw:
        raise InputError(f"{path}: [power.macro_mw] is empty")
    return {name: float(value) for name, value in macro_mw.items()}


def read_sources(path):
    try:
        with open(path, "rb") as config:
            sources = tomllib.load(config)["power"]["sources"]
    except (OSError, tomllib.TOMLDecodeError, KeyError) as error:
        raise InputError(f"{path}: no power.sources ({error})")
    for rail in RAILS:
        points = sources.get(rail)
        if not points:
            raise InputError(f"{path}: no source on {rail}")
        for point in points:
            if len(point) != 3 or point[0] != "M9":
                raise InputError(f"{path}: {rail} source {point} is not an M9 point")
    return sources


def write_loads(path, loads):
    with open(path, "w") as output:
        for name, watts in loads:
            output.write(f"{name}\t{watts:.6e}\n")


def check_total(label, total_w, recorded_mw):
    if abs(total_w * 1e3 - recorded_mw) > TOTAL_TOLERANCE * recorded_mw:
        raise InputError(f"{label}: the loads sum to {total_w * 1e3:.3f} mW against sign-off's {recorded_mw:.3f} mW")


def partition_loads(arguments, scale):
    """Cells at their workload power and each SRAM at its view's power plus the specified figure."""
    rows = read_instances(os.path.join(arguments.partition_power, "instances.tsv"))
    macro_mw = read_macro_mw(arguments.partition_config)
    recorded_mw = read_total_mw(arguments.partition_report)
    loads = []
    cell_w = sram_w = 0.0
    srams = 0
    for name, cell, watts in rows:
        if cell in macro_mw:
            watts += macro_mw[cell] * 1e-3
            sram_w += watts
            srams += 1
        else:
            cell_w += watts
        loads.append((name, watts * scale))
    if srams == 0:
        raise InputError("the partition's power table holds none of the SRAMs of [power.macro_mw]")
    check_total("partition", cell_w + sram_w, recorded_mw)
    print(f"loads: partition cells {cell_w * 1e3:.3f} mW over {len(rows) - srams} instances, "
          f"from {arguments.partition_power}/instances.tsv")
    print(f"loads: partition SRAMs {sram_w * 1e3:.3f} mW over {srams} instances, their views' power from the same "
          f"table and [power.macro_mw] of {arguments.partition_config}")
    print(f"loads: partition {recorded_mw:.3f} mW in sign-off's report, times {scale:g} is "
          f"{recorded_mw * scale:.3f} mW")
    return loads, recorded_mw


def top_loads(arguments, scale, copy_mw):
    """Top cells at their workload power and each partition copy at the partition run's power."""
    rows = read_instances(os.path.join(arguments.top_power, "instances.tsv"))
    recorded_mw = read_total_mw(arguments.top_report)
    loads = []
    cell_w = 0.0
    copies = []
    for name, cell, watts in rows:
        if cell == arguments.partition_cell:
            if watts != 0.0:
                raise InputError(f"{name} already carries {watts} W in the top's table")
            copies.append(name)
            watts = copy_mw * 1e-3
        else:
            cell_w += watts
        loads.append((name, watts * scale))
    if not copies:
        raise InputError(f"the top's power table has no {arguments.partition_cell}")
    check_total("top", cell_w + len(copies) * copy_mw * 1e-3, recorded_mw)
    print(f"loads: top cells {cell_w * 1e3:.3f} mW over {len(rows) - len(copies)} instances, "
          f"from {arguments.top_power}/instances.tsv")
    print(f"loads: {len(copies)} partition copies at {copy_mw:.3f} mW each, the partition run's figure")
    print(f"loads: top {recorded_mw:.3f} mW in sign-off's report, times {scale:g} is {recorded_mw * scale:.3f} mW")
    return loads


def main():
    parser = argparse.ArgumentParser(description="Write the loads and sources of the IR run at peak power.")
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--top-power", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--partition-power", required=True)
    parser.add_argument("--partition-report", required=True)
    parser.add_argument("--partition-config", required=True)
    parser.add_argument("--partition-cell", default="book_partition")
    parser.add_argument("--sources", required=True)
    parser.add_argument("--output-dir", required=True)
    arguments = parser.parse_args()

    os.makedirs(arguments.output_dir, exist_ok=True)
    try:
        if arguments.scale <= 0:
            raise InputError(f"scale {arguments.scale} is not positive")
        partition, copy_mw = partition_loads(arguments, arguments.scale)
        top = top_loads(arguments, arguments.scale, copy_mw)
        sources = read_sources(arguments.sources)
    except InputError as error:
        print(f"loads: FAIL {error}", file=sys.stderr)
        return 1

    write_loads(os.path.join(arguments.output_dir, "partition.loads"), partition)
    write_loads(os.path.join(arguments.output_dir, "top.loads"), top)
    for rail in RAILS:
        volts = SUPPLY_VOLTS if rail == "VDD" else 0.0
        path = os.path.join(arguments.output_dir, f"{rail.lower()}.vsrc")
        with open(path, "w") as output:
            for _, x, y in sources[rail]:
                output.write(f"{x:.3f},{y:.3f},{SOURCE_SIDE_UM:.3f},{volts:.2f}\n")
        print(f"loads: {rail} fed at {len(sources[rail])} M9 points of {arguments.sources}")
    print(f"loads: wrote {arguments.output_dir}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
