#!/usr/bin/env python3
"""Picture of a routed ECO's wiring: the wires of the nets that it changed, by layer, over the die

Reads the DEF before and after the ECO. A net counts as changed when its
routing differs. Its wires on the layers that changed are drawn by layer
(M1 blue, M2 green, M3 red, M4 orange), and its wires on the layers that
stayed (the kept trunks, M5 and M6) in white. Grey boxes mark the register
files and, if given, a magenta box the spare cluster.
"""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from masks import statements  # noqa: E402

COLOURS = {"M1": 0x4477ff, "M2": 0x33cc33, "M3": 0xff3333, "M4": 0xffaa00, "M5": 0xffffff, "M6": 0xffffff}
HALF_WIDTH = {"M1": 9, "M2": 9, "M3": 9, "M4": 12, "M5": 16, "M6": 16}


def routing(statement):
    """Elements of a net's routing: (layer, points, via, rect)"""
    at = statement.find("+ ROUTED")
    if at < 0:
        return []
    text = re.split(r"\+ (?:USE|SOURCE|WEIGHT|PROPERTY)", statement[at + 8:])[0]
    elements = []
    for part in re.split(r"\bNEW\b", text):
        tokens = re.findall(r"\(|\)|[^\s()]+", part)
        if not tokens:
            continue
        layer, points, via, rect, previous, i = tokens[0], [], None, None, None, 1
        while i < len(tokens):
            token = tokens[i]
            if token == "(":
                close = tokens.index(")", i)
                values = tokens[i + 1:close]
                if rect == "next":
                    rect = tuple(int(value) for value in values)
                else:
                    x = previous[0] if values[0] == "*" else int(values[0])
                    y = previous[1] if values[1] == "*" else int(values[1])
                    previous = (x, y)
                    points.append(previous)
                i = close + 1
            elif token == "RECT":
                rect = "next"
                i += 1
            else:
                via = token
                i += 1
        elements.append((layer, tuple(points), via, rect))
    return elements


def nets(text):
    found = {}
    for statement in statements(text, "NETS"):
        found[statement.split()[1]] = routing(statement)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("result")
    parser.add_argument("out")
    parser.add_argument("--changed-layers", default="M1,M2,M3,M4", help="layers whose masks the ECO changed")
    parser.add_argument("--cluster", help="spare cluster box x1,y1,x2,y2 in um")
    parser.add_argument("--macro", default="fakeregfile_128x64", help="master of the boxes drawn for orientation")
    parser.add_argument("--macro-lef", required=True, help="LEF of that master, for its size")
    arguments = parser.parse_args()

    start_text = open(arguments.start).read()
    result_text = open(arguments.result).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", result_text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", result_text).groups()]
    before, after = nets(start_text), nets(result_text)
    changed = sorted(name for name in after if sorted(after[name], key=repr) != sorted(before.get(name, []), key=repr))
    changed_layers = set(arguments.changed_layers.split(","))

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("eco")
    index = {name: layout.layer(db.LayerInfo(number, 0, name)) for number, name in enumerate(COLOURS, 1)}
    outline = layout.layer(db.LayerInfo(100, 0, "outline"))
    macros = layout.layer(db.LayerInfo(101, 0, "macros"))
    cluster = layout.layer(db.LayerInfo(102, 0, "cluster"))
    top.shapes(outline).insert(db.Box(*die))

    width, height = (float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", open(arguments.macro_lef).read()).groups())
    for match in re.finditer(r"^\s*- (\S+) %s \+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)" % re.escape(arguments.macro),
                             result_text, re.MULTILINE):
        x, y, orient = int(match.group(2)), int(match.group(3)), match.group(4)
        w, h = (width, height) if orient in ("N", "S", "FN", "FS") else (height, width)
        top.shapes(macros).insert(db.Box(x, y, x + int(w * units), y + int(h * units)))

    count = 0
    for name in changed:
        for layer, points, via, rect in after[name]:
            if layer not in index:
                continue
            half = HALF_WIDTH[layer]
            if len(points) >= 2:
                (x1, y1), (x2, y2) = points[0], points[-1]
                top.shapes(index[layer]).insert(db.Box(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
                count += 1
            if rect and points:
                x, y = points[-1]
                top.shapes(index[layer]).insert(db.Box(x + rect[0], y + rect[1], x + rect[2], y + rect[3]))
    if arguments.cluster:
        x1, y1, x2, y2 = (float(value) * units for value in arguments.cluster.split(","))
        top.shapes(cluster).insert(db.Box(int(x1), int(y1), int(x2), int(y2)))

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.show_layout(layout, False)
    view.add_missing_layers()
    view.max_hier()
    names = {number: name for number, name in enumerate(COLOURS, 1)}
    names.update({100: "outline", 101: "macros", 102: "cluster"})
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current().dup()
        name = names.get(properties.source_layer)
        if name in COLOURS:
            colour = COLOURS[name]
            if name in changed_layers:
                properties.frame_color = properties.fill_color = colour
            else:
                properties.frame_color = properties.fill_color = 0xffffff
            properties.dither_pattern = 0
            properties.width = 2 if name not in changed_layers else 1
        elif name == "outline":
            properties.frame_color, properties.fill_color, properties.dither_pattern, properties.width = 0x888888, 0, 1, 2
        elif name == "cluster":
            properties.frame_color, properties.fill_color, properties.dither_pattern, properties.width = 0xff00ff, 0, 1, 3
        else:
            properties.frame_color, properties.fill_color, properties.dither_pattern = 0xaaaaaa, 0, 1
        view.set_layer_properties(iterator, properties)
        iterator.next()
    view.zoom_fit()
    view.save_image(arguments.out, 1400, int(1400 * (die[3] - die[1]) / (die[2] - die[0])))
    print(f"eco3_picture: {len(changed)} changed nets, {count} wires drawn, written {arguments.out}")


if __name__ == "__main__":
    main()
