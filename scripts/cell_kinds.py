#!/usr/bin/env python3
"""Cells by kind and origin"""

import argparse
import collections
import gzip
import re
import sys

from cell_counts import read_netlist, walk

KINDS = ["logic", "registers", "clock gates", "buffers", "inverters", "delay and hold",
         "clock tree", "port buffers", "other"]
LEFT_OUT = ["fill", "decap", "tap"]

# Instance names that the flow's stages give, by the stage that makes them
ORIGINS = [
    ("setup repair", re.compile(r"^(rebuffer|remap|split|clone)\d+$")),
    ("slew, load and wire repair", re.compile(r"^(load_slew|max_cap|max_length|wire)\d+$")),
    ("hold repair", re.compile(r"^hold\d+$")),
    ("port buffering", re.compile(r"^(input|output)\d+$")),
    ("input buffers at the pins", re.compile(r"^port_buffer_\d+$")),
    ("clock tree builder", re.compile(r"^clkbuf_")),
    ("clock trunk and group roots", re.compile(r"^clock_(trunk|root)_")),
    ("clock group delay", re.compile(r"^clock_delay_")),
    ("wrap lanes", re.compile(r"^wrap_lane\d+_\d+$")),
]
SYNTHESIS = "synthesis"
TIES = "tie cells"
UNNAMED = "added, no known name"

PORT_BUFFER = re.compile(r"^(input\d+|output\d+|port_buffer_\d+)$")
CLOCK_TREE = re.compile(r"^(clkbuf_|clock_(trunk|root|delay)_)")
HOLD = re.compile(r"^hold\d+$")


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            macro = None
            site = None
            pin = None
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = masters.setdefault(words[1], {"area": 0.0, "class": "", "outputs": set()})
                elif words[0] == "SITE" and macro is None and len(words) == 2:
                    site = words[1]
                elif words[0] == "END" and len(words) == 2 and macro is None and words[1] == site:
                    site = None
                elif macro is not None and words[0] == "CLASS" and not macro["class"]:
                    macro["class"] = words[1]
                elif words[0] == "SIZE" and len(words) >= 4:
                    if macro is not None:
                        macro["area"] = float(words[1]) * float(words[3])
                    elif site:
                        sites[site] = (float(words[1]), float(words[3]))
                elif macro is not None and words[0] == "PIN":
                    pin = words[1]
                elif macro is not None and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    macro["outputs"].add(pin)
                elif words[0] == "END" and len(words) == 2 and pin == words[1]:
                    pin = None
    return masters, sites


def read_def(path):
    """Components, the core from the rows, and the nets with their pins and use"""
    layout = {"cells": {}, "rows": [], "units": 1000.0, "nets": {}}
    section = None
    net = None
    with open(path) as text:
        for line in text:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    layout["units"] = float(line.split()[3])
                elif line.startswith("ROW "):
                    words = line.split()
                    layout["rows"].append((words[2], int(words[3]), int(words[4]),
                                           int(words[7]), int(words[9]), int(words[11]), int(words[12])))
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("NETS"):
                    section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            stripped = line.lstrip()
            if section == "components":
                if stripped.startswith("- "):
                    words = stripped.split()
                    name = words[1].replace("\\", "")
                    place = None
                    if "(" in words:
                        at = words.index("(")
                        place = (int(words[at + 1]), int(words[at + 2]))
                    layout["cells"][name] = (words[2], place)
            elif section == "nets":
                if stripped.startswith("- "):
                    words = stripped.split()
                    net = {"pins": [], "clock": False, "open": True}
                    layout["nets"][words[1].replace("\\", "")] = net
                    stripped = " ".join(words[2:])
                if net is None:
                    continue
                if "USE CLOCK" in stripped:
                    net["clock"] = True
                if net["open"]:
                    head = stripped.split("+", 1)[0]
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        net["pins"].append((inst.replace("\\", ""), pin))
                    if "+" in stripped or stripped.rstrip().endswith(";"):
                        net["open"] = False
    return layout


