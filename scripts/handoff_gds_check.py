#!/usr/bin/env python3
"""Hardened blocks merged into a level's GDS"""

import argparse
import collections
import sys

import klayout.db as db

THREADS = 4


def read_gds(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def shape_count(layout, cell):
    """Shapes of a cell and of everything under it, each placement counted once."""
    return sum(layout.cell(index).shapes(layer).size()
               for index in [cell.cell_index()] + list(cell.called_cells()) for layer in layout.layer_indexes())


def layer_names(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def cell_shapes(layout, cell):
    """Shapes of one cell by layer, each with the number of times it is there."""
    shapes = {}
    for name, index in layer_names(layout).items():
        counted = collections.Counter(("text", shape.text) if shape.is_text() else shape.polygon
                                      for shape in cell.shapes(index).each())
        if counted:
            shapes[name] = counted
    return shapes


def layer_label(name):
    return f"{name[0]}/{name[1]}"


def listed(names, limit=4):
    names = sorted(names)
    return ", ".join(names[:limit]) + (f" and {len(names) - limit} more" if len(names) > limit else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", nargs=3, action="append", default=[], metavar=("NAME", "COUNT", "GDS"),
                        help="a block placed COUNT times, whose own GDS it must equal")
    parser.add_argument("--library", nargs="+", required=True, metavar="GDS",
                        help="the platform's cell GDS, whose cells the GDS must hold unchanged")
    args = parser.parse_args()

    print(f"gds_check: {args.top} in {args.gds}")
    try:
        layout = read_gds(args.gds)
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

    # Read the platform's cells
    library = {}
    for path in args.library:
        print(f"gds_check: reading {path}")
        try:
            platform = read_gds(path)
        except RuntimeError as error:
            report(False, "library/read", f"cannot read {path}: {error}", "readable")
            continue
        if platform.dbu != layout.dbu:
            report(False, "library/dbu", f"{platform.dbu} um in {path}, {layout.dbu} um merged", "equal")
            continue
        for cell in platform.each_cell():
            if cell.name in library:
                report(False, "library/names", f"{cell.name} defined twice in the platform's GDS", "once")
            library[cell.name] = (cell_shapes(platform, cell), cell.child_instances())

    # Compare every library cell with the platform's, shape by shape on every layer
    print("gds_check: comparing library cells")
    used = [cell for cell in layout.each_cell() if cell.name in library]
    differing = [cell.name for cell in used
                 if (cell_shapes(layout, cell), cell.child_instances()) != library[cell.name]]
    example = ""
    if differing:
        cell = layout.cell(sorted(differing)[0])
        merged_count = sum(sum(counted.values()) for counted in cell_shapes(layout, cell).values())
        own_count = sum(sum(counted.values()) for counted in library[cell.name][0].values())
        example = f" ({cell.name} {merged_count} shapes, {own_count} in the platform)"
    report(bool(used) and not differing, "library",
           f"{len(differing)} of {len(used)} library cells differ from the platform"
           f"{': ' + listed(differing) if differing else ''}{example}", "none, at least one compared")

    # Look for doubled shapes in every other cell. The platform's own cells hold some shapes twice
    # (OA222x2_ASAP7_75t_L six on 19/251), so those are held to the platform's copy above instead.
    print("gds_check: looking for doubled shapes")
    doubled = {}
    for cell in layout.each_cell():
        if cell.name in library:
            continue
        for name, counted in cell_shapes(layout, cell).items():
            extra = sum(count - 1 for count in counted.values())
            if extra:
                doubled[f"{cell.name} {layer_label(name)}"] = extra
    report(not doubled, "doubled", f"{sum(doubled.values())} shapes doubled"
           f"{' in ' + listed(doubled) if doubled else ''}", "none")

    # Compare each block as merged with its own GDS: placements, outline and layers
    for name, count, path in args.block:
        print(f"gds_check: comparing {name} with {path}")
        try:
            own = read_gds(path)
        except RuntimeError as error:
            report(False, f"block/{name}", f"cannot read {path}: {error}", "readable")
            continue
        reference = own.cell(name)
        merged = layout.cell(name)
        if reference is None or merged is None:
            report(False, f"block/{name}", f"{'missing from ' + args.gds if merged is None else 'missing from ' + path}", "present")
            continue
        placed = sum(1 for instance in top.each_inst() if instance.cell.name == name) if top else 0
        report(placed == int(count), f"block/{name}/placements", f"{placed} placements", count)
        outline = merged.dbbox(), reference.dbbox()
        report(outline[0] == outline[1], f"block/{name}/outline", f"{outline[0]} merged, {outline[1]} own", "equal")
        instances = merged.child_instances(), reference.child_instances()
        report(instances[0] == instances[1], f"block/{name}/instances",
               f"{instances[0]} merged, {instances[1]} own", "equal")

        # XOR the two on every layer, hierarchically, which takes seconds where a flat XOR takes a minute
        store = db.DeepShapeStore()
        store.threads = THREADS
        merged_layers, own_layers = layer_names(layout), layer_names(own)
        drawn, unequal = 0, []
        for layer in sorted(set(merged_layers) | set(own_layers)):
            regions = [db.Region(cell.begin_shapes_rec(layers[layer]), store) if layer in layers else db.Region()
                       for cell, layers in ((merged, merged_layers), (reference, own_layers))]
            drawn += not regions[1].is_empty()
            if not (regions[0] ^ regions[1]).is_empty():
                unequal.append(layer_label(layer))
        report(drawn > 0 and not unequal, f"block/{name}/layers",
               f"{len(unequal)} of {drawn} drawn layers differ{': ' + listed(unequal) if unequal else ''}",
               "XOR empty on every layer, at least one drawn")

    # Name the empty cells for the integrator. The platform has abstracts of its SRAM macros but no layout.
    empty = sorted(cell.name for cell in layout.each_cell() if shape_count(layout, cell) == 0)
    if empty:
        print(f"gds_check: note: {', '.join(empty)} are empty. The platform has abstracts of its SRAM macros "
              "but no layout, so the integrator must add theirs.")
    print(f"gds_check: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
