"""Add the kit's SRAM layouts to the streamed design, each with its shipped
cell tree.

The SRAM files share subcell names, and some of those cells are built
differently in different files. A plain stream adds the content of same-named
cells together, so each SRAM ends up with the others' shapes and instances
stacked on its own. Here each SRAM's tree is copied bottom-up: a subcell whose
content (shapes by layer, and instances of already copied children) equals
the cell of that name already in the design is shared; one that differs gets
the name NAME__MASTER. The SRAM master cells must be present and empty in the
input.

After the copy, each master's tree in the output is compared with its shipped
file by structure (own shapes per layer, and instances with their
transformations, followed child by child, names aside); any difference fails.

With --check it only compares: each master's tree in GDS against its
shipped file, as after a copy.

usage: merge_srams.py IN.gds OUT.gds SRAM_GDS_DIR MASTER...
       merge_srams.py --check GDS SRAM_GDS_DIR MASTER...
"""
import hashlib
import sys

import klayout.db as db


def shapes_key(layout, cell):
    """Digest of a cell's own shapes, by layer (layer/datatype)."""
    parts = []
    for li in layout.layer_indexes():
        s = cell.shapes(li)
        if s.is_empty():
            continue
        info = layout.get_info(li)
        items = sorted(str(x) for x in s.each())
        parts.append(f"{info.layer}/{info.datatype}:" + "\n".join(items))
    return hashlib.sha256("\n\n".join(sorted(parts)).encode()).hexdigest()


def inst_key(layout, inst, child_name):
    return (child_name, str(inst.cplx_trans), str(inst.a), str(inst.b),
            inst.na, inst.nb)


def content_key(layout, cell, names):
    """Own shapes plus instances, naming each child by names[child index]."""
    insts = sorted(inst_key(layout, i, names[i.cell_index]) for i in cell.each_inst())
    return hashlib.sha256((shapes_key(layout, cell) + repr(insts)).encode()).hexdigest()


def structure_key(layout, top):
    """Name-blind digest of a cell tree, bottom-up."""
    memo = {}
    tree = set([top.cell_index()]) | set(top.called_cells())
    for ci in layout.each_cell_bottom_up():
        if ci not in tree:
            continue
        cell = layout.cell(ci)
        insts = sorted(inst_key(layout, i, memo[i.cell_index]) for i in cell.each_inst())
        memo[ci] = hashlib.sha256((shapes_key(layout, cell) + repr(insts)).encode()).hexdigest()
    return memo[top.cell_index()], len(tree)


def copy_shapes(src_layout, src_cell, dst_layout, dst_cell):
    for li in src_layout.layer_indexes():
        s = src_cell.shapes(li)
        if s.is_empty():
            continue
        dst_cell.shapes(dst_layout.layer(src_layout.get_info(li))).insert(s)


def read_shipped(sram_dir, master, dbu):
    shipped = db.Layout()
    shipped.read(f"{sram_dir}/{master}.gds")
    stop = shipped.cell(master)
    if stop is None:
        raise SystemExit(f"merge_srams: {master}.gds has no cell {master}")
    if abs(shipped.dbu - dbu) > 1e-12:
        raise SystemExit(f"merge_srams: {master}.gds has database unit {shipped.dbu}, "
                         f"the design {dbu}")
    return shipped, stop


def same_structure(layout, master, shipped, stop):
    """Print and return whether master's tree in layout is the shipped one."""
    top = layout.cell(master)
    if top is None:
        print(f"merge_srams: {master} is not in the design")
        return False
    want, count = structure_key(shipped, stop)
    got, got_count = structure_key(layout, top)
    if want != got or count != got_count:
        print(f"merge_srams: {master} differs from its shipped structure "
              f"({got_count} cells, shipped {count})")
        return False
    print(f"merge_srams: {master}: {count} cells, shipped structure kept")
    return True


def check(gds, sram_dir, masters):
    layout = db.Layout()
    layout.read(gds)
    bad = 0
    for master in masters:
        shipped, stop = read_shipped(sram_dir, master, layout.dbu)
        bad += not same_structure(layout, master, shipped, stop)
    print(f"merge_srams: {len(masters) - bad} of {len(masters)} srams with their "
          f"shipped structure: {'PASS' if not bad else 'FAIL'}")
    return 1 if bad else 0


def add_srams(layout, sram_dir, masters):
    """Copies each master's shipped tree into its empty cell in layout;
    False where a master's tree differs from its shipped file after the copy."""
    # content key of each cell that an sram brought, by name in the design
    brought = {}
    renamed = shared = added = 0
    for master in masters:
        top = layout.cell(master)
        if top is None:
            raise SystemExit(f"merge_srams: {master} is not in the design")
        if top.child_cells() or any(not top.shapes(li).is_empty() for li in layout.layer_indexes()):
            raise SystemExit(f"merge_srams: {master} is not empty in the design")
        shipped, stop = read_shipped(sram_dir, master, layout.dbu)
        tree = set([stop.cell_index()]) | set(stop.called_cells())
        names = {}  # shipped cell index -> name in the design
        index = {}  # shipped cell index -> cell index in the design
        for ci in shipped.each_cell_bottom_up():
            if ci not in tree:
                continue
            cell = shipped.cell(ci)
            key = content_key(shipped, cell, names)
            if ci == stop.cell_index():
                dst = top
            else:
                name = cell.name
                if layout.has_cell(name) and brought.get(name) == key:
                    names[ci] = name
                    index[ci] = layout.cell(name).cell_index()
                    shared += 1
                    continue
                if layout.has_cell(name):
                    name = f"{cell.name}__{master}"
                    if layout.has_cell(name):
                        raise SystemExit(f"merge_srams: {name} is already in the design")
                    renamed += 1
                else:
                    added += 1
                dst = layout.create_cell(name)
                brought[name] = key
            names[ci] = dst.name
            index[ci] = dst.cell_index()
            copy_shapes(shipped, cell, layout, dst)
            for inst in cell.each_inst():
                arr = inst.cell_inst.dup()
                arr.cell_index = index[inst.cell_index]
                dst.insert(arr)
        if not same_structure(layout, master, shipped, stop):
            return False
    print(f"merge_srams: {added} cells added, {shared} shared with an sram before, "
          f"{renamed} renamed NAME__MASTER as built differently")
    return True


def write(layout, path):
    opt = db.SaveLayoutOptions()
    opt.format = "GDS2"
    opt.gds2_write_timestamps = False
    layout.write(path, opt)


def main():
    if len(sys.argv) >= 5 and sys.argv[1] == "--check":
        return check(sys.argv[2], sys.argv[3], sys.argv[4:])
    if len(sys.argv) < 5:
        raise SystemExit(__doc__)
    src_gds, out_gds, sram_dir, masters = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    layout = db.Layout()
    layout.read(src_gds)
    if not add_srams(layout, sram_dir, masters):
        return 1
    write(layout, out_gds)
    return 0


if __name__ == "__main__":
    sys.exit(main())
