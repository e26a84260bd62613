#!/usr/bin/env python3
# GDS merge of the final layout

import argparse
import fnmatch
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and macro LEF, in order")
    parser.add_argument("--gds", action="append", default=[], help="GDS library of the standard cells")
    parser.add_argument("--black-box", action="append", default=[],
                        help="cell name pattern that has no layout and stays an empty cell")
    parser.add_argument("--out", required=True, help="GDS to write")
    return parser.parse_args()


def main():
    arguments = parse_arguments()

    # Read the DEF with the kit's layer map; every cell starts empty and takes its layout from the GDS
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = arguments.lef
    config.macro_resolution_mode = 2
    layout = db.Layout()
    print(f"merge_gds: reading {arguments.def_file}")
    layout.read(arguments.def_file, options)
    top = layout.top_cell()
    used = {layout.cell(index).name for index in top.called_cells()}
    print(f"merge_gds: top cell {top.name} with {len(used)} cells")

    # Merge the cell layouts into the empty cells of the same name
    for library in arguments.gds:
        print(f"merge_gds: merging {library}")
        layout.read(library)

    # Drop library cells that the design does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    # Stop on a used cell without layout, unless it is a black box
    empty = sorted(name for name in used
                   if layout.cell(name).is_empty() and layout.cell(name).child_cells() == 0)
    boxes = [name for name in empty if any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.black_box)]
    missing = [name for name in empty if name not in boxes]
    for name in boxes:
        print(f"merge_gds: {name} has no layout and stays an empty cell (black box)")
    if missing:
        print(f"merge_gds: cells without layout: {', '.join(missing)}", file=sys.stderr)
        return 1

    layout.write(arguments.out)
    print(f"merge_gds: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
