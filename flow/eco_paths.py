#!/usr/bin/env python3
"""Table of the worst paths through the ECO's nets, release 1.0 against release 1.1."""
import argparse
import csv
import sys
from pathlib import Path


def read_slacks(path):
    rows = {}
    with open(path, newline="") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            slack = row["slack_ns"]
            rows[row["net"]] = None if slack == "-" else (float(slack), row["startpoint"], row["endpoint"])
    if not rows:
        raise SystemExit(f"{path}: no nets")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of the per-run tables")
    parser.add_argument("--cases", nargs="+", required=True, help="MODE_SIDE names")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    for case in args.cases:
        base = read_slacks(Path(args.dir) / f"release_1_0_{case}.tsv")
        eco = read_slacks(Path(args.dir) / f"release_1_1_{case}.tsv")
        missing = [net for net in base if net not in eco]
        if missing:
            raise SystemExit(f"{case}: nets of release 1.0 missing in release 1.1: {missing}")
        lines.append(f"{case.replace('_', ' ')}: worst slack through each rerouted net (ns)")
        lines.append(f"  {'net':44} {'release 1.0':>12} {'release 1.1':>12}")
        timed = [net for net in eco if eco[net] is not None]
        for net in sorted(timed, key=lambda name: eco[name][0]):
            before = base.get(net)
            before_text = "new" if net not in base else ("-" if before is None else f"{before[0]:.3f}")
            lines.append(f"  {net:44} {before_text:>12} {eco[net][0]:>12.3f}")
        untimed = sorted(net for net in eco if eco[net] is None)
        lines.append(f"  not timed (constants or no path): {', '.join(untimed) if untimed else 'none'}")
        worst = min(timed, key=lambda name: eco[name][0])
        lines.append(f"  worst in release 1.1: {eco[worst][0]:.3f} ns, {eco[worst][1]} to {eco[worst][2]}")
        base_timed = [net for net in base if base[net] is not None]
        if base_timed:
            base_worst = min(base_timed, key=lambda name: base[name][0])
            lines.append(f"  worst in release 1.0: {base[base_worst][0]:.3f} ns, {base[base_worst][1]} to {base[base_worst][2]}")
        lines.append("")
    Path(args.out).write_text("\n".join(lines))
    print(f"ECO paths in {args.out}")


if __name__ == "__main__":
    sys.exit(main())
