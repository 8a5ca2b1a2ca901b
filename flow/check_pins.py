#!/usr/bin/env python3
"""Outline and pins of a hand-off LEF against a release's pin table."""

import argparse
import re
import sys
from pathlib import Path

PRECISION = 3


def read_lef(path):
    text = Path(path).read_text()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
    if not macro:
        sys.exit(f"{path}: no MACRO section")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        sys.exit(f"{path}: no SIZE in MACRO {macro.group(1)}")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
        name, block = pin.group(1), pin.group(2)
        direction = re.search(r"DIRECTION (\w+) ;", block)
        use = re.search(r"USE (\w+) ;", block)
        shapes = []
        layer = None
        for port in re.findall(r"PORT\n(.*?)\n\s*END\b", block, re.S):
            for line in port.splitlines():
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and len(words) == 6 and words[5] == ";":
                    if layer is None:
                        sys.exit(f"{path}: pin {name} has a RECT before any LAYER")
                    box = tuple(round(float(value), PRECISION) for value in words[1:5])
                    shapes.append((layer, box))
                else:
                    sys.exit(f"{path}: pin {name}: unread line '{line.strip()}'")
        if not direction or not use or not shapes:
            sys.exit(f"{path}: pin {name} lacks a direction, use or shape")
        pins[name] = {"direction": direction.group(1), "use": use.group(1), "shapes": sorted(shapes)}
    if not pins:
        sys.exit(f"{path}: no pins")
    return macro.group(1), (width, height), pins


def side(box, outline):
    width, height = outline
    x1, y1, x2, y2 = box
    touches = []
    if x1 == 0:
        touches.append("west")
    if x2 == round(width, PRECISION):
        touches.append("east")
    if y1 == 0:
        touches.append("south")
    if y2 == round(height, PRECISION):
        touches.append("north")
    return "+".join(touches) if touches else "inside"


def pin_rows(outline, pins):
    """One row a shape: name, direction, use, layer, side, order along that side, box."""
    rows = []
    for name, pin in pins.items():
        for layer, box in pin["shapes"]:
            rows.append([name, pin["direction"], pin["use"], layer, side(box, outline), box])
    # Order along a side: south to north on the west and east edges, west to east on the others
    for edge in ("west", "east", "south", "north"):
        on_edge = [row for row in rows if row[4] == edge]
        along = 1 if edge in ("west", "east") else 0
        on_edge.sort(key=lambda row: (row[5][along], row[0]))
        for index, row in enumerate(on_edge):
            row.append(index)
    for row in rows:
        if len(row) == 6:
            row.append("-")
    return sorted(rows, key=lambda row: (row[0], row[3], row[5]))


def format_rows(macro, outline, rows):
    lines = [f"outline\t{macro}\t{outline[0]:.{PRECISION}f}\t{outline[1]:.{PRECISION}f}"]
    for name, direction, use, layer, edge, box, order in rows:
        coordinates = " ".join(f"{value:.{PRECISION}f}" for value in box)
        lines.append(f"pin\t{name}\t{direction}\t{use}\t{layer}\t{edge}\t{order}\t{coordinates}")
    return lines


def check_order(lef, lines, reference):
    """Signal pins of another outline: the reference's layers, sides and order, and its
    spacing, the whole group moved by one offset along each edge."""
    rows = [line.split("\t") for line in reference if line.startswith("pin\t")]
    expected = {}
    for _, name, direction, use, layer, edge, order, box in rows:
        if use == "SIGNAL":
            expected[name] = (direction, use, layer, edge, [float(value) for value in box.split()])
    found = {}
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "pin" and fields[3] == "SIGNAL":
            found[fields[1]] = (fields[2], fields[3], fields[4], fields[5], [float(value) for value in fields[7].split()])
    problems = [f"{name}: not a signal pin of {lef}" for name in sorted(set(expected) - set(found))]
    problems += [f"{name}: not in the reference" for name in sorted(set(found) - set(expected))]
    offsets = set()
    for name in sorted(set(expected) & set(found)):
        reference_pin, pin = expected[name], found[name]
        if reference_pin[:4] != pin[:4]:
            problems.append(f"{name}: {' '.join(pin[:4])}, reference {' '.join(reference_pin[:4])}")
            continue
        along = 1 if pin[3] in ("west", "east") else 0
        offsets.add(round(pin[4][along] - reference_pin[4][along], PRECISION))
        if round(pin[4][along + 2] - pin[4][along], PRECISION) != round(reference_pin[4][along + 2] - reference_pin[4][along], PRECISION):
            problems.append(f"{name}: width along the edge differs from the reference")
    if len(offsets) > 1:
        problems.append(f"the pins moved by {len(offsets)} different offsets: {sorted(offsets)[:4]}")
    for problem in problems:
        print(problem)
    if problems or not found:
        print(f"FAIL {lef}: {len(problems)} differences from the reference's signal pins")
        sys.exit(1)
    order = {}
    for name, pin in found.items():
        order.setdefault(pin[3], []).append(name)
    print(f"PASS {lef}: {len(found)} signal pins in the reference's layers, sides and order "
          f"({', '.join(f'{len(names)} {edge}' for edge, names in sorted(order.items()))}), "
          f"moved by {next(iter(offsets)):.3f} um along their edges")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=["table", "check", "order"])
    parser.add_argument("--lef", required=True)
    parser.add_argument("--reference", required=True,
                        help="pin table to write (table), to compare with (check) or to take the order from (order)")
    parser.add_argument("--source", default="", help="what the table is made from, for its header (table)")
    args = parser.parse_args()

    macro, outline, pins = read_lef(args.lef)
    lines = format_rows(macro, outline, pin_rows(outline, pins))

    if args.command == "table":
        header = f"# Generated by flow/check_pins.py from {args.source or args.lef}"
        Path(args.reference).write_text("\n".join([header] + lines) + "\n")
        print(f"{args.reference}: outline and {len(pins)} pins, {len(lines) - 1} shapes")
        return

    reference = [line for line in Path(args.reference).read_text().splitlines() if line and not line.startswith("#")]
    if args.command == "order":
        check_order(args.lef, lines, reference)
        return

    if not reference or not reference[0].startswith("outline\t"):
        sys.exit(f"{args.reference}: no outline line")
    expected, found = set(reference), set(lines)
    missing = sorted(expected - found)
    extra = sorted(found - expected)
    for line in missing:
        print(f"changed or missing: {line}")
    for line in extra:
        print(f"new or moved:       {line}")
    shapes = sum(1 for line in reference if line.startswith("pin\t"))
    if missing or extra:
        print(f"FAIL {args.lef}: {len(missing)} reference lines not matched, {len(extra)} lines not in the reference")
        sys.exit(1)
    print(f"PASS {args.lef}: outline {outline[0]} x {outline[1]} um and {len(pins)} pins ({shapes} shapes) "
          f"equal the reference in position, layer, side and order")


if __name__ == "__main__":
    main()
