#!/usr/bin/env python3
"""Split sign-off's per-instance power by class and by unit.

Reads the per-instance table that sign-off's power check writes (instance,
cell, internal, switching, leakage and total power in watts) and the routed
DEF, whose clock nets tell the clock tree's cells.  Classes: registers (flops
and lockup latches), clock gates, clock tree (cells that drive a clock net),
combinational, SRAMs, fill and antenna cells, and leakage (all cells' leakage, also counted in the
class of its cell).  Units are the top-level instances (u_name) that
registers, gates and SRAMs are named after; synthesis names no logic cell
after its unit, so a cell without a unit's name counts under the unit that
most of its loads count under, through the DEF's nets, and cells that feed
no unit (scan enable tree, spares, ties) under the flow's own names.  The
clock tree's cells and gates are also counted by level, the number of such
cells from the clock port down to them.  Any line that does not parse, any instance
of the table that the DEF lacks, and a total off the table's sum stop it.

    power_breakdown.py INSTANCES.tsv FINAL.def [--out TABLE.tsv]
"""

import argparse
import re
import sys

OUTPUT_PINS = {"X", "Y", "GCLK", "Q", "Q_N", "L_HI", "L_LO"}


def fail(message):
    sys.stderr.write("power_breakdown: %s\n" % message)
    sys.exit(1)


def read_table(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            fail("%s: header %s, expected %s" % (path, header, expected))
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail("%s:%d: %d fields" % (path, number, len(fields)))
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail("%s:%d: not a number in %s" % (path, number, fields[2:]))
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                fail("%s:%d: total %g is not the sum of its parts" % (path, number, values[3]))
            rows.append((fields[0], fields[1], values))
    if not rows:
        fail("%s: no instances" % path)
    return rows


def read_def(path):
    """Instances of the DEF, the instances that drive its clock nets, and
    each driver's loads."""
    instances = set()
    clock_drivers = set()
    loads = {}
    section = None
    net_text = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("END COMPONENTS"):
                section = None
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END NETS"):
                section = None
                continue
            if section == "components" and stripped.startswith("- "):
                instances.add(stripped.split()[1].replace("\\", ""))
            elif section == "nets":
                if stripped.startswith("- ") and net_text:
                    read_net(" ".join(net_text), clock_drivers, loads)
                    net_text = []
                net_text.append(stripped)
    if net_text:
        read_net(" ".join(net_text), clock_drivers, loads)
    if not instances:
        fail("%s: no components" % path)
    return instances, clock_drivers, loads


def is_output(pin):
    return pin in OUTPUT_PINS or re.match(r"[AB]_DOUT", pin) is not None


def read_net(text, clock_drivers, loads):
    pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split(";")[0])]
    drivers = [inst for inst, pin in pins if inst != "PIN" and is_output(pin)]
    sinks = [inst for inst, pin in pins if inst != "PIN" and not is_output(pin)]
    for driver in drivers:
        loads.setdefault(driver, []).extend(sinks)
        if "+ USE CLOCK" in text:
            clock_drivers.add(driver)


def cell_class(name, cell, clock_drivers):
    if re.match(r"sg13g2_(fill|decap|antenna)", cell):
        return "fill and antenna"
    if cell.startswith("RM_IHPSG13"):
        return "srams"
    if "slgcp" in cell:
        return "clock gates"
    if re.search(r"_(s?df|dl)", cell):
        return "registers"
    if name in clock_drivers:
        return "clock tree"
    return "combinational"


def own_unit(name):
    head = name.split(".")[0].split("/")[0]
    if head.startswith("u_"):
        return re.sub(r"\[.*", "", head)
    for prefix, unit in (("scan_", "scan"), ("spare_", "spares")):
        if head.startswith(prefix):
            return unit
    return None


