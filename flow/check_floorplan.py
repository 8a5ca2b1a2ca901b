#!/usr/bin/env python3
"""Hold the placed layout and the flow settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from pathlib import Path

FLOW_DIR = Path(__file__).resolve().parent

WEST_PORTS = ("s_", "clk_fab", "rst_fab_n", "scan_in", "scan_en", "scan_mode", "clk_pix", "rst_pix_n", "st_")
MID_PORTS = ("clk_pix", "rst_pix_n", "st_")
EAST_PORTS = ("m_", "scan_out")


def tcl_settings(path, variant=None):
    """Plain set commands, with a variant_setting taken from the environment as in Tcl."""
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\S+)\s+(.+?)\s*$", line)
        if not match:
            continue
        value = match.group(2)
        setting = re.fullmatch(r"\[variant_setting\s+(\w+)\s+(\S+)\]", value)
        if setting:
            name, default = setting.groups()
            value = os.environ.get(name) or default
            if os.environ.get(name) and variant is not None:
                variant[name] = value
        elif value.startswith("{") and value.endswith("}"):
            value = value[1:-1].split()
        values[match.group(1)] = value
    return values


def read_lef(paths):
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            body = macro.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END\s+\1\s", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL")
            cls = re.search(r"CLASS ([\w ]+?) ;", body)
            masters[macro.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "pins": pins,
                "class": cls.group(1) if cls else "",
            }
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    design = {"rows": [], "components": {}, "pins": {}, "blockages": [], "nets": {}, "routed_layers": set()}
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = design["units"]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / scale for value in die.groups())

    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y = int(row.group(2)) / scale, int(row.group(3)) / scale
        count, step = int(row.group(5)), int(row.group(7)) / scale
        design["rows"].append((x, y, x + count * step))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        placed = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        design["components"][unescape(match.group(1))] = {
            "master": match.group(2),
            "placed": placed is not None,
            "x": int(placed.group(2)) / scale if placed else None,
            "y": int(placed.group(3)) / scale if placed else None,
            "orient": placed.group(4) if placed else None,
        }

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)\s+\+ NET (\S+)(.*)", entry, re.S)
        if not match:
            continue
        rest = match.group(3)
        layer = re.search(r"\+ LAYER (\S+)", rest)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        use = re.search(r"\+ USE (\w+)", rest)
        design["pins"].setdefault(unescape(match.group(1)), []).append({
            "net": unescape(match.group(2)),
            "layer": layer.group(1) if layer else None,
            "x": int(placed.group(1)) / scale if placed else None,
            "y": int(placed.group(2)) / scale if placed else None,
            "use": use.group(1) if use else "SIGNAL",
        })

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"- PLACEMENT(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry, re.S)
        if match:
            box = tuple(int(value) / scale for value in match.groups()[1:])
            design["blockages"].append({"soft": "SOFT" in match.group(1), "box": box})

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2))]
        design["nets"][unescape(match.group(1))] = connections
        design["routed_layers"].update(re.findall(r"(?:ROUTED|NEW) (\w+)", match.group(2)))
    return design


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failures += 1


class Netlist:
    """Connectivity of the placed DEF with pin directions from the LEF views."""

    def __init__(self, design, masters, port_directions):
        self.design = design
        self.masters = masters
        self.port_directions = port_directions
        self.pin_net = {}
        self.drivers = {}
        self.loads = {}
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                if inst == "PIN":
                    ports = design["pins"].get(pin, [])
                    if ports and self.port_direction(pin) == "INPUT":
                        self.drivers[net] = ("PIN", pin)
                    else:
                        self.loads.setdefault(net, []).append(("PIN", pin))
                    continue
                self.pin_net[(inst, pin)] = net
                if self.direction(inst, pin) == "OUTPUT":
                    self.drivers[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))

    def port_direction(self, name):
        return self.port_directions.get(name, "INPUT")

    def master(self, inst):
        return self.masters[self.design["components"][inst]["master"]]

    def direction(self, inst, pin):
        return self.master(inst)["pins"].get(pin, ("INPUT", "SIGNAL"))[0]

    def signal_inputs(self, inst):
        return [pin for pin, (direction, use) in self.master(inst)["pins"].items()
                if direction == "INPUT" and use == "SIGNAL"]

    def is_scan_flop(self, inst):
        return "SCD" in self.master(inst)["pins"]

    def is_buffer(self, inst):
        return len(self.signal_inputs(inst)) == 1 and not self.is_scan_flop(inst)

    def source(self, net):
        """Driver of a net, followed back through buffers and inverters."""
        for _ in range(1000):
            driver = self.drivers.get(net)
            if driver is None or driver[0] == "PIN":
                return driver
            inst = driver[0]
            if not self.is_buffer(inst):
                return driver
            net = self.pin_net.get((inst, self.signal_inputs(inst)[0]))
        return None

    def clock_port(self, inst):
        """Port that clocks a flop, through buffers and clock gates."""
        pin = "CLK" if (inst, "CLK") in self.pin_net else "CLK_N"
        net = self.pin_net.get((inst, pin))
        for _ in range(1000):
            driver = self.drivers.get(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            gate = driver[0]
            if (gate, "CLK") in self.pin_net and not self.is_scan_flop(gate):
                net = self.pin_net[(gate, "CLK")]
            elif self.is_buffer(gate):
                net = self.pin_net.get((gate, self.signal_inputs(gate)[0]))
            else:
                return None
        return None

    def buffered_loads(self, net):
        """Loads of a net, looking through buffers."""
        found = []
        pending = [net]
        while pending:
            current = pending.pop()
            for inst, pin in self.loads.get(current, []):
                if inst != "PIN" and self.is_buffer(inst):
                    outputs = [p for p, (d, u) in self.master(inst)["pins"].items() if d == "OUTPUT"]
                    for output in outputs:
                        if (inst, output) in self.pin_net:
                            pending.append(self.pin_net[(inst, output)])
                else:
                    found.append((inst, pin))
        return found


def check_floorplan(report, design, start, settings, masters):
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    core_x0 = min(r[0] for r in design["rows"])
    core_y0 = min(r[1] for r in design["rows"])
    core_x1 = max(r[2] for r in design["rows"])
    row_height = masters[settings["tap_master"]]["height"]
    core_y1 = max(r[1] for r in design["rows"]) + row_height
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)

    used = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"]
               for c in start["components"].values())
    utilization = 100.0 * used / core_area
    target = 100.0 * float(settings["start_utilization"])
    report.check("starting utilization", abs(utilization - target) <= 1.0,
                 f"{utilization:.2f}% of the core after taps and scan swap, target {target:.0f} +-1")

    aspect = (die_x1 - die_x0) / (die_y1 - die_y0)
    wanted = float(settings["die_aspect"])
    report.check("aspect ratio", abs(aspect - wanted) <= 0.03 * wanted,
                 f"die {die_x1 - die_x0:.2f} x {die_y1 - die_y0:.2f} um, {aspect:.3f}:1, target {wanted} +-3%")

    margin = float(settings["die_margin"])
    margins = {"west": core_x0 - die_x0, "south": core_y0 - die_y0, "east": die_x1 - core_x1, "north": die_y1 - core_y1}
    widest = margin + 5 * row_height
    report.check("die margin", all(margin - 0.005 <= value <= widest for value in margins.values()),
                 ", ".join(f"{side} {value:.2f}" for side, value in margins.items())
                 + f" um, each {margin} to {widest:.2f}")
    return (core_x0, core_y0, core_x1, core_y1)


def check_macros(report, design, settings, masters, core):
    core_x0, core_y0, core_x1, core_y1 = core
    master_name = settings["sram_master"]
    size = masters[master_name]
    macros = {name: c for name, c in design["components"].items() if c["master"] == master_name}
    report.check("macro count", len(macros) == int(settings["sram_count"]),
                 f"{len(macros)} instances of {master_name}")
    if not macros:
        return []

    boxes = {}
    north, south = [], []
    for name, comp in macros.items():
        box = (comp["x"], comp["y"], comp["x"] + size["width"], comp["y"] + size["height"])
        boxes[name] = box
        if abs(box[3] - core_y1) < 0.01 and comp["orient"] == "N":
            north.append(name)
        elif abs(box[1] - core_y0) < 0.01 and comp["orient"] == "FS":
            south.append(name)
    report.check("macro rows and orientation", len(north) == 3 and len(south) == 3,
                 f"{len(north)} flush north in R0, {len(south)} flush south in MX")

    low, high = (float(value) for value in settings["macro_top_window"])
    pitch = float(settings["gcell_pitch"])
    offsets = {name: box[3] % pitch for name, box in boxes.items()}
    report.check("macro top edges", all(low <= value <= high for value in offsets.values()),
                 "offsets above a routing cell edge " + ", ".join(sorted({f"{v:.2f}" for v in offsets.values()}))
                 + f" um, window {low} to {high}")

    north_lines = settings["north_lines"]
    north_parity = {"even": 0, "odd": 1}.get(north_lines)
    order_ok = north_parity is not None
    for name in macros:
        index = int(re.search(r"\[(\d+)\]", name).group(1)) if re.search(r"\[(\d+)\]", name) else -1
        column = sorted({round(b[0], 2) for b in boxes.values()}).index(round(boxes[name][0], 2))
        if column != index // 2 or (name in north) != (index % 2 == north_parity):
            order_ok = False
    report.check("macro order", order_ok,
                 f"lines 2k and 2k+1 in column k, west to east, {north_lines} lines in the north row")

    spacing = float(settings["macro_spacing"])
    west = float(settings["macro_west_space"])
    gaps = []
    westmost = []
    for row in (north, south):
        ordered = sorted(row, key=lambda name: boxes[name][0])
        if ordered:
            westmost.append(boxes[ordered[0]][0] - core_x0)
        gaps += [boxes[b][0] - boxes[a][2] for a, b in zip(ordered, ordered[1:])]
    report.check("macro spacing", bool(gaps) and min(gaps) >= spacing,
                 f"narrowest channel {min(gaps) if gaps else 0:.2f} um, at least {spacing}")
    # The spare width is shared evenly, so the west space equals the channels.
    narrowest = min(gaps) if gaps else 0.0
    report.check("west macro space", bool(westmost) and all(value >= west and abs(value - narrowest) <= 1.0 for value in westmost),
                 "westmost macros " + ", ".join(f"{value:.2f}" for value in westmost)
                 + f" um from the core edge, at least {west} and equal to the channels ({narrowest:.2f})")

    halo = float(settings["macro_halo"])
    intruders = []
    for name, comp in design["components"].items():
        master = masters[comp["master"]]
        if comp["master"] == master_name or not comp["placed"]:
            continue
        x0, y0 = comp["x"], comp["y"]
        x1, y1 = x0 + master["width"], y0 + master["height"]
        for box in boxes.values():
            if x0 < box[2] + halo and x1 > box[0] - halo and y0 < box[3] + halo and y1 > box[1] - halo:
                intruders.append(name)
    report.check("macro keep-outs", not intruders,
                 f"{len(intruders)} cells within {halo} um of a macro" + (f", such as {intruders[0]}" if intruders else ""))

    soft = [b["box"] for b in design["blockages"] if b["soft"]]
    channels = []
    for row in (north, south):
        ordered = sorted(row, key=lambda name: boxes[name][0])
        left = core_x0
        for name in ordered:
            channels.append((left, boxes[name][1], boxes[name][0], boxes[name][3]))
            left = boxes[name][2]
    covered = [c for c in channels if any(s[0] <= c[0] + 0.01 and s[2] >= c[2] - 0.01
                                          and s[1] <= c[1] + 0.01 and s[3] >= c[3] - 0.01 for s in soft)]
    report.check("channel blockages", len(covered) == len(channels),
                 f"{len(covered)} of {len(channels)} channels under soft blockages")
    return [boxes[name] for name in north + south]


def check_pins(report, design, settings, macro_boxes):
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    tops = [box[3] for box in macro_boxes if box[1] < (die_y0 + die_y1) / 2]
    bottoms = [box[1] for box in macro_boxes if box[1] >= (die_y0 + die_y1) / 2]
    band_low = max(tops) if tops else die_y0
    band_high = min(bottoms) if bottoms else die_y1
    middle = (band_low + band_high) / 2
    window = float(settings["pin_mid_window"]) / 2

    wrong = []
    signal_pins = 0
    for name, shapes in design["pins"].items():
        for shape in shapes:
            if shape["use"] in ("POWER", "GROUND"):
                continue
            signal_pins += 1
            x, y = shape["x"], shape["y"]
            edge = ("west" if x is not None and abs(x - die_x0) < 1 else
                    "east" if x is not None and abs(x - die_x1) < 1 else "other")
            if name.startswith(EAST_PORTS):
                expected = "east"
            elif name.startswith(WEST_PORTS):
                expected = "west"
            else:
                expected = None
            if expected is None or edge != expected:
                wrong.append(f"{name} on {edge}")
            elif name.startswith(MID_PORTS) and abs(y - middle) > window:
                wrong.append(f"{name} at y {y:.1f}, not within {window} um of {middle:.1f}")
    report.check("pin sides", signal_pins > 0 and not wrong,
                 f"{signal_pins} signal pins, {len(wrong)} misplaced" + (f": {', '.join(wrong[:5])}" if wrong else ""))


def check_chains(report, design, settings, netlist):
    chain_count = int(settings["chain_count"])
    scan_in = settings["scan_in_port"]
    scan_out = settings["scan_out_port"]
    fabric = settings["fabric_clock"]
    pixel = settings["pixel_clock"]
    tie_master = settings["tie_master"]

    flops = [name for name, comp in design["components"].items()
             if comp["master"] in netlist.masters and netlist.is_scan_flop(name)]

    # Spare flops hold scan enable on a tie cell until an ECO takes them, so they stay off the chains
    def tied_enable(flop):
        origin = netlist.source(netlist.pin_net.get((flop, "SCE")))
        return origin is not None and origin[0] != "PIN" and design["components"][origin[0]]["master"] == tie_master

    spares = [flop for flop in flops if tied_enable(flop)]
    flops = [flop for flop in flops if flop not in spares]
    clocks = {flop: netlist.clock_port(flop) for flop in flops}

    def first_stage(flop, gate):
        q_net = netlist.pin_net.get((flop, "Q"))
        loads = [load for load in netlist.buffered_loads(q_net) if load[0] != gate and load[1] != "SCD"]
        if len(loads) != 1 or loads[0][1] != "D" or loads[0][0] not in clocks:
            return False
        origin = netlist.source(netlist.pin_net.get((flop, "D")))
        if origin is None or origin[0] == "PIN":
            return True
        if design["components"][origin[0]]["master"] == tie_master:
            return True
        return origin[0] in clocks and clocks[origin[0]] != clocks[flop]

    chains = []
    problems = []
    for index in range(chain_count):
        in_port = f"{scan_in}[{index}]"
        out_port = f"{scan_out}[{index}]"
        in_net = design["pins"].get(in_port, [{}])[0].get("net")
        out_net = design["pins"].get(out_port, [{}])[0].get("net")
        gate = netlist.source(out_net) if out_net else None
        if in_net is None or gate is None or gate[0] == "PIN":
            problems.append(f"chain {index} has no {in_port} or no gate on {out_port}")
            chains.append([])
            continue
        gate = gate[0]
        chain = []
        net = in_net
        reached_gate = False
        while True:
            loads = netlist.buffered_loads(net)
            scan_loads = [inst for inst, pin in loads if pin == "SCD"]
            if len(scan_loads) > 1:
                problems.append(f"chain {index} forks after {chain[-1] if chain else in_port}")
                break
            if not scan_loads:
                reached_gate = any(inst == gate for inst, pin in loads)
                break
            flop = scan_loads[0]
            if flop in chain:
                problems.append(f"chain {index} loops at {flop}")
                break
            chain.append(flop)
            net = netlist.pin_net.get((flop, "Q"))
        if not reached_gate:
            problems.append(f"chain {index} does not reach the gate of {out_port}")
        if chain and first_stage(chain[-1], gate):
            problems.append(f"chain {index} ends on synchronizer first stage {chain[-1]}")
        chains.append(chain)

    lengths = [len(chain) for chain in chains]
    report.check("chain count", len(chains) == chain_count and all(lengths) and not problems,
                 f"{sum(1 for n in lengths if n)} of {chain_count} chains traced from scan_in to the scan_out gate"
                 + (f"; {'; '.join(problems[:4])}" if problems else ""))

    chain0_clocks = {clocks[flop] for flop in chains[0]} if chains else set()
    report.check("chain 0 clock", chain0_clocks == {fabric},
                 f"{lengths[0] if lengths else 0} flops clocked by {', '.join(sorted(map(str, chain0_clocks))) or 'none'}")

    pixel_clocks = {clocks[flop] for chain in chains[1:] for flop in chain}
    pixel_lengths = lengths[1:]
    report.check("pixel chains", pixel_clocks == {pixel} and pixel_lengths and max(pixel_lengths) - min(pixel_lengths) <= 3,
                 f"lengths {', '.join(map(str, pixel_lengths))}, clocked by {', '.join(sorted(map(str, pixel_clocks)))}")

    stitched = {flop for chain in chains for flop in chain}
    report.check("scan coverage", stitched == set(flops),
                 f"{len(stitched)} of {len(flops)} scan flops in a chain, {len(spares)} spare flops left out")

    enable = settings["scan_enable_port"]
    enable_net = design["pins"].get(enable, [{}])[0].get("net")
    enable_loads = {inst for inst, pin in netlist.buffered_loads(enable_net) if pin == "SCE"} if enable_net else set()
    unreached = [flop for flop in flops if flop not in enable_loads]
    direct = len(netlist.loads.get(enable_net, [])) if enable_net else 0
    report.check("scan enable", not unreached and 0 < direct <= 50,
                 f"reaches {len(flops) - len(unreached)} of {len(flops)} flops, port drives {direct} pins")


def check_layers(report, design, settings, layers):
    top = layers["max_signal_layer"]
    order = ["li1", "met1", "met2", "met3", "met4", "met5"]
    allowed = set(order[: order.index(top) + 1])
    pin_layers = {settings["pin_hor_layer"], settings["pin_ver_layer"]}
    signal_pin_layers = {shape["layer"] for shapes in design["pins"].values() for shape in shapes
                         if shape["use"] not in ("POWER", "GROUND")}
    routed = design["routed_layers"]
    report.check("routing layers", top == "met4" and pin_layers <= allowed and signal_pin_layers <= allowed
                 and routed <= allowed,
                 f"signals up to {top}, pins on {', '.join(sorted(signal_pin_layers))}, "
                 f"routed on {', '.join(sorted(routed)) or 'nothing yet'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="layout build folder")
    parser.add_argument("--tech", required=True, help="technology set-up folder")
    parser.add_argument("--placed", help="placed DEF, by default 11_placed.def in the build folder")
    parser.add_argument("--start", help="DEF after taps and scan swap, by default 07_power_grid.def")
    args = parser.parse_args()

    report = Report()
    try:
        variant = {}
        settings = tcl_settings(FLOW_DIR / "settings.tcl", variant)
        outline = settings["outline"]
        variant.pop("OUTLINE", None)
        settings.update(tcl_settings(FLOW_DIR / f"outline_{outline}.tcl", variant))
        print(f"Outline {outline}")
        if variant:
            print("Layout variant " + " ".join(f"{name}={value}" for name, value in sorted(variant.items()))
                  + ": utilization, aspect ratio and macro order are held to the variant's settings")
        layers = tcl_settings(Path(args.tech) / "layers.tcl")
        kit = tcl_settings(Path(args.tech) / "kit.tcl")
        masters = read_lef([kit["kit_cell_lef"], kit[f"kit_macro_lef({settings['sram_master']})"]])
        placed_path = Path(args.placed or Path(args.build) / "11_placed.def")
        placed = read_def(placed_path)
        start = read_def(args.start or Path(args.build) / "07_power_grid.def")
        directions = {unescape(name): direction for name, direction in
                      re.findall(r"^\s+- (\S+) \+ NET \S+.*?\+ DIRECTION (\w+)", placed_path.read_text(), re.M)}
        netlist = Netlist(placed, masters, directions)

        unplaced = [name for name, comp in placed["components"].items() if not comp["placed"]]
        report.check("placement", not unplaced, f"{len(placed['components'])} components, {len(unplaced)} unplaced")
        core = check_floorplan(report, placed, start, settings, masters)
        macro_boxes = check_macros(report, placed, settings, masters, core)
        check_pins(report, placed, settings, macro_boxes)
        check_chains(report, placed, settings, netlist)
        check_layers(report, placed, settings, layers)
    except (OSError, KeyError, AttributeError, ValueError, IndexError) as error:
        report.check("inputs", False, f"{type(error).__name__}: {error}")

    print(f"{'FAILED' if report.failures else 'PASSED'}: {report.failures} checks failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
