#!/usr/bin/env python3
"""Metal and via masks that a routed ECO changed, from the DEF before and after it"""

import argparse
import re
import sys
from collections import Counter, defaultdict

LEF_VIA = re.compile(r"^VIA(\d)(\d)")


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.MULTILINE | re.DOTALL)
    if not match:
        raise ValueError(f"no {section} section")
    return [part.strip() for part in match.group(1).split(";") if part.strip().startswith("-")]


def via_layers(text):
    layers = {}
    match = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.MULTILINE | re.DOTALL)
    if match:
        for part in match.group(1).split(";"):
            part = part.strip()
            if not part.startswith("-"):
                continue
            name = part.split()[1]
            found = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", part)
            if found:
                layers[name] = list(found.groups())
            else:
                layers[name] = sorted(set(re.findall(r"\+ RECT (\S+)", part)))
    return layers


def layers_of_via(name, table):
    if name in table:
        return table[name]
    match = LEF_VIA.match(name)
    if match:
        low, high = match.groups()
        return [f"M{low}", f"V{low}", f"M{high}"]
    raise ValueError(f"via {name} has no layers")


def shapes(text):
    """Each net's routed shapes by mask layer, and whether it is a clock net"""
    table = via_layers(text)
    nets = {}
    clocks = set()
    for statement in statements(text, "NETS"):
        name = statement.split()[1]
        if "+ USE CLOCK" in statement:
            clocks.add(name)
        by_layer = defaultdict(Counter)
        for element in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
            tokens = element.replace("(", " ( ").replace(")", " ) ").split()
            if not tokens:
                continue
            layer = tokens[0]
            index = 1
            previous = None
            points = []
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    close = tokens.index(")", index)
                    point = tokens[index + 1:close]
                    if previous is not None:
                        point = [previous[i] if value == "*" else value for i, value in enumerate(point[:2])] + point[2:]
                    points.append(" ".join(point))
                    previous = point
                    index = close + 1
                elif token == "RECT":
                    close = tokens.index(")", index)
                    by_layer[layer][f"rect {points[-1] if points else ''} {' '.join(tokens[index + 2:close])}"] += 1
                    index = close + 1
                elif token in ("+", "SHAPE", "TAPER", "TAPERRULE", "STYLE", "MASK"):
                    index += 2 if token != "+" else 1
                elif re.match(r"^[A-Za-z_]", token):
                    for via_layer in layers_of_via(token, table):
                        by_layer[via_layer][f"via {token} {points[-1] if points else ''}"] += 1
                    index += 1
                else:
                    index += 1
            if len(points) > 1:
                by_layer[layer][f"wire {' / '.join(points)}"] += 1
            elif len(points) == 1 and not any(points[0] in key for key in by_layer[layer]):
                by_layer[layer][f"point {points[0]}"] += 1
        nets[name] = by_layer
    return nets, clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF of the routed database that the ECO started from")
    parser.add_argument("result", help="DEF that the ECO wrote")
    arguments = parser.parse_args()
    try:
        start_text = open(arguments.start).read()
        result_text = open(arguments.result).read()
        start, clocks = shapes(start_text)
        result, _ = shapes(result_text)
        start_special = statements(start_text, "SPECIALNETS")
        result_special = statements(result_text, "SPECIALNETS")
    except (OSError, ValueError) as error:
        print(f"masks: cannot run: {error}  FAIL")
        return 1

    changed = defaultdict(set)
    for name in set(start) | set(result):
        before = start.get(name, {})
        after = result.get(name, {})
        for layer in set(before) | set(after):
            if before.get(layer, Counter()) != after.get(layer, Counter()):
                changed[layer].add(name)
    order = lambda layer: (int(layer[1:]), layer[0] == "M")
    for layer in sorted(changed, key=order):
        print(f"masks: {layer} changed in {len(changed[layer])} nets")
    unchanged = sorted({layer for net in start.values() for layer in net} - set(changed), key=order)
    print(f"masks: changed {' '.join(sorted(changed, key=order)) or 'none'}; unchanged {' '.join(unchanged)}")

    failed = False
    clock_changes = sorted(name for name in clocks if any(name in nets for nets in changed.values()))
    print(f"masks: {len(clocks)} clock nets, {len(clock_changes)} changed"
          + (f" ({', '.join(clock_changes[:5])})" if clock_changes else ""))
    failed |= bool(clock_changes)
    if start_special != result_special:
        print("masks: the supply nets changed")
        failed = True
    print(f"masks: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
