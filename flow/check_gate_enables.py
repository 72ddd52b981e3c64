#!/usr/bin/env python3
"""Every clock gate's test enable is on the scan enable tree.

Reads a flat gate-level netlist and traces the test enable pin (SCE) of each
clock gate back through buffers; the trace has to end at the scan enable
port.  A gate whose test enable is tied, left open or driven by logic would
stop its registers in scan shift, so any such gate fails the check, and so
does a netlist without clock gates.

    check_gate_enables.py NETLIST.v [--gate sg13g2_slgcp_1] [--port scan_en] [--least N]
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def fail(message):
    sys.stderr.write("check_gate_enables: %s\n" % message)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("netlist")
    parser.add_argument("--gate", default="sg13g2_slgcp_1")
    parser.add_argument("--port", default="scan_en")
    parser.add_argument("--least", type=int, default=1, help="fewest clock gates the netlist must hold")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    if not re.search(r"\binput\s+(\[[^]]*\]\s*)?%s\s*;" % re.escape(args.port), text) and \
            not re.search(r"\binput\b[^;]*\b%s\b" % re.escape(args.port), text):
        fail("%s has no input %s" % (args.netlist, args.port))

    buffers = {}
    gates = []
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict((pin, net.strip()) for pin, net in PIN.findall(body))
        if re.match(r"sg13g2_buf_\d+$", cell):
            # a spare buffer drives nothing
            if pins.get("X") and pins.get("A"):
                buffers[pins["X"]] = (name, pins["A"])
        elif cell == args.gate:
            gates.append((name, pins.get("SCE", "")))
    if len(gates) < args.least:
        fail("%d clock gates (%s) in %s, expected at least %d" % (len(gates), args.gate, args.netlist, args.least))

    bad = []
    depths = []
    for name, net in gates:
        depth = 0
        seen = set()
        while net and net != args.port and net in buffers and net not in seen:
            seen.add(net)
            net = buffers[net][1]
            depth += 1
        if net != args.port:
            bad.append((name, net or "open"))
        else:
            depths.append(depth)
    if bad:
        for name, net in bad[:20]:
            sys.stderr.write("check_gate_enables: %s test enable ends on %s\n" % (name, net))
        fail("%d of %d clock gates take their test enable from elsewhere than %s" % (len(bad), len(gates), args.port))
    print("check_gate_enables: %d clock gates, each test enable on the %s tree, %d to %d buffers deep"
          % (len(gates), args.port, min(depths), max(depths)))


if __name__ == "__main__":
    main()