def units_by_loads(names, loads):
    """A unit for each instance: its own name's, else that of most of its loads."""
    unit = {name: own_unit(name) for name in names}
    for _ in range(64):
        changed = False
        for name in names:
            if unit[name] is not None:
                continue
            votes = {}
            for sink in loads.get(name, []):
                if unit.get(sink) is not None:
                    votes[unit[sink]] = votes.get(unit[sink], 0) + 1
            if votes:
                unit[name] = max(sorted(votes), key=lambda key: votes[key])
                changed = True
        if not changed:
            break
    return {name: value or "no unit" for name, value in unit.items()}


def tree_levels(tree, loads):
    """Level of each clock tree cell or gate: 1 behind the port, one more
    behind each tree cell or gate."""
    parent = {}
    for driver in tree:
        for sink in loads.get(driver, []):
            if sink in tree:
                if sink in parent and parent[sink] != driver:
                    fail("clock tree cell %s is driven by both %s and %s" % (sink, parent[sink], driver))
                parent[sink] = driver
    levels = {}
    for name in tree:
        chain = [name]
        while chain[-1] in parent and chain[-1] not in levels:
            chain.append(parent[chain[-1]])
            if len(chain) > 64:
                fail("no root above clock tree cell %s" % name)
        base = levels.get(chain[-1], 1)
        if chain[-1] not in levels:
            levels[chain[-1]] = base
        for depth, member in enumerate(reversed(chain[:-1]), 1):
            levels[member] = base + depth
    return levels


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("table")
    parser.add_argument("def_file")
    parser.add_argument("--out")
    args = parser.parse_args()

    rows = read_table(args.table)
    instances, clock_drivers, loads = read_def(args.def_file)
    missing = [name for name, _, _ in rows if name not in instances]
    if missing:
        fail("%d instances of the table are not in the DEF, such as %s" % (len(missing), missing[0]))

    unit_of = units_by_loads([name for name, _, _ in rows], loads)
    classes = {}
    units = {}
    total = leakage = 0.0
    for name, cell, values in rows:
        kind = cell_class(name, cell, clock_drivers)
        unit = unit_of[name]
        for table, key in ((classes, kind), (units, (unit, kind))):
            entry = table.setdefault(key, [0, 0.0])
            entry[0] += 1
            entry[1] += values[3]
        total += values[3]
        leakage += values[2]
    if abs(sum(entry[1] for entry in classes.values()) - total) > 1e-9:
        fail("classes do not add up to the total")

    tree = {name for name, cell, _ in rows if cell_class(name, cell, clock_drivers) in ("clock tree", "clock gates")}
    levels = tree_levels(tree, loads)
    by_level = {}
    for name, cell, values in rows:
        if name in tree:
            entry = by_level.setdefault((levels[name], cell_class(name, cell, clock_drivers)), [0, 0.0])
            entry[0] += 1
            entry[1] += values[3]

    lines = ["table\tname\tclass\tcells\tpower_mw"]
    for kind in sorted(classes, key=lambda key: -classes[key][1]):
        lines.append("class\t-\t%s\t%d\t%.3f" % (kind, classes[kind][0], classes[kind][1] * 1e3))
    lines.append("class\t-\tleakage\t-\t%.4f" % (leakage * 1e3))
    lines.append("total\t-\t-\t%d\t%.3f" % (len(rows), total * 1e3))
    unit_totals = {}
    for (unit, kind), entry in units.items():
        unit_totals[unit] = unit_totals.get(unit, 0.0) + entry[1]
    for unit in sorted(unit_totals, key=lambda key: -unit_totals[key]):
        for kind in sorted(kind for (name, kind) in units if name == unit):
            entry = units[(unit, kind)]
            lines.append("unit\t%s\t%s\t%d\t%.3f" % (unit, kind, entry[0], entry[1] * 1e3))
    for level, kind in sorted(by_level):
        entry = by_level[(level, kind)]
        lines.append("level\t%d\t%s\t%d\t%.3f" % (level, kind, entry[0], entry[1] * 1e3))
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
