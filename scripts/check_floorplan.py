#!/usr/bin/env python3
"""Floorplan targets of a placed level"""

import argparse
import sys
import tomllib
from pathlib import Path

from check_readers import (ROOT, CheckError, component_rect, core_area, kit_lefs, read_def, read_lefs,
                           read_netlist_cells, read_settings, setting, split_tcl_list)

BANK_UTILIZATION = 0.45
# The core is rounded up to the row grid and to the register files' 2.16 um
# grid, which takes up to about two points off the starting utilization.
UTILIZATION_BELOW = 0.02
BANK_ASPECT = 1.5
ASPECT_TOLERANCE = 0.05
TOP_CHANNEL_UM = 12.0
BAND_SHARE = 1 / 3
EDGE_SLACK_UM = 0.1


class Report:
    def __init__(self):
        self.failed = []
        self.count = 0

    def line(self, name, figure, passed, details=()):
        self.count += 1
        print(f"{name:<12} {figure}  {'PASS' if passed else 'FAIL'}")
        details = list(details)
        for detail in details[:10]:
            print(f"{'':<12}   {detail}")
        if len(details) > 10:
            print(f"{'':<12}   and {len(details) - 10} more")
        if not passed:
            self.failed.append(name)

    def run(self, name, check, *arguments):
        try:
            check(self, *arguments)
        except CheckError as error:
            self.line(name, f"cannot run: {error}", False)
        except (ArithmeticError, LookupError, ValueError) as error:
            self.line(name, f"cannot run: {type(error).__name__} {error}", False)


def rect_um(design, rect):
    return tuple(design.um(value) for value in rect)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def pin_side(master):
    """The edge of a macro that all its signal pins touch, in its own frame"""
    sides = set()
    for pin in master.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        for _, x0, y0, x1, y1 in pin.shapes:
            touching = {side for side, near in (
                ("W", x0 <= EDGE_SLACK_UM), ("E", x1 >= master.width - EDGE_SLACK_UM),
                ("S", y0 <= EDGE_SLACK_UM), ("N", y1 >= master.height - EDGE_SLACK_UM)) if near}
            if not touching:
                raise CheckError(f"{master.name} pin {pin.name} lies off its edges")
            sides.add(frozenset(touching))
    common = frozenset.intersection(*sides) if sides else frozenset()
    if len(common) != 1:
        raise CheckError(f"{master.name} has its pins on more than one edge")
    return next(iter(common))


def turned_side(side, orient):
    swap = {
        "N": {}, "FN": {"W": "E", "E": "W"}, "FS": {"N": "S", "S": "N"},
        "S": {"W": "E", "E": "W", "N": "S", "S": "N"},
    }
    if orient not in swap:
        raise CheckError(f"orientation {orient} turns a macro on its side")
    return swap[orient].get(side, side)


# utilization

def check_utilization(report, design, library, settings, netlist):
    dbu = design.dbu
    core = rect_um(design, core_area(design))
    core_size = (core[2] - core[0]) * (core[3] - core[1])
    macro_size = 0.0
    placed_size = 0.0
    for component in design.components.values():
        master = library.master(component.master)
        rect = rect_um(design, component_rect(component, master, dbu))
        if master.is_block():
            width = max(0.0, min(rect[2], core[2]) - max(rect[0], core[0]))
            height = max(0.0, min(rect[3], core[3]) - max(rect[1], core[1]))
            macro_size += width * height
        elif not master.is_physical():
            placed_size += master.width * master.height
    start_size = 0.0
    unknown = set()
    for master_name, _ in read_netlist_cells(netlist):
        master = library.masters.get(master_name)
        if master is None:
            unknown.add(master_name)
        elif not master.is_block() and not master.is_physical():
            start_size += master.width * master.height
    if unknown:
        raise CheckError(f"{netlist} has cells that no LEF holds: {', '.join(sorted(unknown)[:5])}")
    free = core_size - macro_size
    start = start_size / free
    figure = f"{100 * start:.1f}% at start, {100 * placed_size / free:.1f}% in this layout"
    if design.name != "agg_bank":
        report.line("utilization", f"{figure}, no target at this level", True)
        return
    target = setting(settings, "utilization", float)
    passed = abs(target - BANK_UTILIZATION) < 1e-6 and BANK_UTILIZATION - UTILIZATION_BELOW <= start <= BANK_UTILIZATION + 1e-3
    report.line("utilization", f"{figure}, start target {100 * BANK_UTILIZATION:.0f}% (setting {100 * target:.0f}%)", passed)


