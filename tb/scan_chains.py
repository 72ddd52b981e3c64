import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"sg13g2_sdfrbp(q)?_\d$")
LOCKUP = re.compile(r"sg13g2_dllrq_\d$")
PASS_THROUGH = {
    "sg13g2_buf_1": ("A", "X", False),
    "sg13g2_buf_2": ("A", "X", False),
    "sg13g2_buf_4": ("A", "X", False),
    "sg13g2_buf_8": ("A", "X", False),
    "sg13g2_buf_16": ("A", "X", False),
    "sg13g2_dlygate4sd1_1": ("A", "X", False),
    "sg13g2_dlygate4sd2_1": ("A", "X", False),
    "sg13g2_dlygate4sd3_1": ("A", "X", False),
    "sg13g2_inv_1": ("A", "Y", True),
    "sg13g2_inv_2": ("A", "Y", True),
    "sg13g2_inv_4": ("A", "Y", True),
    "sg13g2_inv_8": ("A", "Y", True),
    "sg13g2_inv_16": ("A", "Y", True),
}
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[\w\[\]]+)\s*\)")


def net_name(text):
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    text = open(path).read()
    width = re.search(r"^\s*input\s*\[(\d+):0\]\s*scan_in\s*;", text, re.M)
    if width is None:
        raise SystemExit(f"{path}: no scan_in port")
    sinks = defaultdict(list)
    cells = {}
    for master, name, body in INSTANCE.findall(text):
        pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
        name = net_name(name)
        cells[name] = (master, pins)
        for pin, net in pins.items():
            sinks[net].append((name, pin))
    return int(width.group(1)) + 1, cells, sinks


def next_element(net, cells, sinks, ports):
    # walk buffers and inverters to the one scan element this net feeds
    found = []
    pending = [(net, False)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ports:
            found.append(("port", net, inverted))
        for name, pin in sinks.get(net, []):
            master, pins = cells[name]
            if SCAN_FLOP.match(master) and pin == "SCD":
                found.append(("flop", name, inverted))
            elif LOCKUP.match(master) and pin == "D":
                found.append(("latch", name, inverted))
            elif master in PASS_THROUGH and pin == PASS_THROUGH[master][0]:
                output = pins.get(PASS_THROUGH[master][1])
                if output is not None:
                    pending.append((output, inverted ^ PASS_THROUGH[master][2]))
    return found


def trace(chain, cells, sinks, ports):
    net = f"scan_in[{chain}]"
    flops = []
    latches = 0
    inversions = 0
    visited = set()
    while True:
        found = next_element(net, cells, sinks, ports)
        if len(found) != 1:
            where = flops[-1] if flops else f"scan_in[{chain}]"
            raise SystemExit(f"chain {chain}: {where} feeds {len(found)} scan elements: {found[:4]}")
        kind, name, inverted = found[0]
        inversions += inverted
        if kind == "port":
            if name != f"scan_out[{chain}]":
                raise SystemExit(f"chain {chain}: ends on {name}")
            return flops, latches, inversions
        if kind == "flop":
            flops.append(name)
        else:
            latches += 1
        if name in visited:
            raise SystemExit(f"chain {chain}: loops at {name}")
        visited.add(name)
        net = cells[name][1].get("Q")
        if net is None:
            raise SystemExit(f"chain {chain}: {name} has no Q")


def main():
    netlist, output = sys.argv[1], sys.argv[2]
    chains, cells, sinks = read_netlist(netlist)
    ports = {f"scan_out[{chain}]" for chain in range(chains)}
    # spare flops stand outside the chains
    all_flops = {name for name, (master, pins) in cells.items() if SCAN_FLOP.match(master) and not name.startswith("spare_")}

    # every scan flop sits in exactly one chain
    members = set()
    lines = []
    for chain in range(chains):
        flops, latches, inversions = trace(chain, cells, sinks, ports)
        if members & set(flops):
            raise SystemExit(f"chain {chain}: shares flops with an earlier chain")
        members |= set(flops)
        print(f"chain {chain}: {len(flops)} flops, {latches} lockup latches, {inversions} inversions")
        lines.append(f"+length{chain}={len(flops)}")
        lines.append(f"+inverted{chain}={inversions % 2}")
    if members != all_flops:
        raise SystemExit(f"{len(all_flops - members)} of {len(all_flops)} scan flops are in no chain")
    print(f"{len(members)} scan flops in {chains} chains")

    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
