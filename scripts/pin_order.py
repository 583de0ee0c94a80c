#!/usr/bin/env python3
"""Pin order of a placed or routed block, read from its DEF."""

import argparse
import re
import sys

SIDES = ("west", "south", "east", "north")


class DefError(Exception):
    pass


def statements(lines):
    text = []
    for line in lines:
        # END lines carry no semicolon
        if not text and line.split()[:1] == ["END"]:
            yield line.split()
            continue
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text).split()
            text = []
    if text:
        raise DefError("unterminated statement: " + " ".join(text)[:80])


def transform(rect, origin, orientation):
    (x0, y0), (x1, y1) = rect
    x, y = origin
    turns = {
        "N": lambda a, b: (a, b),
        "S": lambda a, b: (-a, -b),
        "W": lambda a, b: (-b, a),
        "E": lambda a, b: (b, -a),
        "FN": lambda a, b: (-a, b),
        "FS": lambda a, b: (a, -b),
        "FW": lambda a, b: (b, a),
        "FE": lambda a, b: (-b, -a),
    }
    if orientation not in turns:
        raise DefError(f"unknown orientation {orientation}")
    corners = [turns[orientation](a, b) for a, b in ((x0, y0), (x1, y1))]
    xs = [x + a for a, _ in corners]
    ys = [y + b for _, b in corners]
    return min(xs), min(ys), max(xs), max(ys)


def parse_pin(tokens):
    name = tokens[1]
    pin = {"name": name, "direction": "", "use": "SIGNAL", "ports": []}
    port = None
    position = 2
    while position < len(tokens):
        token = tokens[position]
        if token != "+":
            position += 1
            continue
        keyword = tokens[position + 1]
        if keyword == "DIRECTION":
            pin["direction"] = tokens[position + 2]
        elif keyword == "USE":
            pin["use"] = tokens[position + 2]
        elif keyword == "PORT":
            port = {"shapes": [], "origin": None}
            pin["ports"].append(port)
        elif keyword == "LAYER":
            if port is None:
                port = {"shapes": [], "origin": None}
                pin["ports"].append(port)
            layer = tokens[position + 2]
            cursor = position + 3
            while tokens[cursor] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                cursor += 2
            corners = tokens[cursor:cursor + 8]
            if [corners[0], corners[3], corners[4], corners[7]] != ["(", ")", "(", ")"]:
                raise DefError(f"pin {name}: cannot read the shape on {layer}")
            numbers = [int(corners[index]) for index in (1, 2, 5, 6)]
            port["shapes"].append((layer, ((numbers[0], numbers[1]), (numbers[2], numbers[3]))))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if port is None:
                raise DefError(f"pin {name}: placement before any shape")
            x, y = int(tokens[position + 3]), int(tokens[position + 4])
            port["origin"] = ((x, y), tokens[position + 6])
        position += 2
    return pin


def read_def(path):
    """Return the design name, units, die box and pins of a DEF, stopping after its PINS section."""
    design = None
    units = None
    die = None
    declared = None
    pins = []
    with open(path) as handle:
        for tokens in statements(handle):
            keyword = tokens[0]
            if keyword == "DESIGN":
                design = tokens[1]
            elif keyword == "UNITS":
                units = int(tokens[3])
            elif keyword == "DIEAREA":
                numbers = [int(token) for token in tokens if re.fullmatch(r"-?\d+", token)]
                if len(numbers) != 4:
                    raise DefError("only a rectangular DIEAREA is read")
                die = tuple(numbers)
            elif keyword == "PINS":
                declared = int(tokens[1])
                break
        if declared is None:
            raise DefError("no PINS section")
        closed = False
        for tokens in statements(handle):
            if tokens[0] == "-":
                pins.append(parse_pin(tokens))
            elif tokens[:2] == ["END", "PINS"]:
                closed = True
                break
            else:
                raise DefError("unexpected statement in PINS: " + " ".join(tokens[:6]))
    if design is None or units is None or die is None:
        raise DefError("DESIGN, UNITS or DIEAREA missing ahead of PINS")
    if not closed:
        raise DefError("PINS section not closed")
    if len(pins) != declared:
        raise DefError(f"PINS declares {declared} pins and holds {len(pins)}")
    return design, units, die, pins


def place(pin, die, units):
    """Side, layer and position along the side of a signal pin."""
    if len(pin["ports"]) != 1:
        raise DefError(f"pin {pin['name']} has {len(pin['ports'])} ports")
    port = pin["ports"][0]
    if port["origin"] is None:
        raise DefError(f"pin {pin['name']} is not placed")
    if len(port["shapes"]) != 1:
        raise DefError(f"pin {pin['name']} has {len(port['shapes'])} shapes")
    layer, rect = port["shapes"][0]
    x0, y0, x1, y1 = transform(rect, *port["origin"])
    die_x0, die_y0, die_x1, die_y1 = die
    touching = [side for side, hit in zip(SIDES, (x0 <= die_x0, y0 <= die_y0, x1 >= die_x1, y1 >= die_y1)) if hit]
    if len(touching) != 1:
        where = ", ".join(touching) if touching else "no edge"
        raise DefError(f"pin {pin['name']} at ({x0} {y0}) ({x1} {y1}) touches {where}")
    side = touching[0]
    along = (y0 + y1) / 2 if side in ("west", "east") else (x0 + x1) / 2
    return side, layer, along / units


def bus_key(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def pin_order(def_path, out_path):
    design, units, die, pins = read_def(def_path)
    rows = []
    supplies = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            layers = sorted({layer for port in pin["ports"] for layer, _ in port["shapes"]})
            shapes = sum(len(port["shapes"]) for port in pin["ports"])
            supplies.append((pin["name"], pin["use"].lower(), ",".join(layers), shapes))
            continue
        side, layer, along = place(pin, die, units)
        rows.append((side, along, layer, pin["name"], pin["direction"].lower()))
    if not rows:
        raise DefError("no signal pins")

    table = []
    counts = {}
    for side in SIDES:
        on_side = sorted((row for row in rows if row[0] == side), key=lambda row: (row[1], row[2], bus_key(row[3])))
        counts[side] = len(on_side)
        for order, (_, along, layer, name, direction) in enumerate(on_side):
            table.append(f"{side:<6} {order:>5} {name:<18} {direction:<9} {layer:<5} {along:>10.3f}")
    summary = ", ".join(f"{counts[side]} {side}" for side in SIDES if counts[side])

    lines = [
        f"# Generated by scripts/pin_order.py from {def_path}; do not edit.",
        f"# {design}: die {(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um, "
        f"{len(rows)} signal pins ({summary}). West and east pins count from the south, "
        "south and north pins from the west, and position is the pin centre along its side in um.",
        f"{'side':<6} {'order':>5} {'pin':<18} {'direction':<9} {'layer':<5} {'position':>10}",
    ] + table
    lines.append("")
    lines.append("# supply pins: name, use, layers, shapes")
    for name, use, layers, shapes in supplies:
        lines.append(f"{name:<6} {use:<6} {layers:<5} {shapes}")
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"pin_order: {design}: {len(rows)} signal pins ({summary}), {len(supplies)} supply pins -> {out_path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("out")
    args = parser.parse_args()
    try:
        pin_order(args.def_file, args.out)
    except (DefError, OSError, ValueError, IndexError) as error:
        print(f"pin_order: {args.def_file}: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
