#!/usr/bin/env python3
"""Excerpts of a sign-off run for the run record: power, IR drop, DRC and LVS, and the record text."""

import argparse
import csv
import hashlib
import json
import re
import sys
from pathlib import Path

WORST_COUNT = 5

# Supply pins of the kit's standard cells; the SRAM's are named after the rails
CELL_SUPPLY_PINS = {"VPWR", "VGND", "VPB", "VNB"}


def fail(message):
    sys.exit(f"path_excerpts: {message}")


def load_report(run):
    path = run / "report.json"
    if not path.is_file():
        fail(f"{path} is missing")
    return json.loads(path.read_text())


def check(report, name):
    checks = report.get("checks", {})
    if name not in checks:
        fail(f"report.json has no {name} check")
    return checks[name]


# Power

POWER_FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                 "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns")


def power_text(report, run):
    power = check(report, "power")
    figures = power.get("figures", {})
    missing = [name for name in POWER_FIGURES if name not in figures]
    if missing:
        fail(f"report.json's power check gives no {', '.join(missing)}")
    lines = [f"Power, sign-off run {run}, check status {power.get('status')}", ""]
    for item in power.get("items", []):
        lines.append(f"{item['name']}: {item.get('status')}, {item.get('text')}")
    lines.append("")
    for name in POWER_FIGURES:
        lines.append(f"{name}: {figures[name].get('value')}")
    for note in power.get("notes", []):
        lines.append(f"note: {note}")
    return "\n".join(lines) + "\n"


# IR drop

def log_figure(log, label):
    match = re.search(rf"^{label}\s*:\s*(\S+)\s*V\s*$", log, re.MULTILINE)
    if not match:
        fail(f"no '{label}' line in the IR log")
    return float(match.group(1))


def rail_points(run, rail):
    log_path = run / "ir" / f"{rail}.log"
    table_path = run / "ir" / f"{rail}.voltage.csv"
    for path in (log_path, table_path):
        if not path.is_file():
            fail(f"{path} is missing")
    log = log_path.read_text()
    supply = log_figure(log, "Supply voltage")
    worst_log = log_figure(log, "Worstcase IR drop")

    # Worst terminal of each instance
    worst = {}
    with table_path.open(newline="") as table:
        reader = csv.DictReader(table)
        expected = {"Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"}
        if not reader.fieldnames or not expected <= set(reader.fieldnames):
            fail(f"{table_path} does not have the columns {sorted(expected)}")
        for line, row in enumerate(reader, start=2):
            try:
                drop = abs(float(row["Voltage"]) - supply)
                x = float(row["X location"])
                y = float(row["Y location"])
            except (TypeError, ValueError):
                fail(f"{table_path}:{line} cannot be read: {row}")
            name = row["Instance"].replace("\\", "")
            if name not in worst or drop > worst[name][0]:
                worst[name] = (drop, row["Terminal"], row["Layer"], x, y)
    if not worst:
        fail(f"{table_path} holds no instances")
    ranked = sorted(worst.items(), key=lambda item: (-item[1][0], item[0]))
    cells = [item for item in ranked if item[1][1] in CELL_SUPPLY_PINS]
    return supply, worst_log, len(worst), ranked[:WORST_COUNT], cells[:WORST_COUNT]


def ir_text(run):
    report = load_report(run)
    ir = check(report, "ir")
    rails = [item["name"].split("/", 1)[1] for item in ir.get("items", []) if item["name"].startswith("drop/")]
    if not rails:
        # A check that measured nothing is quoted as it stands, open or failed, with its
        # pending reason; only a passed check without a rail is a fault of the report
        if ir.get("status") == "pass" or not ir.get("items"):
            fail("report.json's ir check names no rail")
        lines = [f"Static IR drop, sign-off run {run}, check status {ir.get('status')}, no rail measured", ""]
        for item in ir["items"]:
            lines.append(f"{item['name']}: {item.get('status')}, {item.get('text')}")
            if item.get("pending"):
                lines.append(f"  pending: {item['pending']}")
        return "\n".join(lines) + "\n"
    results = {rail: rail_points(run, rail) for rail in rails}
    core_supply = max(supply for supply, *_ in results.values())
    if core_supply <= 0:
        fail("no rail has a positive supply voltage")

    lines = [f"Static IR drop, sign-off run {run}, check status {ir.get('status')}", ""]
    for item in ir["items"]:
        lines.append(f"{item['name']}: {item.get('status')}, {item.get('text')}")
    heading = f"{'drop mV':>9} {'% of ' + format(core_supply, 'g') + ' V':>11}  {'x um':>9} {'y um':>9}  instance (terminal, layer)"
    for rail, (supply, worst_log, instances, ranked, cells) in results.items():
        lines += ["", f"{rail} at {supply:.3f} V, worst drop on the grid {worst_log * 1000:.3f} mV, {instances} instances"]
        for title, rows in ((f"Worst {len(ranked)} instances", ranked), (f"Worst {len(cells)} standard cells", cells)):
            lines += [title, heading]
            for name, (drop, terminal, layer, x, y) in rows:
                lines.append(f"{drop * 1000:9.3f} {100 * drop / core_supply:11.4f}  {x:9.2f} {y:9.2f}  {name} ({terminal}, {layer})")
    return "\n".join(lines) + "\n"


