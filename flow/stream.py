"""Streams the routed design to GDS with the kit's cell and SRAM layouts.

The DEF is read with the LEF views under the platform's layer map, the
standard cells' layouts fill the placed cells, and each SRAM is added with its
shipped cell tree (flow/merge_srams.py). Fails on a placed cell without a
layout.

usage: stream.py DEF OUT.gds LYT MAP CELL_GDS SRAM_GDS_DIR LEF... -- MASTER...
"""
import os
import sys

import klayout.db as db

from merge_srams import add_srams, write


def fail(message):
    print(f"stream: {message}")
    sys.exit(1)


def main():
    if "--" not in sys.argv or len(sys.argv) < 9:
        fail(__doc__.strip().splitlines()[-1])
    split = sys.argv.index("--")
    def_file, out_gds, lyt_file, map_file, cell_gds, sram_dir = sys.argv[1:7]
    lefs = sys.argv[7:split]
    masters = sys.argv[split + 1:]
    for path in [def_file, lyt_file, map_file, cell_gds] + lefs:
        if not os.path.isfile(path):
            fail(f"no file {path}")

    tech = db.Technology()
    tech.load(os.path.abspath(lyt_file))
    options = tech.load_layout_options
    config = options.lefdef_config
    config.map_file = os.path.abspath(map_file)
    config.lef_files = [os.path.abspath(lef) for lef in lefs]
    config.read_lef_with_def = False
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_lef_labels = False
    # placed cells come as empty cells, their layouts from the kit's files
    config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()
    print(f"stream: top cell {top.name} from {def_file}")

    # standard cells; the library's unused cells are dropped again
    cells = db.Layout()
    cells.read(cell_gds)
    used = {layout.cell(ci).name for ci in top.called_cells()}
    for cell in cells.each_cell():
        if cell.name not in used or cell.name in masters:
            continue
        target = layout.cell(cell.name)
        if not target.is_ghost_cell() and not target.is_empty():
            fail(f"cell {cell.name} already has a layout")
        target.clear()
        target.copy_tree(cell)
    for cell in layout.each_cell():
        if cell.is_ghost_cell():
            cell.ghost_cell = False

    if not add_srams(layout, sram_dir, masters):
        return 1

    empty = sorted(layout.cell(ci).name for ci in top.called_cells()
                   if layout.cell(ci).is_empty() and layout.cell(ci).name in used
                   and not layout.cell(ci).name.startswith("VIA"))
    if empty:
        fail(f"{len(empty)} placed cells have no layout: {' '.join(empty[:10])}")
    if len(list(layout.each_top_cell())) != 1:
        fail("more than one top cell")
    write(layout, out_gds)
    print(f"stream: {out_gds}, {layout.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
