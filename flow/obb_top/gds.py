#!/usr/bin/env python3
"""Stream the routed top to GDS with the routed slice and the kit's cells."""

import argparse
import glob
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt) with the layer map")
    parser.add_argument("--platform", required=True, help="platform folder with lef/ and gds/")
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--slice-gds", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    lefdef = options.lefdef_config
    lef_dir = os.path.join(args.platform, "lef")
    lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    lef_files += sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
    lef_files += [os.path.join(lef_dir, "fakeram7_2048x39.lef"), os.path.abspath(args.slice_lef)]
    lefdef.lef_files = lef_files
    lefdef.read_lef_with_def = False
    # cells and the slice come in as empty abstracts, to be filled from GDS below
    lefdef.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"gds: read {args.def_file}, top cell {top.name}, {layout.cells()} cells")
    if layout.cell("obb_slice") is None:
        sys.exit("gds: the DEF places no obb_slice")

    # Cells that the DEF draws itself (vias) take the top's name first, so that the slice's GDS,
    # read next, meets only empty abstracts of the same name.
    for index in list(top.each_child_cell()):
        cell = layout.cell(index)
        if not cell.is_empty():
            layout.rename_cell(index, f"{top.name}_{cell.name}")
    placed = {layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()}

    # The slice's own GDS replaces its abstract, kit cells inside it included, so that each cell
    # name stands for one layout.
    slice_options = db.LoadLayoutOptions()
    slice_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(args.slice_gds, slice_options)
    filled = {name for name in placed if not layout.cell(name).is_empty()}
    if "obb_slice" not in filled:
        sys.exit(f"gds: {args.slice_gds} holds no obb_slice layout")
    for name in filled:
        layout.cell(name).ghost_cell = False
    print(f"gds: obb_slice and {len(filled) - 1} kit cells from {args.slice_gds}")

    gds_files = sorted(glob.glob(os.path.join(args.platform, "gds", "*.gds")))
    if not gds_files:
        sys.exit(f"gds: no GDS libraries in {args.platform}/gds")
    from_kit = 0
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
            from_kit += 1
    print(f"gds: {from_kit} more cells from the kit's GDS")

    # The kit ships no GDS for its SRAMs, which stay black boxes of their own name.
    black_boxes = sorted(name for name in placed - filled if layout.cell(name).is_empty())
    unknown = [name for name in black_boxes if not name.startswith("fakeram")]
    if unknown:
        sys.exit(f"gds: no layout for cells {', '.join(unknown)}")
    for name in black_boxes:
        layout.cell(name).ghost_cell = False
        print(f"gds: {name} stays a black box")

    layout.cleanup()
    layout.write(args.out)
    print(f"gds: wrote {args.out}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
