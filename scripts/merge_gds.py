#!/usr/bin/env python3
# ===========================================================================
# merge_gds.py: routed DEF to GDS with the kit's cell layouts
# ===========================================================================

import argparse
import pathlib
import sys
import tempfile

import klayout.db as db

# ---------------------------------------------------------------------------
# sky130 layer numbers
# ---------------------------------------------------------------------------

METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
CUTS = {"mcon": 67, "via": 68, "via2": 69, "via3": 70, "via4": 71}
DRAWING = 20
PIN = 16
LABEL = 5
CUT = 44
BOUNDARY = (235, 4)


def layer_map_text():
    lines = ["DIEAREA ALL {} {}".format(*BOUNDARY)]
    for name, number in METALS.items():
        lines.append(f"{name} NET,SPNET,VIA {number} {DRAWING}")
        lines.append(f"{name} PIN,LEFPIN {number} {PIN}")
        lines.append(f"NAME {name}/PIN {number} {LABEL}")
    for name, number in CUTS.items():
        lines.append(f"{name} VIA {number} {CUT}")
    return "\n".join(lines) + "\n"


# ---------------------------------------------------------------------------
# Merge
# ---------------------------------------------------------------------------

def read_def(def_path, lef_paths, map_path):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = str(map_path)
    config.lef_files = [str(path) for path in lef_paths]
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_lef_labels = False
    layout = db.Layout()
    layout.read(str(def_path), options)
    return layout


def merge(args):
    with tempfile.TemporaryDirectory() as scratch:
        map_path = pathlib.Path(scratch) / "layers.map"
        map_path.write_text(layer_map_text())
        layout = read_def(args.def_file, args.lef, map_path)

    top = layout.top_cell()
    via_cells = {cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("VIA_")}

    # The DEF reader draws each cell from its LEF abstract, which the
    # cell layouts then replace
    placed = set()
    for cell_index in top.each_child_cell():
        if cell_index in via_cells:
            continue
        layout.cell(cell_index).clear()
        placed.add(layout.cell(cell_index).name)

    # Port shapes come as pin purpose only. Copied to drawing, they are
    # real metal, so that wires of the level above meet them.
    for number in METALS.values():
        pin_layer = layout.find_layer(number, PIN)
        if pin_layer is None:
            continue
        top.shapes(layout.layer(number, DRAWING)).insert(top.shapes(pin_layer))

    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.AddToCell
    for gds in args.gds:
        layout.read(str(gds), options)

    empty = sorted(name for name in placed if layout.cell(name).is_empty())
    if empty:
        print(f"merge_gds: no layout for {len(empty)} cells: {' '.join(empty[:10])}", file=sys.stderr)
        return 1

    # Only the design's own tree goes out
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(top.name).copy_tree(top)

    # Date records are written as zero, so that a rebuild from the same DEF
    # gives the same file byte for byte
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    result.write(str(args.output), save)
    print(f"merge_gds: {args.output}, top {top.name}, {len(placed)} cell masters, "
          f"{result.cells()} cells in all")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Write a routed DEF as GDS, with the cells' own layouts.")
    parser.add_argument("def_file", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--lef", type=pathlib.Path, action="append", required=True,
                        help="technology LEF first, then cell and macro LEF")
    parser.add_argument("--gds", type=pathlib.Path, action="append", required=True,
                        help="layouts of the standard cells and macros")
    return merge(parser.parse_args())


if __name__ == "__main__":
    sys.exit(main())
