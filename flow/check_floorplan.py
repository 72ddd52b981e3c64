"""Checks a placed DEF of scdma_fec against the designed floorplan and the flow settings."""

import argparse
import os
import re
import sys
from collections import defaultdict

SETTINGS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "settings.tcl")

FRAME_BUFFER_ORIENT = {
    "u_fb0.u_sram": "FS", "u_fb1.u_sram": "FS",
    "u_fb2.u_sram": "N", "u_fb3.u_sram": "N",
    "u_fb4.u_sram": "FS", "u_fb5.u_sram": "FS",
    "u_fb6.u_sram": "N", "u_fb7.u_sram": "N",
    "u_fb8.u_sram": "FS", "u_fb9.u_sram": "FS",
}

PIN_SIDES = [
    (r"sym_", "west"),
    (r"(desc_|apb_|pclk$|presetn$|irq$)", "north"),
    (r"out_", "east"),
    (r"(clk$|rst_n$|scan_)", "south"),
]

UTILIZATION_TARGET = 49.0
UTILIZATION_TOLERANCE = 2.0
CHAIN_COUNT = 8
CHAIN_BALANCE = 0.10


def read_settings(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            # the first setting of a name is the base outline's
            match = re.match(r"\s*set ::(\w+) (.+)$", line)
            if match:
                values.setdefault(match.group(1), match.group(2).strip())
    return values


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def sections(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        return []
    return [item.strip() for item in match.group(1).split(";") if item.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((float(x) / units, float(y) / units, int(count_x), float(step_x) / units))

    components = {}
    statuses = {}
    for item in sections(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", item, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name.replace("\\", "")] = (master, float(x) / units, float(y) / units, orient)
            statuses[name.replace("\\", "")] = status
        else:
            match = re.match(r"-\s+(\S+)\s+(\S+)", item)
            components[match.group(1).replace("\\", "")] = (match.group(2), None, None, None)
            statuses[match.group(1).replace("\\", "")] = "UNPLACED"

    pins = {}
    for item in sections(text, "PINS"):
        name = re.match(r"-\s+(\S+)", item).group(1).replace("\\", "")
        placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)", item)
        pins[name] = (float(placed.group(1)) / units, float(placed.group(2)) / units) if placed else None

    nets = {}
    for item in sections(text, "NETS"):
        name = re.match(r"-\s+(\S+)", item).group(1).replace("\\", "")
        nets[name] = [(a.replace("\\", ""), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item)]
    return die, rows, components, statuses, pins, nets


def core_box(rows, row_height):
    x0 = min(r[0] for r in rows)
    y0 = min(r[1] for r in rows)
    x1 = max(r[0] + r[2] * r[3] for r in rows)
    y1 = max(r[1] for r in rows) + row_height
    return x0, y0, x1, y1


def size_of(master, orient, sizes):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return width, height


def pin_side(position, die, tolerance=1.0):
    x, y = position
    if abs(x - die[0]) < tolerance:
        return "west"
    if abs(x - die[2]) < tolerance:
        return "east"
    if abs(y - die[1]) < tolerance:
        return "south"
    if abs(y - die[3]) < tolerance:
        return "north"
    return "inside"


def trace_chains(components, nets):
    pins_of_net = nets
    net_of_pin = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            net_of_pin[(inst, pin)] = net

    def next_elements(net):
        found, seen, pending = [], set(), [(net, 0)]
        while pending:
            current, inverted = pending.pop()
            if (current, inverted) in seen:
                continue
            seen.add((current, inverted))
            for inst, pin in pins_of_net.get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("port", pin, inverted))
                    continue
                master = components.get(inst, ("",))[0]
                if pin == "SCD" or (pin == "D" and inst.startswith("scan_lockup")):
                    found.append((inst, pin, inverted))
                elif pin == "A" and re.match(r"sg13g2_buf_\d+$", master):
                    output = net_of_pin.get((inst, "X"))
                    if output:
                        pending.append((output, inverted))
                elif pin == "A" and re.match(r"sg13g2_inv_\d+$", master):
                    output = net_of_pin.get((inst, "Y"))
                    if output:
                        pending.append((output, 1 - inverted))
        return found

    chains = {}
    problems = []
    for index in range(CHAIN_COUNT):
        port = "scan_in[%d]" % index
        net = net_of_pin.get(("PIN", port))
        flops, lockups, end = 0, 0, None
        for _ in range(100000):
            if net is None:
                break
            following = next_elements(net)
            if len(following) != 1:
                problems.append("%s: %d scan loads after %d flops" % (port, len(following), flops))
                break
            inst, pin, inverted = following[0]
            if inverted:
                problems.append("%s: inverted after %d flops" % (port, flops))
            if inst == "port":
                end = pin
                break
            if inst.startswith("scan_lockup"):
                lockups += 1
            else:
                flops += 1
            net = net_of_pin.get((inst, "Q"))
        chains[index] = (flops, lockups, end)
    return chains, problems


def read_spare_kinds(path):
    with open(path) as handle:
        text = handle.read()
    body = re.search(r"^set ::spare_cells \{(.*?)^\}", text, re.S | re.M).group(1).split()
    return dict(zip(body[0::2], body[1::2]))


def check_spares(settings, components, statuses, macros, sizes, core, halo, extra_groups=False):
    """Spare groups: complete, fixed, in one row, clear of the macros, on a regular grid over the core;
    with extra_groups, groups numbered past the grid's are allowed off the grid."""
    failures = []
    prefix = settings["spare_prefix"]
    groups_wanted = int(settings["spare_groups"])
    pitch = float(settings["spare_pitch"])
    search = float(settings["spare_pitch_search"])
    kinds = read_spare_kinds(SETTINGS)
    kinds.update({"tie0": settings["spare_tie"], "tie1": settings["spare_tie"]})

    groups = defaultdict(dict)
    for name, (master, x, y, orient) in components.items():
        if not name.startswith(prefix):
            continue
        match = re.match(re.escape(prefix) + r"(\d+)_(\w+)$", name)
        if not match:
            failures.append("spare %s is not named as a group member" % name)
            continue
        groups[int(match.group(1))][match.group(2)] = name
        if statuses.get(name) != "FIXED":
            failures.append("spare %s is %s, not FIXED" % (name, statuses.get(name)))
    spare_count = sum(len(members) for members in groups.values())
    print("spares: %d cells in %d groups" % (spare_count, len(groups)))
    if len(groups) != groups_wanted and not (extra_groups and len(groups) > groups_wanted):
        failures.append("%d spare groups, not %d" % (len(groups), groups_wanted))
    if sorted(groups) != list(range(len(groups))):
        failures.append("spare groups are not numbered 0 to %d" % (len(groups) - 1))

    centers = []
    for index, members in sorted(groups.items()):
        if set(members) != set(kinds):
            failures.append("spare group %d holds %s" % (index, " ".join(sorted(members))))
            continue
        wrong = [kind for kind, name in members.items() if components[name][0] != kinds[kind]]
        if wrong:
            failures.append("spare group %d has the wrong cell for %s" % (index, " ".join(sorted(wrong))))
        places = [components[name] for name in members.values()]
        if any(p[1] is None for p in places):
            continue
        if len({p[2] for p in places}) != 1:
            failures.append("spare group %d is spread over several rows" % index)
        x0 = min(p[1] for p in places)
        x1 = max(p[1] + size_of(p[0], p[3], sizes)[0] for p in places)
        y0 = places[0][2]
        y1 = y0 + sizes["CoreSite"][1]
        width = sum(size_of(p[0], p[3], sizes)[0] for p in places)
        if x1 - x0 > width + 1e-3:
            failures.append("spare group %d does not abut in one run" % index)
        for macro, (master, mx, my, orient) in macros.items():
            if mx is None:
                continue
            mw, mh = size_of(master, orient, sizes)
            if x0 < mx + mw + halo and x1 > mx - halo and y0 < my + mh + halo and y1 > my - halo:
                failures.append("spare group %d lies within the halo of %s" % (index, macro))
        if index < groups_wanted:
            centers.append(((x0 + x1) / 2, (y0 + y1) / 2))

    # a regular grid: each group's nearest neighbour lies one pitch away, one
    # pitch lying within the search window of the set pitch, and the groups
    # span the core
    if len(centers) >= 2:
        nearest = []
        for i, (x, y) in enumerate(centers):
            nearest.append(min(((x - u) ** 2 + (y - v) ** 2) ** 0.5 for j, (u, v) in enumerate(centers) if j != i))
        grid = min(nearest)
        print("spares: nearest group %.1f to %.1f um" % (grid, max(nearest)))
        if abs(grid - pitch) > search * pitch:
            failures.append("spare grid pitch %.1f um is not within %.0f%% of %.1f um" % (grid, 100 * search, pitch))
        far = [d for d in nearest if d > 2.0 * grid + sizes["CoreSite"][1]]
        if far:
            failures.append("%d spare groups lie more than two pitches from the next" % len(far))
        span_x = max(c[0] for c in centers) - min(c[0] for c in centers)
        span_y = max(c[1] for c in centers) - min(c[1] for c in centers)
        core_x, core_y = core[2] - core[0], core[3] - core[1]
        if span_x < core_x - 2 * grid or span_y < core_y - 2 * grid:
            failures.append("spare groups span %.0f x %.0f um of a %.0f x %.0f um core" % (span_x, span_y, core_x, core_y))
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", default=SETTINGS)
    parser.add_argument("--extra-groups", action="store_true",
                        help="spare groups past the grid's number may stand off the grid (the grade's reach groups)")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    sram_lefs = os.path.join(kit, "sg13g2_sram", "lef")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(sram_lefs, name) for name in sorted(os.listdir(sram_lefs))]
    sizes = read_lef_sizes(lefs)
    die, rows, components, statuses, pins, nets = read_def(args.def_file)
    failures = []

    # utilization
    core = core_box(rows, sizes["CoreSite"][1])
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    for name, (master, x, y, orient) in components.items():
        if master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        width, height = size_of(master, orient, sizes)
        cell_area += width * height
    utilization = 100.0 * cell_area / core_area
    print("utilization %.1f%% of a core of %.1f x %.1f um" % (utilization, core[2] - core[0], core[3] - core[1]))
    if abs(utilization - UTILIZATION_TARGET) > UTILIZATION_TOLERANCE:
        failures.append("utilization %.1f%% is not within %.0f%% +/- %.0f" % (utilization, UTILIZATION_TARGET, UTILIZATION_TOLERANCE))

    # the outline frozen at rtl freeze
    site_width, row_height = sizes["CoreSite"]
    frozen = (int(settings["core_sites"]) * site_width, int(settings["core_rows"]) * row_height)
    measured = (core[2] - core[0], core[3] - core[1])
    if any(abs(a - b) > 0.01 for a, b in zip(frozen, measured)):
        failures.append("core %.2f x %.2f um is not the frozen %.2f x %.2f um" % (measured + frozen))

    # macros inside the core with their halo
    halo = float(settings["macro_halo"])
    macros = {n: c for n, c in components.items() if c[0].startswith("RM_IHPSG13")}
    if len(macros) != 13:
        failures.append("%d macros, not 13" % len(macros))
    for name, (master, x, y, orient) in sorted(macros.items()):
        if x is None:
            failures.append("%s is not placed" % name)
            continue
        width, height = size_of(master, orient, sizes)
        if x - halo < core[0] - 1e-3 or y - halo < core[1] - 1e-3 or x + width + halo > core[2] + 1e-3 or y + height + halo > core[3] + 1e-3:
            failures.append("%s with its %.1f um halo leaves the core" % (name, halo))

    # frame buffers: west half, orientation as designed
    middle = (core[0] + core[2]) / 2
    for name, orient in FRAME_BUFFER_ORIENT.items():
        if name not in macros:
            failures.append("%s is missing" % name)
            continue
        master, x, y, placed = macros[name]
        if placed != orient:
            failures.append("%s is %s, designed %s" % (name, placed, orient))
        if x is not None and x + size_of(master, placed, sizes)[0] > middle:
            failures.append("%s reaches past the west half" % name)

    # pins on their sides, north and south ones west of the reduced outline's strip
    strip_line = core[2] - int(settings["reduced_strip_sites"]) * rows[0][3]
    for name, position in sorted(pins.items()):
        if name in ("VDD", "VSS"):
            continue
        expected = next((side for pattern, side in PIN_SIDES if re.match(pattern, name)), None)
        if position is None:
            failures.append("pin %s is not placed" % name)
            continue
        side = pin_side(position, die)
        if expected and side != expected:
            failures.append("pin %s is on the %s side, not %s" % (name, side, expected))
        if side in ("north", "south") and position[0] > strip_line:
            failures.append("pin %s at x = %.1f lies east of the strip line %.1f" % (name, position[0], strip_line))

    # routing layers
    if settings.get("signal_layers") != "Metal1-Metal5":
        failures.append("signal layers are %s, not Metal1-Metal5" % settings.get("signal_layers"))

    # scan chains
    chains, problems = trace_chains(components, nets)
    failures += problems
    lengths = [chains[i][0] for i in range(CHAIN_COUNT)]
    for index in range(CHAIN_COUNT):
        flops, lockups, end = chains[index]
        print("scan chain %d: %d flops, %d lockup latches, ends at %s" % (index, flops, lockups, end))
        if end != "scan_out[%d]" % index:
            failures.append("scan chain %d ends at %s" % (index, end))
    if min(lengths) == 0 or (max(lengths) - min(lengths)) > CHAIN_BALANCE * max(lengths):
        failures.append("scan chains of %d to %d flops are not balanced within 10%%" % (min(lengths), max(lengths)))
    spare_prefix = settings["spare_prefix"]
    flop_count = sum(1 for n, c in components.items() if re.match(r"sg13g2_s?df", c[0]) and not n.startswith(spare_prefix))
    if sum(lengths) != flop_count:
        failures.append("chains hold %d of %d flops" % (sum(lengths), flop_count))

    failures += check_spares(settings, components, statuses, macros, sizes, core, halo, args.extra_groups)

    for failure in failures:
        print("FAIL: " + failure)
    if failures:
        return 1
    print("floorplan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
