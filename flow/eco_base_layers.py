"""Layers that a metal-only ECO must leave as they were, compared between the start's GDS
and DEF and the ECO's.

Every cell that the start's GDS defines must be defined alike in the ECO's, shape for
shape on every layer. The top cell's instances of those cells must be the same, and its
own shapes on every layer outside li1 to met4 too. Cells that hold li1 to met4 alone are
the router's vias, whose instances may change, as may cells that only the ECO's GDS
defines if they are vias too. The supply nets' wiring (the DEF's
SPECIALNETS) must be unchanged. li1 shapes that differ in the top cell are counted.
"""

import argparse
import hashlib
import re
import sys
from collections import Counter
from pathlib import Path

try:
    import klayout.db as db
except ImportError:
    import pya as db

# li1 to met4 and the cuts between them, with their pin and label purposes
METAL_STACK = {67, 68, 69, 70, 71}
MET5_AND_VIA4 = {(71, 44), (72, 20), (72, 16), (72, 5)}


def in_metal_stack(layer, datatype):
    return layer in METAL_STACK and (layer, datatype) not in MET5_AND_VIA4


def cell_digest(layout, cell):
    """Shapes by layer, and instances by cell name and placement."""
    digest = hashlib.sha256()
    for index in sorted(layout.layer_indexes(), key=lambda i: (layout.get_info(i).layer, layout.get_info(i).datatype)):
        info = layout.get_info(index)
        shapes = sorted(str(shape) for shape in cell.shapes(index).each())
        if shapes:
            digest.update(f"{info.layer}/{info.datatype}\n".encode())
            digest.update("\n".join(shapes).encode())
    instances = sorted(f"{layout.cell(inst.cell_index).name} {inst.trans} {inst.na} {inst.nb}" for inst in cell.each_inst())
    digest.update("\n".join(instances).encode())
    return digest.hexdigest()


def metal_only(layout, cell):
    """Whether a cell and every cell below it hold shapes on li1 to met4 alone, as a via does."""
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if in_metal_stack(info.layer, info.datatype):
            continue
        if not cell.begin_shapes_rec(index).at_end():
            return False
    return True


def top_instances(layout, top, names):
    return Counter(f"{layout.cell(inst.cell_index).name} {inst.trans} {inst.na} {inst.nb}"
                   for inst in top.each_inst() if layout.cell(inst.cell_index).name in names)


def top_shapes(layout, top, keep):
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if keep(info.layer, info.datatype):
            shapes[(info.layer, info.datatype)] = Counter(str(shape) for shape in top.shapes(index).each())
    return shapes


def special_nets(def_path):
    text = Path(def_path).read_text()
    match = re.search(r"^SPECIALNETS .*?^END SPECIALNETS", text, re.M | re.S)
    if not match:
        raise ValueError(f"{def_path}: no SPECIALNETS section")
    return match.group(0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start-gds", required=True)
    parser.add_argument("--eco-gds", required=True)
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    start = db.Layout()
    start.read(args.start_gds)
    eco = db.Layout()
    eco.read(args.eco_gds)
    start_top = start.top_cell()
    eco_top = eco.top_cell()
    failures = []
    lines = []

    # Cells that the start defines
    start_cells = {cell.name for cell in start.each_cell() if cell.cell_index() != start_top.cell_index()}
    eco_cells = {cell.name for cell in eco.each_cell() if cell.cell_index() != eco_top.cell_index()}
    missing = sorted(start_cells - eco_cells)
    changed = sorted(name for name in start_cells & eco_cells
                     if cell_digest(start, start.cell(name)) != cell_digest(eco, eco.cell(name)))
    lines.append(f"cells of the start: {len(start_cells)}, missing {len(missing)}, changed {len(changed)}")
    if missing or changed:
        failures.append(f"cells missing {missing[:5]} or changed {changed[:5]}")

    # Cells that only the ECO defines: vias on li1 to met4
    new_cells = sorted(eco_cells - start_cells)
    wrong_layers = set()
    for name in new_cells:
        cell = eco.cell(name)
        if cell.child_cells() > 0:
            wrong_layers.add((name, "instances"))
        for index in eco.layer_indexes():
            info = eco.get_info(index)
            if not cell.shapes(index).is_empty() and not in_metal_stack(info.layer, info.datatype):
                wrong_layers.add((name, f"{info.layer}/{info.datatype}"))
    lines.append(f"cells new in the ECO: {len(new_cells)}, with shapes outside li1 to met4: {len(wrong_layers)}")
    if wrong_layers:
        failures.append(f"new cells outside li1 to met4: {sorted(wrong_layers)[:5]}")

    # Top cell: instances of cells with anything outside li1 to met4 stay, and vias may change
    vias = {name for name in start_cells if metal_only(start, start.cell(name))}
    placed = start_cells - vias
    start_instances = top_instances(start, start_top, placed)
    eco_instances = top_instances(eco, eco_top, placed)
    instance_changes = sum(((start_instances - eco_instances) + (eco_instances - start_instances)).values())
    lines.append(f"top-cell instances of the start's {len(placed)} cells with base layers: "
                 f"{sum(start_instances.values())}, changed {instance_changes}")
    if instance_changes:
        failures.append(f"{instance_changes} instances of cells with base layers differ")
    via_before = top_instances(start, start_top, vias)
    via_after = top_instances(eco, eco_top, vias | set(new_cells))
    lines.append(f"top-cell via instances on li1 to met4: {sum((via_before - via_after).values())} gone, "
                 f"{sum((via_after - via_before).values())} new")

    outside = lambda layer, datatype: not in_metal_stack(layer, datatype)
    start_fixed = top_shapes(start, start_top, outside)
    eco_fixed = top_shapes(eco, eco_top, outside)
    for key in sorted(set(start_fixed) | set(eco_fixed)):
        before = start_fixed.get(key, Counter())
        after = eco_fixed.get(key, Counter())
        differ = sum(((before - after) + (after - before)).values())
        lines.append(f"top-cell shapes on {key[0]}/{key[1]}: {sum(before.values())}, changed {differ}")
        if differ:
            failures.append(f"{differ} top-cell shapes on {key[0]}/{key[1]} differ")

    li1 = lambda layer, datatype: layer == 67 and datatype != 44
    start_li1 = top_shapes(start, start_top, li1)
    eco_li1 = top_shapes(eco, eco_top, li1)
    for key in sorted(set(start_li1) | set(eco_li1)):
        before = start_li1.get(key, Counter())
        after = eco_li1.get(key, Counter())
        lines.append(f"top-cell li1 shapes on {key[0]}/{key[1]}: {sum((before - after).values())} gone, "
                     f"{sum((after - before).values())} new")

    # Supply wiring
    same_supplies = special_nets(args.start_def) == special_nets(args.eco_def)
    lines.append(f"supply nets' wiring: {'unchanged' if same_supplies else 'changed'}")
    if not same_supplies:
        failures.append("the DEF's SPECIALNETS differ")

    verdict = "FAIL " + "; ".join(failures) if failures else "PASS layers below li1, cells, via4, met5 and supply wiring unchanged"
    lines.append(verdict)
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
