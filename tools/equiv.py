#!/usr/bin/env python3
"""Equivalence of a layout netlist with the RTL, by eqcheck against a gatesyn reference."""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path


def without_scan_outputs(netlist, target):
    text = netlist.read_text()
    header_end = text.index(");")
    header = re.sub(r",\s*scan_out\b", "", text[:header_end])
    body = text[header_end:]
    declaration = re.compile(r"^\s*output \[7:0\] scan_out;$", re.M)
    if not declaration.search(body):
        sys.exit(f"equiv: no scan_out declaration in {netlist}")
    body = declaration.sub(" wire [7:0] scan_out;", body, count=1)
    target.write_text(header + body)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--rtl", required=True, nargs="+")
    parser.add_argument("--libs", required=True, nargs="+")
    parser.add_argument("--hints", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--define", action="append", default=[], help="a macro of the RTL, defined to 1")
    arguments = parser.parse_args()

    # eqcheck refuses paths through a symbolic link and inputs in its own folder
    work = arguments.work.resolve()
    inputs = work / "in"
    inputs.mkdir(parents=True, exist_ok=True)
    (work / "out").mkdir(exist_ok=True)
    libs = [str(Path(lib).resolve()) for lib in arguments.libs]

    reference = inputs / "ref.v"
    command = ["gatesyn", "ref", "--top", "rsc", "--remove-port", "scan_out", "-o", str(reference),
               "--findings", str(inputs / "findings.txt")]
    for lib in libs:
        command += ["--lib", lib]
    for name in arguments.define:
        command += ["-D", f"{name}=1"]
    subprocess.run(command + arguments.rtl, check=True)
    without_scan_outputs(arguments.netlist, inputs / "netlist.v")

    job = work / "job.yaml"
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/netlist.v', 'in/ref.v.boxes']",
        "verilog_design1_top: 'rsc'",
        "verilog_design2_top: 'rsc'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libs) + "]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: ['clk_pix', 'clk_fab']",
        "reset: {rst_pix_n: 0, rst_fab_n: 0}",
        "reset_cycles: 4",
        "constants: {scan_en: 0, scan_mode: 0}",
        "control_rule: off",
        f"hints: ['{arguments.hints.resolve()}']",
        f"budget_wall_s: {arguments.wall}",
        "threads: 8",
        "report_json: out/report.json",
        "log_file: out/eqcheck.log",
    ]
    job.write_text("\n".join(lines) + "\n")
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, capture_output=True, text=True)
    verdicts = [line for line in (result.stdout + result.stderr).splitlines() if "Verdict" in line or "diagnosis" in line]
    print("\n".join(verdicts[-12:]))
    # Only exit 0 is a proof; 2 (no answer) is a failure like any other
    print(f"equiv: eqcheck exit {result.returncode}")
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
