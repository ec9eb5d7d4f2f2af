#!/usr/bin/env python3
"""Soft-value output paths by stage"""

import os
import re
import sys
from collections import defaultdict

SOURCE = os.environ.get("SOFT_FROM", "build")
OUT = os.environ.get("SOFT_OUT", "build/soft_outputs")
EXTRA = os.environ.get("SOFT_EXTRA", "")
KIT = os.environ.get("SOFT_KIT", os.path.join(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"), "lef"))
STAGES = ["floorplan", "gplace", "place", "cts", "grt", "route", "eco", "final"]
REACH = float(os.environ.get("SOFT_REACH", "20"))

ORIGINS = [
    ("setup repair", re.compile(r"^(rebuffer|remap|split|clone)\d+$")),
    ("slew and load repair", re.compile(r"^(load_slew|max_cap|max_length|wire)\d+$")),
    ("hold repair", re.compile(r"^hold\d+$")),
    ("port buffering", re.compile(r"^(input|output)\d+$")),
    ("wrap lanes", re.compile(r"^wrap_lane\d+_\d+$")),
]

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def say(text):
    print(f"soft_outputs: {text}", flush=True)


def origin(name):
    for label, pattern in ORIGINS:
        if pattern.match(name):
            return label
    return "synthesis"


def read_lef(paths):
    """Master sizes, output pins, and the pin centres of blocks"""
    masters = {}
    for path in paths:
        macro = pin = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = masters.setdefault(words[1], {"size": (0.0, 0.0), "outputs": set(), "pins": {}})
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    macro["outputs"].add(pin)
                elif pin and words[0] == "RECT" and pin not in macro["pins"]:
                    x0, y0, x1, y1 = map(float, words[1:5])
                    macro["pins"][pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
                elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                    pin = None
    return masters


def wire_length(text):
    """Manhattan length of a net's routed segments, patches and vias left out"""
    total = 0
    for path in re.split(r"\b(?:ROUTED|NEW)\b", text)[1:]:
        path = re.sub(r"RECT\s*\([^)]*\)", "", path)
        last = None
        for x, y in POINT.findall(path):
            if last is None:
                last = (int(x), int(y))
                continue
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            total += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
    return total


def read_def(path, lengths=False):
    cells = {}
    ports = {}
    nets = {}
    pins_of = defaultdict(dict)
    blockages = []
    section = None
    current = None
    buffer = []

    def close_net():
        if current is None:
            return
        text = " ".join(buffer)
        head = text.split("+", 1)[0]
        pins = [(inst.replace("\\", ""), pin) for inst, pin in CONNECTION.findall(head)]
        nets[current] = {"pins": pins, "length": wire_length(text) if lengths else 0}
        for inst, pin in pins:
            pins_of[inst][pin] = current

    with open(path) as text:
        for line in text:
            if section is None:
                for name in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES"):
                    if line.startswith(name + " "):
                        section = name
                continue
            if line.startswith("END "):
                if section == "NETS":
                    close_net()
                section = None
                continue
            stripped = line.strip()
            if section == "COMPONENTS" and stripped.startswith("- "):
                words = stripped.split()
                if "(" in words:
                    at = words.index("(")
                    cells[words[1].replace("\\", "")] = (words[2], int(words[at + 1]), int(words[at + 2]))
            elif section == "PINS":
                if stripped.startswith("- "):
                    current = stripped.split()[1]
                match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", stripped)
                if match and current:
                    ports[current] = (int(match.group(1)), int(match.group(2)))
            elif section == "BLOCKAGES" and "PLACEMENT" in stripped:
                blockages.append(tuple(map(int, re.findall(r"-?\d+", stripped)[:4])))
            elif section == "NETS":
                if stripped.startswith("- "):
                    close_net()
                    current = stripped.split()[1].replace("\\", "")
                    buffer = [stripped[2 + len(stripped.split()[1]):]]
                elif lengths or "+" not in " ".join(buffer):
                    buffer.append(stripped)
    return {"cells": cells, "ports": ports, "nets": nets, "pins_of": pins_of, "blockages": blockages}


def driver(layout, masters, net):
    for inst, pin in layout["nets"][net]["pins"]:
        if inst == "PIN":
            continue
        master = layout["cells"].get(inst, ("", 0, 0))[0]
        if pin in masters.get(master, {}).get("outputs", ()):
            return inst, pin
    return None, None


def trace(layout, masters, port):
    """Cells from the port back to the tile pin, port first, and the nets between"""
    chain = []
    nets = []
    net = port
    while net in layout["nets"]:
        nets.append(net)
        inst, pin = driver(layout, masters, net)
        if inst is None:
            return chain, nets, None
        master = layout["cells"][inst][0]
        if master == "rxeq_tile":
            return chain, nets, (inst, pin)
        inputs = [p for p in layout["pins_of"][inst] if p not in masters[master]["outputs"]]
        chain.append(inst)
        if len(inputs) != 1:
            return chain, nets, None
        net = layout["pins_of"][inst][inputs[0]]
    return chain, nets, None


def category(name, master, soft):
    if name in soft:
        return "soft"
    if master.startswith("TAPCELL"):
        return "tap"
    if name.startswith("u_inport/middle_"):
        return "middle"
    if name.startswith("u_transport/gat_east"):
        return "gather"
    if name.startswith("wrap_lane"):
        return "wrap"
    if re.match(r"^(rebuffer|remap|split|clone|load_slew|max_cap|max_length|wire|hold)\d+$", name):
        return "repair"
    if "/" not in name:
        return "glue"
    return "logic"


CATEGORIES = ["soft", "middle", "gather", "glue", "logic", "repair", "wrap", "tap"]


def band_density(layout, masters, soft, units=1000.0):
    """Share of each south-band row under each tile that cells take, by category"""
    cells = layout["cells"]
    tiles = sorted((v[1], k) for k, v in cells.items() if v[0] == "rxeq_tile")
    width, height = masters["rxeq_tile"]["size"]
    bottom = min(v[2] for v in cells.values() if v[0] == "rxeq_tile")
    row = 270
    first = 540
    rows = (bottom - first) // row
    share = defaultdict(float)
    for name, (master, x, y) in cells.items():
        if master not in masters or master == "rxeq_tile" or master.startswith(("FILLER", "DECAP")):
            continue
        w, h = masters[master]["size"]
        if y + h * units / 2 >= bottom:
            continue
        index = max(0, min(rows - 1, int((y + h * units / 2 - first) // row)))
        kind = category(name, master, soft)
        for slot, (tx, _) in enumerate(tiles):
            overlap = min(x + w * units, tx + width * units) - max(x, tx)
            if overlap > 0:
                share[(slot, index, kind)] += overlap / (width * units)
    return share, rows


def main():
    os.makedirs(OUT, exist_ok=True)
    lefs = [os.path.join(KIT, name) for name in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef")]
    lefs += [os.path.join(KIT, name) for name in ("fakeram_256x64.lef", "fakeregfile_64x64.lef")]
    lefs.append(os.path.join(SOURCE, "rxeq_tile", "views", "rxeq_tile.lef"))
    masters = read_lef(lefs)
    say(f"{len(masters)} masters read")

    paths = {stage: os.path.join(SOURCE, "rxeq", f"{stage}.def") for stage in STAGES}
    paths["final"] = os.path.join(SOURCE, "rxeq", "final", "rxeq.def")
    for item in filter(None, EXTRA.split()):
        stage, path = item.split("=", 1)
        paths[stage] = path
    known = ["floorplan", "gplace", "resized", "place", "cts", "grt", "route", "eco", "final"]
    # Take the latest stage that was built as the final layout
    paths = {stage: path for stage, path in paths.items() if os.path.exists(path)}
    order = sorted(paths, key=lambda stage: known.index(stage) if stage in known else len(known))
    last = order[-1]

    layouts = {}
    for stage in order:
        say(f"reading {stage} from {paths[stage]}")
        layouts[stage] = read_def(paths[stage], lengths=(stage == last))
    final = layouts[last]
    say(f"paths traced on {last}")
    units = 1000.0

    # Paths on the final layout
    soft = sorted((p for p in final["ports"] if p == "soft_valid" or p.startswith("soft_data[")),
                  key=lambda p: -1 if p == "soft_valid" else int(p[10:-1]))
    rows = []
    cell_rows = []
    for port in soft:
        chain, nets, tile_pin = trace(final, masters, port)
        port_x = final["ports"][port][0] / units
        if tile_pin is None:
            say(f"{port}: no tile pin reached, chain {chain}")
            continue
        inst, pin = tile_pin
        master, tx, ty = final["cells"][inst]
        pin_x = tx / units + masters[master]["pins"][pin][0]
        length = sum(final["nets"][net]["length"] for net in nets) / units
        fanout = max(len(final["nets"][net]["pins"]) - 1 for net in nets)
        far = max([abs(final["cells"][c][1] / units - port_x) for c in chain] or [0.0])
        rows.append((port, inst, pin, pin_x, port_x, len(chain), far, length, fanout))
        for position, name in enumerate(reversed(chain)):
            cell_master, x, y = final["cells"][name]
            first = next((s for s in order if name in layouts[s]["cells"]), last)
            fx, fy = layouts[first]["cells"][name][1:] if first in layouts else (x, y)
            cell_rows.append((port, position, name, cell_master, x / units, y / units, origin(name), first,
                              fx / units, fy / units, abs(x / units - port_x)))
    say(f"{len(rows)} soft-value outputs traced")

    with open(os.path.join(OUT, "paths.tsv"), "w") as out:
        out.write("port\ttile\ttile_pin\tpin_x\tport_x\tcells\tfarthest_dx\twire_um\tmax_fanout\n")
        for row in rows:
            out.write("\t".join(str(v) if not isinstance(v, float) else f"{v:.3f}" for v in row) + "\n")
    with open(os.path.join(OUT, "cells.tsv"), "w") as out:
        out.write("port\tposition\tcell\tmaster\tx\ty\torigin\tfirst_stage\tfirst_x\tfirst_y\tdx_port\n")
        for row in cell_rows:
            out.write("\t".join(str(v) if not isinstance(v, float) else f"{v:.3f}" for v in row) + "\n")

    # Each output's chain at every stage, to see where its cells stood before repair and legalization
    with open(os.path.join(OUT, "stages.tsv"), "w") as out:
        out.write("port\tstage\tcells (name master x y)\n")
        for row in rows:
            port = row[0]
            for stage in order:
                layout = layouts[stage]
                if port not in layout["nets"]:
                    continue
                chain, _, _ = trace(layout, masters, port)
                text = "; ".join(f"{c} {layout['cells'][c][0]} {layout['cells'][c][1] / units:.3f} "
                                 f"{layout['cells'][c][2] / units:.3f}" for c in reversed(chain))
                out.write(f"{port}\t{stage}\t{text}\n")
    say(f"wrote {OUT}/paths.tsv, cells.tsv and stages.tsv")

    # South band occupancy under each tile, by row from the south edge
    with open(os.path.join(OUT, "band.tsv"), "w") as out:
        out.write("stage\ttile\trow\ttotal\t" + "\t".join(CATEGORIES) + "\n")
        for stage in order:
            layout = layouts[stage]
            soft_cells = set()
            for row in rows:
                if row[0] in layout["nets"]:
                    soft_cells.update(trace(layout, masters, row[0])[0])
            share, count = band_density(layout, masters, soft_cells)
            for slot in range(8):
                for index in range(count):
                    parts = [share.get((slot, index, kind), 0.0) for kind in CATEGORIES]
                    out.write(f"{stage}\t{slot}\t{index}\t{sum(parts):.3f}\t" +
                              "\t".join(f"{p:.3f}" for p in parts) + "\n")
    say(f"wrote {OUT}/band.tsv")

    # Summary
    far = [r for r in rows if r[6] > REACH]
    say(f"{len(far)} of {len(rows)} outputs have a cell more than {REACH:g} um from the port in x")
    for row in sorted(rows, key=lambda r: -r[7])[:20]:
        say(f"{row[0]:<15} pin {row[3]:8.3f} port {row[4]:8.3f} cells {row[5]} farthest {row[6]:6.1f} um "
            f"wire {row[7]:6.1f} um")


if __name__ == "__main__":
    sys.exit(main())