# outline

def check_outline(report, design, settings):
    x0, y0, x1, y1 = rect_um(design, design.die)
    width, height = x1 - x0, y1 - y0
    aspect = width / height
    target = setting(settings, "aspect", float)
    passed = width > height and abs(aspect / BANK_ASPECT - 1) <= ASPECT_TOLERANCE and abs(target - BANK_ASPECT) < 1e-6
    report.line("outline", f"{width:.2f} x {height:.2f} um, aspect {aspect:.3f} (target {BANK_ASPECT} within "
                f"{100 * ASPECT_TOLERANCE:.0f}%, setting {target}, long edge horizontal)", passed)


# macros

def macros_of(design, library):
    found = []
    for component in design.components.values():
        master = library.master(component.master)
        if master.is_block():
            found.append((component, master, rect_um(design, component_rect(component, master, design.dbu))))
    return found


def channel_width(rect, side, obstacles, core):
    if side == "E":
        edges = [other[0] for other in obstacles if other[0] >= rect[2] - 1e-6 and other[1] < rect[3] and rect[1] < other[3]]
        return min(edges + [core[2]]) - rect[2]
    if side == "W":
        edges = [other[2] for other in obstacles if other[2] <= rect[0] + 1e-6 and other[1] < rect[3] and rect[1] < other[3]]
        return rect[0] - max(edges + [core[0]])
    if side == "N":
        edges = [other[1] for other in obstacles if other[1] >= rect[3] - 1e-6 and other[0] < rect[2] and rect[0] < other[2]]
        return min(edges + [core[3]]) - rect[3]
    edges = [other[3] for other in obstacles if other[3] <= rect[1] + 1e-6 and other[0] < rect[2] and rect[0] < other[2]]
    return rect[1] - max(edges + [core[1]])


def check_bank_macros(report, design, library, settings):
    macros = macros_of(design, library)
    if len(macros) != 6:
        raise CheckError(f"expected six register files, found {len(macros)}")
    core = rect_um(design, core_area(design))
    die = rect_um(design, design.die)
    least = setting(settings, "sram_channel", float)
    faults = []
    widths = []
    for component, master, rect in macros:
        side = turned_side(pin_side(master), component.orient)
        others = [other for _, _, other in macros if other is not rect]
        width = channel_width(rect, side, others, core)
        widths.append(width)
        if side not in ("E", "W"):
            faults.append(f"{component.name} ({component.orient}) has its pins to the {side}")
        elif width < least - 1e-6:
            faults.append(f"{component.name} ({component.orient}) faces {width:.2f} um to the {side}")
        if (rect[1] + rect[3]) / 2 < (die[1] + die[3]) / 2:
            faults.append(f"{component.name} lies in the half next to the port edge")
    middle = (die[0] + die[2]) / 2
    for component, _, rect in macros:
        way = "way0" if "way0" in component.name else "way1" if "way1" in component.name else ""
        centre = (rect[0] + rect[2]) / 2
        if not way:
            faults.append(f"{component.name} belongs to no way")
        elif (way == "way0") != (centre < middle):
            faults.append(f"{component.name} lies in the wrong half for {way}")
    report.line("macros", f"6 register files, pin edges face channels of {min(widths):.2f} um or more "
                f"(at least {least:.2f} um), way 0 west, way 1 east, away from the ports", not faults, faults)