def core_area(layout, sites):
    """Bounding box of the rows, as the placer takes the core"""
    boxes = []
    for site, x, y, across, up, step_x, step_y in layout["rows"]:
        width, height = sites.get(site, (0.0, 0.0))
        units = layout["units"]
        x1 = x + (across - 1) * step_x + width * units
        y1 = y + (up - 1) * step_y + height * units
        boxes.append((x, y, x1, y1))
    if not boxes:
        return 0.0
    x0 = min(box[0] for box in boxes)
    y0 = min(box[1] for box in boxes)
    x1 = max(box[2] for box in boxes)
    y1 = max(box[3] for box in boxes)
    return (x1 - x0) * (y1 - y0) / layout["units"] ** 2


def leaf(name):
    return name.rsplit("/", 1)[-1]


def kind_of(name, master, masters, drives_clock):
    base = leaf(name)
    if master.startswith("FILLER"):
        return "fill"
    if master.startswith("DECAP"):
        return "decap"
    if master.startswith("TAPCELL"):
        return "tap"
    if masters.get(master, {}).get("class") == "BLOCK":
        return "macro"
    if PORT_BUFFER.match(base):
        return "port buffers"
    if CLOCK_TREE.match(base):
        return "clock tree"
    if master.startswith(("BUF", "INV", "CKINV")) and drives_clock:
        return "clock tree"
    if HOLD.match(base) or master.startswith(("HB", "DLY")):
        return "delay and hold"
    if master.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC_DFF")):
        return "registers"
    if master.startswith("ICG"):
        return "clock gates"
    if master.startswith("BUF"):
        return "buffers"
    if master.startswith(("INV", "CKINV")):
        return "inverters"
    if master.startswith("TIE") or master not in masters:
        return "other"
    return "logic"


def origin_of(name, master, synthesized):
    if synthesized is not None and name in synthesized:
        return SYNTHESIS
    base = leaf(name)
    for origin, pattern in ORIGINS:
        if pattern.match(base):
            return origin
    if master.startswith("TIE"):
        return TIES
    return SYNTHESIS if synthesized is None else UNNAMED


def netlist_cells(path, top):
    modules = read_netlist(path)
    if top not in modules:
        sys.exit(f"cell_kinds: no module {top} in {path}")
    cells = {}
    walk(modules, top, "", lambda master, name: cells.__setitem__(name, (master, None)))
    return cells


def clock_drivers(layout, masters):
    """Cells whose output pin is on a clock net"""
    drivers = set()
    for net in layout["nets"].values():
        if not net["clock"]:
            continue
        for inst, pin in net["pins"]:
            cell = layout["cells"].get(inst)
            if cell and pin in masters.get(cell[0], {}).get("outputs", ()):
                drivers.add(inst)
    return drivers


def count_stage(label, path, args, masters, sites, synthesized):
    print(f"cell_kinds: {args.level} {label} from {path}", file=sys.stderr)
    if path.endswith(".v"):
        cells = netlist_cells(path, args.level)
        layout = None
        drivers = set()
    else:
        layout = read_def(path)
        cells = layout["cells"]
        drivers = clock_drivers(layout, masters)
    missing = sorted({master for master, _ in cells.values() if master not in masters and master not in args.block})
    if missing:
        sys.exit(f"cell_kinds: no LEF size for {', '.join(missing[:5])}")

    stage = {"count": collections.Counter(), "area": collections.Counter(), "origin": collections.Counter(),
             "origin_area": collections.Counter(), "blocks": 0.0, "macros": 0.0, "core": 0.0}
    for name, (master, _) in cells.items():
        area = masters.get(master, {}).get("area", 0.0)
        if master in args.block:
            stage["blocks"] += area
            stage["count"]["blocks"] += 1
            continue
        kind = kind_of(name, master, masters, name in drivers)
        if kind == "macro":
            stage["macros"] += area
            stage["count"]["macros"] += 1
            continue
        stage["count"][kind] += 1
        stage["area"][kind] += area
        if kind not in LEFT_OUT:
            origin = origin_of(name, master, synthesized)
            stage["origin"][origin] += 1
            stage["origin_area"][origin] += area
    if synthesized is not None:
        stage["origin"]["synthesis cells gone"] = sum(1 for name in synthesized if name not in cells)
    if layout is not None:
        stage["core"] = core_area(layout, sites)
    return stage


