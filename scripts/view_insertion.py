#!/usr/bin/env python3
"""Clock insertion of two bank views compared, corner by corner

Each view folder holds agg_bank_SS.lib and agg_bank_FF.lib. The clock pin's
min_clock_tree_path and max_clock_tree_path tables must agree value for
value in both, since a metal-only ECO keeps the bank's tree as it was. Its
wires stay, but new wires beside them add coupling, so the values may move
by the tolerance.
"""

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("SS", "FF")
KINDS = ("min_clock_tree_path", "max_clock_tree_path")


def tree_tables(path, pin):
    text = Path(path).read_text()
    start = re.search(rf"\bpin\s*\(\s*\"?{re.escape(pin)}\"?\s*\)\s*\{{", text)
    if not start:
        raise ValueError(f"{path}: no pin {pin}")
    depth = 0
    for index in range(start.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                body = text[start.end():index]
                break
    else:
        raise ValueError(f"{path}: pin {pin} does not end")
    tables = {}
    for group in re.finditer(r"timing\s*\(\s*\)\s*\{(.*?)\n\s*\}\s*\n", body, re.DOTALL):
        kind = re.search(r"timing_type\s*:\s*(\w+)", group.group(1))
        if kind and kind.group(1) in KINDS:
            values = re.findall(r"values\s*\(\s*\"([^\"]*)\"", group.group(1))
            tables.setdefault(kind.group(1), []).extend(values)
    for kind in KINDS:
        if kind not in tables or not tables[kind]:
            raise ValueError(f"{path}: pin {pin} has no {kind} table")
    return tables


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before", help="view folder of the bank that the ECO started from")
    parser.add_argument("after", help="view folder of the ECO's bank")
    parser.add_argument("--pin", default="clk_core")
    parser.add_argument("--tolerance", type=float, default=1.0, help="largest difference in ps")
    arguments = parser.parse_args()
    failed = False
    for corner in CORNERS:
        try:
            before = tree_tables(Path(arguments.before) / f"agg_bank_{corner}.lib", arguments.pin)
            after = tree_tables(Path(arguments.after) / f"agg_bank_{corner}.lib", arguments.pin)
        except (OSError, ValueError) as error:
            print(f"insertion {corner}: cannot run: {error}  FAIL")
            failed = True
            continue
        for kind in KINDS:
            old = [float(value) for table in before[kind] for value in table.replace("\\", "").split(",")]
            new = [float(value) for table in after[kind] for value in table.replace("\\", "").split(",")]
            if len(old) != len(new):
                print(f"insertion {corner} {kind}: {len(old)} against {len(new)} values  FAIL")
                failed = True
                continue
            difference = max(abs(a - b) for a, b in zip(old, new))
            equal = difference <= arguments.tolerance
            print(f"insertion {corner} {kind}: {min(old):.2f} to {max(old):.2f} ps, "
                  f"largest difference {difference:.2f} ps (at most {arguments.tolerance:.2f})  {'PASS' if equal else 'FAIL'}")
            failed |= not equal
    print(f"insertion: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
