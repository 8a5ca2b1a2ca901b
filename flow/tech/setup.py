#!/usr/bin/env python3
"""Technology set-up for sky130_fd_sc_hd, written from the installed kit into the build folder."""

import argparse
import fnmatch
import json
import os
import re
import shutil
import sys
from pathlib import Path

LIBRARY = "sky130_fd_sc_hd"
CORNERS = {
    "slow": ("ss_100C_1v60", "max"),
    "typical": ("tt_025C_1v80", "nom"),
    "fast": ("ff_n40C_1v95", "min"),
}

# Met5 belongs to the chip grid, so signals stop at met4.
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
SIGNAL_ESTIMATE_LAYERS = ["met2", "met3"]
CLOCK_ESTIMATE_LAYERS = ["met3", "met4"]

# Neighbours one free track away on both sides, that is about half the tracks in use.
NEIGHBOUR_TRACKS = 2

SCOPES = ("all", "synthesis", "hold")
STAGES = ("place", "cts", "groute")
PHYSICAL_CLASSES = {
    "CORE SPACER": "filler or decoupling cell, placed by the flow",
    "CORE WELLTAP": "well tap, placed by the flow",
    "CORE ANTENNACELL": "antenna diode, placed by antenna repair",
}
SRAM_GATE_AREA = 0.06


class SetupError(Exception):
    pass


def find_one(folder, pattern):
    found = sorted(folder.rglob(pattern))
    if len(found) != 1:
        raise SetupError(f"expected one {pattern} below {folder}, found {len(found)}")
    return found[0]


def read_tsv(path, columns):
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != columns or not all(field.strip() for field in fields):
            raise SetupError(f"{path}:{number}: expected {columns} tab-separated fields")
        rows.append((number, [field.strip() for field in fields]))
    return rows


# Kit views

def liberty_cells(path):
    names = re.findall(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', path.read_text(), re.M)
    if not names:
        raise SetupError(f"no cells in {path}")
    return set(names)


def lef_macros(path):
    macros = {}
    name = None
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] == ["MACRO"]:
            name = words[1]
            macros[name] = ""
        elif name and words[:1] == ["CLASS"]:
            macros[name] = " ".join(words[1:]).rstrip(" ;")
        elif name and words == ["END", name]:
            name = None
    if not macros:
        raise SetupError(f"no macros in {path}")
    return macros


def lef_layers(path):
    layers = []
    layer = None
    for line in path.read_text().splitlines():
        words = line.split("#")[0].replace(";", " ").split()
        if len(words) == 2 and words[0] == "LAYER" and ";" not in line and layer is None:
            layer = {"name": words[1]}
        elif layer is None:
            continue
        elif words == ["END", layer["name"]]:
            layers.append(layer)
            layer = None
        elif words[:1] == ["TYPE"]:
            layer["type"] = words[1]
        elif words[:1] == ["DIRECTION"]:
            layer["direction"] = words[1]
        elif words[:1] == ["PITCH"]:
            layer["pitch"] = float(words[1])
        elif words[:1] == ["WIDTH"] and "width" not in layer and len(words) == 2:
            layer["width"] = float(words[1])
        elif words[:2] == ["RESISTANCE", "RPERSQ"]:
            layer["sheet_ohm"] = float(words[2])
        elif words[:1] == ["RESISTANCE"] and len(words) == 2:
            layer["cut_ohm"] = float(words[1])
    return layers


# Extraction rules: tables of coupling, fringe and resistance per um against neighbour distance

def extraction_tables(path):
    tables = {}
    lines = path.read_text().splitlines()
    for index, line in enumerate(lines[:-1]):
        head = re.match(r"^Metal (\d+) (\S.*)$", line.strip())
        dist = re.match(r"^DIST count (\d+) width (\S+)", lines[index + 1].strip())
        if not head or not dist:
            continue
        count = int(dist.group(1))
        rows = [[float(value) for value in row.split()] for row in lines[index + 2:index + 2 + count]]
        tables[(int(head.group(1)), head.group(2))] = {"width": float(dist.group(2)), "rows": rows}
    if not tables:
        raise SetupError(f"no extraction tables in {path}")
    return tables


