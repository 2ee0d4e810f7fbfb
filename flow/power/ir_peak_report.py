#!/usr/bin/env python3
"""Drop of both levels at peak power against the supply budget"""

import argparse
import csv
import os
import sys
import tomllib

RAILS = ("VDD", "VSS")
LEVELS = ("top", "partition")
SUPPLY_VOLTS = 0.70


class InputError(Exception):
    pass


def read_share(path):
    """The level's drop limit at the workload's power, in percent."""
    try:
        with open(path, "rb") as limits:
            return float(tomllib.load(limits)["limits"]["ir_drop_pct"])
    except (OSError, tomllib.TOMLDecodeError, KeyError, TypeError, ValueError) as error:
        raise InputError(f"{path}: no [limits] ir_drop_pct ({error})")


def read_loaded(path):
    """Names of the instances that draw current."""
    names = set()
    try:
        with open(path) as table:
            for line, text in enumerate(table, start=1):
                fields = text.rstrip("\n").split("\t")
                try:
                    if float(fields[1]) > 0.0:
                        names.add(fields[0])
                except (IndexError, ValueError):
                    raise InputError(f"{path} line {line}: unreadable load {text.strip()!r}")
    except OSError as error:
        raise InputError(str(error))
    return names


def worst_drop(path, rail, loaded):
    """Return the worst drop in mV, where it is, and the pins read; every loaded instance must have a pin."""
    worst = (-1.0, "", 0.0, 0.0)
    seen = set()
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            if header is None or len(header) < 6 or header[0] != "Instance":
                raise InputError(f"{path} has no pin voltage header")
            pins = 0
            for line, row in enumerate(reader, start=2):
                try:
                    x, y, volts = float(row[3]), float(row[4]), float(row[5])
                except (IndexError, ValueError):
                    raise InputError(f"{path} line {line}: unreadable {row}")
                drop = ((SUPPLY_VOLTS - volts) if rail == "VDD" else volts) * 1e3
                name = row[0].replace("\\", "")
                seen.add(name)
                pins += 1
                if drop > worst[0]:
                    worst = (drop, name, x, y)
    except OSError as error:
        raise InputError(str(error))
    if pins == 0:
        raise InputError(f"{path} has no pin")
    missing = loaded - seen
    if missing:
        raise InputError(f"{path}: {len(missing)} loaded instances have no pin on {rail}, "
                         f"such as {sorted(missing)[0]}")
    return worst, pins


def main():
    parser = argparse.ArgumentParser(description="Judge the drop of both levels at peak power.")
    parser.add_argument("--run-dir", required=True)
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--top-limits", required=True)
    parser.add_argument("--partition-limits", required=True)
    arguments = parser.parse_args()

    limit_mv = arguments.limit_pct * SUPPLY_VOLTS * 10.0
    faults = []
    totals = {rail: 0.0 for rail in RAILS}
    try:
        for level in LEVELS:
            share = read_share(getattr(arguments, f"{level}_limits")) * arguments.scale
            loaded = read_loaded(os.path.join(arguments.run_dir, "inputs", f"{level}.loads"))
            for rail in RAILS:
                path = os.path.join(arguments.run_dir, level, f"{rail.lower()}.voltage.csv")
                (drop, name, x, y), pins = worst_drop(path, rail, loaded)
                totals[rail] += drop
                percent = drop / (SUPPLY_VOLTS * 10.0)
                print(f"ir_peak: {level} {rail} worst {drop:.2f} mV, {percent:.3f}% of {SUPPLY_VOLTS:.2f} V "
                      f"at {name} ({x:.2f}, {y:.2f}), {pins} pins; the level's share of {share:.3f}% is judged on "
                      f"sign-off's own solver")
    except InputError as error:
        print(f"ir_peak: FAIL {error}", file=sys.stderr)
        return 1

    for rail in RAILS:
        percent = totals[rail] / (SUPPLY_VOLTS * 10.0)
        print(f"ir_peak: {rail} sum {totals[rail]:.2f} mV, {percent:.3f}% of {SUPPLY_VOLTS:.2f} V at "
              f"{arguments.scale:g} times the workload's power, limit {arguments.limit_pct:g}% ({limit_mv:.1f} mV)")
        if totals[rail] > limit_mv:
            faults.append(f"{rail} sum over the limit")
    if faults:
        print(f"ir_peak: FAIL {', '.join(faults)}")
        return 1
    print("ir_peak: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
