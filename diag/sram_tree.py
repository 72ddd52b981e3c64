"""Diagnosis, not a check: compare each SRAM master's cell tree in a streamed
GDS with the kit's shipped layout of that master.

Two comparisons per master, and its flat shape count in both files:
- by name: for every cell name under the master in the shipped file, the
  instances (child name, transformation, array) and the shapes per layer
  (count and a digest) of the cell of that name in the streamed GDS;
- by structure: the tree followed instance by instance from the master, each
  cell's own shapes per layer and its instances' transformations, names
  aside (so a subcell renamed per macro compares equal).

usage: python3 diag/sram_tree.py STREAMED.gds SRAM_GDS_DIR MASTER...
"""
import hashlib
import sys

import klayout.db as db


def own_shapes(layout, cell):
    shapes = {}
    for li in layout.layer_indexes():
        s = cell.shapes(li)
        if s.is_empty():
            continue
        info = layout.get_info(li)
        items = sorted(str(x) for x in s.each())
        shapes[(info.layer, info.datatype)] = (
            len(items), hashlib.sha1("\n".join(items).encode()).hexdigest()[:12])
    return shapes


def by_name(layout, top):
    """name -> (instance count, instances digest, {layer: (count, digest)})."""
    out = {}
    cell = layout.cell(top)
    if cell is None:
        raise SystemExit(f"no cell {top}")
    for ci in [cell.cell_index()] + list(cell.called_cells()):
        c = layout.cell(ci)
        insts = sorted(
            (layout.cell(i.cell_index).name, str(i.cplx_trans), str(i.a), str(i.b), i.na, i.nb)
            for i in c.each_inst())
        out[c.name] = (len(insts), hashlib.sha1(repr(insts).encode()).hexdigest()[:12],
                       own_shapes(layout, c))
    return out


def by_structure(layout, top):
    """Name-blind digest of the tree under top, and its cell count."""
    cell = layout.cell(top)
    tree = set([cell.cell_index()]) | set(cell.called_cells())
    memo = {}
    for ci in layout.each_cell_bottom_up():
        if ci not in tree:
            continue
        c = layout.cell(ci)
        insts = sorted((memo[i.cell_index], str(i.cplx_trans), str(i.a), str(i.b), i.na, i.nb)
                       for i in c.each_inst())
        memo[ci] = hashlib.sha1((repr(sorted(own_shapes(layout, c).items()))
                                 + repr(insts)).encode()).hexdigest()
    return memo[cell.cell_index()], len(tree)


def flat_shapes(layout, top):
    """Shapes under top, counted flat (each instance of a cell counts its
    shapes once)."""
    memo = {}
    for ci in layout.each_cell_bottom_up():
        c = layout.cell(ci)
        own = sum(c.shapes(li).size() for li in layout.layer_indexes())
        memo[ci] = own + sum(i.size() * memo[i.cell_index] for i in c.each_inst())
    return memo[layout.cell(top).cell_index()]


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    streamed = db.Layout()
    streamed.read(sys.argv[1])
    bad = 0
    for master in sys.argv[3:]:
        shipped = db.Layout()
        shipped.read(f"{sys.argv[2]}/{master}.gds")
        a = by_name(shipped, master)
        b = by_name(streamed, master)
        only_a = sorted(set(a) - set(b))
        only_b = sorted(set(b) - set(a))
        diff_inst = sorted(n for n in set(a) & set(b) if a[n][:2] != b[n][:2])
        diff_shape = sorted(n for n in set(a) & set(b) if a[n][2] != b[n][2])
        sa, na = by_structure(shipped, master)
        sb, nb = by_structure(streamed, master)
        same = sa == sb and na == nb
        bad += not same
        print(f"{master}: shipped {len(a)} cells, streamed {len(b)} cells; by name: "
              f"{len(only_a)} shipped names not in the tree, {len(only_b)} other names, "
              f"instances differ in {len(diff_inst)}, shapes in {len(diff_shape)}; "
              f"by structure: {'SAME' if same else 'DIFFERENT'}; flat shapes: "
              f"shipped {flat_shapes(shipped, master):,}, streamed {flat_shapes(streamed, master):,}")
        for n in diff_inst[:3]:
            print(f"  instances {n}: shipped {a[n][0]}, streamed {b[n][0]}")
        for n in diff_shape[:3]:
            la, lb = a[n][2], b[n][2]
            d = [f"{l[0]}/{l[1]} {la.get(l, (0,))[0]}->{lb.get(l, (0,))[0]}"
                 for l in sorted(set(la) | set(lb)) if la.get(l) != lb.get(l)]
            print(f"  shapes {n}: {', '.join(d[:6])}")
        for n in only_b[:3]:
            print(f"  other name {n}")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
