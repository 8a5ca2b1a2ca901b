#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist and write their lengths for the scan shift testbench."""

import argparse
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "COUT", "SUM", "HI", "LO", "dout0", "dout1"}
INVERTING = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_")
PASSING = re.compile(r"__(buf\w*|clkbuf\w*|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_")
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path, top):
    """Instances as {name: (cell, {pin: net})}, and the top's input and output ports."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    start = re.search(r"\bmodule\s+%s\b" % re.escape(top), text)
    if not start:
        sys.exit("no module %s in %s" % (top, path))
    body = text[start.end():text.index("endmodule", start.end())]

    instances = {}
    inputs = set()
    outputs = set()
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword in ("input", "output"):
            match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement)
            names = [name.strip() for name in match.group(5).split(",")]
            for name in names:
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    bits = ["%s[%d]" % (name, bit) for bit in range(min(low, high), max(low, high) + 1)]
                else:
                    bits = [name]
                (inputs if keyword == "input" else outputs).update(bits)
            continue
        if keyword in ("wire", "inout", "(", ")"):
            continue
        if keyword == "assign":
            target, source = statement[len("assign"):].split("=")
            instances["assign %s" % net_name(target)] = ("assign", {"A": net_name(source), "X": net_name(target)})
            continue
        match = INSTANCE.match(statement)
        if not match:
            continue
        cell, name, pins = match.groups()
        connections = {}
        for pin, net in PIN.findall(pins + " "):
            if net.strip():
                connections[pin] = net_name(net)
        instances[net_name(name)] = (cell, connections)
    return instances, inputs, outputs


class Tracer:

    def __init__(self, instances, inputs):
        self.instances = instances
        self.inputs = inputs
        self.driver = {}
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    if net in self.driver:
                        sys.exit("net %s has two drivers" % net)
                    self.driver[net] = (name, pin)

    def back(self, net):
        """Follow a net back through buffers and inverters.

        Returns (kind, name, pin, inversions), where kind is "port", "cell" or "none".
        """
        inversions = 0
        for _ in range(10000):
            if net in self.inputs:
                return "port", net, None, inversions
            if net not in self.driver:
                return "none", net, None, inversions
            name, pin = self.driver[net]
            cell, pins = self.instances[name]
            if INVERTING.search(cell):
                inversions += 1
                net = pins["A"]
                continue
            if cell == "assign" or PASSING.search(cell):
                net = pins["A"]
                continue
            return "cell", name, pin, inversions
        sys.exit("loop of buffers at %s" % net)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="rsc")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-mode", default="scan_mode")
    parser.add_argument("--out", required=True, help="length file for $readmemh")
    args = parser.parse_args()

    instances, inputs, outputs = read_netlist(args.netlist, args.top)
    tracer = Tracer(instances, inputs)
    scan_flops = {name for name, (cell, pins) in instances.items() if "SCD" in pins}
    problems = []

    def check_scan_enable(label, traced):
        """A scan or test enable pin, traced back, must hang on the scan enable port
        through buffers only."""
        kind, source, pin, inversions = traced
        if kind != "port" or source != args.scan_enable or inversions % 2:
            problems.append("%s: SCE comes from %s %s" % (label, kind, source))

    # Every scan enable pin hangs on the scan enable port. Spare flops hold theirs low on
    # a tie cell until an ECO takes them, and stay off the chains.
    spares = set()
    for name in sorted(scan_flops):
        traced = tracer.back(instances[name][1]["SCE"])
        kind, source, pin, inversions = traced
        if kind == "cell" and re.search(r"__conb_", instances[source][0]) and pin == "LO" and inversions % 2 == 0:
            spares.add(name)
        else:
            check_scan_enable(name, traced)

    # Every clock gate's test enable hangs on the scan enable port too, so that the
    # flip-flops behind it shift, and every flip-flop is a scan flop
    gates = sorted(name for name, (cell, pins) in instances.items() if re.search(r"__s?dlclkp_", cell))
    for name in gates:
        cell, pins = instances[name]
        if "SCE" not in pins:
            problems.append("clock gate %s (%s) has no test enable" % (name, cell))
            continue
        check_scan_enable("clock gate " + name, tracer.back(pins["SCE"]))
    for name, (cell, pins) in sorted(instances.items()):
        if re.search(r"__(s?e?df\w*|dfbb\w*)_\d+$", cell) and "SCD" not in pins:
            problems.append("flip-flop %s (%s) is not a scan flop" % (name, cell))

    # Each chain, from its scan output back to its scan input
    chained = {}
    records = []
    for chain in range(args.chains):
        out_port = "%s[%d]" % (args.scan_out, chain)
        in_port = "%s[%d]" % (args.scan_in, chain)
        if out_port not in outputs or in_port not in inputs:
            sys.exit("no port %s or %s" % (out_port, in_port))
        kind, gate, _, parity = tracer.back(out_port)
        if kind != "cell":
            sys.exit("%s is driven by %s %s, not by a gate" % (out_port, kind, gate))
        gate_cell, gate_pins = instances[gate]
        if not re.search(r"__and2_", gate_cell):
            sys.exit("%s is driven by %s (%s), not by an AND gate" % (out_port, gate, gate_cell))
        ends = []
        mode_seen = False
        for pin in ("A", "B"):
            found = tracer.back(gate_pins[pin])
            if found[0] == "port" and found[1] == args.scan_mode and found[3] % 2 == 0:
                mode_seen = True
            else:
                ends.append(found)
        if not mode_seen or len(ends) != 1:
            sys.exit("gate %s of %s does not take %s and one chain end" % (gate, out_port, args.scan_mode))

        flops = []
        kind, source, pin, inversions = ends[0]
        parity += inversions
        while kind == "cell":
            if source not in scan_flops or pin not in ("Q", "Q_N"):
                problems.append("chain %d reaches %s.%s, which is not a scan flop output" % (chain, source, pin))
                break
            if source in spares:
                problems.append("chain %d reaches spare flop %s" % (chain, source))
                break
            if source in chained:
                problems.append("flop %s is in chains %d and %d" % (source, chained[source], chain))
                break
            chained[source] = chain
            flops.append(source)
            parity += int(pin == "Q_N")
            kind, source, pin, inversions = tracer.back(instances[source][1]["SCD"])
            parity += inversions
        if kind == "port" and source != in_port:
            problems.append("chain %d starts at %s, not at %s" % (chain, source, in_port))
        elif kind == "none":
            problems.append("chain %d starts at undriven net %s" % (chain, source))
        flops.reverse()
        records.append((chain, len(flops), parity % 2, flops))

    unchained = sorted(scan_flops - set(chained) - spares)
    for name in unchained[:10]:
        problems.append("scan flop %s is in no chain" % name)
    if len(unchained) > 10:
        problems.append("%d more scan flops are in no chain" % (len(unchained) - 10))

    # Length file: one line per chain, {inversion (bit 16), length (15:0)}
    with open(args.out, "w") as handle:
        handle.write("// Scan chains of %s, traced by flow/scan_chains.py\n" % args.netlist)
        for chain, length, parity, flops in records:
            handle.write("%05x\n" % (parity << 16 | length))
    for chain, length, parity, flops in records:
        first = flops[0] if flops else "-"
        last = flops[-1] if flops else "-"
        print("chain %d: %5d flops%s, %s to %s" % (chain, length, ", inverting" if parity else "", first, last))
    print("%d scan flops, %d in chains, %d spares with scan enable tied low, %d clock gates with test enable on %s"
          % (len(scan_flops), len(chained), len(spares), len(gates), args.scan_enable))
    for problem in problems:
        print("error: %s" % problem)
    if problems:
        sys.exit(1)


if __name__ == "__main__":
    main()
