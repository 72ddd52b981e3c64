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
    for item in sections(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", item, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components[name.replace("\\", "")] = (master, float(x) / units, float(y) / units, orient)
        else:
            match = re.match(r"-\s+(\S+)\s+(\S+)", item)
            components[match.group(1).replace("\\", "")] = (match.group(2), None, None, None)

    pins = {}
    for item in sections(text, "PINS"):
        name = re.match(r"-\s+(\S+)", item).group(1).replace("\\", "")
        placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)", item)
        pins[name] = (float(placed.group(1)) / units, float(placed.group(2)) / units) if placed else None

    nets = {}
    for item in sections(text, "NETS"):
        name = re.match(r"-\s+(\S+)", item).group(1).replace("\\", "")
        nets[name] = [(a.replace("\\", ""), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item)]
    return die, rows, components, pins, nets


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", default=SETTINGS)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    sram_lefs = os.path.join(kit, "sg13g2_sram", "lef")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(sram_lefs, name) for name in sorted(os.listdir(sram_lefs))]
    sizes = read_lef_sizes(lefs)
    die, rows, components, pins, nets = read_def(args.def_file)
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

    # pins on their sides, north and south ones west of the strip
    strip_line = core[2] - float(settings["east_strip"])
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
    flop_count = sum(1 for c in components.values() if re.match(r"sg13g2_s?df", c[0]))
    if sum(lengths) != flop_count:
        failures.append("chains hold %d of %d flops" % (sum(lengths), flop_count))

    for failure in failures:
        print("FAIL: " + failure)
    if failures:
        return 1
    print("floorplan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