def interpolate(rows, distance):
    rows = sorted(rows)
    if distance <= rows[0][0]:
        return rows[0][1:3]
    for lower, upper in zip(rows, rows[1:]):
        if distance <= upper[0]:
            share = (distance - lower[0]) / (upper[0] - lower[0])
            return [low + share * (high - low) for low, high in zip(lower[1:3], upper[1:3])]
    return rows[-1][1:3]


def layer_rc(tables, routing, layer_name):
    names = [layer["name"] for layer in routing]
    level = names.index(layer_name) + 1
    layer = routing[level - 1]
    below = level - 1
    above = level + 1
    if names[level] in SIGNAL_LAYERS:
        pattern = f"OVER {below} UNDER {above}"
    else:
        pattern = f"OVER {below}"
    table = tables.get((level, pattern))
    resistance = tables.get((level, "RESOVER 0"))
    if table is None or resistance is None:
        raise SetupError(f"no table Metal {level} {pattern} or RESOVER 0 for {layer_name}")
    if abs(table["width"] - layer["width"]) > 1e-6:
        raise SetupError(f"{layer_name}: rules width {table['width']} differs from LEF width {layer['width']}")
    distance = NEIGHBOUR_TRACKS * layer["pitch"] - layer["width"]
    coupling, fringe = interpolate(table["rows"], distance)
    return {
        "resistance": resistance["rows"][0][-1],
        "capacitance": 2 * (coupling + fringe),
        "pattern": pattern,
        "distance": round(distance, 4),
    }


# Cell list

def cell_list(rules_path, liberty, lef):
    rules = read_tsv(rules_path, 3)
    for number, (pattern, scope, reason) in rules:
        if scope not in SCOPES:
            raise SetupError(f"{rules_path}:{number}: scope {scope} is not one of {', '.join(SCOPES)}")
    kit = sorted(set(lef) | set().union(*liberty.values()))
    unmatched = [(number, pattern) for number, (pattern, _, _) in rules if not fnmatch.filter(kit, pattern)]
    if unmatched:
        text = ", ".join(f"line {number} '{pattern}'" for number, pattern in unmatched)
        raise SetupError(f"{rules_path}: pattern matches no cell of the kit: {text}")

    cells = []
    for name in kit:
        rule = next((fields for _, fields in rules if fnmatch.fnmatchcase(name, fields[0])), None)
        in_every_corner = all(name in names for names in liberty.values())
        if rule:
            cells.append((name, "excluded", rule[1], rule[2]))
        elif lef.get(name) in PHYSICAL_CLASSES:
            cells.append((name, "physical", "-", PHYSICAL_CLASSES[lef[name]]))
        elif not in_every_corner or name not in lef:
            raise SetupError(f"{name} lacks a Liberty corner or a LEF view, and no rule excludes it")
        else:
            cells.append((name, "kept", "-", "-"))
    return cells


# Run-time copies of the SRAM views