def check_top_macros(report, design, library, settings):
    bank_cell = setting(settings, "bank_cell")
    macros = [macro for macro in macros_of(design, library) if macro[0].master == bank_cell]
    if len(macros) != 8:
        raise CheckError(f"expected eight banks, found {len(macros)}")
    die = rect_um(design, design.die)
    middle = (die[1] + die[3]) / 2
    faults = []
    rows = {"north": 0, "south": 0}
    for component, master, rect in macros:
        side = turned_side(pin_side(master), component.orient)
        row = "north" if (rect[1] + rect[3]) / 2 > middle else "south"
        rows[row] += 1
        wanted = "S" if row == "north" else "N"
        if side != wanted:
            faults.append(f"{component.name} ({component.orient}) in the {row} row has its ports to the {side}")
    if rows != {"north": 4, "south": 4}:
        faults.append(f"rows hold {rows['north']} and {rows['south']} banks")
    report.line("macros", f"8 banks, {rows['north']} north and {rows['south']} south, port edges facing the spine",
                not faults, faults)


def check_keepouts(report, design, library, halo):
    macros = [(component.name, (rect[0] - halo, rect[1] - halo, rect[2] + halo, rect[3] + halo))
              for component, _, rect in macros_of(design, library)]
    intruders = []
    for component in design.components.values():
        master = library.master(component.master)
        if master.is_block():
            continue
        rect = rect_um(design, component_rect(component, master, design.dbu))
        for name, zone in macros:
            if overlap(rect, zone):
                intruders.append(f"{component.name} within {halo} um of {name}")
    report.line("keepouts", f"{len(intruders)} cells within the {halo} um halo of a macro", not intruders, intruders)


# pins

def signal_pins(design):
    return {name: pin for name, pin in design.pins.items() if not pin.special and pin.use not in ("POWER", "GROUND")}


def pin_box(design, pin):
    if not pin.shapes:
        raise CheckError(f"pin {pin.name} is not placed")
    return rect_um(design, (min(shape[1] for shape in pin.shapes), min(shape[2] for shape in pin.shapes),
                            max(shape[3] for shape in pin.shapes), max(shape[4] for shape in pin.shapes)))


def check_bank_pins(report, design):
    die = rect_um(design, design.die)
    pins = signal_pins(design)
    faults = []
    update = []
    spill = []
    for name, pin in sorted(pins.items()):
        box = pin_box(design, pin)
        if box[1] > die[1] + 1e-6:
            faults.append(f"{name} is off the south edge, at y {box[1]:.3f} um")
        centre = (box[0] + box[2]) / 2
        if name.startswith("upd_"):
            update.append((centre, name))
        elif name.startswith("spl_"):
            spill.append((centre, name))
    if not update or not spill:
        raise CheckError("the DEF has no upd_* or spl_* pins")
    middle = (die[0] + die[2]) / 2
    if max(update)[0] >= min(spill)[0]:
        faults.append(f"{max(update)[1]} at {max(update)[0]:.2f} um is east of {min(spill)[1]} at {min(spill)[0]:.2f} um")
    if max(update)[0] > middle:
        faults.append(f"{max(update)[1]} lies in the east half")
    if min(spill)[0] < middle:
        faults.append(f"{min(spill)[1]} lies in the west half")
    report.line("pins", f"{len(pins) - len(faults)} of {len(pins)} signal pins on the south edge, upd_* "
                f"{min(update)[0]:.1f} to {max(update)[0]:.1f} um, spl_* {min(spill)[0]:.1f} to {max(spill)[0]:.1f} um",
                not faults, faults)


