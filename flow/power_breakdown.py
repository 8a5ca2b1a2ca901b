#!/usr/bin/env python3
"""Power of a run by cell class, unit, SRAM, clock branch and register bank."""

import argparse
import collections
import json
import math
import re
import sys
from pathlib import Path

TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

CLASSES = [
    "flip-flops",
    "SRAM (Liberty)",
    "clock buffers/inverters",
    "other buffers/inverters",
    "other logic",
    "clock gates",
    "physical cells",
]

# Taps, fill, decap and antenna diodes
PHYSICAL_CELL = re.compile(r"__(tapvpwrvgnd|tap|fill|decap|diode|fakediode)")

# Units are the top's instances, and the core's instances one level down
UNIT_DEPTH = {"core": 2}

CLOCK_PORTS = ["clk_pix", "clk_fab"]

# A bank is a register's name without its bit indices and the synthesis suffix
SYNTH_SUFFIX = re.compile(r"\$_[A-Za-z0-9_]+$")
BIT_INDEX = re.compile(r"(\[\d+\])+$")


def fail(message):
    sys.exit("power_breakdown: " + message)


# Liberty

def liberty_cells(paths):
    """Cell name -> {pins: {name: direction}, functions: {output: text}, sequential, gate}."""
    group = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*([^;]*);")
    cells = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        stack = []
        cell = None
        for match in group.finditer(text):
            if match.group(1):
                kind = match.group(1)
                name = match.group(2).strip().strip('"')
                stack.append((kind, name))
                if kind == "cell":
                    cell = {"pins": {}, "functions": {}, "sequential": False, "gate": False}
                    cells[name] = cell
                elif kind in ("ff", "latch", "statetable") and cell is not None:
                    cell["sequential"] = True
                elif kind in ("pin", "bus") and cell is not None:
                    cell["pins"].setdefault(re.sub(r"\[.*", "", name), None)
                continue
            if match.group(3):
                if not stack:
                    fail("%s: a closing brace outside any group" % path)
                kind, _ = stack.pop()
                if kind == "cell":
                    cell = None
                continue
            if cell is None or not stack:
                continue
            attribute = match.group(4)
            value = match.group(5).strip().strip('"')
            kind, name = stack[-1]
            pin = re.sub(r"\[.*", "", name)
            if kind in ("pin", "bus") and attribute == "direction":
                if cell["pins"].get(pin) is None:
                    cell["pins"][pin] = value
            elif kind == "pin" and attribute == "function":
                cell["functions"][pin] = value
            elif kind == "cell" and attribute == "clock_gating_integrated_cell":
                cell["gate"] = True
        if stack:
            fail("%s: unclosed groups at the end of the file" % path)
    if not cells:
        fail("no cells in %s" % " ".join(str(path) for path in paths))
    return cells


def is_repeater(cell):
    """One input and one output, which is the input or its complement."""
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return False
    function = re.sub(r"[\s()]", "", cell["functions"].get(outputs[0], ""))
    return function in (inputs[0], "!" + inputs[0], inputs[0] + "'")


def kit_libraries(tech_dir, macro):
    """The typical cell Liberty and the macro's Liberty that the set-up's kit.json names."""
    kit = json.loads((Path(tech_dir) / "kit.json").read_text())
    if "liberty_typical" not in kit or macro not in kit.get("macros", {}):
        fail("%s names no typical cell Liberty or no view of %s" % (Path(tech_dir) / "kit.json", macro))
    return [kit["liberty_typical"], kit["macros"][macro]["liberty"]]


# Netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    for match in TOKEN.finditer(text):
        yield match.group(0)