def table(title, rows, stages, cell):
    width = max(len(row) for row in rows + [title])
    lines = [title.ljust(width) + "".join(f"{label:>14}" for label in stages), "-" * (width + 14 * len(stages))]
    for row in rows:
        lines.append(row.ljust(width) + "".join(cell(stages[label], row) for label in stages))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="top module of the level")
    parser.add_argument("--stage", action="append", required=True,
                        help="LABEL=FILE, a synthesis netlist (.v) or a DEF, in flow order")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--block", action="append", default=[], help="hardened block, left out of the core")
    parser.add_argument("--since", help="synthesis netlist that the DEFs' cell names are held against")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    masters, sites = read_lefs(args.lef)
    if not masters:
        sys.exit("cell_kinds: no cells in the LEFs given")
    synthesized = None
    if args.since:
        synthesized = {name for name, (master, _) in netlist_cells(args.since, args.level).items()
                       if master not in args.block and masters.get(master, {}).get("class") != "BLOCK"}

    stages = collections.OrderedDict()
    for item in args.stage:
        label, path = item.split("=", 1)
        stages[label] = count_stage(label, path, args, masters, sites, synthesized)

    # Counts and areas by kind
    lines = [args.title, ""] if args.title else []
    for stage in stages.values():
        stage["count"]["cells"] = sum(stage["count"][kind] for kind in KINDS)
        stage["area"]["cells"] = sum(stage["area"][kind] for kind in KINDS)
    lines += table("cells", KINDS + ["cells"], stages, lambda stage, row: f"{stage['count'][row]:>14,}")
    lines += [""]
    lines += table("area (um2)", KINDS + ["cells"], stages, lambda stage, row: f"{stage['area'][row]:>14,.1f}")
    lines += [""]
    lines += table("left out", LEFT_OUT + ["macros", "blocks"], stages,
                   lambda stage, row: f"{stage['count'][row]:>14,}")

    # Utilization as the placement report takes it: cells, taps and macros over the core less the blocks
    placed = collections.OrderedDict((label, stage) for label, stage in stages.items() if stage["core"])
    if placed:
        for stage in placed.values():
            free = stage["core"] - stage["blocks"]
            stage["points"] = {kind: 100 * stage["area"][kind] / free for kind in KINDS + ["cells", "tap"]}
            stage["points"]["macros"] = 100 * stage["macros"] / free
            stage["points"]["utilization"] = sum(stage["points"][key] for key in ("cells", "tap", "macros"))
            stage["points"]["core less the blocks (um2)"] = free
        rows = KINDS + ["cells", "tap", "macros", "utilization", "core less the blocks (um2)"]
        lines += [""]
        lines += table("utilization (% of the core less the blocks)", rows, placed,
                       lambda stage, row: f"{stage['points'][row]:>14,.2f}")

    # Origin by the name that the stage gives
    names = [SYNTHESIS] + [origin for origin, _ in ORIGINS] + [TIES, UNNAMED]
    if synthesized is not None:
        names.append("synthesis cells gone")
    lines += [""]
    lines += table("origin (cells)", names, stages, lambda stage, row: f"{stage['origin'][row]:>14,}")
    lines += [""]
    lines += table("origin (um2)", names[:-1] if synthesized is not None else names, stages,
                   lambda stage, row: f"{stage['origin_area'][row]:>14,.1f}")
    print("\n".join(lines))

    unnamed = sum(stage["origin"][UNNAMED] for stage in stages.values())
    if unnamed:
        print(f"cell_kinds: {unnamed} added cells carry no known name", file=sys.stderr)


if __name__ == "__main__":
    main()
