import re
import sys

# supply feed points for the drop analysis: the ends of the TopMetal1 straps
# at the die's edge, where the chip's ring and grid meet the block's supply
# pins; a short strap inside the die is fed through the grid alone
def_path, toml_path = sys.argv[1], sys.argv[2]
nets = ("VDD", "VSS")
layer = "TopMetal1"

text = open(def_path).read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
if not units or not special:
    sys.exit(f"power_sources: {def_path} has no units or special nets")
units = int(units.group(1))
special = special.group(1)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
if not die:
    sys.exit(f"power_sources: {def_path} has no die area")
die_x0, die_y0, die_x1, die_y1 = (int(v) for v in die.groups())

points = {}
for block in re.split(r"^\s*- ", special, flags=re.M)[1:]:
    name = block.split()[0]
    if name not in nets:
        continue
    for width, x1, y1, x2, y2 in re.findall(
        rf"{layer} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", block
    ):
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        inset = int(width) // 2
        x1, y1, x2, y2 = (int(v) for v in (x1, y1, x2, y2))
        ends = []
        if x1 == x2:
            if min(y1, y2) == die_y0:
                ends.append((x1, die_y0 + inset))
            if max(y1, y2) == die_y1:
                ends.append((x1, die_y1 - inset))
        else:
            if min(x1, x2) == die_x0:
                ends.append((die_x0 + inset, y1))
            if max(x1, x2) == die_x1:
                ends.append((die_x1 - inset, y1))
        points.setdefault(name, []).extend(ends)

for name in nets:
    if not points.get(name):
        sys.exit(f"power_sources: no {layer} straps of {name} in {def_path}")

lines = ["[power]"]
for name in nets:
    feeds = ", ".join(f'["{layer}", {x / units:.3f}, {y / units:.3f}]' for x, y in sorted(points[name]))
    lines.append(f"sources.{name} = [{feeds}]")
section = "\n".join(lines) + "\n"

config = open(toml_path).read()
config = re.sub(r"^(?:# supply feeds[^\n]*\n)?\[power\]\n(?:(?!\[).*\n?)*", "", config, flags=re.M).rstrip("\n")
open(toml_path, "w").write(config + "\n\n# supply feeds at the die-edge ends of each TopMetal1 strap\n" + section)
for name in nets:
    print(f"power_sources: {len(points[name])} feeds on {name}")
