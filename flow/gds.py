"""Final GDS: the routed DEF with the kit's cell layouts and the SRAM layout merged in."""

import argparse
import json
import re
import sys
from pathlib import Path

try:
    import klayout.db as db
except ImportError:
    import pya as db

METAL_LAYERS = (67, 68, 69, 70, 71, 72)
CUT_LAYERS = ((67, 44), (68, 44), (69, 44), (70, 44), (71, 44))
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
NOT_VIAS = {"(", ")", "NEW", "+", "-", ";", "RECT", "VIRTUAL", "MASK"}


def lef_names(paths, keyword):
    names = set()
    pattern = re.compile(r"^\s*" + keyword + r"\s+(\S+)")
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = pattern.match(line)
            if match:
                names.add(match.group(1))
    return names


def def_via_references(def_path):
    """Via references in the DEF's routing: a name right after a point is a via, whether or
    not anything defines it, and a DO x BY y array counts x times y."""
    text = Path(def_path).read_text()
    count = 0
    for name in ("SPECIALNETS", "NETS"):
        tokens = section(text, name).split()
        for index in range(1, len(tokens)):
            token = tokens[index]
            if tokens[index - 1] != ")" or token in NOT_VIAS or re.fullmatch(r"-?\d+", token):
                continue
            if index + 4 < len(tokens) and tokens[index + 1] == "DO" and tokens[index + 3] == "BY":
                count += int(tokens[index + 2]) * int(tokens[index + 4])
            else:
                count += 1
    return count


def section(text, name):
    match = re.search(r"^\s*" + name + r"\s+\d+\s*;(.*?)^\s*END\s+" + name, text, re.M | re.S)
    return match.group(1) if match else ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech", required=True, help="folder of the technology set-up")
    parser.add_argument("--map", required=True, help="the kit's LEF/DEF layer map for KLayout")
    parser.add_argument("--macro", required=True, help="the SRAM macro that the layout places")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kit = json.loads((Path(args.tech) / "kit.json").read_text())
    cell_lef = Path(kit["cell_lef"])
    cell_gds = Path(kit.get("cell_gds", cell_lef.parent.parent / "gds" / (cell_lef.stem + ".gds")))
    if args.macro not in kit["macros"]:
        sys.exit(f"gds.py: the technology set-up has no views of {args.macro}")
    macro = kit["macros"][args.macro]
    lefs = [Path(kit["tech_lef"]).resolve(), cell_lef.resolve(), Path(macro["lef"]).resolve()]
    libraries = [cell_gds, Path(macro["gds"])]
    for path in lefs + libraries + [Path(args.map), Path(args.def_path)]:
        if not path.is_file():
            sys.exit(f"gds.py: {path} is missing")

    # The LEF paths are absolute. Relative ones would count from the DEF's folder, and a
    # miss there drops every via with only a warning.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = str(Path(args.map).resolve())
    config.lef_files = [str(path) for path in lefs]
    config.read_lef_with_def = False
    config.dbu = 0.001
    layout = db.Layout()
    layout.read(args.def_path, options)
    top = layout.top_cell()

    macros = lef_names(lefs[1:], "MACRO")
    used = {layout.cell(index).name for index in top.each_child_cell()}
    masters = used & macros

    # Kit layouts in place of the LEF views
    found = set()
    for library_path in libraries:
        library = db.Layout()
        library.read(str(library_path))
        for name in sorted(masters - found):
            source = library.cell(name)
            if source is None:
                continue
            target = layout.cell(name)
            target.clear()
            target.copy_tree(source)
            found.add(name)
    missing = masters - found
    if missing:
        sys.exit(f"gds.py: no layout for {len(missing)} cells: {' '.join(sorted(missing))}")

    # Pin shapes on the drawing datatype too, so that KLayout's DRC and the top's wires see them
    copied = 0
    for layer_number in METAL_LAYERS:
        pin_layer = layout.find_layer(layer_number, PIN_DATATYPE)
        if pin_layer is None:
            continue
        drawing_layer = layout.layer(layer_number, DRAWING_DATATYPE)
        for shape in top.shapes(pin_layer).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(drawing_layer).insert(shape)
                copied += 1

    # Vias: one instance for each reference in the DEF, and cut shapes below them
    via_cells = {layout.cell(index).name for index in top.each_child_cell()} - macros
    placed_vias = 0
    for instance in top.each_inst():
        if instance.cell.name in via_cells:
            placed_vias += instance.size() if instance.is_regular_array() else 1
    expected_vias = def_via_references(args.def_path)
    cut_shapes = 0
    for layer_number, datatype in CUT_LAYERS:
        cut_layer = layout.find_layer(layer_number, datatype)
        if cut_layer is not None:
            cut_shapes += sum(1 for _ in top.begin_shapes_rec(cut_layer).each())

    # No dates in the library and cell headers, so that the same DEF gives the same bytes
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    layout.write(args.out, save_options)
    print(f"GDS {args.out}: {len(found)} cell layouts merged, {copied} pin shapes copied to "
          f"datatype {DRAWING_DATATYPE}, {placed_vias} vias placed for {expected_vias} in the DEF, "
          f"{cut_shapes} cut shapes")
    if expected_vias == 0 or placed_vias < expected_vias or cut_shapes < placed_vias:
        sys.exit("gds.py: vias were lost between the DEF and the GDS")


if __name__ == "__main__":
    main()
