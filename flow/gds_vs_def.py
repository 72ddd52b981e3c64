#!/usr/bin/env python3
"""Stand-in for sign-off's lvs: the GDS holds the routed database's layout.

Reads the final DEF with the LEF views in KLayout (the platform's layer map)
and the final GDS, and compares, in the top cell:
  - the placed cells: each cell of the kit (standard cells, fill, SRAMs) by
    master, origin, rotation and mirror;
  - the routing: every shape on the routing and via layers, wires and vias
    of signal and supply nets, flattened once the kit's cells are taken out,
    by an XOR on each layer in tiles;
  - the port pins: the pin shapes of the top cell, by an XOR on each layer.
Connectivity of the database itself (no open, no short) is sign-off's
routing check; with this check it carries over to the GDS. Devices inside
the kit's cells are not extracted.

Fails on any difference, on a routing or via layer that is empty in both, on
no port pin at all, on a missing file and on no placed cell.

usage: gds_vs_def.py DEF GDS LYT MAP LEF...
"""
import collections
import os
import sys

import klayout.db as db

# routing and via layers, drawn (datatype 0), Metal1 to TopMetal1
ROUTING = {
    "Metal1": (8, 0), "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0),
    "Metal3": (30, 0), "Via3": (49, 0), "Metal4": (50, 0), "Via4": (66, 0),
    "Metal5": (67, 0), "TopVia1": (125, 0), "TopMetal1": (126, 0),
}
# pin shapes of the top cell's ports
# tiles of the XOR, in um, and threads
TILE = 200.0
THREADS = 4
PINS = {"Metal2.PIN": (10, 2), "Metal3.PIN": (30, 2), "Metal4.PIN": (50, 2),
        "Metal5.PIN": (67, 2), "TopMetal1.PIN": (126, 2)}


def fail(message):
    print(f"GDS VS DEF FAIL: {message}")
    sys.exit(1)


def is_kit_cell(name):
    return name.startswith("sg13g2_") or name.startswith("RM_IHPSG13_")


def placements(top):
    found = collections.Counter()
    for inst in top.each_inst():
        name = inst.cell.name
        if not is_kit_cell(name):
            continue
        trans = inst.trans
        if inst.is_regular_array():
            fail(f"array instance of {name}")
        found[(name, trans.disp.x, trans.disp.y, trans.rot, trans.is_mirror())] += 1
    return found


def strip_and_flatten(layout, top):
    """Deletes the kit's cells and their instances, then flattens the rest
    (vias) into the top cell."""
    kit = [cell.cell_index() for cell in layout.each_cell() if is_kit_cell(cell.name)]
    layout.delete_cells(kit)
    top.flatten(True)


def difference(database, dtop, stream, gtop, layer):
    """XOR of one layer, tile by tile; None when the layer is empty in both."""
    regions = []
    for layout, top in ((database, dtop), (stream, gtop)):
        index = layout.find_layer(*layer)
        regions.append(db.Region(top.shapes(index)) if index is not None else db.Region())
    if regions[0].is_empty() and regions[1].is_empty():
        return None
    print(f"{layer[0]}/{layer[1]}: {regions[0].count()} shapes in the DEF, "
          f"{regions[1].count()} in the GDS", flush=True)
    result = db.Region()
    tiles = db.TilingProcessor()
    tiles.dbu = stream.dbu
    tiles.input("a", regions[0])
    tiles.input("b", regions[1])
    tiles.output("o", result)
    tiles.tile_size(TILE, TILE)
    tiles.threads = THREADS
    tiles.queue("_output(o, (a ^ b) & _tile.bbox)")
    tiles.execute("xor")
    result.merge()
    return result


def main():
    if len(sys.argv) < 6:
        fail(__doc__.strip().splitlines()[-1])
    def_file, gds_file, lyt_file, map_file = sys.argv[1:5]
    lefs = sys.argv[5:]
    for path in [def_file, gds_file, lyt_file, map_file] + lefs:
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
    config.produce_labels = False
    config.produce_lef_labels = False
    database = db.Layout()
    database.read(def_file, options)
    stream = db.Layout()
    stream.read(gds_file)
    if database.dbu != stream.dbu:
        fail(f"database unit {database.dbu} against the GDS's {stream.dbu}")
    dtop = database.top_cell()
    gtop = stream.top_cell()
    if dtop.name != gtop.name:
        fail(f"top cell {dtop.name} in the DEF, {gtop.name} in the GDS")
    print(f"top cell {gtop.name}")

    placed_def = placements(dtop)
    placed_gds = placements(gtop)
    count = sum(placed_def.values())
    if count == 0:
        fail("no placed cell in the DEF")
    missing = placed_def - placed_gds
    extra = placed_gds - placed_def
    print(f"placed cells: {count} in the DEF, {sum(placed_gds.values())} in the GDS, "
          f"{sum(missing.values())} missing from the GDS, {sum(extra.values())} only in the GDS")
    for key in list(missing)[:5]:
        print(f"  missing: {key}")
    for key in list(extra)[:5]:
        print(f"  only in the GDS: {key}")
    errors = sum(missing.values()) + sum(extra.values())

    for layout, top in ((database, dtop), (stream, gtop)):
        strip_and_flatten(layout, top)
    pin_layers = 0
    for name, layer in list(ROUTING.items()) + list(PINS.items()):
        differing = difference(database, dtop, stream, gtop, layer)
        if differing is None and name in PINS:
            print(f"{name}: no pin in either")
            continue
        if differing is None:
            fail(f"{name}: empty in both")
        pin_layers += name in PINS
        area = differing.area() * stream.dbu * stream.dbu
        print(f"{name}: {differing.count()} differing polygons, {area:.4f} um2", flush=True)
        if not differing.is_empty():
            box = differing.bbox()
            print(f"  first difference near ({box.left * stream.dbu:.3f}, {box.bottom * stream.dbu:.3f})")
            errors += differing.count()
    if pin_layers == 0:
        fail("no port pin in either")
    if errors:
        fail(f"{errors} differences")
    print("GDS VS DEF PASS")


if __name__ == "__main__":
    main()
