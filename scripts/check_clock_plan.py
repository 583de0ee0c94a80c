#!/usr/bin/env python3
"""Hold a level's measured clock and utilization figures to the planned windows"""

import argparse
import math
import sys
import tomllib
from pathlib import Path


class PlanError(Exception):
    pass


def window(value, where):
    if (not isinstance(value, list) or len(value) != 2
            or not all(isinstance(bound, (int, float)) for bound in value) or value[0] > value[1]):
        raise PlanError(f"{where} must be [least, most], not {value!r}")
    return float(value[0]), float(value[1])


def load_plan(path, level):
    """The level's corners, modes and {(corner, clock, figure): (least, most)}."""
    try:
        plan = tomllib.loads(Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise PlanError(f"cannot read {path}: {error}") from error
    if level not in plan:
        raise PlanError(f"{path} has no [{level}]")
    entry = dict(plan[level])
    corners = entry.pop("corners", None)
    modes = entry.pop("modes", None)
    if not corners or not modes:
        raise PlanError(f"[{level}] must list its corners and modes")
    windows = {}
    utilization = entry.pop("utilization_pct", None)
    for corner in corners:
        windows[(corner, "-", "utilization_pct")] = window(utilization, f"[{level}] utilization_pct")
    for clock, figures in entry.items():
        if not isinstance(figures, dict):
            raise PlanError(f"[{level}] has an unknown key {clock}")
        for figure, by_corner in figures.items():
            if not isinstance(by_corner, dict) or set(by_corner) != set(corners):
                raise PlanError(f"[{level}.{clock}] {figure} must give exactly the corners {', '.join(corners)}")
            for corner in corners:
                windows[(corner, clock, figure)] = window(by_corner[corner], f"[{level}.{clock}] {figure} {corner}")
    return corners, modes, windows


def read_tables(paths, level, problems):
    """{(corner, mode, clock, figure): value} from the sessions' tables."""
    found = {}
    for path in paths:
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            problems.append(f"cannot read {path}: {error.strerror}")
            continue
        for number, line in enumerate(lines, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            try:
                value = float(words[5]) if len(words) == 6 else math.nan
            except ValueError:
                value = math.nan
            if not math.isfinite(value):
                problems.append(f"{path}:{number}: unparsed line: {line}")
                continue
            if words[0] != level:
                problems.append(f"{path}:{number}: a figure of {words[0]}, not of {level}")
                continue
            key = tuple(words[1:5])
            if key in found:
                problems.append(f"{path}:{number}: {' '.join(key)} is given twice")
            found[key] = value
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", required=True, help="TOML file of the planned windows")
    parser.add_argument("--level", required=True, help="design name, a table of the plan")
    parser.add_argument("--runs", action="store_true", help="print the level's corners and modes, one pair a line")
    parser.add_argument("tables", nargs="*", help="figures written by clock_metrics.tcl")
    arguments = parser.parse_args()

    try:
        corners, modes, windows = load_plan(arguments.plan, arguments.level)
    except PlanError as error:
        print(f"clock plan {arguments.level}: cannot run: {error}  FAIL", file=sys.stderr if arguments.runs else sys.stdout)
        return 1
    if arguments.runs:
        for corner in corners:
            for mode in modes:
                print(corner, mode)
        return 0

    problems = []
    if not arguments.tables:
        problems.append("no table given")
    found = read_tables(arguments.tables, arguments.level, problems)
    outside = 0
    missing = 0
    for corner in corners:
        for mode in modes:
            for (planned_corner, clock, figure), (least, most) in sorted(windows.items()):
                if planned_corner != corner:
                    continue
                key = (corner, mode, clock, figure)
                label = f"{arguments.level} {corner} {mode} {clock} {figure}"
                if key not in found:
                    missing += 1
                    print(f"{label}: missing  FAIL")
                    continue
                value = found.pop(key)
                passed = least <= value <= most
                outside += not passed
                print(f"{label} {value:g} (plan {least:g} to {most:g})  {'PASS' if passed else 'FAIL'}")
    for key, value in sorted(found.items()):
        problems.append(f"{arguments.level} {' '.join(key)} {value:g} is not in the plan")
    for problem in problems:
        print(problem)

    failed = outside or missing or problems
    print(f"clock plan {arguments.level}: {outside} figures outside the plan, {missing} missing, "
          f"{len(problems)} other faults: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
