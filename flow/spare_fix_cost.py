"""Worst setup cost of a one-gate metal fix, with the gate taken from the spare
group nearest the fix. The distance is the largest over the cells of the
timing paths given with --paths (a timing report), or else over every point of
the standard-cell area.

    python3 flow/spare_fix_cost.py build/layout/6_final.def \
        --lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_*.lef \
        --paths build/signoff/scdma_fec_125/timing/func/slow_1p08V_125C/setup.rpt --limit 0.40
"""

import argparse
import bisect
import math
import os
import re
import sys
from collections import defaultdict

FILL = re.compile(r"sg13g2_(fill|decap)_")
SPARE = re.compile(r"(spare_\d+)_(inv|buf|nand2|nor2|mux2|xor2|flop|tie0|tie1)$")
GATE_KINDS = ("inv", "buf", "nand2", "nor2", "mux2", "xor2")
MACRO_PREFIX = "RM_IHPSG13"
TYPICAL_PIN = ("sg13g2_nand2_1", "A")
WIRE_LAYERS = ("Metal2", "Metal3")
UPRIGHT = {"N", "S", "FN", "FS", "R0", "R180", "MX", "MY"}
TURNED = {"E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"}

# setRC holds one correlation for every corner; raise r and c by 12% to cover the slow-corner extraction
SLOW_CORNER_MARGIN = 1.12

PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
ROW = re.compile(r"ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")
TOKEN = re.compile(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+')
TIME_UNITS = {"ps": 1e-3, "ns": 1.0, "us": 1e3}
CAPACITANCE_UNITS = {"ff": 1e-3, "pf": 1.0}
RESISTANCE_UNITS = {"ohm": 1e-3, "kohm": 1.0, "mohm": 1e3}


def fail(message):
    sys.exit("spare_fix_cost: " + message)


def read_def(path, wanted=(), cells=None):
    units = die = None
    found = {}
    rows = []
    spares = defaultdict(list)
    macros = []
    statement = []
    in_components = False
    with open(path) as handle:
        for line in handle:
            if in_components:
                if line.startswith("END COMPONENTS"):
                    break
                statement.append(line)
                if ";" not in line:
                    continue
                text = " ".join(statement)
                statement = []
                words = text.split(None, 3)
                if len(words) < 3 or words[0] != "-":
                    continue
                name, master = words[1], words[2]
                spare = SPARE.match(name)
                if name.replace("\\", "") in wanted:
                    placement = PLACEMENT.search(text)
                    if placement:
                        found[name.replace("\\", "")] = (int(placement.group(2)) / units, int(placement.group(3)) / units)
                if not spare and not master.startswith(MACRO_PREFIX):
                    if cells is not None and not FILL.match(master):
                        placement = PLACEMENT.search(text)
                        if not placement:
                            fail("%s is not placed in %s" % (name, path))
                        cells.append((name.replace("\\", ""), int(placement.group(2)) / units, int(placement.group(3)) / units))
                    continue
                placement = PLACEMENT.search(text)
                if not placement:
                    fail("%s is not placed in %s" % (name, path))
                x, y = int(placement.group(2)) / units, int(placement.group(3)) / units
                if spare:
                    spares[spare.group(1)].append((spare.group(2), master, x, y))
                else:
                    macros.append((name, master, x, y, placement.group(4)))
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = [float(v) for v in re.findall(r"-?\d+", line)]
                die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
            elif line.startswith("ROW "):
                match = ROW.match(line)
                if not match:
                    fail("unparsed row in %s: %s" % (path, line.strip()))
                x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
                if count_y != 1:
                    fail("vertical rows are not handled: %s" % line.strip())
                rows.append((x, y, count_x * step_x))
            elif line.startswith("COMPONENTS "):
                if units is None:
                    fail("no UNITS DISTANCE MICRONS before the components in %s" % path)
                in_components = True

    if not in_components:
        fail("no COMPONENTS section in %s" % path)
    if die is None:
        fail("no DIEAREA in %s" % path)
    if not rows:
        fail("no ROW statements in %s" % path)
    if not spares:
        fail("no spare groups (spare_NNN_KIND) in %s" % path)
    die = tuple(v / units for v in die)
    rows = [(x / units, y / units, width / units) for x, y, width in rows]
    missing = sorted(set(wanted) - set(found))
    if missing:
        fail("%d path cells not placed in %s, such as %s" % (len(missing), path, missing[0]))
    return die, rows, spares, macros, found


def core_box(rows):
    # the DEF has no site height, so the top row's height is the row pitch
    heights = sorted(set(y for _, y, _ in rows))
    pitches = [b - a for a, b in zip(heights, heights[1:])]
    if not pitches:
        fail("one row height only, cannot tell the row pitch")
    return (min(x for x, _, _ in rows), heights[0],
            max(x + width for x, _, width in rows), heights[-1] + min(pitches))


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and macro not in sizes and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def macro_boxes(macros, sizes):
    boxes = []
    for name, master, x, y, orient in macros:
        if master not in sizes:
            fail("no SIZE for %s (%s) in the LEFs given with --lef" % (master, name))
        width, height = sizes[master]
        if orient in TURNED:
            width, height = height, width
        elif orient not in UPRIGHT:
            fail("orientation %s of %s is not known" % (orient, name))
        boxes.append((x, y, x + width, y + height))
    return boxes


def group_centres(spares):
    return {group: (sum(c[2] for c in cells) / len(cells), sum(c[3] for c in cells) / len(cells))
            for group, cells in spares.items()}


def samples(low, high, step):
    count = int((high - low) / step)
    values = [low + i * step for i in range(count + 1)]
    if high - values[-1] > 1e-6:
        values.append(high)
    return values


def farthest_point(core, boxes, centres, step):
    """Largest Manhattan distance from a standard-cell sample point to its nearest group."""
    ordered = sorted(centres.values())
    group_x = [x for x, _ in ordered]
    xs = samples(core[0], core[2], step)
    worst = (-1.0, None, None)
    for y in samples(core[1], core[3], step):
        blocked = [(x0, x1) for x0, y0, x1, y1 in boxes if y0 < y < y1]
        offsets = [abs(y - gy) for _, gy in ordered]

        # nearest group on the left and on the right of each x
        left = []
        best = float("inf")
        k = 0
        for x in xs:
            while k < len(ordered) and group_x[k] <= x:
                best = min(best, offsets[k] - group_x[k])
                k += 1
            left.append(x + best)
        best = float("inf")
        k = len(ordered) - 1
        for i in range(len(xs) - 1, -1, -1):
            x = xs[i]
            while k >= 0 and group_x[k] >= x:
                best = min(best, offsets[k] + group_x[k])
                k -= 1
            distance = min(left[i], best - x)
            if distance > worst[0] and not any(x0 < x < x1 for x0, x1 in blocked):
                worst = (distance, x, y)
    if worst[1] is None:
        fail("no standard-cell sample point in the core outside the macros")
    return worst


PATH_CELL = re.compile(r"^\s*(?:-?[\d.]+\s+){2,5}[\^v]\s+(\S+)/\w+\s+\((sg13g2_\w+)\)")


def read_paths(path, worst=None):
    """Cells of the data paths in a timing report: every cell after a path's external delay or clock pin.
    With worst, only the paths of the smallest slacks count."""
    paths = []
    with open(path) as handle:
        in_data = False
        for line in handle:
            if line.startswith("Startpoint:"):
                paths.append([None, set()])
                in_data = False
            elif not paths:
                continue
            elif "data arrival time" in line:
                in_data = False
            elif re.search(r"slack \((MET|VIOLATED)\)", line):
                paths[-1][0] = float(line.split()[0])
            elif re.search(r"/(CLK|A_CLK|B_CLK)\s", line) or "input external delay" in line:
                in_data = True
            elif in_data:
                match = PATH_CELL.match(line)
                if match and "clkbuf" not in match.group(1):
                    paths[-1][1].add(match.group(1))
    if any(slack is None for slack, _ in paths):
        fail("a path without a slack in %s" % path)
    paths.sort(key=lambda item: item[0])
    if worst:
        paths = paths[:worst]
    cells = set().union(*[cells for _, cells in paths]) if paths else set()
    if not paths or not cells:
        fail("no timing paths with cells in %s" % path)
    return len(paths), cells


def parse_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = {"type": None, "args": [], "attributes": {}, "groups": []}
    stack = [root]
    i = 0
    while i < len(tokens):
        token = tokens[i]
        if token == "}":
            stack.pop()
            if not stack:
                fail("unbalanced braces in %s" % path)
            i += 1
        elif token == ";":
            i += 1
        elif i + 1 < len(tokens) and tokens[i + 1] == ":":
            j = i + 2
            while j < len(tokens) and tokens[j] != ";":
                if tokens[j] in "{}":
                    fail("unterminated attribute %s in %s" % (token, path))
                j += 1
            stack[-1]["attributes"][token] = " ".join(t.strip('"') for t in tokens[i + 2:j])
            i = j + 1
        elif i + 1 < len(tokens) and tokens[i + 1] == "(":
            j = i + 2
            arguments = []
            while j < len(tokens) and tokens[j] != ")":
                if tokens[j] != ",":
                    arguments.append(tokens[j].strip('"'))
                j += 1
            if j + 1 < len(tokens) and tokens[j + 1] == "{":
                group = {"type": token, "args": arguments, "attributes": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                i = j + 2
            else:
                stack[-1]["attributes"][token] = arguments
                i = j + 1
        else:
            fail("cannot parse %s near %r" % (path, " ".join(tokens[i:i + 6])))
    if len(stack) != 1:
        fail("unclosed group in %s" % path)
    libraries = [group for group in root["groups"] if group["type"] == "library"]
    if len(libraries) != 1:
        fail("%d library groups in %s" % (len(libraries), path))
    return libraries[0]


def numbers(text):
    return [float(v) for v in text.replace(",", " ").split()]


def unit_scale(value, table, what):
    match = re.fullmatch(r"\s*([\d.]+)\s*([a-zA-Z]+)\s*", value or "")
    if not match or match.group(2).lower() not in table:
        fail("Liberty %s %r is not known" % (what, value))
    return float(match.group(1)) * table[match.group(2).lower()]


class Liberty:
    def __init__(self, path):
        self.path = path
        library = parse_liberty(path)
        attributes = library["attributes"]
        load_unit = attributes.get("capacitive_load_unit")
        if not isinstance(load_unit, list) or len(load_unit) != 2:
            fail("no capacitive_load_unit in %s" % path)
        self.time = unit_scale(attributes.get("time_unit"), TIME_UNITS, "time_unit")
        self.capacitance = unit_scale("".join(load_unit), CAPACITANCE_UNITS, "capacitive_load_unit")
        self.resistance = unit_scale(attributes.get("pulling_resistance_unit"), RESISTANCE_UNITS,
                                     "pulling_resistance_unit")
        groups = library["groups"]
        self.templates = {group["args"][0]: group for group in groups if group["type"] == "lu_table_template"}
        self.cells = {group["args"][0]: group for group in groups if group["type"] == "cell"}

    def cell(self, name):
        if name not in self.cells:
            fail("no cell %s in %s" % (name, self.path))
        return self.cells[name]

    def pins(self, name, direction):
        found = [pin for pin in self.cell(name)["groups"]
                 if pin["type"] == "pin" and pin["attributes"].get("direction") == direction]
        if not found:
            fail("no %s pin on %s in %s" % (direction, name, self.path))
        return found

    def pin_capacitance(self, name, pin=None):
        """In pF; the largest input pin's when no pin is named."""
        values = []
        for group in self.pins(name, "input"):
            if pin is None or group["args"][0] == pin:
                if "capacitance" not in group["attributes"]:
                    fail("no capacitance on %s/%s in %s" % (name, group["args"][0], self.path))
                values.append(float(group["attributes"]["capacitance"]) * self.capacitance)
        if not values:
            fail("no input pin %s on %s in %s" % (pin, name, self.path))
        return max(values)

    def table(self, group, where):
        template = self.templates.get(group["args"][0] if group["args"] else "")
        if template is None:
            fail("no lu_table_template %s for %s in %s" % (group["args"], where, self.path))
        axes = {}
        for index in ("1", "2"):
            variable = template["attributes"].get("variable_" + index)
            values = group["attributes"].get("index_" + index) or template["attributes"].get("index_" + index)
            if not variable or not values:
                fail("no variable_%s or index_%s for %s in %s" % (index, index, where, self.path))
            axes[variable] = numbers(values[0])
        if set(axes) != {"input_net_transition", "total_output_net_capacitance"}:
            fail("%s is a table of %s, not of transition and load" % (where, ", ".join(axes)))
        slews = [v * self.time for v in axes["input_net_transition"]]
        loads = [v * self.capacitance for v in axes["total_output_net_capacitance"]]
        rows = [numbers(row) for row in group["attributes"].get("values", [])]
        if template["attributes"]["variable_1"] != "input_net_transition":
            rows = [list(column) for column in zip(*rows)]
        if len(rows) != len(slews) or any(len(row) != len(loads) for row in rows):
            fail("%s has %d by %d values for %d by %d indices" % (
                where, len(rows), len(rows[0]) if rows else 0, len(slews), len(loads)))
        if len(slews) < 2 or len(loads) < 2:
            fail("%s has fewer than two points on an axis" % where)
        return slews, loads, [[v * self.time for v in row] for row in rows]

    def load_limit(self, name):
        """Smallest of the output pins' max_capacitance and the delay tables' last load, in pF."""
        limits = [float(pin["attributes"]["max_capacitance"]) * self.capacitance
                  for pin in self.pins(name, "output") if "max_capacitance" in pin["attributes"]]
        limits += [table[1][-1] for _, _, table in self.arcs(name, ("cell_rise", "cell_fall"))]
        return min(limits)

    def arcs(self, name, kinds):
        """(output/related, table kind, table) of every combinational arc."""
        found = []
        for pin in self.pins(name, "output"):
            for timing in pin["groups"]:
                if timing["type"] != "timing":
                    continue
                if timing["attributes"].get("timing_type", "combinational") not in (
                        "combinational", "combinational_rise", "combinational_fall"):
                    continue
                for group in timing["groups"]:
                    if group["type"] in kinds:
                        where = "%s %s/%s %s" % (name, pin["args"][0], timing["attributes"].get("related_pin"),
                                                 group["type"])
                        found.append((where, group["type"], self.table(group, where)))
        if not found:
            fail("no combinational %s table on %s in %s" % (" or ".join(kinds), name, self.path))
        return found


def lookup(table, slew, load):
    slews, loads, values = table

    # edge segments extend the table linearly
    i = min(max(bisect.bisect_right(slews, slew) - 1, 0), len(slews) - 2)
    j = min(max(bisect.bisect_right(loads, load) - 1, 0), len(loads) - 2)
    u = (slew - slews[i]) / (slews[i + 1] - slews[i])
    v = (load - loads[j]) / (loads[j + 1] - loads[j])
    return ((1 - u) * (1 - v) * values[i][j] + u * (1 - v) * values[i + 1][j]
            + (1 - u) * v * values[i][j + 1] + u * v * values[i + 1][j + 1])


def worst_delay(liberty, cell, slew, load):
    return max(lookup(table, slew, load) for _, _, table in liberty.arcs(cell, ("cell_rise", "cell_fall")))


def worst_transition(liberty, cell, slew, load):
    return max(lookup(table, slew, load)
               for _, _, table in liberty.arcs(cell, ("rise_transition", "fall_transition")))


def read_setrc(path, liberty):
    """Per-layer r and c of the wire layers, in kohm/um and pF/um."""
    layers = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not any(layer in words for layer in WIRE_LAYERS):
                continue
            options = dict(zip(words[1::2], words[2::2]))
            try:
                if words[0] != "set_layer_rc" or len(words) % 2 != 1 or options["-layer"] not in WIRE_LAYERS:
                    raise ValueError
                resistance, capacitance = float(options["-resistance"]), float(options["-capacitance"])
            except (KeyError, ValueError):
                fail("unparsed line %d of %s: %s" % (number, path, line.strip()))
            layers[options["-layer"]] = (resistance * liberty.resistance, capacitance * liberty.capacitance)
    for layer in WIRE_LAYERS:
        if layer not in layers:
            fail("no set_layer_rc for %s in %s" % (layer, path))
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--lef", action="append", nargs="+", default=[], help="LEFs of the SRAM macros")
    parser.add_argument("--liberty", help="slow-corner Liberty of the standard cells")
    parser.add_argument("--setrc", help="the platform's setRC.tcl")
    parser.add_argument("--input-slew", type=float, default=0.64, help="ns, the grade's transition limit")
    parser.add_argument("--driver", default="sg13g2_buf_2", help="cell that drives the path before the fix")
    parser.add_argument("--grid", type=float, default=5.0, help="um between sample points")
    parser.add_argument("--paths", help="timing report whose paths' cells set the distance")
    parser.add_argument("--worst", type=int, help="only the paths of the smallest slacks in --paths")
    parser.add_argument("--distance", type=float, help="um; the fix's distance from its spare group, in place of a search")
    parser.add_argument("--limit", type=float, help="ns; fail when the worst cost is larger")
    parser.add_argument("--reach", type=float, help="um; count the standard cells farther than this from every group, and fail if any is")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2")
    if not os.environ.get("FLOW_HOME") and not (args.liberty and args.setrc):
        fail("FLOW_HOME is not set; give --liberty and --setrc")
    liberty_path = args.liberty or os.path.join(platform, "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
    setrc_path = args.setrc or os.path.join(platform, "setRC.tcl")
    lefs = [path for paths in args.lef for path in paths]
    for path in [args.def_file, liberty_path, setrc_path] + lefs:
        if not os.path.isfile(path):
            fail("cannot read %s" % path)

    # farthest point
    paths, path_cells = read_paths(args.paths, args.worst) if args.paths else (0, set())
    cells = [] if args.reach is not None else None
    die, rows, spares, macros, placed = read_def(args.def_file, path_cells, cells)
    core = core_box(rows)
    boxes = macro_boxes(macros, read_lef_sizes(lefs))
    centres = group_centres(spares)

    def nearest_group(x, y):
        group = min(centres, key=lambda group: (abs(centres[group][0] - x) + abs(centres[group][1] - y), group))
        return abs(centres[group][0] - x) + abs(centres[group][1] - y), group

    if cells is not None:
        if not cells:
            fail("no standard cells in %s" % args.def_file)
        far = []
        for name, x, y in cells:
            distance, group = nearest_group(x, y)
            if distance > args.reach:
                far.append((distance, name, x, y, group))
        print("%d of %d standard cells (spares and fill apart) farther than %.0f um from a spare group"
              % (len(far), len(cells), args.reach, ))
        farthest = None
        for name, x, y in cells:
            distance, group = nearest_group(x, y)
            if farthest is None or distance > farthest[0]:
                farthest = (distance, name, x, y, group)
        distance, name, x, y, group = farthest
        print("farthest standard cell %s at (%.1f, %.1f) um, %.1f um from %s" % (name, x, y, distance, group))
        if far:
            distance, name, x, y, group = max(far)
            print("farthest cell %s at (%.1f, %.1f) um, %.1f um from %s" % (name, x, y, distance, group))
            bins = defaultdict(list)
            for distance, name, x, y, group in far:
                bins[(int(x // 100), int(y // 100))].append(distance)
            for (bin_x, bin_y), distances in sorted(bins.items(), key=lambda item: -len(item[1]))[:12]:
                print("  %5d cells in (%d-%d, %d-%d) um, up to %.0f um from a group"
                      % (len(distances), bin_x * 100, bin_x * 100 + 100, bin_y * 100, bin_y * 100 + 100, max(distances)))
    core_distance, core_x, core_y = farthest_point(core, boxes, centres, args.grid)
    core_group = nearest_group(core_x, core_y)[1]
    if args.distance is not None:
        distance, x, y, nearest = args.distance, core_x, core_y, "a group"
    elif placed:
        distance, nearest, cell = max(nearest_group(*placed[name]) + (name,) for name in placed)
        x, y = placed[cell]
    else:
        distance, x, y, nearest = core_distance, core_x, core_y, core_group

    # wire
    liberty = Liberty(liberty_path)
    layers = read_setrc(setrc_path, liberty)
    layer = max(WIRE_LAYERS, key=lambda name: layers[name][0] * layers[name][1])
    resistance, capacitance = (v * SLOW_CORNER_MARGIN for v in layers[layer])
    wire_resistance, wire_capacitance = resistance * distance, capacitance * distance

    # gates
    slew = args.input_slew
    typical = liberty.pin_capacitance(*TYPICAL_PIN)
    driver_arcs = liberty.arcs(args.driver, ("cell_rise", "cell_fall"))
    cells = sorted(set((GATE_KINDS.index(kind), kind, master)
                       for cells in spares.values() for kind, master, _, _ in cells if kind in GATE_KINDS))
    if not cells:
        fail("no combinational spare gates in %s" % args.def_file)
    costs = []
    overloaded = []
    heaviest = max(liberty.pin_capacitance(master) for _, _, master in cells)
    if wire_capacitance + heaviest > liberty.load_limit(args.driver):
        overloaded.append(args.driver)
    for _, kind, master in cells:
        spare_pin = liberty.pin_capacitance(master)
        driver = max(lookup(table, slew, wire_capacitance + spare_pin) - lookup(table, slew, typical)
                     for _, _, table in driver_arcs)
        outbound = wire_resistance * (0.5 * wire_capacitance + spare_pin)
        # the spare sees its driver's edge, slowed by the wire by ln 9 times its elmore delay
        spare_slew = math.hypot(worst_transition(liberty, args.driver, slew, wire_capacitance + spare_pin),
                                math.log(9) * outbound)
        gate = worst_delay(liberty, master, spare_slew, wire_capacitance + typical)
        back = wire_resistance * (0.5 * wire_capacitance + typical)
        output_slew = worst_transition(liberty, master, spare_slew, wire_capacitance + typical)
        if wire_capacitance + typical > liberty.load_limit(master):
            overloaded.append(master)
        costs.append((driver + outbound + gate + back, kind, master, spare_pin, driver, outbound, gate, back,
                      output_slew))

    # report
    print("die %.2f x %.2f um, core (%.2f, %.2f) to (%.2f, %.2f) um, %d macros, %d spare groups, grid %.1f um"
          % (die[2] - die[0], die[3] - die[1], core[0], core[1], core[2], core[3], len(boxes), len(centres),
             args.grid))
    print("farthest point of the cell area (%.1f, %.1f) um: %.1f um from %s at (%.1f, %.1f) um"
          % (core_x, core_y, core_distance, core_group, centres[core_group][0], centres[core_group][1]))
    if placed:
        print("%d paths in %s, %d cells; farthest %s at (%.1f, %.1f) um, %.1f um from %s"
              % (paths, args.paths, len(placed), cell, x, y, distance, nearest))
    print("fix at %.1f um from %s, detour 2 x %.1f um" % (distance, nearest, distance))
    for name in WIRE_LAYERS:
        print("%s %.3f ohm/um %.4f fF/um, rc %.4f ohm.fF/um2%s" % (
            name, layers[name][0] * 1e3, layers[name][1] * 1e3, layers[name][0] * layers[name][1] * 1e6,
            ", used" if name == layer else ""))
    print("wire %.3f ohm/um %.4f fF/um with %.0f%% slow-corner margin; each half %.1f ohm %.2f fF"
          % (resistance * 1e3, capacitance * 1e3, (SLOW_CORNER_MARGIN - 1) * 100, wire_resistance * 1e3,
             wire_capacitance * 1e3))
    print("driver %s, input transition %.3f ns, return load %.2f fF wire + %.2f fF (%s/%s)"
          % (args.driver, slew, wire_capacitance * 1e3, typical * 1e3, TYPICAL_PIN[0], TYPICAL_PIN[1]))
    print()
    print("%-6s %-15s %8s %8s %8s %8s %8s %8s %9s" % ("kind", "cell", "pin fF", "driver", "out wire", "gate",
                                                      "back", "total", "gate slew"))
    for total, kind, master, spare_pin, driver, outbound, gate, back, output_slew in costs:
        print("%-6s %-15s %8.2f %8.3f %8.3f %8.3f %8.3f %8.3f %9.3f" % (
            kind, master, spare_pin * 1e3, driver, outbound, gate, back, total, output_slew))
    worst = max(costs)
    print("%-6s %-15s %44s %8.3f   (ns)" % ("worst", worst[2], "", worst[0]))
    if overloaded:
        print("load above max_capacitance or the last table point: %s" % ", ".join(overloaded))
    slow = [cost[2] for cost in costs if cost[8] > slew]
    if slow:
        print("output transition above %.3f ns: %s" % (slew, ", ".join(slow)))
    print()
    print("spare_fix_cost: worst %.3f ns for a fix from group %s at %.1f um" % (worst[0], nearest, distance))

    if args.limit is not None and worst[0] > args.limit:
        print("FAIL: worst fix cost %.3f ns (%s from %s at %.1f um) exceeds the limit of %.3f ns"
              % (worst[0], worst[2], nearest, distance, args.limit))
        return 1
    if args.reach is not None and far:
        print("FAIL: %d standard cells farther than %.0f um from every spare group" % (len(far), args.reach))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
