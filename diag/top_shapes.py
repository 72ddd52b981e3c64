"""Diagnosis, not a check: what the top cell of a streamed GDS holds.

Prints the top cell's own shapes by layer (layer/datatype, the kit's name
where the platform's layer map gives one), and its instances by child cell
group: the kit's fill cells, other standard cells, SRAM masters, and cells
that the stream made (via cells and others), with the shapes under each
group counted flat once per instance for the made cells.

usage: python3 diag/top_shapes.py STREAMED.gds [LAYER_MAP]
"""
import collections
import sys

import klayout.db as db


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    names = {}
    if len(sys.argv) > 2:
        for line in open(sys.argv[2]):
            w = line.split()
            if len(w) >= 4 and not line.startswith("#"):
                names[(int(w[2]), int(w[3]))] = f"{w[0]} {w[1]}"
    layout = db.Layout()
    layout.read(sys.argv[1])
    top = layout.top_cell()
    print(f"top cell {top.name}, {layout.cells()} cells in the file")
    total = 0
    for li in layout.layer_indexes():
        n = top.shapes(li).size()
        if n:
            info = layout.get_info(li)
            total += n
            print(f"  own shapes {info.layer}/{info.datatype} "
                  f"{names.get((info.layer, info.datatype), '')}: {n}")
    print(f"  own shapes in all: {total}")
    per_child = collections.Counter()
    for inst in top.each_inst():
        per_child[inst.cell_index] += inst.size()
    groups = collections.Counter()
    made_shapes = 0
    for ci, n in per_child.items():
        name = layout.cell(ci).name
        if name.startswith(("sg13g2_fill", "sg13g2_decap")):
            g = "kit fill and decap cells"
        elif name.startswith("sg13g2_"):
            g = "kit standard cells"
        elif name.startswith("RM_IHPSG13"):
            g = "sram masters"
        else:
            g = "cells made by the stream"
            c = layout.cell(ci)
            made_shapes += n * sum(sum(1 for _ in c.begin_shapes_rec(li))
                                   for li in layout.layer_indexes())
        groups[g] += n
    for g, n in sorted(groups.items()):
        print(f"  instances of {g}: {n}")
    print(f"  shapes under the cells made by the stream, flat: {made_shapes}")

if __name__ == "__main__":
    main()
