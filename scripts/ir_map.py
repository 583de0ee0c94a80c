#!/usr/bin/env python3
"""Static IR drop map of a level, from sign-off's voltage files, as a PNG"""

import argparse
import csv
import subprocess
import sys
import tempfile
from pathlib import Path

import numpy

# blue (no drop) through green and yellow to red (the level's share)
COLOURS = numpy.array([[0, 0, 160], [0, 150, 255], [0, 200, 80], [255, 220, 0], [230, 0, 0]], dtype=float)


def read_drops(path, supply, ground):
    points = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            try:
                x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            except (KeyError, ValueError):
                sys.exit(f"ir_map: unreadable row in {path}: {row}")
            points.append((x, y, volts if ground else supply - volts))
    if not points:
        sys.exit(f"ir_map: no points in {path}")
    return numpy.array(points)


def colour(share):
    share = numpy.clip(share, 0.0, 1.0) * (len(COLOURS) - 1)
    low = numpy.floor(share).astype(int)
    high = numpy.minimum(low + 1, len(COLOURS) - 1)
    part = (share - low)[..., None]
    return (COLOURS[low] * (1 - part) + COLOURS[high] * part).astype(numpy.uint8)


def panel(points, width, height, step, limit_volts):
    columns, rows = int(numpy.ceil(width / step)), int(numpy.ceil(height / step))
    worst = numpy.full((rows, columns), -1.0)
    for x, y, drop in points:
        column = min(int(x / step), columns - 1)
        row = min(int(y / step), rows - 1)
        worst[row, column] = max(worst[row, column], drop)
    image = colour(worst / limit_volts)
    image[worst < 0] = (40, 40, 40)
    return image[::-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir_folder", help="sign-off's ir folder with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's routed DEF, for its die")
    parser.add_argument("--limit-pct", type=float, required=True, help="the level's share of the supply")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--step", type=float, default=1.0, help="bin size in um")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die = None
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                die = [int(value) / 1000 for value in line.replace("(", " ").replace(")", " ").split()[1:5]]
                break
    if die is None:
        sys.exit(f"ir_map: no DIEAREA in {args.def_file}")
    args.width, args.height = die[2] - die[0], die[3] - die[1]
    limit = args.supply * args.limit_pct / 100
    panels, worst = [], {}
    for net, ground in (("VDD", False), ("VSS", True)):
        points = read_drops(Path(args.ir_folder) / f"{net}.voltage.csv", args.supply, ground)
        worst[net] = points[:, 2].max()
        panels.append(panel(points, args.width, args.height, args.step, limit))
    gap = numpy.full((panels[0].shape[0], 4, 3), 255, dtype=numpy.uint8)
    image = numpy.concatenate([panels[0], gap, panels[1]], axis=1)

    with tempfile.TemporaryDirectory() as folder:
        raw = Path(folder) / "map.ppm"
        with open(raw, "wb") as handle:
            handle.write(b"P6 %d %d 255\n" % (image.shape[1], image.shape[0]))
            handle.write(image.tobytes())
        caption = (f"{args.title}: worst drop VDD {worst['VDD'] * 1000:.2f} mV, VSS {worst['VSS'] * 1000:.2f} mV; "
                   f"blue 0, red {limit * 1000:.1f} mV ({args.limit_pct}%); VDD left, VSS right")
        command = ["convert", str(raw), "-filter", "point", "-resize", "200%", "-background", "white",
                   "-gravity", "north", "-splice", "0x24", "-font", "DejaVu-Sans", "-pointsize", "13", "-annotate", "+0+4", caption,
                   args.out]
        if subprocess.run(command).returncode:
            sys.exit("ir_map: convert failed")
    print(f"ir_map: {args.out}: VDD {worst['VDD'] * 1000:.2f} mV, VSS {worst['VSS'] * 1000:.2f} mV")


if __name__ == "__main__":
    main()
