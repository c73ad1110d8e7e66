#!/usr/bin/env python3
"""Copy of a hardened block's GDS for merging into the top level's stream.

The block's stream carries its own copies of the kit's cells and of the vias that its DEF named.
KLayout adds the shapes of a cell read twice to the cell already there, so these would be drawn
twice in the top's stream. The copy keeps the kit's cells as empty structures, which the kit's
own stream fills, and gives every other cell except the block's own a prefix.
"""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--block", required=True, help="name of the block's top cell")
    parser.add_argument("--library", action="append", default=[], help="GDS of the kit's cells")
    parser.add_argument("--keep", action="append", default=[], help="cell name kept as it is")
    parser.add_argument("--out", required=True)
    parser.add_argument("gds")
    args = parser.parse_args()

    library = set()
    for path in args.library:
        cells = db.Layout()
        cells.read(path)
        library.update(cell.name for cell in cells.each_cell())

    layout = db.Layout()
    layout.read(args.gds)
    if layout.cell(args.block) is None:
        sys.exit(f"{args.gds}: no cell {args.block}")

    emptied = 0
    renamed = 0
    for cell in layout.each_cell():
        if cell.name == args.block or cell.name in args.keep:
            continue
        if cell.name in library:
            cell.clear()
            emptied += 1
        else:
            layout.rename_cell(cell.cell_index(), f"{args.block}_{cell.name}")
            renamed += 1

    layout.write(args.out)
    print(f"{args.out}: {emptied} library cells left empty, {renamed} cells renamed")


if __name__ == "__main__":
    main()
