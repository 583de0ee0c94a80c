"""GDS of a routed block: its DEF merged with the kit's cell layouts.

Usage: gds.py TOP DEF GDS, from the repository's root, with PLATFORM_DIR set.
"""

import os
import re
import subprocess
import sys

import klayout.db as db

# ASAP7's layer map puts pin shapes on datatype 251 and drawn metal on 0.
PIN_DATATYPE = 251
DRAWN_DATATYPE = 0
METALS = {"M1": 19, "M2": 20} | {f"M{n}": 10 * n for n in range(3, 10)}


def kit_files():
    """The LEF files of flow/asap7.tcl, technology first."""
    script = "source flow/asap7.tcl; puts [list $tech_lef {*}$cell_lefs $sram_lef]"
    words = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout.split()
    return words[0], words[1:-1], words[-1]


def cell_gds(lef):
    """The platform's layout of a cell library, beside its LEF."""
    folder, name = os.path.split(lef)
    gds = os.path.join(os.path.dirname(folder), "gds", re.sub(r"_1x_(\w+)\.lef$", r"_\1.gds", name))
    if not os.path.isfile(gds):
        sys.exit(f"gds: no layout {gds} for {lef}")
    return gds


def macro_names(lef):
    with open(lef) as text:
        return re.findall(r"^MACRO\s+(\S+)", text.read(), re.MULTILINE)


def main(top, def_file, gds_file):
    platform = os.environ["PLATFORM_DIR"]
    tech_lef, cell_lefs, sram_lef = kit_files()

    # reader set-up
    # The technology file's LEF paths count from the DEF's folder, so the
    # kit's files are named here in full.
    tech = db.Technology()
    tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = tech.load_layout_options
    config = options.lefdef_config
    config.read_lef_with_def = False
    config.lef_files = [tech_lef, *cell_lefs, sram_lef]
    libraries = []
    for lef in cell_lefs:
        library = db.Layout()
        library.read(cell_gds(lef))
        libraries.append(library)
    config.macro_layouts = libraries
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    # merge
    layout = db.Layout()
    layout.read(def_file, options)
    cell = layout.cell(top)
    if cell is None:
        sys.exit(f"gds: {def_file} has no cell {top}")
    for other in list(layout.top_cells()):
        if other.cell_index() != cell.cell_index():
            other.prune_cell()

    # black boxes
    # The register file has no layout in the kit, so it stays an empty cell.
    black_boxes = set(macro_names(sram_lef))
    missing = []
    for child in layout.each_cell():
        if child.cell_index() == cell.cell_index() or not child.is_empty():
            continue
        if child.name in black_boxes:
            print(f"gds: {child.name} stays a black box")
        else:
            missing.append(child.name)
    if missing:
        sys.exit(f"gds: no layout for {', '.join(sorted(missing))}")

    # pins
    # Pin shapes are also drawn as metal, so that the top's wires that end on
    # them join drawn metal in the merged layout.
    for name, number in METALS.items():
        pin = layout.find_layer(number, PIN_DATATYPE)
        if pin is None:
            continue
        shapes = db.Region(cell.shapes(pin))
        if shapes.is_empty():
            continue
        cell.shapes(layout.layer(number, DRAWN_DATATYPE)).insert(shapes)
        print(f"gds: {shapes.count()} pin shapes on {name} drawn too")

    layout.write(gds_file)
    print(f"gds: wrote {gds_file}, {sum(1 for _ in cell.each_inst())} instances")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
