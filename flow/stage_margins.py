"""Stage setup margins at the slow corner, the correlation of global-route estimates with
extracted parasitics, and hold after global routing at the fast corner against extraction.
Exits 1 on a miss or on anything it cannot measure."""

import argparse
import json
import math
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

# Stage, database, parasitics, margin key
STAGES = (
    ("placement", "11_placed", "placement", "place"),
    ("clock tree", "12_cts", "placement", "cts"),
    ("global route", "13_grt", "global_routing", "groute"),
)

# Session, database, parasitics, tables, rules of the estimate
SESSIONS = (
    ("11_placed", "11_placed", "placement", "setup", None),
    ("12_cts", "12_cts", "placement", "setup", None),
    ("13_grt", "13_grt", "global_routing", "setup hold", None),
    ("13_grt_min", "13_grt", "global_routing", "hold", "min"),
    ("final", "final", "extracted", "setup", None),
    ("final_fast", "final", "extracted", "hold", None),
)

WORST_ENDPOINTS = 500
SLACK_SHARE = 0.04
CAPACITANCE_SHARE = 0.05
GAP_SHARES = (0.01, 0.02, 0.04)
LENGTH_CLASSES = ((0.0, 20.0), (20.0, 100.0), (100.0, 500.0), (500.0, math.inf))

SPEF_UNITS = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "UF": 1e-6}