def read_netlist(path):
    """Flat netlist: instances {name: (cell, {pin: net})} and port directions."""
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    stream = list(tokens(text))
    position = 0
    instances = {}
    ports = {}
    aliases = {}

    def name_at(index):
        token = stream[index]
        return token[1:] if token.startswith("\\") else token

    def net_at(index):
        """A net, a bit of one, or a constant; returns (names, next index)."""
        token = stream[index]
        if token == "{":
            names = []
            index += 1
            while stream[index] != "}":
                bits, index = net_at(index)
                names.extend(bits)
                if stream[index] == ",":
                    index += 1
            return names, index + 1
        if re.match(r"\d+'", token):
            return ["<constant>"], index + 1
        name = name_at(index)
        index += 1
        if index + 2 < len(stream) and stream[index] == "[" and stream[index + 2] == "]":
            name = "%s[%s]" % (name, stream[index + 1])
            index += 3
        return [name], index

    while position < len(stream):
        token = stream[position]
        if token in ("module", "wire", "endmodule", "reg"):
            while token != "endmodule" and stream[position] != ";":
                position += 1
            position += 1
            continue
        if token in ("input", "output", "inout"):
            position += 1
            width = None
            if stream[position] == "[":
                width = (int(stream[position + 1]), int(stream[position + 3]))
                position += 5
            while stream[position] != ";":
                if stream[position] != ",":
                    name = name_at(position)
                    if width:
                        for bit in range(min(width), max(width) + 1):
                            ports["%s[%d]" % (name, bit)] = token
                    else:
                        ports[name] = token
                position += 1
            position += 1
            continue
        if token == "assign":
            target, position = net_at(position + 1)
            if stream[position] != "=":
                fail("%s: an assign without '=' near token %d" % (path, position))
            source, position = net_at(position + 1)
            if len(target) != len(source):
                fail("%s: an assign of unequal widths" % path)
            for left, right in zip(target, source):
                aliases[left] = right
            position += 1
            continue
        cell = token
        name = name_at(position + 1)
        if stream[position + 2] != "(":
            fail("%s: cannot read the statement at instance %s" % (path, name))
        position += 3
        pins = {}
        while stream[position] != ")":
            if stream[position] == ",":
                position += 1
                continue
            if stream[position] != ".":
                fail("%s: instance %s has a connection that is not by name" % (path, name))
            pin = stream[position + 1]
            if stream[position + 2] != "(":
                fail("%s: instance %s pin %s has no '('" % (path, name, pin))
            position += 3
            if stream[position] == ")":
                position += 1
                continue
            bits, position = net_at(position)
            if stream[position] != ")":
                fail("%s: instance %s pin %s is not closed" % (path, name, pin))
            position += 1
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
        if stream[position + 1] != ";":
            fail("%s: instance %s does not end with ';'" % (path, name))
        position += 2
        instances[name] = (cell, pins)

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    if aliases:
        instances = {name: (cell, {pin: resolve(net) for pin, net in pins.items()})
                     for name, (cell, pins) in instances.items()}
    if not instances:
        fail("%s holds no instances" % path)
    return instances, ports


# Run files

