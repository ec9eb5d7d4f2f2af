#!/usr/bin/env python3
"""Cell counts by unit"""

import argparse
import collections
import gzip
import os
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
MODULE = re.compile(r"^\s*module\s+(\\\S+|[\w$]+)")
KEYWORDS = {"input", "output", "inout", "wire", "assign", "module", "endmodule", "reg"}


def read_netlist(path):
    modules = collections.OrderedDict()
    current = None
    with open(path) as text:
        for line in text:
            found = MODULE.match(line)
            if found:
                current = modules.setdefault(found.group(1), [])
                continue
            found = INSTANCE.match(line)
            if found and current is not None and found.group(1) not in KEYWORDS:
                name = found.group(2)
                if name.startswith("\\"):
                    name = name[1:]
                current.append((found.group(1), name))
    return modules


def read_areas(lefs):
    areas = {}
    for path in lefs:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            macro = None
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    areas[macro] = float(words[1]) * float(words[3])
    return areas


def unit_name(module):
    return re.split(r"\$|__", module)[0]


def is_flop(cell):
    return cell.startswith(("DFF", "SDF"))


def walk(modules, module, path, visit):
    for cell, name in modules.get(module, []):
        here = f"{path}/{name}" if path else name
        if cell in modules:
            walk(modules, cell, here, visit)
        else:
            visit(cell, here)


def read_placed(path):
    placed = {}
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                placed[words[1].replace("\\", "")] = words[2]
    return placed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--def", dest="placed", help="placed layout, counted by the same units")
    parser.add_argument("--exclude-module", help="module whose flops stay off the scan chains")
    parser.add_argument("--exclude-list", help="file for the flat names of those flops")
    parser.add_argument("--block", action="append", default=[],
                        help="hardened block, counted apart, as NAME or NAME=NETLIST")
    parser.add_argument("--block-def", action="append", default=[],
                        help="placed layout of a hardened block, as NAME=DEF")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    block_netlists = dict(item.split("=", 1) if "=" in item else (item, "") for item in args.block)
    block_layouts = dict(item.split("=", 1) for item in args.block_def)
    args.block = list(block_netlists)
    modules = read_netlist(args.netlist)
    if args.top not in modules:
        sys.exit(f"counts: no module {args.top} in {args.netlist}")
    areas = read_areas(args.lef)

    # Group the netlist's cells by the unit that holds them
    rows = collections.OrderedDict()
    owner = {}
    own = f"{args.top} (own)"
    blocks = collections.Counter(cell for cell, name in modules[args.top] if cell in args.block)
    for cell, name in modules[args.top]:
        if cell in args.block:
            continue
        key = f"{unit_name(cell)} {name}" if cell in modules else own
        rows.setdefault(key, collections.Counter())
        owner[name] = key
    for cell, name in modules[args.top]:
        if cell in args.block:
            continue
        def visit(leaf, path, key=owner[name]):
            rows[key]["cells"] += 1
            rows[key]["flops"] += is_flop(leaf)
            rows[key]["area"] += areas.get(leaf, 0.0)
        if cell in modules:
            walk(modules, cell, name, visit)
        else:
            visit(cell, name)

    # Count the placed cells by the same units, and what layout added
    if args.placed:
        added = "added in layout"
        for name, master in read_placed(args.placed).items():
            if master in args.block:
                continue
            head = name.split("/")[0]
            key = owner.get(head) if "/" in name or owner.get(head) == own else None
            key = key or added
            rows.setdefault(key, collections.Counter())
            rows[key]["placed"] += 1
            rows[key]["placed_area"] += areas.get(master, 0.0)

    # List the flops that must stay off the chains
    if args.exclude_list:
        names = []
        for cell, name in modules[args.top]:
            if cell in modules:
                synchronizers(modules, cell, name, args.exclude_module, names)
        with open(args.exclude_list, "w") as out:
            out.write("".join(f"{name}\n" for name in names))
        print(f"counts: {len(names)} flops of {args.exclude_module} stay off the chains")

    # Table
    header = f"{'unit':<34}{'cells':>8}{'flops':>8}{'area um2':>11}"
    if args.placed:
        header += f"{'placed':>9}{'placed um2':>12}"
    lines = [args.title, "", header, "-" * len(header)] if args.title else [header, "-" * len(header)]
    total = collections.Counter()
    for key, row in rows.items():
        line = f"{key:<34}{row['cells']:>8}{row['flops']:>8}{row['area']:>11.1f}"
        if args.placed:
            line += f"{row['placed']:>9}{row['placed_area']:>12.1f}"
        lines.append(line)
        total.update(row)
    lines.append("-" * len(header))
    line = f"{'total':<34}{total['cells']:>8}{total['flops']:>8}{total['area']:>11.1f}"
    if args.placed:
        line += f"{total['placed']:>9}{total['placed_area']:>12.1f}"
    lines.append(line)
    for block, count in blocks.items():
        netlist = block_netlists[block]
        if not netlist or not os.path.exists(netlist):
            lines.append(f"{count} hardened {block} blocks, counted at their own level")
            continue
        inner = read_netlist(netlist)
        each = collections.Counter()
        def visit(leaf, path):
            each["cells"] += 1
            each["flops"] += is_flop(leaf)
            each["area"] += areas.get(leaf, 0.0)
        walk(inner, block, "", visit)

        # Add the block's own placement where it is given
        layout = block_layouts.get(block, "")
        if args.placed and os.path.exists(layout):
            for master in read_placed(layout).values():
                each["placed"] += 1
                each["placed_area"] += areas.get(master, 0.0)
        line = f"{count} x {block:<29}{count * each['cells']:>8}{count * each['flops']:>8}{count * each['area']:>11.1f}"
        both = (f"{'with the blocks':<34}{total['cells'] + count * each['cells']:>8}"
                f"{total['flops'] + count * each['flops']:>8}{total['area'] + count * each['area']:>11.1f}")
        if each["placed"]:
            line += f"{count * each['placed']:>9}{count * each['placed_area']:>12.1f}"
            both += f"{total['placed'] + count * each['placed']:>9}{total['placed_area'] + count * each['placed_area']:>12.1f}"
        lines.append(line)
        lines.append(both)
    print("\n".join(lines))


def synchronizers(modules, module, path, target, names, inside=False):
    inside = inside or unit_name(module) == target
    for cell, name in modules.get(module, []):
        here = f"{path}/{name}"
        if cell in modules:
            synchronizers(modules, cell, here, target, names, inside)
        elif inside and is_flop(cell):
            names.append(here)


if __name__ == "__main__":
    main()
