#!/usr/bin/env python3
# ======================================================================
# merge_gds.py : partition layouts into the top's GDS
# ======================================================================
"""Replace the empty block cells of the top's GDS by their own layouts."""

import argparse
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="GDS of the top with empty block cells")
    parser.add_argument("--block", action="append", default=[], help="GDS of a hardened block")
    parser.add_argument("--cell", required=True, help="top cell name")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.top)

    # A cell of the block's GDS replaces the cell of the same name. The
    # kit's cells in both files are the same layouts, so either serves.
    options = kdb.LoadLayoutOptions()
    options.cell_conflict_resolution = kdb.LoadLayoutOptions.OverwriteCell
    for block in args.block:
        layout.read(block, options)

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.cell]:
        sys.exit(f"merge: top cells {tops}, expected only {args.cell}")

    empty = [cell.name for cell in layout.each_cell()
             if cell.is_empty() and cell.child_cells() == 0]
    print(f"merge: {layout.cells()} cells, empty: {' '.join(sorted(empty)) or 'none'}")
    layout.write(args.out)


if __name__ == "__main__":
    main()
