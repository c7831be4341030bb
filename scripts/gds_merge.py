#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the cells' own layout from the platform's GDS libraries.

The DEF is read with the layer map of the platform's KLayout technology, its cells as empty
abstracts, and every abstract is then filled from the cell GDS of the kit. A macro that the kit
ships no GDS for stays an empty cell of its own name (a black box).
"""

import argparse
import glob
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt) with the layer map")
    parser.add_argument("--platform", required=True, help="platform folder with lef/ and gds/")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    lefdef = options.lefdef_config
    lef_dir = os.path.join(args.platform, "lef")
    lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    lef_files += sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
    lef_files += sorted(glob.glob(os.path.join(lef_dir, "fakeram*.lef")))
    lefdef.lef_files = lef_files
    lefdef.read_lef_with_def = False
    # cells come in as empty abstracts, to be filled from the GDS below
    lefdef.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"gds: read {args.def_file}, top cell {top.name}, {layout.cells()} cells")

    placed = {layout.cell(index).name for index in top.each_child_cell()}
    gds_files = sorted(glob.glob(os.path.join(args.platform, "gds", "*.gds")))
    if not gds_files:
        sys.exit(f"gds: no GDS libraries in {args.platform}/gds")
    filled = set()
    for gds_file in gds_files:
        library = db.Layout()
        library.read(gds_file)
        for name in placed - filled:
            source = library.cell(name)
            if source is None:
                continue
            cell = layout.cell(name)
            cell.clear()
            cell.copy_tree(source)
            cell.ghost_cell = False
            filled.add(name)

    # Vias and other cells that the DEF itself draws have shapes already.
    black_boxes = sorted(name for name in placed - filled if layout.cell(name).is_empty())
    unknown = [name for name in black_boxes if not name.startswith("fakeram")]
    if unknown:
        sys.exit(f"gds: no layout for cells {', '.join(unknown)}")
    for name in black_boxes:
        layout.cell(name).ghost_cell = False
        print(f"gds: {name} has no GDS in the kit and stays a black box")
    print(f"gds: {len(filled)} cells from the kit's GDS")

    layout.cleanup()
    layout.write(args.out)
    print(f"gds: wrote {args.out}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
