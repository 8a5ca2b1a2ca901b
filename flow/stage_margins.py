"""Stage setup margins at the slow corner, and the correlation of global-route estimates with
extracted parasitics. Exits 1 on a miss or on anything it cannot measure."""

import argparse
import json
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
EXTRACTED = ("routed, extracted", "final", "extracted")

WORST_ENDPOINTS = 500
SLACK_SHARE = 0.04
CAPACITANCE_SHARE = 0.05

SPEF_UNITS = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "UF": 1e-6}


def measure(pnr, script, stage, parasitics, out):
    environment = dict(os.environ, STAGE=stage, PARASITICS=parasitics, SLACK_OUT=str(out))
    log = out.with_suffix(".log")
    with log.open("w") as handle:
        result = subprocess.run(shlex.split(pnr) + ["-exit", str(script)], env=environment,
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise RuntimeError(f"the {stage} session failed, see {log}")


def read_slacks(path):
    periods = {}
    endpoints = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "clock" and len(fields) == 3:
            periods[fields[1]] = float(fields[2])
        elif fields[0] == "endpoint" and len(fields) == 4:
            endpoints[fields[1]] = (fields[2], float(fields[3]))
        else:
            raise RuntimeError(f"{path}: unparsed line {line!r}")
    if not periods or not endpoints:
        raise RuntimeError(f"{path}: no clocks or no endpoints")
    return periods, endpoints


def total_capacitance(path):
    unit = None
    total = 0.0
    nets = 0
    with path.open() as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                number, name = line.split()[1:3]
                unit = float(number) * SPEF_UNITS[name.upper()]
            elif line.startswith("*D_NET"):
                total += float(line.split()[2])
                nets += 1
    if unit is None or nets == 0:
        raise RuntimeError(f"{path}: no *C_UNIT or no nets")
    return total * unit, nets


def estimate_spef(prefix):
    for candidate in (Path(f"{prefix}_slow.spef"), Path(f"{prefix}.spef")):
        if candidate.is_file():
            return candidate
    raise RuntimeError(f"no SPEF of the global-route estimate beside {prefix}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pnr", required=True, help="command that runs the layout scripts")
    parser.add_argument("--build", required=True, help="folder of the layout stages")
    parser.add_argument("--tech", required=True, help="folder of the technology set-up")
    parser.add_argument("--spef", required=True, help="extracted SPEF of the routed layout, slow corner")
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
    for label, stage, parasitics, *_ in STAGES + (EXTRACTED,):
        out = work / stage
        if not args.measured:
            measure(args.pnr, script, stage, parasitics, out)
        measured[stage] = read_slacks(out.with_suffix(".tsv"))

    # Stage margins, clock by clock
    lines.append("Setup slack at the slow corner against the stage margins")
    lines.append(f"{'stage':14} {'clock':8} {'period':>8} {'WNS':>8} {'margin':>8}  result")
    for label, stage, parasitics, key in STAGES:
        share = margins[key]["share"]
        periods, endpoints = measured[stage]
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
    periods, estimated = measured["13_grt"]
    _, extracted = measured["final"]
    shortest = min(periods.values())
    ranked = sorted(estimated.items(), key=lambda item: item[1][1])[:WORST_ENDPOINTS]
    outside = []
    missing = []
    largest = (0.0, "")
    for endpoint, (clock, slack) in ranked:
        if endpoint not in extracted:
            missing.append(endpoint)
            continue
        period = periods.get(clock, shortest)
        gap = slack - extracted[endpoint][1]
        if abs(gap) > abs(largest[0]):
            largest = (gap, endpoint)
        if abs(gap) > SLACK_SHARE * period:
            outside.append(endpoint)
    lines.append("")
    lines.append(f"Correlation after global routing, {len(ranked)} worst endpoints")
    lines.append(f"  largest gap, estimate less extracted: {largest[0]:.3f} ns at {largest[1]}")
    lines.append(f"  outside {SLACK_SHARE:.0%} of the period: {len(outside)}, not found extracted: {len(missing)}")
    if len(ranked) < min(WORST_ENDPOINTS, len(estimated)) or outside or missing:
        failures.append(f"slack correlation: {len(outside)} endpoints outside, {len(missing)} not found")
    for endpoint in (outside + missing)[:10]:
        lines.append(f"    {endpoint}")

    estimate_total, estimate_nets = total_capacitance(estimate_spef(work / "13_grt"))
    extracted_total, extracted_nets = total_capacitance(Path(args.spef))
    difference = estimate_total / extracted_total - 1.0
    lines.append(f"  wire capacitance: estimate {estimate_total * 1e12:.1f} pF on {estimate_nets} nets, "
                 f"extracted {extracted_total * 1e12:.1f} pF on {extracted_nets} nets, {difference:+.1%}")
    if abs(difference) > CAPACITANCE_SHARE:
        failures.append(f"wire capacitance {difference:+.1%} from extraction")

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