def check_top_pins(report, design):
    die = rect_um(design, design.die)
    pins = signal_pins(design)
    faults = []
    counts = {"row_": 0, "res_": 0}
    for name, pin in sorted(pins.items()):
        box = pin_box(design, pin)
        if name.startswith("row_"):
            counts["row_"] += 1
            if box[0] > die[0] + 1e-6:
                faults.append(f"{name} is off the west edge, at x {box[0]:.3f} um")
        elif name.startswith("res_"):
            counts["res_"] += 1
            if box[2] < die[2] - 1e-6:
                faults.append(f"{name} is off the east edge, at x {box[2]:.3f} um")
    if not counts["row_"] or not counts["res_"]:
        raise CheckError("the DEF has no row_* or res_* pins")
    report.line("pins", f"{counts['row_']} row_* pins on the west edge, {counts['res_']} res_* pins on the east edge, "
                f"{len(faults)} elsewhere", not faults, faults)


# routing layers

def layer_range(text):
    parts = text.split("-")
    return parts[0], parts[-1]


def check_layers(report, design, library, settings):
    limits_file = ROOT / f"signoff/{design.name}.limits.toml"
    try:
        limits = tomllib.loads(limits_file.read_text())
        limit = limits["routing"]["top_layer"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        raise CheckError(f"no routing top_layer in {limits_file.relative_to(ROOT)}: {error}") from None
    used = {}
    for pin in design.pins.values():
        for shape in pin.shapes:
            used.setdefault(shape[0], f"pin {pin.name}")
    for wire in design.special_wires:
        if wire.layer:
            used.setdefault(wire.layer, f"supply net {wire.net}")
    for net, layers in design.net_layers.items():
        for layer in layers:
            used.setdefault(layer, f"net {net}")
    for name in ("signal_layers", "clock_layers"):
        used.setdefault(layer_range(setting(settings, name))[1], f"setting {name}")
    for layer in split_tcl_list(setting(settings, "pin_layers")):
        used.setdefault(layer, "setting pin_layers")
    highest = max(used, key=library.layer_rank)
    over = [f"{layer} by {where}" for layer, where in used.items() if library.layer_rank(layer) > library.layer_rank(limit)]
    report.line("layers", f"highest layer {highest} (limit {limit}), signal routing {setting(settings, 'signal_layers')}, "
                f"clocks {setting(settings, 'clock_layers')}", not over, over)


# M6 band of the bank

def check_band(report, design, library, settings):
    die = design.die
    bands = [rect for kind, layer, except_pg, rect in design.blockages
             if kind == "LAYER" and layer == "M6" and except_pg and rect[1] <= die[1]]
    if len(bands) != 1:
        raise CheckError(f"expected one M6 blockage along the port edge that lets supplies through, found {len(bands)}")
    band = bands[0]
    if band[0] > die[0] or band[2] < die[2]:
        raise CheckError("the M6 band does not span the bank's width")
    tracks = [entry for entry in design.tracks if entry[0] == "Y" and "M6" in entry[4]]
    if len(tracks) != 1:
        raise CheckError("the DEF has no single set of horizontal M6 tracks")
    _, start, count, step, _ = tracks[0]
    layer = library.layers["M6"]
    straps = []
    for wire in design.special_wires:
        if wire.layer == "M6" and wire.width:
            for (x0, y0), (x1, y1) in zip(wire.points, wire.points[1:]):
                if y0 == y1:
                    spacing = layer.spacing_beside(wire.width / design.dbu)
                    reach = wire.width / 2 + (spacing + layer.width / 2) * design.dbu
                    straps.append((y0 - reach, y0 + reach))
    in_band = [start + index * step for index in range(count) if band[1] < start + index * step < band[3]]
    free = [track for track in in_band if not any(low < track < high for low, high in straps)]
    crossing = sorted({wire.net for wire in design.wires if wire.layer == "M6"
                       and any(band[1] < y < band[3] for _, y in wire.points)})
    share = setting(settings, "port_band_share", float)
    passed = len(free) >= BAND_SHARE * count - 1e-6 and share >= BAND_SHARE - 1e-6 and not crossing
    report.line("m6_band", f"{design.um(band[3] - band[1]):.2f} um from the port edge, {len(free)} of {count} M6 tracks "
                f"free ({100 * len(free) / count:.1f}%, at least {100 * BAND_SHARE:.1f}%, setting {100 * share:.1f}%), "
                f"{len(in_band) - len(free)} under supply straps, {len(crossing)} signal nets on M6 in it", passed,
                [f"net {net} runs on M6 in the band" for net in crossing])


# channels of the top

def check_channels(report, design, library, settings):
    bank_cell = setting(settings, "bank_cell")
    rects = [rect for component, _, rect in macros_of(design, library) if component.master == bank_cell]
    if not rects:
        raise CheckError("the DEF has no banks")
    die = rect_um(design, design.die)
    middle = (die[1] + die[3]) / 2
    gaps = []
    for row, outer in (("north", lambda rect: die[3] - rect[3]), ("south", lambda rect: rect[1] - die[1])):
        members = sorted(rect for rect in rects if ((rect[1] + rect[3]) / 2 > middle) == (row == "north"))
        if not members:
            continue
        gaps.append((members[0][0] - die[0], f"{row} row to the west edge"))
        gaps.append((die[2] - members[-1][2], f"{row} row to the east edge"))
        for left, right in zip(members, members[1:]):
            gaps.append((right[0] - left[2], f"{row} row between banks at {left[2]:.1f} and {right[0]:.1f} um"))
        for rect in members:
            gaps.append((outer(rect), f"{row} bank at x {rect[0]:.1f} um to the {row} edge"))
    widest = max(gaps)
    over = [f"{where}: {gap:.2f} um" for gap, where in gaps if gap > TOP_CHANNEL_UM + 1e-6 or gap < 0]
    planned = setting(settings, "bank_channel", float)
    if planned > TOP_CHANNEL_UM:
        over.append(f"setting bank_channel {planned} um")
    report.line("channels", f"widest {widest[0]:.2f} um ({widest[1]}), at most {TOP_CHANNEL_UM:.0f} um "
                f"(setting {planned:.1f} um)", not over, over)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF of the level")
    parser.add_argument("--netlist", help="synthesized netlist (default: 1_synth.v beside the DEF)")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block, in addition to the kit's")
    arguments = parser.parse_args()

    def_path = Path(arguments.def_file)
    try:
        design = read_def(def_path, wire_layers={"M6"})
        settings = read_settings(design.name)
        lefs = kit_lefs(settings) + arguments.lef
        if not arguments.lef and "bank_cell" in settings:
            lefs.append(str(def_path.parent / f"{settings['bank_cell']}.lef"))
        library = read_lefs(lefs)
    except CheckError as error:
        print(f"{'floorplan':<12} cannot run: {error}  FAIL")
        print(f"floorplan {def_path}: FAIL")
        return 1

    report = Report()
    netlist = arguments.netlist or def_path.parent / "1_synth.v"
    report.run("utilization", check_utilization, design, library, settings, netlist)
    if design.name == "agg_bank":
        report.run("outline", check_outline, design, settings)
        report.run("macros", check_bank_macros, design, library, settings)
        report.run("keepouts", check_keepouts, design, library, float(settings.get("sram_halo", "0")))
        report.run("pins", check_bank_pins, design)
        report.run("layers", check_layers, design, library, settings)
        report.run("m6_band", check_band, design, library, settings)
    elif design.name == "quelea_agg":
        report.run("macros", check_top_macros, design, library, settings)
        report.run("keepouts", check_keepouts, design, library, float(settings.get("bank_halo", "0")))
        report.run("pins", check_top_pins, design)
        report.run("layers", check_layers, design, library, settings)
        report.run("channels", check_channels, design, library, settings)
    else:
        report.line("floorplan", f"no floorplan targets for design {design.name}", False)

    verdict = "FAIL" if report.failed else "PASS"
    print(f"floorplan {design.name} ({def_path}): {report.count} checks, {len(report.failed)} failed: {verdict}")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
