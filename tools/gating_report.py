#!/usr/bin/env python3
"""Clock gates of a synthesized netlist, the registers behind them, and the
registers left ungated, by class.

Reads synthesis' register record (source, fate, instance, pin, polarity,
detail) and log.  A register is gated when the record names the clock gate
before it; the rtl's gates are instances named after their wrapper (u_cell),
those of synthesis are not.  An ungated register loads through an enable when
its cell name carries one (DFFE and SDFFE: synthesis' names for a register
with an enable), else it has none.  Of those with an enable, synthesis' own
count (its note on clock gates) gives the bits in sets below the fewest bits
a gate takes and those with a late or untimed enable; the rest synthesis
keeps with their multiplexer without a count of their own, but for those that
the synthesis script keeps ungated as busy (--busy); of the rest the
report counts the registers that the constraints' crossing exceptions name
(--exception), without a claim that the exception is the reason.

With sign-off's activity (--activity, the workload's toggle rates) and
per-instance power (--power), each gate's duty (its gated clock's toggles
against the clock's) and the power of gates and registers give the rule for
the fewest bits that pay: n bits with duty d pay for a gate when
n * (1 - d) * P_register > P_gate.

    gating_report.py REGISTERS.tsv SYNTH.log [--exception PATTERN ..] [--busy PATTERN ..]
        [--activity ACTIVITY.tcl --power INSTANCES.tsv] [--out REPORT.txt]
"""

import argparse
import fnmatch
import re
import statistics
import sys
from collections import Counter, defaultdict


def fail(message):
    sys.stderr.write("gating_report: %s\n" % message)
    sys.exit(1)


def read_record(path):
    registers = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail("%s:%d: %d fields, expected 6" % (path, number, len(fields)))
            source, fate, instance, pin, polarity, detail = fields
            if fate not in ("kept", "merged", "copied", "removed", "moved", "made", "unknown"):
                fail("%s:%d: unknown fate %s" % (path, number, fate))
            if fate != "kept":
                continue
            gate = None
            if detail != "-":
                match = re.match(r"behind the clock gate (\S+)$", detail)
                if not match:
                    fail("%s:%d: unparsed detail '%s'" % (path, number, detail))
                gate = match.group(1)
            registers.append((source, instance, gate))
    if not registers:
        fail("%s: no kept registers" % path)
    return registers


def read_log(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"\[SEQ-011\] module \S+: (\d+) clock gates for (\d+) bits, of which (\d+) keep a multiplexer; "
                      r"no gate for (\d+) bits in small sets and (\d+) with a late or untimed enable", text)
    if not match:
        fail("%s: no note of synthesis on its clock gates (SEQ-011)" % path)
    gates, bits, kept, small, late = (int(value) for value in match.groups())
    return {"gates": gates, "bits": bits, "kept": kept, "small": small, "late": late}


def read_activity(path):
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("foreach ") and rates:
                # the setter that follows the table
                break
            match = pattern.match(line.rstrip("\n"))
            if not match:
                fail("%s:%d: unparsed line" % (path, number))
            rates[match.group(1).replace("\\", "")] = float(match.group(2))
    if "clk" not in rates:
        fail("%s: no activity on clk" % path)
    return rates


