#!/usr/bin/env python3
"""Block GDS for the merge into its parent"""

import argparse
import sys

import klayout.db as db


def read_gds(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="the block's own GDS")
    parser.add_argument("--top", required=True, help="the block's top cell, also the prefix of its other cells")
    parser.add_argument("--library", nargs="+", required=True, metavar="GDS",
                        help="the platform's cell GDS that the merge reads")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # Collect the platform's cell names
    library = set()
    for path in args.library:
        try:
            library.update(cell.name for cell in read_gds(path).each_cell())
        except RuntimeError as error:
            print(f"merge_gds: cannot read {path}: {error}")
            return 1
    print(f"merge_gds: {len(library)} library cells in {len(args.library)} files")

    try:
        layout = read_gds(args.gds)
    except RuntimeError as error:
        print(f"merge_gds: cannot read {args.gds}: {error}")
        return 1
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        print(f"merge_gds: top cells {', '.join(tops) or 'none'} in {args.gds}, expected {args.top}")
        return 1

    # Empty the library cells and rename the rest. The merge adds the shapes of every cell to the
    # parent's cell of the same name, which doubles the library cells and the vias of both levels.
    emptied = renamed = 0
    for cell in list(layout.each_cell()):
        if cell.name == args.top:
            continue
        if cell.name in library:
            cell.clear()
            emptied += 1
            continue
        name = f"{args.top}_{cell.name}"
        if layout.has_cell(name):
            print(f"merge_gds: cannot rename {cell.name}, {name} is taken")
            return 1
        cell.name = name
        renamed += 1

    # Write without a date, so that the copy changes only with its content
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.output, options)
    print(f"merge_gds: {emptied} library cells emptied, {renamed} cells renamed to {args.top}_*, wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