def measure(pnr, script, stage, parasitics, tables, rules, out, spef):
    environment = dict(os.environ, STAGE=stage, PARASITICS=parasitics, TABLES=tables, SLACK_OUT=str(out),
                       EXTRACTED_SPEF=spef)
    if rules:
        environment["ESTIMATE_RULES"] = rules
    log = out.with_suffix(".log")
    with log.open("w") as handle:
        result = subprocess.run(shlex.split(pnr) + ["-exit", str(script)], env=environment,
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise RuntimeError(f"the {stage} session failed, see {log}")
    # Parasitics of another layout name pins that this one lacks
    mismatches = [line for line in log.read_text().splitlines() if re.search(r"has no (pin|node) ", line)]
    if mismatches:
        raise RuntimeError(f"the {stage} session read parasitics that do not match the layout "
                           f"({len(mismatches)} lines such as: {mismatches[0]}), see {log}")


def table_path(out, kind):
    return out.with_name(out.name + ("_hold" if kind == "hold" else "") + ".tsv")


def read_slacks(path):
    periods = {}
    endpoints = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "clock" and len(fields) == 3:
            periods[fields[1]] = float(fields[2])
        elif fields[0] == "endpoint" and len(fields) == 4:
            # An endpoint timed in two path groups is listed twice, and its worse path counts.
            slack = float(fields[3])
            if fields[1] not in endpoints or slack < endpoints[fields[1]][1]:
                endpoints[fields[1]] = (fields[2], slack)
        else:
            raise RuntimeError(f"{path}: unparsed line {line!r}")
    if not periods or not endpoints:
        raise RuntimeError(f"{path}: no clocks or no endpoints")
    return periods, endpoints


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def net_capacitances(path):
    unit = None
    names = {}
    nets = {}
    in_map = False
    with path.open() as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                number, name = line.split()[1:3]
                unit = float(number) * SPEF_UNITS[name.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*D_NET"):
                in_map = False
                key, capacitance = line.split()[1:3]
                nets[unescape(names.get(key, key))] = float(capacitance)
            elif in_map:
                entry = re.match(r"^(\*\d+)\s+(\S+)\s*$", line)
                if entry:
                    names[entry.group(1)] = entry.group(2)
                elif line.strip():
                    in_map = False
    if unit is None or not nets:
        raise RuntimeError(f"{path}: no *C_UNIT or no nets")
    return {net: capacitance * unit for net, capacitance in nets.items()}


def drawn_lengths(path):
    lines = path.read_text().splitlines()
    if not lines:
        raise RuntimeError(f"{path}: empty")
    header = lines[0].split()
    if header[:3] != ["tool", "net", "total_wl"]:
        raise RuntimeError(f"{path}: unexpected header {lines[0]!r}")
    layer_columns = [(index, name[:-3]) for index, name in enumerate(header) if name.endswith("_wl") and index > 2]
    lengths = {}
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != len(header) or fields[0] != "drt:":
            raise RuntimeError(f"{path}: unparsed line {line!r}")
        layers = {layer: float(fields[index]) for index, layer in layer_columns}
        lengths[unescape(fields[1])] = (float(fields[2]), layers)
    if not lengths:
        raise RuntimeError(f"{path}: no nets")
    return lengths


def class_name(low, high):
    if low == 0.0:
        return f"under {high:.0f} um"
    if math.isinf(high):
        return f"over {low:.0f} um"
    return f"{low:.0f} to {high:.0f} um"


# Capacitance of the nets in both files, by drawn length and by the layer that carries
# most of each net's drawn wire
def capacitance_breakdown(estimate, extracted, lengths):
    unmeasured = [net for net in extracted if net not in lengths]
    if unmeasured:
        raise RuntimeError(f"{len(unmeasured)} extracted nets without a drawn length, such as {unmeasured[0]}")
    by_class = {bounds: [0, 0.0, 0.0] for bounds in LENGTH_CLASSES}
    by_layer = {}
    only_extracted = 0
    for net, capacitance in extracted.items():
        if net not in estimate:
            only_extracted += 1
            continue
        total, layers = lengths[net]
        bounds = next(bounds for bounds in LENGTH_CLASSES if bounds[0] <= total < bounds[1])
        layer = max(layers, key=layers.get) if total > 0.0 else "no wire"
        for row in (by_class[bounds], by_layer.setdefault(layer, [0, 0.0, 0.0])):
            row[0] += 1
            row[1] += estimate[net]
            row[2] += capacitance
    only_estimated = sum(net not in extracted for net in estimate)
    rows = [(class_name(*bounds), *by_class[bounds]) for bounds in LENGTH_CLASSES]
    layer_rows = [(layer, *by_layer[layer]) for layer in sorted(by_layer)]
    return rows, layer_rows, only_extracted, only_estimated


def breakdown_lines(title, rows, indent="  "):
    width = 32 - len(indent)
    lines = [f"{indent}{title:{width}} {'nets':>6} {'estimate':>10} {'extracted':>10} {'difference':>10}"]
    for name, nets, estimate, extracted in rows:
        difference = f"{estimate / extracted - 1.0:+.1%}" if extracted > 0.0 else "-"
        lines.append(f"{indent}  {name:{width - 2}} {nets:6d} {estimate * 1e12:7.1f} pF "
                     f"{extracted * 1e12:7.1f} pF {difference:>10}")
    return lines


def estimate_spef(prefix, corner):
    for candidate in (Path(f"{prefix}_{corner}.spef"), Path(f"{prefix}.spef")):
        if candidate.is_file():
            return candidate
    raise RuntimeError(f"no SPEF of the global-route estimate beside {prefix}")


# The rules file that an estimate session read, from the line that apply_global_route_rc prints
def estimate_rules(log, rules):
    found = re.findall(r"^Global-route estimates from (\S+)$", log.read_text(), re.MULTILINE)
    if len(found) != 1:
        raise RuntimeError(f"{log}: {len(found)} lines name the rules of the estimate, not one")
    if rules and not found[0].endswith(f".{rules}.calibre"):
        raise RuntimeError(f"{log}: the estimate read {found[0]}, not the {rules} rules")
    return found[0]


# Estimated slack less extracted slack at the worst endpoints of the estimate
def slack_gaps(estimated, extracted, periods):
    shortest = min(periods.values())
    ranked = sorted(estimated.items(), key=lambda item: item[1][1])[:WORST_ENDPOINTS]
    gaps = []
    missing = []
    for endpoint, (clock, slack) in ranked:
        if endpoint not in extracted:
            missing.append(endpoint)
            continue
        period = periods.get(clock, shortest)
        gap = slack - extracted[endpoint][1]
        gaps.append((gap, gap / period, endpoint, period))
    if not gaps:
        raise RuntimeError("no endpoint of the global-route stage was found extracted")
    return ranked, gaps, missing


def gap_lines(gaps, indent):
    pessimistic = min(gaps)
    optimistic = max(gaps)
    mean = sum(gap[0] for gap in gaps) / len(gaps)
    within = ", ".join(f"{sum(abs(gap[1]) <= limit for gap in gaps)} within {limit:.0%}" for limit in GAP_SHARES)
    return [f"{indent}slack gap, estimate less extracted: mean {mean:+.3f} ns",
            f"{indent}  most pessimistic {pessimistic[0]:+.3f} ns at {pessimistic[2]}",
            f"{indent}  most optimistic {optimistic[0]:+.3f} ns at {optimistic[2]}",
            f"{indent}  of the period: {within}"]


def worst_line(endpoints, title):
    endpoint, (_, slack) = min(endpoints.items(), key=lambda item: item[1][1])
    return f"{title} {slack:+.3f} ns at {endpoint}"


def capacitance_line(estimate_nets, extracted_nets, indent):
    estimate_total = sum(estimate_nets.values())
    extracted_total = sum(extracted_nets.values())
    difference = estimate_total / extracted_total - 1.0
    line = (f"{indent}wire capacitance: estimate {estimate_total * 1e12:.1f} pF on {len(estimate_nets)} nets, "
            f"extracted {extracted_total * 1e12:.1f} pF on {len(extracted_nets)} nets, {difference:+.1%}")
    return line, difference


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pnr", required=True, help="command that runs the layout scripts")
    parser.add_argument("--build", required=True, help="folder of the layout stages")
    parser.add_argument("--tech", required=True, help="folder of the technology set-up")
    parser.add_argument("--spef", required=True, help="extracted SPEF of the routed layout, slow corner")
    parser.add_argument("--fast-spef", required=True, help="extracted SPEF of the routed layout, fast corner")
    parser.add_argument("--margins", help="margins file; default the set-up's margins.json")
    parser.add_argument("--measured", help="folder of earlier measurements to judge again, without sessions")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    margins = json.loads(Path(args.margins or Path(args.tech) / "margins.json").read_text())
    script = Path(__file__).with_name("stage_slack.tcl")
    work = Path(args.measured or Path(args.build) / "margins")
    work.mkdir(parents=True, exist_ok=True)

    lines = []
    failures = []
    measured = {}
    for name, stage, parasitics, tables, rules in SESSIONS:
        out = work / name
        if not args.measured:
            spef = args.fast_spef if tables == "hold" else args.spef
            measure(args.pnr, script, stage, parasitics, tables, rules, out, spef)
        for kind in tables.split():
            measured[name, kind] = read_slacks(table_path(out, kind))

    # Stage margins, clock by clock
    lines.append("Setup slack at the slow corner against the stage margins")
    lines.append(f"{'stage':14} {'clock':8} {'period':>8} {'WNS':>8} {'margin':>8}  result")
    for label, stage, parasitics, key in STAGES:
        share = margins[key]["share"]
        periods, endpoints = measured[stage, "setup"]
        shortest = min(periods.values())
        worst = {}
        for clock, slack in endpoints.values():
            clock = clock if clock in periods else None
            worst[clock] = min(worst.get(clock, slack), slack)
        for clock, slack in sorted(worst.items(), key=lambda item: str(item[0])):
            period = periods[clock] if clock else shortest
            margin = share * period
            verdict = "meets" if slack >= margin else "MISSES"
            name = clock or "no clock"
            lines.append(f"{label:14} {name:8} {period:8.3f} {slack:8.3f} {margin:8.3f}  {verdict}")
            if slack < margin:
                failures.append(f"{label} {name}: WNS {slack:.3f} ns below {margin:.3f} ns")

    # Correlation of the global-route estimate with extraction
    periods, estimated = measured["13_grt", "setup"]
    _, extracted = measured["final", "setup"]
    ranked, gaps, missing = slack_gaps(estimated, extracted, periods)
    outside = [endpoint for gap, _, endpoint, period in gaps if abs(gap) > SLACK_SHARE * period]
    lines.append("")
    lines.append(f"Correlation after global routing, {len(ranked)} worst endpoints")
    lines.extend(gap_lines(gaps, "  "))
    lines.append(f"  outside {SLACK_SHARE:.0%} of the period: {len(outside)}, not found extracted: {len(missing)}")
    if len(ranked) < min(WORST_ENDPOINTS, len(estimated)) or outside or missing:
        failures.append(f"slack correlation: {len(outside)} endpoints outside, {len(missing)} not found")
    for endpoint in (outside + missing)[:10]:
        lines.append(f"    {endpoint}")

    estimate_nets = net_capacitances(estimate_spef(work / "13_grt", "slow"))
    extracted_nets = net_capacitances(Path(args.spef))
    line, difference = capacitance_line(estimate_nets, extracted_nets, "  ")
    lines.append(line)
    if abs(difference) > CAPACITANCE_SHARE:
        failures.append(f"wire capacitance {difference:+.1%} from extraction")

    lengths = drawn_lengths(work / "final.lengths")
    class_rows, layer_rows, only_extracted, only_estimated = capacitance_breakdown(
        estimate_nets, extracted_nets, lengths)
    lines.extend(breakdown_lines("by drawn length", class_rows))
    lines.extend(breakdown_lines("by layer with most drawn wire", layer_rows))
    lines.append(f"  left out above: {only_extracted} extracted nets without an estimate, "
                 f"{only_estimated} estimated nets not extracted")

    # Hold after global routing at the fast corner, first as the stage estimates it and
    # then with the fast corner's own rules. Only a failure to measure fails here.
    _, extracted = measured["final_fast", "hold"]
    extracted_nets = net_capacitances(Path(args.fast_spef))
    lines.append("")
    lines.append(f"Hold after global routing at the fast corner, {WORST_ENDPOINTS} worst endpoints of each estimate")
    lines.append("  The specification sets no limit on hold correlation: these figures are measured for the record.")
    lines.append(worst_line(extracted, "  worst slack extracted"))
    session_rules = {session[0]: session[4] for session in SESSIONS}
    for name, role in (("13_grt", "as the global-route stage estimates it"),
                       ("13_grt_min", "with the fast corner's rules")):
        periods, estimated = measured[name, "hold"]
        rules_file = estimate_rules((work / name).with_suffix(".log"), session_rules[name])
        _, gaps, missing = slack_gaps(estimated, extracted, periods)
        lines.append(f"  estimate from {rules_file}, {role}")
        lines.append(worst_line(estimated, "    worst slack estimated"))
        lines.extend(gap_lines(gaps, "    "))
        lines.append(f"    not found extracted: {len(missing)}")
        for endpoint in missing[:10]:
            lines.append(f"      {endpoint}")
        if missing:
            failures.append(f"hold after global routing ({rules_file}): {len(missing)} endpoints not found extracted")
        estimate_nets = net_capacitances(estimate_spef(work / name, "fast"))
        line, _ = capacitance_line(estimate_nets, extracted_nets, "    ")
        lines.append(line)
        class_rows, _, _, _ = capacitance_breakdown(estimate_nets, extracted_nets, lengths)
        lines.extend(breakdown_lines("by drawn length", class_rows, "    "))

    lines.append("")
    lines.extend(["FAIL " + failure for failure in failures] or ["PASS every stage margin and correlation figure"])
    report = "\n".join(lines) + "\n"
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text(report)
    print(report, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (RuntimeError, OSError, KeyError, ValueError) as error:
        print(f"stage_margins.py: {error}", file=sys.stderr)
        sys.exit(1)
