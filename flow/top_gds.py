"""GDS of the routed top: its DEF merged with the kit's cells and the bank's GDS.

Usage: top_gds.py TOP DEF BANK_LEF BANK_GDS GDS, from the repository's root, with PLATFORM_DIR set.
"""

import os
import sys

import klayout.db as db

from gds import DRAWN_DATATYPE, METALS, PIN_DATATYPE, cell_gds, kit_files, macro_names


def main(top, def_file, bank_lef, bank_gds, gds_file):
    platform = os.environ["PLATFORM_DIR"]
    tech_lef, cell_lefs, sram_lef = kit_files()
    bank = macro_names(bank_lef)[0]

    # reader set-up
    # The bank is read by its abstract here and takes its own layout below.
    tech = db.Technology()
    tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = tech.load_layout_options
    config = options.lefdef_config
    config.read_lef_with_def = False
    config.lef_files = [tech_lef, *cell_lefs, sram_lef, os.path.abspath(bank_lef)]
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

    # bank
    # The bank's cell is still empty, and takes the bank's layout. Cells that
    # both layouts hold are the kit's, and the top keeps its own copy.
    bank_cell = layout.cell(bank)
    if bank_cell is None or not bank_cell.is_empty():
        sys.exit(f"gds: {def_file} places no empty {bank}")
    bank_cell.ghost_cell = True
    bank_options = db.LoadLayoutOptions()
    bank_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    layout.read(bank_gds, bank_options)
    bank_cell = layout.cell(bank)
    if bank_cell.is_empty():
        sys.exit(f"gds: {bank_gds} gave {bank} no layout")
    print(f"gds: {bank} from {bank_gds}, {sum(1 for _ in bank_cell.each_inst())} instances")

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
    # Pin shapes are also drawn as metal, so that wires that end on them join
    # drawn metal in the merged layout.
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
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    main(*sys.argv[1:])