def read_instances(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != TABLE_HEADER:
            fail("%s: the header is not %s" % (path, "\t".join(TABLE_HEADER)))
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail("%s:%d: %d fields, not 6" % (path, number, len(fields)))
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail("%s:%d: a power that is not a number" % (path, number))
            # Liberty's internal power can be slightly negative, so only a non-finite value fails
            if not all(math.isfinite(value) for value in values):
                fail("%s:%d: a power that is not finite" % (path, number))
            rows.append((fields[0].replace("\\", ""), fields[1], values))
    if not rows:
        fail("%s holds no instances" % path)
    return rows


SIGNOFF_ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    """Pin or port name (instance/pin) -> (toggles per second, duty)."""
    activity = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if path.endswith(".tsv"):
        if not lines or lines[0].split("\t")[:3] != ["pin", "toggles_per_s", "duty"]:
            fail("%s: the header is not pin, toggles_per_s, duty" % path)
        for number, line in enumerate(lines[1:], start=2):
            fields = line.split("\t")
            if len(fields) != 4:
                fail("%s:%d: %d fields, not 4" % (path, number, len(fields)))
            try:
                activity[fields[0].replace("\\", "")] = (float(fields[1]), float(fields[2]))
            except ValueError:
                fail("%s:%d: an activity that is not a number" % (path, number))
        return activity

    # Sign-off's form names a pin as instance.pin, and its file ends with the loop that applies it
    body = []
    for number, line in enumerate(lines, start=1):
        if line.startswith("set "):
            match = SIGNOFF_ACTIVITY.match(line)
            if not match:
                fail("%s:%d: cannot read the activity line" % (path, number))
            body.append((number, match))
        elif body and not line.startswith("set "):
            break
    if not body:
        fail("%s holds no activity lines" % path)
    for number, match in body:
        name = match.group(1).replace("\\", "")
        try:
            values = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            fail("%s:%d: an activity that is not a number" % (path, number))
        activity[pin_key(name)] = values
    return activity


def pin_key(name):
    """instance.pin as instance/pin, at the last dot outside brackets; a port stays as it is."""
    depth = 0
    for index in range(len(name) - 1, -1, -1):
        character = name[index]
        if character == "]":
            depth += 1
        elif character == "[":
            depth -= 1
        elif character == "." and depth == 0:
            return name[:index] + "/" + name[index + 1:]
    return name


# Analysis

def unit_of(name):
    parts = re.split(r"\.(?![^\[]*\])", name)
    if len(parts) < 2:
        return None
    depth = UNIT_DEPTH.get(parts[0], 1)
    if len(parts) <= depth:
        return parts[0]
    return ".".join(parts[:depth])


def bank_of(name):
    base = SYNTH_SUFFIX.sub("", name)
    return BIT_INDEX.sub("", base)


class Design:

    def __init__(self, instances, ports, cells):
        self.instances = instances
        self.ports = ports
        self.cells = cells
        self.loads = collections.defaultdict(list)
        self.driver = {}
        for name, (cell_name, pins) in instances.items():
            cell = cells.get(cell_name)
            if cell is None:
                if PHYSICAL_CELL.search(cell_name):
                    continue
                fail("cell %s of %s is in no Liberty file" % (cell_name, name))
            for pin, net in pins.items():
                direction = cell["pins"].get(re.sub(r"\[.*", "", pin))
                if direction == "input":
                    self.loads[net].append((name, pin))
                elif direction == "output":
                    self.driver[net] = (name, pin)
                elif direction is None:
                    fail("%s has no pin %s in its Liberty view (%s)" % (cell_name, pin, name))

    def cell(self, name):
        return self.cells.get(self.instances[name][0])

    def output_net(self, name):
        cell = self.cell(name)
        for pin, net in self.instances[name][1].items():
            if cell["pins"].get(re.sub(r"\[.*", "", pin)) == "output":
                return pin, net
        return None, None

    def trace_clocks(self):
        """Walk each clock port's tree through repeaters and clock gates.

        Returns, per repeater or gate on a clock net, its root and nearest gate, and per
        clock pin of a register or SRAM, its root and gate."""
        network = {}
        sinks = {}
        for root in CLOCK_PORTS:
            if root not in self.ports:
                fail("the netlist has no clock port %s" % root)
            pending = [(root, None, None)]
            while pending:
                net, gate, parent = pending.pop()
                for name, pin in self.loads.get(net, []):
                    cell = self.cell(name)
                    if cell is None:
                        continue
                    if name in network or (name, pin) in sinks:
                        continue
                    if cell["gate"] and pin == "CLK":
                        network[name] = {"root": root, "gate": gate, "parent": parent, "kind": "gate"}
                        _, out = self.output_net(name)
                        pending.append((out, name, name))
                    elif is_repeater(cell):
                        network[name] = {"root": root, "gate": gate, "parent": parent, "kind": "repeater"}
                        _, out = self.output_net(name)
                        pending.append((out, gate, name))
                    else:
                        sinks[(name, pin)] = {"root": root, "gate": gate, "parent": parent}
        return network, sinks


def classify(design, rows, network):
    classes = {}
    for name, cell_name, _ in rows:
        cell = design.cells.get(cell_name)
        if PHYSICAL_CELL.search(cell_name) or cell is None:
            classes[name] = "physical cells"
        elif name not in design.instances:
            fail("instance %s (%s) is not in the netlist" % (name, cell_name))
        elif cell["gate"]:
            classes[name] = "clock gates"
        elif cell["sequential"]:
            classes[name] = "flip-flops"
        elif not cell["functions"] and not is_repeater(cell):
            classes[name] = "SRAM (Liberty)"
        elif is_repeater(cell):
            classes[name] = "clock buffers/inverters" if network.get(name, {}).get("kind") == "repeater" \
                else "other buffers/inverters"
        else:
            classes[name] = "other logic"
    missing = [name for name, (cell_name, _) in design.instances.items()
               if name not in classes and not PHYSICAL_CELL.search(cell_name)]
    if missing:
        fail("%d netlist instances are not in the power table, such as %s" % (len(missing), missing[0]))
    return classes


def units(design, rows, classes):
    """Unit of each instance; repeaters without a hierarchy go with the unit that drives them."""
    result = {}
    for name, cell_name, _ in rows:
        if classes[name] == "physical cells":
            result[name] = "physical cells"
        elif classes[name] == "clock buffers/inverters":
            result[name] = "clock tree"
        elif name.startswith("spare_"):
            result[name] = "spare cells"
        else:
            result[name] = unit_of(name)
    for name, cell_name, _ in rows:
        if result[name] is not None:
            continue
        unit = "top level"
        current = name
        for _ in range(64):
            if classes.get(current) != "other buffers/inverters":
                break
            input_nets = [net for pin, net in design.instances[current][1].items()
                          if design.cell(current)["pins"].get(pin) == "input"]
            driver = design.driver.get(input_nets[0]) if input_nets else None
            if driver is None:
                break
            current = driver[0]
            if unit_of(current):
                unit = unit_of(current)
                break
        result[name] = unit
    return result


def sum_by(rows, keys):
    totals = collections.OrderedDict()
    for name, _, values in rows:
        entry = totals.setdefault(keys[name], [0, 0.0, 0.0, 0.0, 0.0])
        entry[0] += 1
        for index in range(4):
            entry[index + 1] += values[index] * 1000.0
    return totals


def clock_rate(activity, root):
    if root not in activity:
        fail("the activity names no clock port %s" % root)
    return activity[root][0] / 2.0


def pin_activity(activity, name, pin):
    key = name + "/" + pin
    if key not in activity:
        fail("the activity has no pin %s" % key)
    return activity[key]


def write_table(path, header, rows):
    with open(path, "w") as handle:
        handle.write("\t".join(header) + "\n")
        for row in rows:
            handle.write("\t".join(format_cell(value) for value in row) + "\n")


def format_cell(value):
    if isinstance(value, float):
        return "%.4f" % value
    return str(value)


def text_table(title, header, rows):
    cells = [[format_cell(value) for value in row] for row in rows]
    widths = [max(len(str(item)) for item in column) for column in zip(header, *cells)] if cells \
        else [len(item) for item in header]
    lines = [title, ""]
    for row in [header] + cells:
        lines.append("  ".join(item.ljust(width) if index == 0 else item.rjust(width)
                               for index, (item, width) in enumerate(zip(row, widths))).rstrip())
    return "\n".join(lines) + "\n\n"


def breakdown(arguments):
    instances_path, activity_path = run_files(arguments)
    rows = read_instances(instances_path)
    activity = read_activity(activity_path)
    cells = liberty_cells(arguments.liberty or kit_libraries(arguments.tech, arguments.macro))
    netlist, ports = read_netlist(arguments.netlist)
    design = Design(netlist, ports, cells)
    network, sinks = design.trace_clocks()
    classes = classify(design, rows, network)
    unit = units(design, rows, classes)
    power = {name: values for name, _, values in rows}
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    report = ["Power breakdown of %s and %s\n\n" % (instances_path, activity_path)]
    header = ["", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw"]

    # Classes, with the specification's allowance per SRAM that sign-off adds
    by_class = sum_by(rows, classes)
    class_rows = [[name] + by_class.get(name, [0, 0.0, 0.0, 0.0, 0.0]) for name in CLASSES]
    srams = by_class.get("SRAM (Liberty)", [0])[0]
    class_rows.append(["SRAM allowance", srams, 0.0, 0.0, 0.0, srams * arguments.sram_mw])
    liberty_mw = sum(row[5] for row in class_rows[:-1])
    class_rows.append(["total", sum(row[1] for row in class_rows[:-1]), sum(row[2] for row in class_rows),
                       sum(row[3] for row in class_rows), sum(row[4] for row in class_rows),
                       liberty_mw + srams * arguments.sram_mw])
    write_table(out / "classes.tsv", ["class"] + header[1:], class_rows)
    report.append(text_table("Power by cell class (mW)", ["class"] + header[1:], class_rows))

    # Units
    by_unit = sum_by(rows, unit)
    unit_rows = sorted(([name] + values for name, values in by_unit.items()), key=lambda row: -row[5])
    write_table(out / "units.tsv", ["unit"] + header[1:], unit_rows)
    report.append(text_table("Power by unit (mW); repeaters outside any unit go with the unit that drives them",
                             ["unit"] + header[1:], unit_rows))

    # SRAMs
    sram_rows = []
    for name in sorted(name for name, kind in classes.items() if kind == "SRAM (Liberty)"):
        row = [name]
        for port in ("0", "1"):
            clock_key = (name, "clk" + port)
            root = sinks.get(clock_key, {}).get("root")
            rate, _ = pin_activity(activity, name, "clk" + port)
            _, duty = pin_activity(activity, name, "csb" + port)
            row += [duty, rate / (2.0 * clock_rate(activity, root)) if root else 0.0]
        row.append(power[name][3] * 1000.0)
        sram_rows.append(row)
    sram_header = ["sram", "csb0_duty", "clk0_per_cycle", "csb1_duty", "clk1_per_cycle", "liberty_mw"]
    write_table(out / "srams.tsv", sram_header, sram_rows)
    report.append(text_table("SRAMs: select duty (1 = deselected) and clock pulses per cycle of its root",
                             sram_header, sram_rows))

    # Clock tree by branch: root, nearest gate, and what the branch feeds
    fed = collections.defaultdict(set)
    for (name, pin), sink in sinks.items():
        if classes.get(name) == "SRAM (Liberty)":
            label = "SRAM"
        elif classes.get(name) == "flip-flops":
            label = "registers of %s" % unit.get(name, "?")
        else:
            label = "logic of %s" % unit.get(name, "?")
        parent = sink["parent"]
        while parent is not None:
            fed[parent].add(label)
            parent = network[parent]["parent"]
    branch = {}
    for name, node in network.items():
        if node["kind"] != "repeater":
            continue
        gate = "ungated" if node["gate"] is None else "behind " + re.sub(r"\[\d+\]", "[*]", node["gate"])
        # Spare flip-flops hang on whichever leaf is near, so they do not name a branch
        feeds = sorted(fed.get(name, {"nothing"}))
        if len(feeds) > 1:
            feeds = [label for label in feeds if label != "registers of spare cells"]
        if feeds == ["SRAM"]:
            target = "SRAM clocks only"
        elif len(feeds) == 1:
            target = feeds[0]
        else:
            target = "registers of several units" + (" and SRAM" if "SRAM" in feeds else "")
        branch[name] = "%s | %s | %s" % (node["root"], gate, target)
    tree_rows = [row for row in rows if row[0] in branch]
    by_branch = sum_by(tree_rows, branch)
    branch_rows = sorted(([name] + values for name, values in by_branch.items()), key=lambda row: -row[5])
    write_table(out / "clock_tree.tsv", ["branch"] + header[1:], branch_rows)
    report.append(text_table("Clock buffers and inverters by root | gate | what they feed (mW)",
                             ["branch"] + header[1:], branch_rows))

    # Register banks
    banks = collections.OrderedDict()
    for name, cell_name, values in rows:
        if classes[name] != "flip-flops":
            continue
        cell = design.cell(name)
        output = "Q" if "Q" in cell["pins"] else "Q_N"
        clock_pin = next((pin for pin in ("CLK", "CLK_N", "GATE", "GATE_N") if pin in cell["pins"]), None)
        if clock_pin is None:
            fail("%s (%s) has no clock pin" % (name, cell_name))
        # Spare flip-flops wait off the trees; their rates are counted in clk_pix cycles
        sink = sinks.get((name, clock_pin), {"root": "none", "gate": None})
        rate = clock_rate(activity, CLOCK_PORTS[0] if sink["root"] == "none" else sink["root"])
        # An unconnected output, as on the spare flip-flops, does not move
        connected = output in design.instances[name][1]
        q_toggles = pin_activity(activity, name, output)[0] if connected else 0.0
        clock_toggles, _ = pin_activity(activity, name, clock_pin)
        entry = banks.setdefault(bank_of(name), {"root": sink["root"], "bits": 0, "q": 0.0, "clock": 0.0,
                                                 "mw": 0.0, "gate": sink["gate"]})
        entry["bits"] += 1
        entry["q"] += q_toggles / rate
        entry["clock"] += clock_toggles / (2.0 * rate)
        entry["mw"] += values[3] * 1000.0
    bank_rows = []
    for name, entry in banks.items():
        q = entry["q"] / entry["bits"]
        clock = entry["clock"] / entry["bits"]
        candidate = "yes" if clock > 0.5 and q < 0.1 * clock else ""
        gate = "" if entry["gate"] is None else re.sub(r"\[\d+\]", "[*]", entry["gate"])
        bank_rows.append([name, entry["root"], entry["bits"], q, clock, entry["mw"], gate, candidate])
    bank_rows.sort(key=lambda row: -row[5])
    bank_header = ["bank", "clock", "bits", "q_toggles_per_cycle", "clock_per_cycle", "flop_mw", "gate",
                   "gating_candidate"]
    write_table(out / "registers.tsv", bank_header, bank_rows)
    report.append(text_table("Register banks, highest flip-flop power first (the %d of %d that hold %.0f%% of it);"
                             " a candidate's clock runs in more than half the cycles and Q moves in under a tenth"
                             " of those" % (min(40, len(bank_rows)), len(bank_rows),
                                            100.0 * sum(row[5] for row in bank_rows[:40])
                                            / max(sum(row[5] for row in bank_rows), 1e-12)),
                             bank_header, bank_rows[:40]))
    candidates = [row for row in bank_rows if row[7]]
    report.append("Gating candidates: %d banks, %d bits, %.3f mW of flip-flop power\n" % (
        len(candidates), sum(row[2] for row in candidates), sum(row[5] for row in candidates)))

    (out / "summary.txt").write_text("".join(report))
    sys.stdout.write("".join(report))


def run_files(arguments):
    if arguments.run:
        run = Path(arguments.run)
        instances = run / "power" / "instances.tsv"
        for activity in (run / "activity" / "activity.tcl", run / "activity.tcl"):
            if activity.exists():
                break
        else:
            fail("%s holds no activity.tcl" % run)
        return str(instances), str(activity)
    if not arguments.instances or not arguments.activity:
        fail("give a sign-off run folder, or --instances and --activity")
    return arguments.instances, arguments.activity


def read_summary_table(path, key):
    table = collections.OrderedDict()
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[0] != key or "total_mw" not in header:
            fail("%s: not a %s table" % (path, key))
        column = header.index("total_mw")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail("%s:%d: %d fields, not %d" % (path, number, len(fields), len(header)))
            try:
                table[fields[0]] = (int(fields[1]), float(fields[column]))
            except ValueError:
                fail("%s:%d: a count or power that is not a number" % (path, number))
    return table


def compare(arguments):
    report = ["Before: %s\nAfter:  %s\n\n" % (arguments.before, arguments.after)]
    for name, key in (("classes.tsv", "class"), ("units.tsv", "unit")):
        before = read_summary_table(Path(arguments.before) / name, key)
        after = read_summary_table(Path(arguments.after) / name, key)
        rows = []
        for item in list(before) + [item for item in after if item not in before]:
            cells_before, mw_before = before.get(item, (0, 0.0))
            cells_after, mw_after = after.get(item, (0, 0.0))
            rows.append([item, cells_before, cells_after, mw_before, mw_after, mw_after - mw_before])
        header = [key, "cells_before", "cells_after", "before_mw", "after_mw", "change_mw"]
        report.append(text_table("Power by %s, before and after (mW)" % key, header, rows))
        if arguments.out:
            Path(arguments.out).mkdir(parents=True, exist_ok=True)
            write_table(Path(arguments.out) / ("compare_" + name), header, rows)
    sys.stdout.write("".join(report))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    one = commands.add_parser("run", help="tables of one run")
    one.add_argument("run", nargs="?", help="sign-off run folder with power/instances.tsv and activity.tcl")
    one.add_argument("--instances", help="per-instance power table")
    one.add_argument("--activity", help="per-pin activity: sign-off's activity.tcl or an estimate's .tsv")
    one.add_argument("--netlist", required=True, help="Verilog netlist of the same layout")
    one.add_argument("--tech", default="build/tech", help="technology set-up folder, whose kit.json names the Liberty")
    one.add_argument("--macro", help="the SRAM macro whose Liberty the set-up names")
    one.add_argument("--liberty", action="append", help="Liberty files in place of the set-up's")
    one.add_argument("--sram-mw", type=float, default=8.0, help="allowance added to each SRAM")
    one.add_argument("--out", required=True, help="folder for the tables")

    two = commands.add_parser("compare", help="class and unit tables of two runs")
    two.add_argument("before", help="tables folder of the first run")
    two.add_argument("after", help="tables folder of the second run")
    two.add_argument("--out", help="folder for the comparison tables")

    arguments = parser.parse_args()
    if arguments.command == "run":
        breakdown(arguments)
    else:
        compare(arguments)


if __name__ == "__main__":
    main()
