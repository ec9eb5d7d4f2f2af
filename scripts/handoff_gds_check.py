#!/usr/bin/env python3
"""Hardened blocks merged into a level's GDS"""

import argparse
import sys

import klayout.db as db


def shape_count(layout, cell):
    """Shapes of a cell and of everything under it, each placement counted once."""
    return sum(layout.cell(index).shapes(layer).size()
               for index in [cell.cell_index()] + list(cell.called_cells()) for layer in layout.layer_indexes())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", nargs=3, action="append", default=[], metavar=("NAME", "COUNT", "GDS"),
                        help="a block placed COUNT times, whose own GDS it must equal")
    args = parser.parse_args()

    print(f"gds_check: {args.top} in {args.gds}")
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"FAIL  cannot read {args.gds}: {error}")
        return 1
    failures = 0

    def report(ok, key, figure, limit):
        nonlocal failures
        print(f"{'ok' if ok else 'FAIL':5} {args.top}/gds/{key}  {figure} (limit {limit})")
        failures += not ok

    tops = [cell.name for cell in layout.top_cells()]
    report(tops == [args.top], "top", f"top cells {', '.join(tops) or 'none'}", args.top)
    top = layout.cell(args.top)

    # Each block as merged against its own GDS: outline, shapes and placements
    for name, count, path in args.block:
        own = db.Layout()
        own.read(path)
        reference = own.cell(name)
        merged = layout.cell(name)
        if reference is None or merged is None:
            report(False, f"block/{name}", f"{'missing from ' + args.gds if merged is None else 'missing from ' + path}", "present")
            continue
        placed = sum(1 for instance in top.each_inst() if instance.cell.name == name) if top else 0
        report(placed == int(count), f"block/{name}/placements", f"{placed} placements", count)
        outline = merged.dbbox(), reference.dbbox()
        report(outline[0] == outline[1], f"block/{name}/outline", f"{outline[0]} merged, {outline[1]} own", "equal")

        # Library cells that the merge read twice hold their shapes twice, so compare the block's own wiring and placements
        own_shapes = [sum(cell.shapes(layer).size() for layer in source.layer_indexes())
                      for source, cell in ((layout, merged), (own, reference))]
        report(own_shapes[0] == own_shapes[1] and own_shapes[0] > 0, f"block/{name}/shapes",
               f"{own_shapes[0]} merged, {own_shapes[1]} own", "equal and more than none")
        instances = merged.child_instances(), reference.child_instances()
        report(instances[0] == instances[1], f"block/{name}/instances",
               f"{instances[0]} merged, {instances[1]} own", "equal")

    # Cells that hold nothing, such as macros without a layout, are named for the integrator
    empty = sorted(cell.name for cell in layout.each_cell() if shape_count(layout, cell) == 0)
    if empty:
        print(f"gds_check: note: empty cells {', '.join(empty)}")
    print(f"gds_check: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