# DRC and LVS

def leading_count(text):
    match = re.match(r"(\d+) ", text)
    return int(match.group(1)) if match else None


def checks_text(run):
    report = load_report(run)
    lines = [f"DRC and LVS, sign-off run {run}, verdict {report.get('verdict')}"]
    not_run = report.get("not_run", [])
    for name in ("drc", "lvs"):
        if name in not_run:
            fail(f"sign-off did not run {name}")
        result = check(report, name)
        status = result.get("status")
        if status not in ("pass", "fail"):
            fail(f"{name} has status {status}")
        lines += ["", f"{name.upper()}: {status}, {result.get('seconds')} s"]
        for figure, value in result.get("figures", {}).items():
            lines.append(f"  {figure}: {value.get('value')}")
        for item in result.get("items", []):
            lines.append(f"  {item['name']}: {item.get('status')}, {item.get('text')}")
        for note in result.get("notes", []):
            lines.append(f"  note: {note}")
        if name == "drc" and "drc_violations" not in result.get("figures", {}):
            fail("the drc check gives no drc_violations figure")
        if name == "lvs":
            counted = [leading_count(item.get("text", "")) for item in result.get("items", [])]
            if not any(count is not None for count in counted):
                fail("no LVS item gives a count")
    return "\n".join(lines) + "\n"


# Run record

def section(title, text):
    body = "\n".join(f"   {line}" if line else "" for line in text.rstrip("\n").split("\n"))
    return f"{title}\n{'-' * len(title)}\n\n.. code-block:: text\n\n{body}\n"


def read_required(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return path.read_text()


def clock_table(text):
    """Title, parasitics and table of a clock report."""
    lines = text.split("\n")
    start = next((i for i, line in enumerate(lines) if line.strip().startswith("late arrival")), None)
    if start is None or not lines[1].startswith("Parasitics"):
        fail("a clock report has no table")
    end = next((i for i in range(start, len(lines)) if not lines[i].strip()), len(lines))
    return lines[:2], lines[start:end]


def path_summary(text):
    head, _, rest = text.partition("\n== ")
    return head.rstrip("\n")


def worst_of_each_class(text):
    """The first path under every class heading."""
    blocks = []
    for part in text.split("\n== ")[1:]:
        title, _, body = part.partition("\n")
        paths = body.strip("\n").split("\n\n")
        first = paths[0] if paths else ""
        blocks.append(f"{title}\n{first}")
    return "\n\n".join(blocks)


def layout_matches(report, layout):
    recorded = report.get("inputs", {}).get(str(layout))
    if recorded is None:
        fail(f"report.json records no digest of {layout}")
    if not layout.is_file():
        fail(f"{layout} is missing")
    digest = hashlib.sha256()
    with layout.open("rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest() == recorded


def record_text(reports, run, layout, modes, corners, picture):
    report = load_report(run)
    parts = []

    if not layout_matches(report, layout):
        fail(f"{layout} differs from the layout that the sign-off run checked")

    tables = []
    for corner in corners:
        first = None
        for mode in modes:
            head, table = clock_table(read_required(reports / f"clock_{mode}_{corner}.txt"))
            if first is not None and table == first[1] and head[1] == first[0][1]:
                tables += [f"{head[0]}: the same as in mode {modes[0]}", ""]
                continue
            first = first or (head, table)
            tables += head + table + [""]
    parts.append(section("Clock insertion delay and skew", "\n".join(tables)))

    summaries = []
    for mode in modes:
        for side in ("setup", "hold"):
            summaries += [path_summary(read_required(reports / f"paths_{mode}_{side}.txt")), ""]
    parts.append(section("Worst paths by class", "\n".join(summaries)))

    for mode, side in (("func", "setup"), ("func", "hold"), ("shift", "hold")):
        text = read_required(reports / f"paths_{mode}_{side}.txt")
        parts.append(section(f"Worst {side} path of each class, {mode}", worst_of_each_class(text)))

    parts.append(section("Power", power_text(report, run)))
    parts.append(section("IR drop", read_required(reports / "ir_worst.txt")))
    parts.append(section("DRC and LVS", read_required(reports / "drc_lvs.txt")))
    if not (reports / picture).is_file():
        fail(f"{reports / picture} is missing")
    parts.append(f"The placement density picture is ``{reports / picture}``.\n")
    return "\n".join(parts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("part", choices=("ir", "checks", "record"))
    parser.add_argument("--run", type=Path, required=True, help="sign-off run folder")
    parser.add_argument("--reports", type=Path, help="folder of the clock and path reports (record)")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--picture", default="placement_density.png")
    parser.add_argument("--layout", type=Path, default=Path("build/flow/final.def"),
                        help="layout as the sign-off configuration names it")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    if args.part == "ir":
        text = ir_text(args.run)
    elif args.part == "checks":
        text = checks_text(args.run)
    else:
        if args.reports is None:
            fail("record needs --reports")
        text = record_text(args.reports, args.run, args.layout, args.modes, args.corners, args.picture)
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    if args.part == "record":
        print(f"Run record excerpts in {args.out}")
    else:
        print(text, end="")


if __name__ == "__main__":
    main()
