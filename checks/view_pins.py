"""Partition views against the flat design, pin by pin"""

import argparse
import sys
from pathlib import Path

CHECKS = ("setup", "hold")


def read_pins(path):
    """Read pin, direction, setup and hold slack in ps, or None for an untimed pin."""
    pins = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 4 or fields[1] not in ("input", "output"):
            raise ValueError(f"{path}:{number}: unparsed line {line!r}")
        name, direction, *slacks = fields
        name = name.strip("{}")
        values = []
        for slack in slacks:
            if slack == "untimed":
                values.append(None)
            else:
                try:
                    values.append(float(slack))
                except ValueError:
                    raise ValueError(f"{path}:{number}: unparsed slack {slack!r}") from None
        if name in pins:
            raise ValueError(f"{path}:{number}: {name} is listed twice")
        pins[name] = (direction, *values)
    if not pins:
        raise ValueError(f"{path} lists no pin")
    return pins


def main():
    parser = argparse.ArgumentParser(description="Compare the slack through each partition pin on the views with the "
                                                 "flat design's.")
    parser.add_argument("--flat", required=True, type=Path, help="the flat session's pins")
    parser.add_argument("--views", required=True, type=Path, help="the session on the partition's views")
    parser.add_argument("--tag", required=True, help="mode and corner")
    parser.add_argument("--optimism", required=True, type=float,
                        help="most slack in ps that the views may read above the flat design")
    parser.add_argument("--window", required=True, type=float,
                        help="most difference in ps either way")
    arguments = parser.parse_args()
    try:
        flat = read_pins(arguments.flat)
        views = read_pins(arguments.views)
    except (OSError, ValueError) as error:
        print(f"views: FAIL {arguments.tag} {error}")
        return 1

    failures = []
    if set(flat) != set(views):
        only_flat = sorted(set(flat) - set(views))
        only_views = sorted(set(views) - set(flat))
        failures.append(f"the sessions list other pins: {len(only_flat)} only flat ({', '.join(only_flat[:3])}), "
                        f"{len(only_views)} only on the views ({', '.join(only_views[:3])})")
    worst = {}
    compared = 0
    for name in sorted(set(flat) & set(views)):
        flat_direction, *flat_slacks = flat[name]
        view_direction, *view_slacks = views[name]
        if flat_direction != view_direction:
            failures.append(f"{name} is an {flat_direction} flat and an {view_direction} on the views")
            continue
        for check, flat_slack, view_slack in zip(CHECKS, flat_slacks, view_slacks):
            if (flat_slack is None) != (view_slack is None):
                timed = "flat" if view_slack is None else "on the views"
                failures.append(f"{check} through {name} is timed {timed} alone")
                continue
            if flat_slack is None:
                continue
            compared += 1
            difference = view_slack - flat_slack
            key = (flat_direction, check)
            if key not in worst or difference > worst[key][0]:
                worst[key] = (difference, name, view_slack, flat_slack)
            if difference > arguments.optimism:
                failures.append(f"{check} through {name} reads {difference:+.2f} ps on the views "
                                f"({view_slack:.1f} against {flat_slack:.1f} flat), more than {arguments.optimism} ps "
                                "optimistic")
            elif abs(difference) > arguments.window:
                failures.append(f"{check} through {name} reads {difference:+.2f} ps on the views "
                                f"({view_slack:.1f} against {flat_slack:.1f} flat), outside {arguments.window} ps")
    if compared == 0:
        failures.append("no pin is timed in both sessions")
    for (direction, check), (difference, name, view_slack, flat_slack) in sorted(worst.items()):
        print(f"views: {arguments.tag} {direction}s {check} most optimistic {difference:+.2f} ps at {name} "
              f"({view_slack:.1f} on the views, {flat_slack:.1f} flat)")
    for failure in failures[:20]:
        print(f"views: FAIL {arguments.tag} {failure}")
    if len(failures) > 20:
        print(f"views: FAIL {arguments.tag} and {len(failures) - 20} more")
    if failures:
        return 1
    print(f"views: {arguments.tag} {compared} checks through {len(flat)} pins within {arguments.optimism} ps "
          f"optimistic and {arguments.window} ps either way")
    return 0


if __name__ == "__main__":
    sys.exit(main())
