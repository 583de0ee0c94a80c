#!/usr/bin/env python3
"""Cells that an ECO added, removed and moved, from the DEF before and after it"""

import argparse
import re
import sys
import tomllib
from pathlib import Path

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.DOTALL)
PLACE = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
FILL = re.compile(r"^(FILLER|DECAP)")


class CountError(Exception):
    """A file that can't be read, so nothing is counted"""


def read_components(path):
    """Instance name to (master, place), where place is None for an unplaced cell."""
    try:
        handle = open(path)
    except OSError as error:
        raise CountError(f"cannot read {path}: {error.strerror}") from None
    components = {}
    declared = None
    statement = ""
    with handle:
        for line in handle:
            if declared is None:
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            match = COMPONENT.match(statement.strip())
            if not match:
                raise CountError(f"{path}: unread component line {statement.strip()[:80]!r}")
            name, master, rest = match.groups()
            place = PLACE.search(rest)
            components[name] = (master, place.groups()[1:] if place else None)
            statement = ""
        else:
            raise CountError(f"{path}: no complete COMPONENTS section")
    if declared != len(components):
        raise CountError(f"{path}: {len(components)} components read, {declared} declared")
    return components


def read_limits(path):
    """The ECO goals of a sign-off configuration, by figure."""
    try:
        config = tomllib.loads(Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CountError(f"cannot read {path}: {error}") from None
    limits = {goal["figure"]: goal["max"] for goal in config.get("goal", []) if "max" in goal}
    for figure in ("cells_added", "cells_moved"):
        if figure not in limits:
            raise CountError(f"{path} gives no goal for {figure}")
    return limits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF of the database that the ECO started from")
    parser.add_argument("result", help="DEF that the ECO wrote")
    parser.add_argument("--config", default="signoff/quelea_agg_eco.toml",
                        help="sign-off configuration whose goals give the limits")
    parser.add_argument("--list", type=int, default=20, help="names printed for each kind of change")
    args = parser.parse_args()

    try:
        limits = read_limits(args.config)
        start = read_components(args.start)
        result = read_components(args.result)
    except CountError as error:
        print(f"eco: count cannot run: {error}")
        return 1

    # Fill cells carry no logic and are counted apart.
    def split(names, table):
        logic = sorted(name for name in names if not FILL.match(table[name][0]))
        fill = [name for name in names if FILL.match(table[name][0])]
        return logic, fill

    added, added_fill = split(result.keys() - start.keys(), result)
    removed, removed_fill = split(start.keys() - result.keys(), start)
    kept = start.keys() & result.keys()
    moved, moved_fill = split([name for name in kept if start[name][1] != result[name][1]], start)
    resized = sorted(name for name in kept if start[name][0] != result[name][0])

    for title, names, table in (("added", added, result), ("removed", removed, start),
                                ("moved", moved, result), ("resized", resized, result)):
        for name in names[:args.list]:
            print(f"  {title:<8} {name} {table[name][0]}")
        if len(names) > args.list:
            print(f"  {title:<8} and {len(names) - args.list} more")
    print(f"eco: fill added {len(added_fill)} removed {len(removed_fill)} moved {len(moved_fill)}")
    print(f"eco: resized {len(resized)}")
    print(f"eco: added {len(added)} removed {len(removed)} moved {len(moved)}")

    failed = []
    if len(added) > limits["cells_added"]:
        failed.append(f"{len(added)} cells added, at most {limits['cells_added']}")
    if len(moved) > limits["cells_moved"]:
        failed.append(f"{len(moved)} cells moved, at most {limits['cells_moved']}")
    for reason in failed:
        print(f"eco: FAIL {reason}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