def sram_liberty(source, target):
    text = source.read_text()
    limit = re.compile(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", re.M)
    removed = len(limit.findall(text))
    if removed == 0:
        raise SetupError(f"no 0.04 ns max_transition in {source}")
    target.write_text(limit.sub("", text))
    return removed


def sram_lef(source, target):
    lines = source.read_text().splitlines(keepends=True)
    result = []
    added = 0
    for line in lines:
        result.append(line)
        if line.split() == ["DIRECTION", "INPUT", ";"]:
            indent = line[:len(line) - len(line.lstrip())]
            result.append(f"{indent}ANTENNAGATEAREA {SRAM_GATE_AREA} ;\n")
            added += 1
    if added == 0:
        raise SetupError(f"no input pins in {source}")
    target.write_text("".join(result))
    return added


def cell_lef(source, target):
    """The cell views less the antenna cells' gate area.

    The kit gives each antenna diode an ANTENNAGATEAREA as large as its diffusion, so the
    router counted a diode as a gate and read the ratios of a protected net up to 4.45
    times lower than sign-off, which reads the cells without it. Removing the line only
    tightens the check.
    """
    result = []
    removed = 0
    antenna_cell = False
    for line in source.read_text().splitlines(keepends=True):
        words = line.split()
        if words[:1] == ["MACRO"]:
            antenna_cell = False
        elif words[:3] == ["CLASS", "CORE", "ANTENNACELL"]:
            antenna_cell = True
        elif antenna_cell and words[:1] == ["ANTENNAGATEAREA"]:
            removed += 1
            continue
        result.append(line)
    if removed == 0:
        raise SetupError(f"no antenna cell with a gate area in {source}")
    target.write_text("".join(result))
    return removed


def project_path(path):
    root = Path(__file__).resolve().parent.parent.parent
    try:
        return str(path.resolve().relative_to(root))
    except ValueError:
        return path.name


def tcl_list(values):
    return "{" + " ".join(values) + "}"


def kit_views(pdk_root, macros):
    kit = Path(pdk_root) / "sky130A"
    cells_ref = kit / "libs.ref" / LIBRARY
    sram_ref = kit / "libs.ref" / "sky130_sram_macros"
    if not cells_ref.is_dir() or not sram_ref.is_dir():
        raise SetupError(f"kit not found below {kit}")
    views = {
        "liberty": {corner: cells_ref / "lib" / f"{LIBRARY}__{name}.lib" for corner, (name, _) in CORNERS.items()},
        "rules": {corner: find_one(kit / "libs.tech", f"rules.openrcx.sky130A.{rc}.calibre")
                  for corner, (_, rc) in CORNERS.items()},
        "tech_lef": cells_ref / "techlef" / f"{LIBRARY}__nom.tlef",
        "cell_lef": cells_ref / "lef" / f"{LIBRARY}.lef",
        "macros": {},
    }
    for name in macros:
        views["macros"][name] = {
            "lib": find_one(sram_ref / "lib", f"{name}_TT_*.lib"),
            "lef": sram_ref / "lef" / f"{name}.lef",
            "gds": sram_ref / "gds" / f"{name}.gds",
        }
    macro_files = [path for macro in views["macros"].values() for path in (macro["lef"], macro["gds"])]
    for path in [*views["liberty"].values(), views["tech_lef"], views["cell_lef"], *macro_files]:
        if not path.is_file():
            raise SetupError(f"missing {path}")
    return views


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    here = Path(__file__).resolve().parent
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--rules", type=Path, default=here / "cell_rules.tsv")
    parser.add_argument("--margins", type=Path, default=here / "stage_margins.tsv")
    parser.add_argument("--macro", action="append", required=True, help="an SRAM macro that a level uses")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    # The set-up is written beside the output and moved into place whole, so a failed run leaves no mix.
    views = kit_views(args.pdk_root, sorted(set(args.macro)))
    work = args.out.with_name(args.out.name + ".partial")
    shutil.rmtree(work, ignore_errors=True)
    (work / "sram").mkdir(parents=True)
    try:
        write_setup(args, views, work)
        shutil.rmtree(args.out, ignore_errors=True)
        work.rename(args.out)
    finally:
        shutil.rmtree(work, ignore_errors=True)


def write_setup(args, views, work):
    liberty_files = views["liberty"]
    tech_lef = views["tech_lef"]
    # Cells
    liberty = {corner: liberty_cells(path) for corner, path in liberty_files.items()}
    cells = cell_list(args.rules, liberty, lef_macros(views["cell_lef"]))
    with open(work / "cells.tsv", "w") as table:
        table.write(f"# Generated by flow/tech/setup.py from the kit's cell views and {project_path(args.rules)}\n")
        table.write("cell\tstatus\tscope\treason\n")
        for row in cells:
            table.write("\t".join(row) + "\n")
    excluded = {scope: [name for name, status, rule, _ in cells if status == "excluded" and rule == scope]
                for scope in SCOPES}
    (work / "dont_use.txt").write_text("".join(f"{name}\n" for name in excluded["all"] + excluded["hold"]))
    (work / "dont_use_synthesis.txt").write_text(
        "".join(f"{name}\n" for name in sorted(excluded["all"] + excluded["synthesis"] + excluded["hold"])))
    (work / "hold_cells.txt").write_text("".join(f"{name}\n" for name in excluded["hold"]))

    # Layers
    layers = lef_layers(tech_lef)
    routing = [layer for layer in layers if layer.get("type") == "ROUTING"]
    names = [layer["name"] for layer in routing]
    for name in SIGNAL_LAYERS + ["met5"]:
        if name not in names:
            raise SetupError(f"{tech_lef}: no routing layer {name}")
    cuts = [layer for layer in layers if layer.get("type") == "CUT" and "cut_ohm" in layer]
    with open(work / "layers.tcl", "w") as tcl:
        tcl.write("# Generated by flow/tech/setup.py from the kit's technology LEF\n")
        tcl.write(f"set signal_layers {tcl_list(SIGNAL_LAYERS)}\n")
        tcl.write(f"set min_signal_layer {SIGNAL_LAYERS[0]}\n")
        tcl.write(f"set max_signal_layer {SIGNAL_LAYERS[-1]}\n")
        for layer in routing:
            tcl.write(f"set layer_direction({layer['name']}) {layer['direction'].lower()}\n")
            tcl.write(f"set layer_pitch({layer['name']}) {layer['pitch']}\n")
    (work / "layers.json").write_text(json.dumps({
        "signal_layers": SIGNAL_LAYERS,
        "routing": {layer["name"]: {key: layer[key] for key in ("direction", "pitch", "width")} for layer in routing},
    }, indent=2) + "\n")

    # Layer RC for estimates before extraction
    rc_rows = []
    for corner, path in views["rules"].items():
        tables = extraction_tables(path)
        lines = [f"# Generated by flow/tech/setup.py from {path.name}\n",
                 "# Resistance in kohm/um, capacitance in pF/um (the Liberty units)\n"]
        for name in SIGNAL_LAYERS:
            rc = layer_rc(tables, routing, name)
            lines.append(f"set_layer_rc -layer {name} -resistance {rc['resistance']:.6g} "
                         f"-capacitance {rc['capacitance']:.6g}\n")
            rc_rows.append([corner, name, rc["pattern"], rc["distance"],
                            round(rc["resistance"] * 1000, 4), round(rc["capacitance"] * 1000, 5)])
        for cut in cuts:
            lines.append(f"set_layer_rc -via {cut['name']} -resistance {cut['cut_ohm'] / 1000:.6g}\n")
        lines.append(f"set_wire_rc -signal -layers {tcl_list(SIGNAL_ESTIMATE_LAYERS)}\n")
        lines.append(f"set_wire_rc -clock -layers {tcl_list(CLOCK_ESTIMATE_LAYERS)}\n")
        (work / f"rc_{CORNERS[corner][1]}.tcl").write_text("".join(lines))
    with open(work / "rc.tsv", "w") as table:
        table.write("corner\tlayer\tpattern\tneighbour_um\tohm_per_um\tfF_per_um\n")
        for row in rc_rows:
            table.write("\t".join(str(value) for value in row) + "\n")

    # Stage margins
    margins = {}
    for number, (stage, percent, reason) in read_tsv(args.margins, 3):
        if stage not in STAGES or not 0 < float(percent) < 100:
            raise SetupError(f"{args.margins}:{number}: bad stage or percent")
        margins[stage] = {"share": float(percent) / 100, "reason": reason}
    if sorted(margins) != sorted(STAGES):
        raise SetupError(f"{args.margins}: need exactly the stages {', '.join(STAGES)}")
    with open(work / "margins.tcl", "w") as tcl:
        tcl.write(f"# Generated by flow/tech/setup.py from {project_path(args.margins)}\n")
        tcl.write("# Setup slack at the slow corner, as a share of each period\n")
        for stage in STAGES:
            tcl.write(f"set stage_margin({stage}) {margins[stage]['share']}\n")
    # JSON has no comments, so the generator is named by the first key
    generated = {"generated_by": f"flow/tech/setup.py from {project_path(args.margins)}"}
    (work / "margins.json").write_text(json.dumps({**generated, **margins}, indent=2) + "\n")

    # SRAM and cell views for the flow
    final = args.out.resolve()
    macro_paths = {}
    macro_counts = {}
    for name, macro in views["macros"].items():
        removed = sram_liberty(macro["lib"], work / "sram" / macro["lib"].name)
        added = sram_lef(macro["lef"], work / "sram" / macro["lef"].name)
        macro_counts[name] = (removed, added)
        macro_paths[name] = {"liberty": final / "sram" / macro["lib"].name,
                             "lef": final / "sram" / macro["lef"].name, "gds": macro["gds"]}
    (work / "cells").mkdir(exist_ok=True)
    antenna_removed = cell_lef(views["cell_lef"], work / "cells" / views["cell_lef"].name)

    # Paths for the flow and synthesis
    paths = {
        "liberty_slow": liberty_files["slow"], "liberty_typical": liberty_files["typical"],
        "liberty_fast": liberty_files["fast"], "tech_lef": tech_lef, "cell_lef": final / "cells" / views["cell_lef"].name,
        "cell_gds": views["cell_lef"].parent.parent / "gds" / (views["cell_lef"].stem + ".gds"),
    }
    with open(work / "kit.tcl", "w") as tcl:
        tcl.write("# Written by flow/tech/setup.py\n")
        for key, path in paths.items():
            tcl.write(f"set kit_{key} {path}\n")
        for name, views_of_macro in macro_paths.items():
            for kind, path in views_of_macro.items():
                tcl.write(f"set kit_macro_{kind}({name}) {path}\n")
    kit_json = {key: str(path) for key, path in paths.items()}
    kit_json["macros"] = {name: {kind: str(path) for kind, path in views_of_macro.items()}
                          for name, views_of_macro in macro_paths.items()}
    (work / "kit.json").write_text(json.dumps(kit_json, indent=2) + "\n")

    # Summary
    counts = {status: sum(1 for cell in cells if cell[1] == status) for status in ("kept", "excluded", "physical")}
    print(f"cells: {counts['kept']} kept, {counts['excluded']} excluded "
          f"({', '.join(f'{len(excluded[scope])} {scope}' for scope in SCOPES)}), {counts['physical']} physical")
    print(f"signal layers: {' '.join(SIGNAL_LAYERS)}")
    for row in rc_rows:
        print(f"rc {row[0]:8} {row[1]}: {row[4]:.4f} ohm/um {row[5]:.4f} fF/um")
    print("margins: " + ", ".join(f"{stage} {margins[stage]['share']:.0%}" for stage in STAGES))
    for name, (removed, added) in macro_counts.items():
        print(f"{name}: {removed} pin slew limits of 0.04 ns removed, {added} input pins given ANTENNAGATEAREA")
    print(f"cells: {antenna_removed} antenna cell gate areas left out of the cell views")


if __name__ == "__main__":
    try:
        main()
    except SetupError as error:
        print(f"tech set-up: {error}", file=sys.stderr)
        sys.exit(1)