def read_power(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            fail("%s: unexpected header %s" % (path, header))
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail("%s:%d: %d fields" % (path, number, len(fields)))
            power[fields[0]] = (fields[1], float(fields[-1]))
    return power


def unit(name):
    return re.sub(r"\[.*", "", name.split(".")[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("record")
    parser.add_argument("log")
    parser.add_argument("--exception", action="append", default=[],
                        help="register pattern on a crossing exception of the constraints")
    parser.add_argument("--busy", action="append", default=[],
                        help="register pattern that the synthesis script keeps ungated, as busy on the workload")
    parser.add_argument("--activity")
    parser.add_argument("--power")
    parser.add_argument("--out")
    args = parser.parse_args()
    if bool(args.activity) != bool(args.power):
        fail("--activity and --power go together")

    registers = read_record(args.record)
    note = read_log(args.log)
    lines = []

    behind = defaultdict(list)
    ungated = []
    for source, instance, gate in registers:
        if gate is None:
            ungated.append((source, instance))
        else:
            behind[gate].append(instance)
    rtl_gates = sorted(gate for gate in behind if gate.endswith(".u_cell"))
    synthesis_gates = sorted(gate for gate in behind if not gate.endswith(".u_cell"))
    rtl_bits = sum(len(behind[gate]) for gate in rtl_gates)
    synthesis_bits = sum(len(behind[gate]) for gate in synthesis_gates)
    if len(synthesis_gates) != note["gates"] or synthesis_bits != note["bits"]:
        fail("the record holds %d gates of synthesis for %d bits, its note %d for %d"
             % (len(synthesis_gates), synthesis_bits, note["gates"], note["bits"]))
    sizes = Counter(len(behind[gate]) for gate in synthesis_gates)
    lines.append("registers %d: %d behind %d gates of the rtl, %d behind %d gates of synthesis, %d ungated"
                 % (len(registers), rtl_bits, len(rtl_gates), synthesis_bits, len(synthesis_gates), len(ungated)))
    for gate in rtl_gates:
        lines.append("  rtl gate %s: %d registers" % (gate, len(behind[gate])))
    lines.append("  gates of synthesis by registers behind each: "
                 + ", ".join("%d x %d" % (sizes[size], size) for size in sorted(sizes)))
    units = Counter(unit(behind[gate][0]) for gate in synthesis_gates)
    lines.append("  gates of synthesis by unit: " + ", ".join("%s %d" % item for item in sorted(units.items())))

    # ungated registers by class
    with_enable = [(source, instance) for source, instance in ungated if re.search(r"\$_S?DFFC?E_", instance)]
    without = len(ungated) - len(with_enable)
    excepted = [(source, instance) for source, instance in with_enable
                if any(fnmatch.fnmatchcase(source, pattern) for pattern in args.exception)]
    busy = [(source, instance) for source, instance in with_enable
            if any(fnmatch.fnmatchcase(source, pattern) for pattern in args.busy)]
    rest = len(with_enable) - len(busy) - note["small"] - note["late"]
    if rest < 0:
        fail("synthesis counts more small or late sets (%d) than ungated registers with an enable (%d)"
             % (note["small"] + note["late"], len(with_enable)))
    lines.append("ungated %d: %d without an enable; %d with one: %d kept as busy on the workload, %d in sets below "
                 "the fewest bits, %d with a late or untimed enable, %d kept with their multiplexer by synthesis (%d of "
                 "them registers that the constraints' crossing exceptions name)"
                 % (len(ungated), without, len(with_enable), len(busy), note["small"], note["late"], rest,
                    len(excepted)))
    others = Counter(re.sub(r"\[\d+\]", "[*]", re.sub(r"\[\d+\]$", "", source))
                     for source, instance in with_enable if (source, instance) not in excepted and (source, instance) not in busy)
    lines.append("  ungated with an enable, neither busy nor on the exceptions, largest first: "
                 + ", ".join("%s %d" % item for item in others.most_common(8)))

    if args.activity:
        rates = read_activity(args.activity)
        power = read_power(args.power)
        clock = rates["clk"]
        duties = {}
        for gate in synthesis_gates + rtl_gates:
            key = gate + ".GCLK" if gate + ".GCLK" in rates else gate + "/GCLK"
            if key not in rates:
                fail("no activity on the gated clock of %s" % gate)
            duties[gate] = rates[key] / clock
        gate_power = [power[gate][1] for gate in synthesis_gates if gate in power]
        if len(gate_power) != len(synthesis_gates):
            fail("%d gates of synthesis without power" % (len(synthesis_gates) - len(gate_power)))
        ungated_power = [power[instance][1] for _, instance in ungated if instance in power]
        if not ungated_power:
            fail("no power of ungated registers")
        gate_watts = statistics.mean(gate_power)
        register_watts = statistics.mean(ungated_power)
        values = sorted(duties[gate] for gate in synthesis_gates)

        def share(limit):
            return sum(1 for value in values if value <= limit) / len(values)

        lines.append("duty of the gates of synthesis (gated clock toggles / clock toggles): median %.4f, "
                     "90th percentile %.4f, largest %.4f; %.1f%% at most 0.1"
                     % (statistics.median(values), values[int(0.9 * (len(values) - 1))], values[-1],
                        100 * share(0.1)))
        lines.append("power at typical on the workload: a gate of synthesis %.2f uW on average, an ungated "
                     "register %.2f uW" % (gate_watts * 1e6, register_watts * 1e6))
        for bits in (1, 2, 4, 8):
            pays = 1 - gate_watts / (bits * register_watts)
            lines.append("  %d bits pay for a gate up to a duty of %.2f; %.1f%% of the gates lie below it"
                         % (bits, pays, 100 * share(pays)))
        busiest = sorted(synthesis_gates, key=lambda gate: -duties[gate])[:5]
        lines.append("  busiest gates: " + ", ".join("%s %.3f (%d bits)" % (gate, duties[gate], len(behind[gate]))
                                                      for gate in busiest))

    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
